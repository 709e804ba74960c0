VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO vperm_ts
  CLASS BLOCK ;
  ORIGIN 0.000 0.000 ;
  FOREIGN vperm_ts 0.000 0.000 ;
  SIZE 20.000 BY 16.000 ;
  SYMMETRY Y ;
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.072 0.240 3.096 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.648 0.240 3.672 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.224 0.240 4.248 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.800 0.240 4.824 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.376 0.240 5.400 ;
    END
  END code[4]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.952 0.240 5.976 ;
    END
  END code[5]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.528 0.240 6.552 ;
    END
  END code[6]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.104 0.240 7.128 ;
    END
  END code[7]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.680 0.240 7.704 ;
    END
  END clk
  PIN en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.256 0.240 8.280 ;
    END
  END en
  PIN thr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.832 0.240 8.856 ;
    END
  END thr[0]
  PIN thr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.408 0.240 9.432 ;
    END
  END thr[1]
  PIN thr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.984 0.240 10.008 ;
    END
  END thr[2]
  PIN thr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.560 0.240 10.584 ;
    END
  END thr[3]
  PIN thr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.136 0.240 11.160 ;
    END
  END thr[4]
  PIN thr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.712 0.240 11.736 ;
    END
  END thr[5]
  PIN thr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.288 0.240 12.312 ;
    END
  END thr[6]
  PIN thr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.864 0.240 12.888 ;
    END
  END thr[7]
  PIN alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.760 7.968 20.000 7.992 ;
    END
  END alarm
  PIN VDDA_TS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 1.392 0.000 1.608 16.000 ;
        RECT 4.416 0.000 4.632 16.000 ;
        RECT 7.392 0.000 7.608 16.000 ;
        RECT 10.368 0.000 10.584 16.000 ;
        RECT 13.392 0.000 13.608 16.000 ;
        RECT 16.416 0.000 16.632 16.000 ;
    END
  END VDDA_TS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 2.928 0.000 3.144 16.000 ;
        RECT 5.952 0.000 6.168 16.000 ;
        RECT 8.928 0.000 9.144 16.000 ;
        RECT 11.904 0.000 12.120 16.000 ;
        RECT 14.928 0.000 15.144 16.000 ;
        RECT 17.952 0.000 18.168 16.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 2.160 0.000 2.376 16.000 ;
        RECT 5.184 0.000 5.400 16.000 ;
        RECT 8.160 0.000 8.376 16.000 ;
        RECT 11.136 0.000 11.352 16.000 ;
        RECT 14.160 0.000 14.376 16.000 ;
        RECT 17.184 0.000 17.400 16.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 20.000 16.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 20.000 16.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 20.000 16.000 ;
  END
END vperm_ts

END LIBRARY
