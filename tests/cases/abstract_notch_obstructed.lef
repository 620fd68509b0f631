# Abstract that obstructs the notch on M4 and leaves the west column open on M6
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rotorua_ude
  FOREIGN rotorua_ude 0 0 ;
  CLASS BLOCK ;
  SIZE 250.614 BY 224.1 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.208 0 122.232 0.192 ;
    END
  END clk
  PIN rx_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  248.352 134.268 248.376 134.46 ;
    END
  END rx_tvalid
  PIN tx_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  166.884 221.952 167.076 221.976 ;
    END
  END tx_tvalid
  PIN wr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 221.952 0.192 221.976 ;
    END
  END wr_valid
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 250.614 134.460 ;
      RECT 0.000 134.460 167.076 224.100 ;
    LAYER M2 ;
      RECT 0.000 0.000 250.614 134.460 ;
      RECT 0.000 134.460 167.076 224.100 ;
    LAYER M3 ;
      RECT 0.000 0.000 250.614 134.460 ;
      RECT 0.000 134.460 167.076 224.100 ;
    LAYER M4 ;
      RECT 0.000 0.000 250.614 224.100 ;
    LAYER M5 ;
      RECT 0.000 0.000 250.614 134.460 ;
      RECT 0.000 134.460 167.076 224.100 ;
    LAYER M6 ;
      RECT 0.000 0.000 250.614 134.460 ;
    LAYER M7 ;
      RECT 0.000 0.000 250.614 134.460 ;
      RECT 0.000 134.460 167.076 224.100 ;
  END
END rotorua_ude

END LIBRARY
