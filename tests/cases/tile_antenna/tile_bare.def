# Test input of check_tile_antenna.py (written for this test): a tile whose input pin reaches its buffer over
# 34.8 um of met3 and has no diode. Alone the tile's met3 ratio is 356 against 400.
VERSION 5.8 ;
DESIGN csm_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 1 ;
    - u_buf sky130_fd_sc_hd__buf_2 + PLACED ( 35000 10880 ) N ;
END COMPONENTS
PINS 1 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 20000 ) N ;
END PINS
NETS 1 ;
    - in ( PIN in ) ( u_buf A ) + USE SIGNAL
      + ROUTED met3 ( 400 20000 ) ( 35200 * ) M2M3_PR
      NEW met2 ( 35200 20000 ) ( * 12000 ) M1M2_PR
      NEW met1 ( 35200 12000 ) L1M1_PR ;
END NETS
END DESIGN
