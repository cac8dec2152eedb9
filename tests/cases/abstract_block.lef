VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO blk
  FOREIGN blk 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.4394 LAYER Metal5 ;
    PORT
      LAYER Metal2 ;
        RECT  40.42 0 40.62 0.72 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 10.28 0.72 10.48 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 20.36 0.72 20.56 ;
    END
  END data_in[1]
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal2 ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 10.28 100 10.48 ;
    END
  END data_out[0]
  PIN data_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 20.36 100 20.56 ;
    END
  END data_out[1]
  PIN scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  50.22 0 50.42 0.72 ;
    END
  END scan_in
  PIN scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  60.02 0 60.22 0.72 ;
    END
  END scan_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  20 71 30 75 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  20 1 30 5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 75.5 80 79.5 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 5.5 80 9.5 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 -0.63 100 80.63 ;
    LAYER Metal2 ;
     RECT  0 -0.63 100 80.63 ;
  END
END blk

END LIBRARY
