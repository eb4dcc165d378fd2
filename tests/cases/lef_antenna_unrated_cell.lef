VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO unrated_inv
  CLASS CORE ;
  SIZE 0.96 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT  0.2 1.5 0.4 1.9 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal1 ;
    PORT
      LAYER Metal1 ;
        RECT  0.6 1.0 0.8 2.5 ;
    END
  END Y
END unrated_inv
END LIBRARY
