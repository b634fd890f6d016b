# Strip constraints

source /opt/signoff/sdc.tcl

# Pick the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "csm_strip.sdc: no mode $mode (func or shift)"
}

# Find a pin of one clock gate by its instance name
# The cell type is matched too, because the tree builder names its buffers after the nets that the gates drive.
proc gate_pin {name pin} {
    set cells [get_cells -hierarchical *$name* -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
    if {[llength $cells] != 1} {
        error "csm_strip.sdc: [llength $cells] clock gates match $name"
    }
    return [get_pins -of_objects $cells -filter "lib_pin_name == $pin"]
}

# Find the PLL pins
set pll [get_cells -hierarchical -filter "ref_name == csm_pll"]
set pll_clock [get_pins -of_objects $pll -filter "lib_pin_name == clk_out"]
set pll_lock [get_pins -of_objects $pll -filter "lib_pin_name == lock"]

# Clocks in func
# core_clk is created first, because sign-off takes the mode's period from its first clock.
if {$mode eq "func"} {
    # The PLL's view has no arc from ref_clk, so the core clock starts at its output pin
    create_clock -name core_clk -period 12.5 $pll_clock
    create_clock -name ref_clk -period 50.0 [get_ports ref_clk]

    # Gate core_clk open on every second cycle, which leaves it high for a quarter of the 25 ns period
    create_generated_clock -name axi_clk -source [gate_pin u_axi_gate CLK] -master_clock core_clk \
        -edges {1 2 5} [gate_pin u_axi_gate GCLK]

    # Forwarded clocks
    create_generated_clock -name s_axi_aclk -source [gate_pin u_aclk_gate CLK] -master_clock core_clk \
        -edges {1 2 5} [get_ports s_axi_aclk]
    foreach tile {0 1 2 3} {
        create_generated_clock -name fe_clk$tile -source [gate_pin u_fe_gate$tile CLK] -master_clock core_clk \
            -divide_by 1 [get_ports fe_clk\[$tile\]]
    }
    set clock core_clk
}

# Clocks in shift
# Every gate is held open by scan_en, so the forwarded ports carry scan_clk itself.
if {$mode eq "shift"} {
    create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
    create_generated_clock -name s_axi_aclk -source [gate_pin u_aclk_gate CLK] -master_clock scan_clk \
        -divide_by 1 [get_ports s_axi_aclk]
    foreach tile {0 1 2 3} {
        create_generated_clock -name fe_clk$tile -source [gate_pin u_fe_gate$tile CLK] -master_clock scan_clk \
            -divide_by 1 [get_ports fe_clk\[$tile\]]
    }
    set clock scan_clk
}

# Add uncertainty, and propagate once the tree is built
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Select the PLL clock and the synchronized resets in func, scan_clk and the reset bypass in shift
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports test_mode]

# Hold the scan enable low in func and high in shift, so that each mode times its own path into the scan flops
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs further, since their only view is typical
set sram [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram
set_timing_derate -early 1.10 -cell_check $sram
set_timing_derate -late 1.10 -cell_check $sram

# Set drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 0.5 [current_design]

# Group the ports
set stream_inputs [get_ports {ro_ready ro_frame}]
set stream_outputs [get_ports {ro_data ro_valid}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb s_axi_bready
                           s_axi_arvalid s_axi_araddr s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid
                            s_axi_rdata s_axi_rresp}]
set outside [at_mean_arrival $clock]

# North edge
# Each tile's pixels count from the fe_clk bit above that tile, at the pin.
if {$mode eq "func"} {
    foreach tile {0 1 2 3} {
        set pixels {}
        for {set bit [expr {128 * $tile}]} {$bit < 128 * ($tile + 1)} {incr bit} {
            lappend pixels fe_height\[$bit\]
        }
        for {set bit [expr {16 * $tile}]} {$bit < 16 * ($tile + 1)} {incr bit} {
            lappend pixels fe_hit\[$bit\]
        }
        set_input_delay -clock fe_clk$tile -max 5.6 [get_ports $pixels]
        set_input_delay -clock fe_clk$tile -min 0.0 [get_ports $pixels]
    }
}

# South edge
if {$mode eq "func"} {
    set_input_delay {*}$outside -max 5.0 $stream_inputs
    set_input_delay {*}$outside -min 0.0 $stream_inputs
    set_output_delay {*}$outside -max 5.0 $stream_outputs
    set_output_delay {*}$outside -min 0.0 $stream_outputs

    # Give the scan ports the stream's budget, since the scan flops keep their SCD checks with scan_en low
    set_input_delay {*}$outside -max 5.0 [get_ports scan_in]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_in]
    set_output_delay {*}$outside -max 5.0 [get_ports scan_out]
    set_output_delay {*}$outside -min 0.0 [get_ports scan_out]
}

# West edge
if {$mode eq "func"} {
    set_input_delay -clock s_axi_aclk -max 12.5 $axi_inputs
    set_input_delay -clock s_axi_aclk -min 0.0 $axi_inputs
    set_output_delay -clock s_axi_aclk -max 12.5 $axi_outputs
    set_output_delay -clock s_axi_aclk -min 0.0 $axi_outputs
}

# Every port in shift
# The tester takes 30% of the 40 ns period. rst_n is timed here, since the reset bypass takes it to every register.
if {$mode eq "shift"} {
    set inputs [get_ports {fe_height fe_hit ro_ready ro_frame rst_n scan_in}]
    set outputs [get_ports {ro_data ro_valid scan_out}]
    set_input_delay {*}$outside -max 12.0 [concat $inputs $axi_inputs]
    set_input_delay {*}$outside -min 0.0 [concat $inputs $axi_inputs]
    set_output_delay {*}$outside -max 12.0 [concat $outputs $axi_outputs]
    set_output_delay {*}$outside -min 0.0 [concat $outputs $axi_outputs]
}

# Asynchronous resets and lock
# Each clears a two-stage synchronizer at once, and only the synchronized release is clocked. The bounds keep
# the wires under one core_clk period.

# Bound the AXI reset and cut its hold, since the AXI reset synchronizer takes its release
set_max_delay 10.0 -ignore_clock_latency -from [get_ports s_axi_aresetn]
set_false_path -hold -from [get_ports s_axi_aresetn]

# Bound PLL lock and cut its hold, since the PLL moves it with no relation to any clock
# OpenSTA warns that a macro's output is no valid start point (STA-1554) and applies the bound all the same.
set_max_delay 10.0 -ignore_clock_latency -from $pll_lock
set_false_path -hold -from $pll_lock

# Bound rst_n and cut its hold in func, where it meets only reset synchronizers
if {$mode eq "func"} {
    set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
}

# Relock sequencer on ref_clk
# ref_clk and the PLL output have no timed relation, because the PLL's view has no arc between them. Every path between
# ref_clk and core_clk or axi_clk ends at the first stage of a two-flop synchronizer, or at the sequencer's target
# register, which loads PLL_CFG only after the request has passed its synchronizer, at least one ref_clk period after
# PLL_CFG last changed. Each such path is bounded to keep its wire within one core_clk period, and its hold is cut.
if {$mode eq "func"} {
    set pll_side [get_clocks {core_clk axi_clk}]
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ref_clk] -to $pll_side
    set_max_delay 10.0 -ignore_clock_latency -from $pll_side -to [get_clocks ref_clk]
    set_false_path -hold -from [get_clocks ref_clk] -to $pll_side
    set_false_path -hold -from $pll_side -to [get_clocks ref_clk]
}

# PLL configuration
# The cfg pins have no check in the PLL's view, so the static paths from the sequencer's applied bits end there
# untimed and need no exception. A false path to them would match no path.
