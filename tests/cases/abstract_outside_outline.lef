VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO careen_l1d
  FOREIGN careen_l1d 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  9.984 9.93 10.016 10 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.016 0.084 2.04 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.008 0.084 4.032 ;
    END
  END scan_in[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 -0.009 3.6 10.009 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  10.64 0 12.24 10 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0.000 0.000 20.000 10.000 ;
    LAYER M2 ;
     RECT  0.000 0.000 20.000 10.000 ;
    LAYER M3 ;
     RECT  0.000 0.000 20.000 10.000 ;
    LAYER M4 ;
     RECT  0.000 0.000 20.000 10.000 ;
    LAYER M5 ;
     RECT  0.000 0.000 20.000 10.000 ;
    LAYER M6 ;
     RECT  0.000 0.000 20.000 10.000 ;
    LAYER M7 ;
     RECT  0.000 0.000 20.000 10.000 ;
  END
END careen_l1d
END LIBRARY
