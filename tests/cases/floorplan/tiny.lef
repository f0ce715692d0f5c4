VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MANUFACTURINGGRID 0.001 ;

LAYER M1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.2 ;
  WIDTH 0.1 ;
END M1

LAYER V1
  TYPE CUT ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.2 ;
  WIDTH 0.1 ;
END M2

LAYER V2
  TYPE CUT ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.2 ;
  WIDTH 0.1 ;
END M3

LAYER V3
  TYPE CUT ;
END V3

LAYER M4
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.2 ;
  WIDTH 0.1 ;
END M4

LAYER V4
  TYPE CUT ;
END V4

LAYER M5
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.2 ;
  WIDTH 0.1 ;
END M5

LAYER V5
  TYPE CUT ;
END V5

LAYER M6
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.2 ;
  WIDTH 0.1 ;
END M6

LAYER V6
  TYPE CUT ;
END V6

LAYER M7
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.2 ;
  WIDTH 0.1 ;
END M7

LAYER V7
  TYPE CUT ;
END V7

LAYER M8
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.2 ;
  WIDTH 0.1 ;
END M8

SITE core
  CLASS CORE ;
  SYMMETRY Y ;
  SIZE 0.2 BY 3.8 ;
END core

MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.4 BY 3.8 ;
  SITE core ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.05 0.4 0.15 0.6 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.25 0.4 0.35 0.6 ;
    END
  END Y
END BUFx2_ASAP7_75t_L

MACRO BUFx2_ASAP7_75t_SL
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.4 BY 3.8 ;
  SITE core ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.05 0.4 0.15 0.6 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.25 0.4 0.35 0.6 ;
    END
  END Y
END BUFx2_ASAP7_75t_SL

MACRO INVx1_ASAP7_75t_L
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.4 BY 3.8 ;
  SITE core ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.05 0.4 0.15 0.6 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.25 0.4 0.35 0.6 ;
    END
  END Y
END INVx1_ASAP7_75t_L

MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.2 BY 3.8 ;
  SITE core ;
  PIN CLK
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.05 0.4 0.15 0.6 ;
    END
  END CLK
  PIN D
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.25 0.4 0.35 0.6 ;
    END
  END D
  PIN SE
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.45 0.4 0.55 0.6 ;
    END
  END SE
  PIN SI
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.65 0.4 0.75 0.6 ;
    END
  END SI
  PIN QN
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.85 0.4 0.95 0.6 ;
    END
  END QN
END SDFHx1_ASAP7_75t_L

MACRO SDFHx2_ASAP7_75t_L
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.4 BY 3.8 ;
  SITE core ;
  PIN CLK
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.05 0.4 0.15 0.6 ;
    END
  END CLK
  PIN D
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.25 0.4 0.35 0.6 ;
    END
  END D
  PIN SE
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.45 0.4 0.55 0.6 ;
    END
  END SE
  PIN SI
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.65 0.4 0.75 0.6 ;
    END
  END SI
  PIN QN
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.85 0.4 0.95 0.6 ;
    END
  END QN
END SDFHx2_ASAP7_75t_L

MACRO TIELOx1_ASAP7_75t_L
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.2 BY 3.8 ;
  SITE core ;
  PIN L
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.05 0.4 0.15 0.6 ;
    END
  END L
END TIELOx1_ASAP7_75t_L

MACRO TIEHIx1_ASAP7_75t_L
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.2 BY 3.8 ;
  SITE core ;
  PIN H
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.05 0.4 0.15 0.6 ;
    END
  END H
END TIEHIx1_ASAP7_75t_L

MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  ORIGIN 0 0 ;
  SIZE 0.2 BY 3.8 ;
  SITE core ;
END TAPCELL_ASAP7_75t_L

MACRO FILLER_ASAP7_75t_L
  CLASS CORE SPACER ;
  ORIGIN 0 0 ;
  SIZE 0.2 BY 3.8 ;
  SITE core ;
END FILLER_ASAP7_75t_L

MACRO fakeram_256x128
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 7 BY 18 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0 1.0 0.2 1.1 ;
    END
  END clk
  PIN rd_out
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 0 2.0 0.2 2.1 ;
    END
  END rd_out
  OBS
    LAYER M1 ;
      RECT 0 0 7 18 ;
  END
END fakeram_256x128

MACRO fakeregfile_64x64
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4.5 BY 16 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0 1.0 0.2 1.1 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0 0 4.5 16 ;
  END
END fakeregfile_64x64

MACRO fakeregfile_128x64
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4.5 BY 16 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0 1.0 0.2 1.1 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0 0 4.5 16 ;
  END
END fakeregfile_128x64

END LIBRARY
