# Test input of check_tile_antenna.py: the abstract of a one-pin tile (written for this test)
VERSION 5.8 ;
MACRO csm_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 60.000 BY 40.000 ;
  PIN in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0.000 19.850 0.800 20.150 ;
    END
  END in
END csm_tile
END LIBRARY
