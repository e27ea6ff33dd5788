VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO afton_agc
  FOREIGN afton_agc 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN adc0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 20.3 0 20.5 0.8 ;
    END
  END adc0_data[0]
  PIN adc0_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.1140 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 10.3 0 10.5 0.8 ;
    END
  END adc0_data[1]
  PIN bb0_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 30.3 0 30.5 0.8 ;
    END
  END bb0_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 40 0 50 50 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
      RECT 0 0 100 50 ;
    LAYER TopMetal1 ;
      RECT 0 0 100 50 ;
    ANTENNAGATEAREA 0.1 ;
  END
END afton_agc

END LIBRARY
