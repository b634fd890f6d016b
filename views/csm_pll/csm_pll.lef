# PLL abstract
VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO csm_pll
  CLASS BLOCK ;
  FOREIGN csm_pll ;
  ORIGIN 0.000 0.000 ;
  SIZE 200.000 BY 200.000 ;
  SYMMETRY X Y ;
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAGATEAREA 0.060000 ;
    PORT
      LAYER met2 ;
        RECT 59.890 0.000 60.170 1.000 ;
    END
  END ref_clk
  PIN cfg[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.060000 ;
    PORT
      LAYER met3 ;
        RECT 0.000 102.190 1.000 102.490 ;
    END
  END cfg[0]
  PIN cfg[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.060000 ;
    PORT
      LAYER met3 ;
        RECT 0.000 104.910 1.000 105.210 ;
    END
  END cfg[1]
  PIN cfg[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.060000 ;
    PORT
      LAYER met3 ;
        RECT 0.000 107.630 1.000 107.930 ;
    END
  END cfg[2]
  PIN cfg[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.060000 ;
    PORT
      LAYER met3 ;
        RECT 0.000 110.350 1.000 110.650 ;
    END
  END cfg[3]
  PIN cfg[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.060000 ;
    PORT
      LAYER met3 ;
        RECT 0.000 113.070 1.000 113.370 ;
    END
  END cfg[4]
  PIN cfg[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.060000 ;
    PORT
      LAYER met3 ;
        RECT 0.000 115.790 1.000 116.090 ;
    END
  END cfg[5]
  PIN cfg[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.060000 ;
    PORT
      LAYER met3 ;
        RECT 0.000 118.510 1.000 118.810 ;
    END
  END cfg[6]
  PIN cfg[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.060000 ;
    PORT
      LAYER met3 ;
        RECT 0.000 121.230 1.000 121.530 ;
    END
  END cfg[7]
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    ANTENNADIFFAREA 0.891000 ;
    PORT
      LAYER met3 ;
        RECT 0.000 179.710 1.000 180.010 ;
    END
  END clk_out
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891000 ;
    PORT
      LAYER met3 ;
        RECT 0.000 170.190 1.000 170.490 ;
    END
  END lock
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met4 ;
        RECT 130.000 0.000 140.000 5.000 ;
    END
  END VDDA
  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met4 ;
        RECT 160.000 0.000 170.000 5.000 ;
    END
  END VSSA
  OBS
    LAYER met1 ;
      RECT 0.000 0.000 200.000 200.000 ;
    LAYER met2 ;
      RECT 0.000 0.000 59.500 200.000 ;
      RECT 60.560 0.000 200.000 200.000 ;
      RECT 59.500 1.500 60.560 200.000 ;
    LAYER met3 ;
      RECT 1.500 0.000 200.000 200.000 ;
      RECT 0.000 0.000 1.500 101.790 ;
      RECT 0.000 102.890 1.500 104.510 ;
      RECT 0.000 105.610 1.500 107.230 ;
      RECT 0.000 108.330 1.500 109.950 ;
      RECT 0.000 111.050 1.500 112.670 ;
      RECT 0.000 113.770 1.500 115.390 ;
      RECT 0.000 116.490 1.500 118.110 ;
      RECT 0.000 119.210 1.500 120.830 ;
      RECT 0.000 121.930 1.500 169.790 ;
      RECT 0.000 170.890 1.500 179.310 ;
      RECT 0.000 180.410 1.500 200.000 ;
    LAYER met4 ;
      RECT 0.000 0.000 129.500 200.000 ;
      RECT 140.500 0.000 159.500 200.000 ;
      RECT 170.500 0.000 200.000 200.000 ;
      RECT 129.500 5.500 140.500 200.000 ;
      RECT 159.500 5.500 170.500 200.000 ;
  END
END csm_pll

END LIBRARY
