# Test input of check_tile_antenna.py (written for this test): the tile of tile_bare.def with a diode beside its
# input pin, joined to the pin's met3 through met2 and met1.
VERSION 5.8 ;
DESIGN csm_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 2 ;
    - u_buf sky130_fd_sc_hd__buf_2 + PLACED ( 35000 10880 ) N ;
    - port_diode_in sky130_fd_sc_hd__diode_2 + FIXED ( 5000 16320 ) N ;
END COMPONENTS
PINS 1 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 20000 ) N ;
END PINS
NETS 1 ;
    - in ( PIN in ) ( u_buf A ) ( port_diode_in DIODE ) + USE SIGNAL
      + ROUTED met3 ( 400 20000 ) ( 35200 * ) M2M3_PR
      NEW met2 ( 35200 20000 ) ( * 12000 ) M1M2_PR
      NEW met1 ( 35200 12000 ) L1M1_PR
      NEW met3 ( 5460 20000 ) M2M3_PR
      NEW met2 ( 5460 20000 ) ( * 18000 ) M1M2_PR
      NEW met1 ( 5460 18000 ) L1M1_PR ;
END NETS
END DESIGN
