# Test input of check_tile_antenna.py (written for this test): a strip whose buffer drives the tile's input on
# met4 and reaches the pin with a 20.4 um met3 stub. Alone the stub's met3 ratio is 211 against 400.
VERSION 5.8 ;
DESIGN csm_strip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 60000 ) ;
COMPONENTS 2 ;
    - u_drv sky130_fd_sc_hd__buf_2 + PLACED ( 20000 10880 ) N ;
    - u_tile csm_tile + FIXED ( 100000 0 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 1 ;
    - n ( u_drv X ) ( u_tile in ) + USE SIGNAL
      + ROUTED met1 ( 21200 11400 ) L1M1_PR
      NEW met1 ( 21200 11400 ) M1M2_PR
      NEW met2 ( 21200 11400 ) M2M3_PR
      NEW met3 ( 21200 11400 ) M3M4_PR
      NEW met4 ( 21200 11400 ) ( * 20000 ) ( 80000 * ) M3M4_PR
      NEW met3 ( 80000 20000 ) ( 100400 * ) ;
END NETS
END DESIGN
