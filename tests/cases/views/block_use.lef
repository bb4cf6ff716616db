# ==============================================================================
# block_use.lef : test block abstract with VGND as USE SIGNAL
# ==============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 120 BY 80 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  9.86 0 10.14 1.5 ;
    END
  END clk
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  12.62 0 12.90 1.5 ;
    END
  END d
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  15.38 0 15.66 1.5 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  18.14 0 18.42 1.5 ;
    END
  END scan_in[1]
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  118.5 40.66 120 40.96 ;
    END
  END q
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  118.5 43.38 120 43.68 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  118.5 46.10 120 46.40 ;
    END
  END scan_out[1]
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  16.56 20.00 103.44 21.60 ;
        RECT  16.56 47.20 103.44 48.80 ;
    END
  END VPWR
  PIN VGND
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER met5 ;
        RECT  16.56 33.60 103.44 35.20 ;
        RECT  16.56 60.80 103.44 62.40 ;
    END
  END VGND
  OBS
    LAYER li1 ;
     RECT  0 0 120 80 ;
    LAYER met1 ;
     RECT  0 0 120 80 ;
    LAYER met2 ;
     RECT  0 0 120 80 ;
    LAYER met3 ;
     RECT  0 0 120 80 ;
    LAYER met4 ;
     RECT  0 0 120 80 ;
    LAYER met5 ;
     RECT  0 0 120 80 ;
  END
END block
END LIBRARY
