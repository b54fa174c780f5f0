VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO yice_pll
  CLASS BLOCK ;
  FOREIGN yice_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 30.000 BY 36.000 ;
  SYMMETRY X Y ;
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 11.040 0.000 11.064 1.000 ;
    END
  END ref_clk
  PIN rst
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.000 0.000 12.024 1.000 ;
    END
  END rst
  PIN div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.960 0.000 12.984 1.000 ;
    END
  END div[0]
  PIN div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.920 0.000 13.944 1.000 ;
    END
  END div[1]
  PIN div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.880 0.000 14.904 1.000 ;
    END
  END div[2]
  PIN div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.840 0.000 15.864 1.000 ;
    END
  END div[3]
  PIN div[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.800 0.000 16.824 1.000 ;
    END
  END div[4]
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.760 0.000 17.784 1.000 ;
    END
  END lock
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 19.200 0.000 19.224 1.000 ;
    END
  END clk_out
  PIN VDDPLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 1.000 12.000 29.000 14.000 ;
    END
  END VDDPLL
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 1.000 22.000 29.000 24.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 1.000 30.000 36.000 ;
    LAYER M2 ;
      RECT 0.000 1.000 30.000 36.000 ;
    LAYER M3 ;
      RECT 0.000 1.000 30.000 36.000 ;
    LAYER M4 ;
      RECT 0.000 1.000 30.000 36.000 ;
    LAYER M5 ;
      RECT 0.000 1.000 30.000 36.000 ;
    LAYER M6 ;
      RECT 0.000 1.000 30.000 36.000 ;
    LAYER M7 ;
      RECT 0.000 1.000 30.000 36.000 ;
  END
END yice_pll

END LIBRARY
