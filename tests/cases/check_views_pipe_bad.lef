# ============================================================================
# check_views_pipe_bad.lef
# Pipe abstract with misplaced pins and short obstructions
# ============================================================================
#
# in_valid sits on the east edge, out_valid on Metal2, and the obstructions
# stop at mid-height, so the south banks lie open. Every other documented
# port has no pin.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tmu_pipe
  FOREIGN tmu_pipe 0 0 ;
  CLASS BLOCK ;
  SIZE 1598.88 BY 820.26 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 508.1 0.72 508.3 ;
    END
  END core_clk
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1598.16 400.1 1598.88 400.3 ;
    END
  END in_valid
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1598.16 410.1 1598.88 410.3 ;
    END
  END out_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  862.4 3.56 866.4 816.7 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  854.4 3.56 858.4 816.7 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 410.13 1598.88 820.26 ;
    LAYER Metal2 ;
     RECT  0 410.13 1598.88 820.26 ;
    LAYER Metal3 ;
     RECT  0 410.13 1598.88 820.26 ;
    LAYER Metal4 ;
     RECT  0 410.13 1598.88 820.26 ;
  END
END tmu_pipe
END LIBRARY
