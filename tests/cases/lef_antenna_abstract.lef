VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO l2p_bank
  FOREIGN l2p_bank 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 30 ;
  PIN cmd_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 10.02 0.72 10.22 ;
    END
  END cmd_credit
  PIN cmd_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 12.02 0.72 12.22 ;
    END
  END cmd_data[0]
  PIN cmd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 14.06 0.72 14.26 ;
    END
  END cmd_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  30 1 32 29 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  35 1 37 29 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT  0 0 40 30 ;
  END
END l2p_bank
END LIBRARY
