# Tap that draws current from the top's grid at a partition's supply landing
# (spread.tcl); it exists only in the drop analysis, never in the design.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO ir_tap
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.288 BY 0.288 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 0 0.288 0.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0 0 0.288 0.288 ;
    END
  END VSS
END ir_tap
END LIBRARY
