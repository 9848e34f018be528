VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO chiton_top
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN chiton_top 0 0 ;
  SIZE 2335.2 BY 2797.2 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal3 ;
        RECT 0 1400.07 0.5 1400.37 ;
    END
  END clk
  PIN jtag_tdo
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1900.14 0 1900.44 0.5 ;
    END
  END jtag_tdo
  OBS
    LAYER Metal1 ;
      RECT 0 0 2335.2 2797.2 ;
    LAYER TopMetal2 ;
      RECT 0 0 2335.2 2797.2 ;
  END
END chiton_top

END LIBRARY
