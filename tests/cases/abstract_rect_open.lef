# Abstract of the rectangle that leaves an east strip open on M5 and obstructs M8
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rotorua_ude
  FOREIGN rotorua_ude 0 0 ;
  CLASS BLOCK ;
  SIZE 195.21 BY 194.94 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.252 0 141.276 0.192 ;
    END
  END clk
  PIN rx_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  195.018 49.992 195.21 50.016 ;
    END
  END rx_tvalid
  PIN tx_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  195.018 169.992 195.21 170.016 ;
    END
  END tx_tvalid
  PIN wr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 150 0.192 150.024 ;
    END
  END wr_valid
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 195.210 194.940 ;
    LAYER M2 ;
      RECT 0.000 0.000 195.210 194.940 ;
    LAYER M3 ;
      RECT 0.000 0.000 195.210 194.940 ;
    LAYER M4 ;
      RECT 0.000 0.000 195.210 194.940 ;
    LAYER M5 ;
      RECT 0.000 0.000 175.210 194.940 ;
    LAYER M6 ;
      RECT 0.000 0.000 195.210 194.940 ;
    LAYER M7 ;
      RECT 0.000 0.000 195.210 194.940 ;
    LAYER M8 ;
      RECT 0.000 0.000 195.210 194.940 ;
  END
END rotorua_ude

END LIBRARY
