VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mcl_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 88.398 BY 89.64 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 44.172 89.14 44.196 89.64 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.172 89.14 2.196 89.64 ;
    END
  END rst_n
  PIN scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.036 89.14 3.060 89.64 ;
    END
  END scan_in
  PIN scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.900 89.14 3.924 89.64 ;
    END
  END scan_out
  PIN fq_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.000 89.14 10.024 89.64 ;
    END
  END fq_data[0]
  PIN fq_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.864 89.14 10.888 89.64 ;
    END
  END fq_data[1]
  PIN fq_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.728 89.14 11.752 89.64 ;
    END
  END fq_data[2]
  PIN fq_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.592 89.14 12.616 89.64 ;
    END
  END fq_data[3]
  PIN fq_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.456 89.14 13.480 89.64 ;
    END
  END fq_data[4]
  PIN fq_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.320 89.14 14.344 89.64 ;
    END
  END fq_data[5]
  PIN fq_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.184 89.14 15.208 89.64 ;
    END
  END fq_data[6]
  PIN fq_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.048 89.14 16.072 89.64 ;
    END
  END fq_data[7]
  PIN fr_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 60.000 89.14 60.024 89.64 ;
    END
  END fr_data[0]
  PIN fr_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 60.864 89.14 60.888 89.64 ;
    END
  END fr_data[1]
  PIN fr_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 61.728 89.14 61.752 89.64 ;
    END
  END fr_data[2]
  PIN fr_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 62.592 89.14 62.616 89.64 ;
    END
  END fr_data[3]
  PIN fr_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 63.456 89.14 63.480 89.64 ;
    END
  END fr_data[4]
  PIN fr_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 64.320 89.14 64.344 89.64 ;
    END
  END fr_data[5]
  PIN fr_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 65.184 89.14 65.208 89.64 ;
    END
  END fr_data[6]
  PIN fr_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 66.048 89.14 66.072 89.64 ;
    END
  END fr_data[7]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.54 1.293 87.858 1.581 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.54 3.993 87.858 4.281 ;
    END
  END VSS
END mcl_slice

END LIBRARY
