# Fixture of the pin-outline check: as good.lef, with pin a ending one
# database unit past the north edge, as the top's host ports did in release 1.0.1.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 5 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 1.000 4.500 1.024 5.001 ;
    END
  END a
  PIN b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.000 0.300 2.024 ;
    END
  END b
END block
END LIBRARY
