# Abstract of the clock multiplier macro clock_pll
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO clock_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN clock_pll 0 0 ;
  SIZE 180.00 BY 160.00 ;
  SYMMETRY X Y R90 ;

  PIN REF
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met2 ;
        RECT 40.11 0.00 40.39 1.00 ;
    END
  END REF

  PIN FB
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met3 ;
        RECT 179.00 119.87 180.00 120.17 ;
    END
  END FB

  PIN CLK
    DIRECTION OUTPUT ;
    USE CLOCK ;
    ANTENNADIFFAREA 0.7952 ;
    PORT
      LAYER met2 ;
        RECT 169.83 159.00 170.11 160.00 ;
    END
  END CLK

  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4455 ;
    PORT
      LAYER met3 ;
        RECT 179.00 39.63 180.00 39.93 ;
    END
  END LOCK

  PIN CFG[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met3 ;
        RECT 179.00 20.59 180.00 20.89 ;
    END
  END CFG[0]

  PIN CFG[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met3 ;
        RECT 179.00 21.95 180.00 22.25 ;
    END
  END CFG[1]

  PIN CFG[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met3 ;
        RECT 179.00 23.31 180.00 23.61 ;
    END
  END CFG[2]

  PIN CFG[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met3 ;
        RECT 179.00 24.67 180.00 24.97 ;
    END
  END CFG[3]

  PIN CFG[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met3 ;
        RECT 179.00 26.03 180.00 26.33 ;
    END
  END CFG[4]

  PIN CFG[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met3 ;
        RECT 179.00 27.39 180.00 27.69 ;
    END
  END CFG[5]

  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met4 ;
        RECT 10.00 0.00 15.00 12.00 ;
      LAYER met3 ;
        RECT 0.00 10.00 12.00 15.00 ;
    END
  END VDDA

  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met4 ;
        RECT 20.00 0.00 25.00 12.00 ;
      LAYER met3 ;
        RECT 0.00 20.00 12.00 25.00 ;
    END
  END VSSA

  OBS
    LAYER met1 ;
      RECT 0.00 0.00 180.00 160.00 ;
    LAYER met2 ;
      RECT 0.00 1.50 180.00 158.50 ;
      RECT 0.00 0.00 39.61 1.50 ;
      RECT 40.89 0.00 180.00 1.50 ;
      RECT 0.00 158.50 169.33 160.00 ;
      RECT 170.61 158.50 180.00 160.00 ;
    LAYER met3 ;
      RECT 12.50 0.00 178.50 160.00 ;
      RECT 0.00 0.00 12.50 9.50 ;
      RECT 0.00 15.50 12.50 19.50 ;
      RECT 0.00 25.50 12.50 160.00 ;
      RECT 178.50 0.00 180.00 20.09 ;
      RECT 178.50 28.19 180.00 39.13 ;
      RECT 178.50 40.43 180.00 119.37 ;
      RECT 178.50 120.67 180.00 160.00 ;
    LAYER met4 ;
      RECT 0.00 12.50 180.00 160.00 ;
      RECT 0.00 0.00 9.50 12.50 ;
      RECT 15.50 0.00 19.50 12.50 ;
      RECT 25.50 0.00 180.00 12.50 ;
  END
END clock_pll

END LIBRARY
