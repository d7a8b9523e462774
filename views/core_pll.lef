# Abstract of the core PLL: signal pins on the east edge, supplies on M9
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO core_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN core_pll 0 0 ;
  SIZE 45.000 BY 45.000 ;
  SYMMETRY X Y ;
  PIN fb_div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 44.808 12.960 45.000 12.984 ;
    END
  END fb_div[0]
  PIN fb_div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 44.808 13.920 45.000 13.944 ;
    END
  END fb_div[1]
  PIN fb_div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 44.808 14.880 45.000 14.904 ;
    END
  END fb_div[2]
  PIN fb_div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 44.808 15.840 45.000 15.864 ;
    END
  END fb_div[3]
  PIN fb_div[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 44.808 16.800 45.000 16.824 ;
    END
  END fb_div[4]
  PIN fb_div[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 44.808 17.760 45.000 17.784 ;
    END
  END fb_div[5]
  PIN fb_div[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 44.808 18.720 45.000 18.744 ;
    END
  END fb_div[6]
  PIN fb_div[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 44.808 19.680 45.000 19.704 ;
    END
  END fb_div[7]
  PIN ref_div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 44.808 20.640 45.000 20.664 ;
    END
  END ref_div[0]
  PIN ref_div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 44.808 21.600 45.000 21.624 ;
    END
  END ref_div[1]
  PIN ref_div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 44.808 22.560 45.000 22.584 ;
    END
  END ref_div[2]
  PIN ref_div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 44.808 23.520 45.000 23.544 ;
    END
  END ref_div[3]
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 44.808 24.480 45.000 24.504 ;
    END
  END enable
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 44.808 26.400 45.000 26.424 ;
    END
  END ref_clk
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 44.808 29.280 45.000 29.304 ;
    END
  END clk_out
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 44.808 32.160 45.000 32.184 ;
    END
  END lock
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 4.000 0.000 10.000 45.000 ;
        RECT 35.000 0.000 41.000 45.000 ;
    END
  END VDDA
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 19.500 0.000 25.500 45.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 45.000 45.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 45.000 45.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 45.000 45.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 45.000 45.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 45.000 45.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 45.000 45.000 ;
    LAYER M8 ;
      RECT 0.000 0.000 45.000 45.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 44.700 45.000 ;
      RECT 44.700 0.000 45.000 12.864 ;
      RECT 44.700 13.080 45.000 13.824 ;
      RECT 44.700 14.040 45.000 14.784 ;
      RECT 44.700 15.000 45.000 15.744 ;
      RECT 44.700 15.960 45.000 16.704 ;
      RECT 44.700 16.920 45.000 17.664 ;
      RECT 44.700 17.880 45.000 18.624 ;
      RECT 44.700 18.840 45.000 19.584 ;
      RECT 44.700 19.800 45.000 20.544 ;
      RECT 44.700 20.760 45.000 21.504 ;
      RECT 44.700 21.720 45.000 22.464 ;
      RECT 44.700 22.680 45.000 23.424 ;
      RECT 44.700 23.640 45.000 24.384 ;
      RECT 44.700 24.600 45.000 26.304 ;
      RECT 44.700 26.520 45.000 29.184 ;
      RECT 44.700 29.400 45.000 32.064 ;
      RECT 44.700 32.280 45.000 45.000 ;
    LAYER M9 ;
      RECT 0.000 0.000 3.000 45.000 ;
      RECT 11.000 0.000 18.500 45.000 ;
      RECT 26.500 0.000 34.000 45.000 ;
      RECT 42.000 0.000 45.000 45.000 ;
  END
END core_pll

END LIBRARY
