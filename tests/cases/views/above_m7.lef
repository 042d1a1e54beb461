VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO gatun_sar
  FOREIGN gatun_sar 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
  PIN sd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 4.976 0.096 5.024 ;
    END
  END sd_valid
  PIN pd_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.976 9.904 30.024 10 ;
    END
  END pd_valid
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 4.976 19.904 5.024 20 ;
    END
  END core_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 1.728 0 2.272 20 ;
        RECT 29.728 0 30.272 10 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 6.048 0 6.592 20 ;
        RECT 33.728 0 34.272 10 ;
      LAYER M8 ;
        RECT 0 9 40 10 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 40 10 ;
      RECT 0 10 24 20 ;
    LAYER M3 ;
      RECT 0 0 40 20 ;
    LAYER M8 ;
      RECT 0 0 24 20 ;
  END
END gatun_sar

END LIBRARY
