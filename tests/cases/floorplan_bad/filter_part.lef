VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO filter_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40.000 BY 40.000 ;
  PIN clk_mesh
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.988 0.000 20.012 0.300 ;
    END
  END clk_mesh
END filter_part
END LIBRARY
