# -----------------------------------------------------------------------------
# monitor_standin.lef
# Abstract standing in for the SoC's thermal monitor
# -----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO monitor_standin
  CLASS BLOCK ;
  FOREIGN monitor_standin 0 0 ;
  ORIGIN 0 0 ;
  SIZE 15.12 BY 15.12 ;
  SYMMETRY X Y ;

  # ===========================================================================
  # Signal pins
  # ===========================================================================

  # Every pin sits at the north edge, which faces the keep-out's open side
  # under R0 and MY alike.
  PIN clock
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  2.160 14.580 2.178 15.120 ;
    END
  END clock
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  3.600 14.580 3.618 15.120 ;
    END
  END enable
  PIN reading
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 11.520 14.580 11.538 15.120 ;
    END
  END reading
  PIN alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 12.960 14.580 12.978 15.120 ;
    END
  END alarm

  # ===========================================================================
  # Supply pins
  # ===========================================================================

  # The width of 0.234 um is one of the M3 widths that the kit allows.
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M3 ;
        RECT  6.012 14.580 6.246 15.120 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M3 ;
        RECT  8.892 14.580 9.126 15.120 ;
    END
  END VSS

  # ===========================================================================
  # Body
  # ===========================================================================
  OBS
    LAYER M1 ;
      RECT  0.000  0.000 15.120 15.120 ;
    LAYER M2 ;
      RECT  0.000  0.000 15.120 15.120 ;
    LAYER M3 ;
      RECT  0.000  0.000 15.120 14.580 ;
    LAYER M4 ;
      RECT  0.000  0.000 15.120 14.580 ;
  END
END monitor_standin

END LIBRARY
