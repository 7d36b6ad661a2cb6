# ============================================================================
# pll_122m88.lef : abstract of the black-box PLL
# ============================================================================
VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pll_122m88
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN pll_122m88 0 0 ;
  SIZE 240 BY 180 ;
  SYMMETRY X Y ;

  # ------------------------------------------------------------------------
  # North edge, Metal2, pin centres on the 0.48 um track grid
  # ------------------------------------------------------------------------
  PIN CLK_OUT
    DIRECTION OUTPUT ;
    USE CLOCK ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 23.87 178.00 24.13 180.00 ;
    END
  END CLK_OUT
  PIN BYP_CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAGATEAREA 0.18 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 43.07 178.00 43.33 180.00 ;
    END
  END BYP_CLK
  PIN BYPASS
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.18 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 62.27 178.00 62.53 180.00 ;
    END
  END BYPASS
  PIN REF_CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAGATEAREA 0.18 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 81.47 178.00 81.73 180.00 ;
    END
  END REF_CLK
  PIN EN
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.18 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 100.67 178.00 100.93 180.00 ;
    END
  END EN
  PIN TRIM[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.18 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 119.87 178.00 120.13 180.00 ;
    END
  END TRIM[0]
  PIN TRIM[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.18 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 129.47 178.00 129.73 180.00 ;
    END
  END TRIM[1]
  PIN TRIM[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.18 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 139.07 178.00 139.33 180.00 ;
    END
  END TRIM[2]
  PIN TRIM[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.18 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 148.67 178.00 148.93 180.00 ;
    END
  END TRIM[3]
  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 167.87 178.00 168.13 180.00 ;
    END
  END LOCK
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal2 ;
        RECT 195.80 178.00 197.80 180.00 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal2 ;
        RECT 215.00 178.00 217.00 180.00 ;
    END
  END VSS

  # ------------------------------------------------------------------------
  # South edge, TopMetal1, analog supply (3 mA, 6 um wide)
  # ------------------------------------------------------------------------
  PIN AVDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 97.00 0.00 103.00 4.00 ;
    END
  END AVDD
  PIN AVSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 137.00 0.00 143.00 4.00 ;
    END
  END AVSS

  # ------------------------------------------------------------------------
  # Obstructions over the whole body, cut back around the pins
  # ------------------------------------------------------------------------
  OBS
    LAYER Metal1 ;
      RECT 0.00 0.00 240.00 180.00 ;
    LAYER Metal2 ;
      RECT 0.00 0.00 240.00 177.70 ;
      RECT 0.00 177.70 23.57 180.00 ;
      RECT 24.43 177.70 42.77 180.00 ;
      RECT 43.63 177.70 61.97 180.00 ;
      RECT 62.83 177.70 81.17 180.00 ;
      RECT 82.03 177.70 100.37 180.00 ;
      RECT 101.23 177.70 119.57 180.00 ;
      RECT 120.43 177.70 129.17 180.00 ;
      RECT 130.03 177.70 138.77 180.00 ;
      RECT 139.63 177.70 148.37 180.00 ;
      RECT 149.23 177.70 167.57 180.00 ;
      RECT 168.43 177.70 195.50 180.00 ;
      RECT 198.10 177.70 214.70 180.00 ;
      RECT 217.30 177.70 240.00 180.00 ;
    LAYER Metal3 ;
      RECT 0.00 0.00 240.00 180.00 ;
    LAYER Metal4 ;
      RECT 0.00 0.00 240.00 180.00 ;
    LAYER Metal5 ;
      RECT 0.00 0.00 240.00 180.00 ;
    LAYER TopMetal1 ;
      RECT 0.00 5.64 240.00 180.00 ;
      RECT 0.00 0.00 95.36 5.64 ;
      RECT 104.64 0.00 135.36 5.64 ;
      RECT 144.64 0.00 240.00 5.64 ;
    LAYER TopMetal2 ;
      RECT 0.00 0.00 240.00 180.00 ;
  END
END pll_122m88

END LIBRARY
