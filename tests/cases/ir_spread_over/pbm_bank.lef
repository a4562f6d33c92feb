VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pbm_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 21.6 BY 10.8 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1.08 1.833 20.52 2.121 ;
        RECT 1.08 7.233 20.52 7.521 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 1.08 4.533 20.52 4.821 ;
        RECT 1.08 9.933 20.52 10.221 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 21.6 10.8 ;
  END
END pbm_bank

END LIBRARY
