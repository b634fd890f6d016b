/* PLL timing view, ss_100C_1v60 */
library (csm_pll_ss_100C_1v60) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, pf);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;

  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 1.60;
  operating_conditions (ss_100C_1v60) {
    process : 1;
    temperature : 100;
    voltage : 1.60;
  }
  default_operating_conditions : ss_100C_1v60;
  voltage_map (VDDA, 1.60);
  voltage_map (VSSA, 0);

  default_max_transition : 1.5;
  default_cell_leakage_power : 0;

  type (csm_pll_cfg) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  cell (csm_pll) {
    area : 40000;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;

    /* The PLL's 3.6 mW is given to power analysis by the sign-off configuration, so none is stated here. */

    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type : primary_power;
    }
    pg_pin (VSSA) {
      voltage_name : VSSA;
      pg_type : primary_ground;
    }

    /* Reference input */
    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 0.005;
      max_transition : 1.5;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    /* Static configuration */
    bus (cfg) {
      bus_type : csm_pll_cfg;
      direction : input;
      capacitance : 0.0025;
      max_transition : 1.5;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    /* Core clock, created on this pin by the SDC */
    pin (clk_out) {
      direction : output;
      max_capacitance : 0.353403;
      max_transition : 1.5;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    /* Asynchronous lock flag */
    pin (lock) {
      direction : output;
      max_capacitance : 0.353403;
      max_transition : 1.5;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }
  }
}
