VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO redshank_utc
  FOREIGN redshank_utc 0 0 ;
  CLASS BLOCK ;
  SIZE 238.032 BY 150.12 ;
  PIN clk_ds
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.408 149.92 105.432 150.12 ;
    END
  END clk_ds
  PIN clk_main
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 78.672 238.032 78.696 ;
    END
  END clk_main
  PIN gnt_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.592 149.92 98.616 150.12 ;
    END
  END gnt_data[0]
  PIN gnt_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.552 149.92 99.576 150.12 ;
    END
  END gnt_data[10]
  PIN gnt_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.648 149.92 99.672 150.12 ;
    END
  END gnt_data[11]
  PIN gnt_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.744 149.92 99.768 150.12 ;
    END
  END gnt_data[12]
  PIN gnt_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.84 149.92 99.864 150.12 ;
    END
  END gnt_data[13]
  PIN gnt_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.936 149.92 99.96 150.12 ;
    END
  END gnt_data[14]
  PIN gnt_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.032 149.92 100.056 150.12 ;
    END
  END gnt_data[15]
  PIN gnt_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.128 149.92 100.152 150.12 ;
    END
  END gnt_data[16]
  PIN gnt_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.224 149.92 100.248 150.12 ;
    END
  END gnt_data[17]
  PIN gnt_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.32 149.92 100.344 150.12 ;
    END
  END gnt_data[18]
  PIN gnt_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.416 149.92 100.44 150.12 ;
    END
  END gnt_data[19]
  PIN gnt_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.688 149.92 98.712 150.12 ;
    END
  END gnt_data[1]
  PIN gnt_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.512 149.92 100.536 150.12 ;
    END
  END gnt_data[20]
  PIN gnt_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.608 149.92 100.632 150.12 ;
    END
  END gnt_data[21]
  PIN gnt_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.704 149.92 100.728 150.12 ;
    END
  END gnt_data[22]
  PIN gnt_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.8 149.92 100.824 150.12 ;
    END
  END gnt_data[23]
  PIN gnt_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.896 149.92 100.92 150.12 ;
    END
  END gnt_data[24]
  PIN gnt_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.992 149.92 101.016 150.12 ;
    END
  END gnt_data[25]
  PIN gnt_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.088 149.92 101.112 150.12 ;
    END
  END gnt_data[26]
  PIN gnt_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.184 149.92 101.208 150.12 ;
    END
  END gnt_data[27]
  PIN gnt_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.28 149.92 101.304 150.12 ;
    END
  END gnt_data[28]
  PIN gnt_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.376 149.92 101.4 150.12 ;
    END
  END gnt_data[29]
  PIN gnt_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.784 149.92 98.808 150.12 ;
    END
  END gnt_data[2]
  PIN gnt_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.472 149.92 101.496 150.12 ;
    END
  END gnt_data[30]
  PIN gnt_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.568 149.92 101.592 150.12 ;
    END
  END gnt_data[31]
  PIN gnt_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.664 149.92 101.688 150.12 ;
    END
  END gnt_data[32]
  PIN gnt_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.76 149.92 101.784 150.12 ;
    END
  END gnt_data[33]
  PIN gnt_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.856 149.92 101.88 150.12 ;
    END
  END gnt_data[34]
  PIN gnt_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.952 149.92 101.976 150.12 ;
    END
  END gnt_data[35]
  PIN gnt_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.048 149.92 102.072 150.12 ;
    END
  END gnt_data[36]
  PIN gnt_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.144 149.92 102.168 150.12 ;
    END
  END gnt_data[37]
  PIN gnt_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.24 149.92 102.264 150.12 ;
    END
  END gnt_data[38]
  PIN gnt_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.336 149.92 102.36 150.12 ;
    END
  END gnt_data[39]
  PIN gnt_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.88 149.92 98.904 150.12 ;
    END
  END gnt_data[3]
  PIN gnt_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.432 149.92 102.456 150.12 ;
    END
  END gnt_data[40]
  PIN gnt_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.528 149.92 102.552 150.12 ;
    END
  END gnt_data[41]
  PIN gnt_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.624 149.92 102.648 150.12 ;
    END
  END gnt_data[42]
  PIN gnt_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.72 149.92 102.744 150.12 ;
    END
  END gnt_data[43]
  PIN gnt_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.816 149.92 102.84 150.12 ;
    END
  END gnt_data[44]
  PIN gnt_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.912 149.92 102.936 150.12 ;
    END
  END gnt_data[45]
  PIN gnt_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.008 149.92 103.032 150.12 ;
    END
  END gnt_data[46]
  PIN gnt_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.104 149.92 103.128 150.12 ;
    END
  END gnt_data[47]
  PIN gnt_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.2 149.92 103.224 150.12 ;
    END
  END gnt_data[48]
  PIN gnt_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.296 149.92 103.32 150.12 ;
    END
  END gnt_data[49]
  PIN gnt_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.976 149.92 99 150.12 ;
    END
  END gnt_data[4]
  PIN gnt_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.392 149.92 103.416 150.12 ;
    END
  END gnt_data[50]
  PIN gnt_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.488 149.92 103.512 150.12 ;
    END
  END gnt_data[51]
  PIN gnt_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.584 149.92 103.608 150.12 ;
    END
  END gnt_data[52]
  PIN gnt_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.68 149.92 103.704 150.12 ;
    END
  END gnt_data[53]
  PIN gnt_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.776 149.92 103.8 150.12 ;
    END
  END gnt_data[54]
  PIN gnt_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.872 149.92 103.896 150.12 ;
    END
  END gnt_data[55]
  PIN gnt_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.968 149.92 103.992 150.12 ;
    END
  END gnt_data[56]
  PIN gnt_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.064 149.92 104.088 150.12 ;
    END
  END gnt_data[57]
  PIN gnt_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.16 149.92 104.184 150.12 ;
    END
  END gnt_data[58]
  PIN gnt_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.256 149.92 104.28 150.12 ;
    END
  END gnt_data[59]
  PIN gnt_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.072 149.92 99.096 150.12 ;
    END
  END gnt_data[5]
  PIN gnt_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.352 149.92 104.376 150.12 ;
    END
  END gnt_data[60]
  PIN gnt_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.448 149.92 104.472 150.12 ;
    END
  END gnt_data[61]
  PIN gnt_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.544 149.92 104.568 150.12 ;
    END
  END gnt_data[62]
  PIN gnt_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.64 149.92 104.664 150.12 ;
    END
  END gnt_data[63]
  PIN gnt_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.168 149.92 99.192 150.12 ;
    END
  END gnt_data[6]
  PIN gnt_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.264 149.92 99.288 150.12 ;
    END
  END gnt_data[7]
  PIN gnt_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.36 149.92 99.384 150.12 ;
    END
  END gnt_data[8]
  PIN gnt_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.456 149.92 99.48 150.12 ;
    END
  END gnt_data[9]
  PIN gnt_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.832 149.92 104.856 150.12 ;
    END
  END gnt_ready
  PIN gnt_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.736 149.92 104.76 150.12 ;
    END
  END gnt_valid
  PIN ing_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.688 0.2 62.712 ;
    END
  END ing_tdata[0]
  PIN ing_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.128 0.2 64.152 ;
    END
  END ing_tdata[10]
  PIN ing_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.272 0.2 64.296 ;
    END
  END ing_tdata[11]
  PIN ing_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.416 0.2 64.44 ;
    END
  END ing_tdata[12]
  PIN ing_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.56 0.2 64.584 ;
    END
  END ing_tdata[13]
  PIN ing_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.704 0.2 64.728 ;
    END
  END ing_tdata[14]
  PIN ing_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.848 0.2 64.872 ;
    END
  END ing_tdata[15]
  PIN ing_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.992 0.2 65.016 ;
    END
  END ing_tdata[16]
  PIN ing_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.136 0.2 65.16 ;
    END
  END ing_tdata[17]
  PIN ing_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.28 0.2 65.304 ;
    END
  END ing_tdata[18]
  PIN ing_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.424 0.2 65.448 ;
    END
  END ing_tdata[19]
  PIN ing_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.832 0.2 62.856 ;
    END
  END ing_tdata[1]
  PIN ing_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.568 0.2 65.592 ;
    END
  END ing_tdata[20]
  PIN ing_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.712 0.2 65.736 ;
    END
  END ing_tdata[21]
  PIN ing_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.856 0.2 65.88 ;
    END
  END ing_tdata[22]
  PIN ing_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66 0.2 66.024 ;
    END
  END ing_tdata[23]
  PIN ing_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.144 0.2 66.168 ;
    END
  END ing_tdata[24]
  PIN ing_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.288 0.2 66.312 ;
    END
  END ing_tdata[25]
  PIN ing_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.432 0.2 66.456 ;
    END
  END ing_tdata[26]
  PIN ing_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.576 0.2 66.6 ;
    END
  END ing_tdata[27]
  PIN ing_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.72 0.2 66.744 ;
    END
  END ing_tdata[28]
  PIN ing_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.864 0.2 66.888 ;
    END
  END ing_tdata[29]
  PIN ing_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.976 0.2 63 ;
    END
  END ing_tdata[2]
  PIN ing_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.008 0.2 67.032 ;
    END
  END ing_tdata[30]
  PIN ing_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.152 0.2 67.176 ;
    END
  END ing_tdata[31]
  PIN ing_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.296 0.2 67.32 ;
    END
  END ing_tdata[32]
  PIN ing_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.44 0.2 67.464 ;
    END
  END ing_tdata[33]
  PIN ing_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.584 0.2 67.608 ;
    END
  END ing_tdata[34]
  PIN ing_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.728 0.2 67.752 ;
    END
  END ing_tdata[35]
  PIN ing_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.872 0.2 67.896 ;
    END
  END ing_tdata[36]
  PIN ing_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.016 0.2 68.04 ;
    END
  END ing_tdata[37]
  PIN ing_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.16 0.2 68.184 ;
    END
  END ing_tdata[38]
  PIN ing_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.304 0.2 68.328 ;
    END
  END ing_tdata[39]
  PIN ing_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.12 0.2 63.144 ;
    END
  END ing_tdata[3]
  PIN ing_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.448 0.2 68.472 ;
    END
  END ing_tdata[40]
  PIN ing_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.592 0.2 68.616 ;
    END
  END ing_tdata[41]
  PIN ing_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.736 0.2 68.76 ;
    END
  END ing_tdata[42]
  PIN ing_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.88 0.2 68.904 ;
    END
  END ing_tdata[43]
  PIN ing_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.024 0.2 69.048 ;
    END
  END ing_tdata[44]
  PIN ing_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.168 0.2 69.192 ;
    END
  END ing_tdata[45]
  PIN ing_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.312 0.2 69.336 ;
    END
  END ing_tdata[46]
  PIN ing_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.456 0.2 69.48 ;
    END
  END ing_tdata[47]
  PIN ing_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.6 0.2 69.624 ;
    END
  END ing_tdata[48]
  PIN ing_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.744 0.2 69.768 ;
    END
  END ing_tdata[49]
  PIN ing_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.264 0.2 63.288 ;
    END
  END ing_tdata[4]
  PIN ing_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.888 0.2 69.912 ;
    END
  END ing_tdata[50]
  PIN ing_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.032 0.2 70.056 ;
    END
  END ing_tdata[51]
  PIN ing_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.176 0.2 70.2 ;
    END
  END ing_tdata[52]
  PIN ing_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.32 0.2 70.344 ;
    END
  END ing_tdata[53]
  PIN ing_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.464 0.2 70.488 ;
    END
  END ing_tdata[54]
  PIN ing_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.608 0.2 70.632 ;
    END
  END ing_tdata[55]
  PIN ing_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.752 0.2 70.776 ;
    END
  END ing_tdata[56]
  PIN ing_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.896 0.2 70.92 ;
    END
  END ing_tdata[57]
  PIN ing_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.04 0.2 71.064 ;
    END
  END ing_tdata[58]
  PIN ing_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.184 0.2 71.208 ;
    END
  END ing_tdata[59]
  PIN ing_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.408 0.2 63.432 ;
    END
  END ing_tdata[5]
  PIN ing_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.328 0.2 71.352 ;
    END
  END ing_tdata[60]
  PIN ing_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.472 0.2 71.496 ;
    END
  END ing_tdata[61]
  PIN ing_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.616 0.2 71.64 ;
    END
  END ing_tdata[62]
  PIN ing_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.76 0.2 71.784 ;
    END
  END ing_tdata[63]
  PIN ing_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.552 0.2 63.576 ;
    END
  END ing_tdata[6]
  PIN ing_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.696 0.2 63.72 ;
    END
  END ing_tdata[7]
  PIN ing_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.84 0.2 63.864 ;
    END
  END ing_tdata[8]
  PIN ing_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.984 0.2 64.008 ;
    END
  END ing_tdata[9]
  PIN ing_tdest[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.2 0.2 73.224 ;
    END
  END ing_tdest[0]
  PIN ing_tdest[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.344 0.2 73.368 ;
    END
  END ing_tdest[1]
  PIN ing_tdest[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.488 0.2 73.512 ;
    END
  END ing_tdest[2]
  PIN ing_tdest[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.632 0.2 73.656 ;
    END
  END ing_tdest[3]
  PIN ing_tkeep[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.904 0.2 71.928 ;
    END
  END ing_tkeep[0]
  PIN ing_tkeep[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.048 0.2 72.072 ;
    END
  END ing_tkeep[1]
  PIN ing_tkeep[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.192 0.2 72.216 ;
    END
  END ing_tkeep[2]
  PIN ing_tkeep[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.336 0.2 72.36 ;
    END
  END ing_tkeep[3]
  PIN ing_tkeep[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.48 0.2 72.504 ;
    END
  END ing_tkeep[4]
  PIN ing_tkeep[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.624 0.2 72.648 ;
    END
  END ing_tkeep[5]
  PIN ing_tkeep[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.768 0.2 72.792 ;
    END
  END ing_tkeep[6]
  PIN ing_tkeep[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.912 0.2 72.936 ;
    END
  END ing_tkeep[7]
  PIN ing_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.056 0.2 73.08 ;
    END
  END ing_tlast
  PIN ing_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.224 0.2 76.248 ;
    END
  END ing_tready
  PIN ing_tuser[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.776 0.2 73.8 ;
    END
  END ing_tuser[0]
  PIN ing_tuser[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.216 0.2 75.24 ;
    END
  END ing_tuser[10]
  PIN ing_tuser[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.36 0.2 75.384 ;
    END
  END ing_tuser[11]
  PIN ing_tuser[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.504 0.2 75.528 ;
    END
  END ing_tuser[12]
  PIN ing_tuser[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.648 0.2 75.672 ;
    END
  END ing_tuser[13]
  PIN ing_tuser[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.792 0.2 75.816 ;
    END
  END ing_tuser[14]
  PIN ing_tuser[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.936 0.2 75.96 ;
    END
  END ing_tuser[15]
  PIN ing_tuser[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.92 0.2 73.944 ;
    END
  END ing_tuser[1]
  PIN ing_tuser[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.064 0.2 74.088 ;
    END
  END ing_tuser[2]
  PIN ing_tuser[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.208 0.2 74.232 ;
    END
  END ing_tuser[3]
  PIN ing_tuser[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.352 0.2 74.376 ;
    END
  END ing_tuser[4]
  PIN ing_tuser[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.496 0.2 74.52 ;
    END
  END ing_tuser[5]
  PIN ing_tuser[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.64 0.2 74.664 ;
    END
  END ing_tuser[6]
  PIN ing_tuser[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.784 0.2 74.808 ;
    END
  END ing_tuser[7]
  PIN ing_tuser[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.928 0.2 74.952 ;
    END
  END ing_tuser[8]
  PIN ing_tuser[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.072 0.2 75.096 ;
    END
  END ing_tuser[9]
  PIN ing_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.08 0.2 76.104 ;
    END
  END ing_tvalid
  PIN phy_burst_en
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 78.528 238.032 78.552 ;
    END
  END phy_burst_en
  PIN phy_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 70.608 238.032 70.632 ;
    END
  END phy_data[0]
  PIN phy_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 72.048 238.032 72.072 ;
    END
  END phy_data[10]
  PIN phy_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 72.192 238.032 72.216 ;
    END
  END phy_data[11]
  PIN phy_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 72.336 238.032 72.36 ;
    END
  END phy_data[12]
  PIN phy_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 72.48 238.032 72.504 ;
    END
  END phy_data[13]
  PIN phy_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 72.624 238.032 72.648 ;
    END
  END phy_data[14]
  PIN phy_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 72.768 238.032 72.792 ;
    END
  END phy_data[15]
  PIN phy_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 72.912 238.032 72.936 ;
    END
  END phy_data[16]
  PIN phy_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 73.056 238.032 73.08 ;
    END
  END phy_data[17]
  PIN phy_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 73.2 238.032 73.224 ;
    END
  END phy_data[18]
  PIN phy_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 73.344 238.032 73.368 ;
    END
  END phy_data[19]
  PIN phy_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 70.752 238.032 70.776 ;
    END
  END phy_data[1]
  PIN phy_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 73.488 238.032 73.512 ;
    END
  END phy_data[20]
  PIN phy_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 73.632 238.032 73.656 ;
    END
  END phy_data[21]
  PIN phy_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 73.776 238.032 73.8 ;
    END
  END phy_data[22]
  PIN phy_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 73.92 238.032 73.944 ;
    END
  END phy_data[23]
  PIN phy_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 74.064 238.032 74.088 ;
    END
  END phy_data[24]
  PIN phy_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 74.208 238.032 74.232 ;
    END
  END phy_data[25]
  PIN phy_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 74.352 238.032 74.376 ;
    END
  END phy_data[26]
  PIN phy_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 74.496 238.032 74.52 ;
    END
  END phy_data[27]
  PIN phy_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 74.64 238.032 74.664 ;
    END
  END phy_data[28]
  PIN phy_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 74.784 238.032 74.808 ;
    END
  END phy_data[29]
  PIN phy_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 70.896 238.032 70.92 ;
    END
  END phy_data[2]
  PIN phy_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 74.928 238.032 74.952 ;
    END
  END phy_data[30]
  PIN phy_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 75.072 238.032 75.096 ;
    END
  END phy_data[31]
  PIN phy_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 75.216 238.032 75.24 ;
    END
  END phy_data[32]
  PIN phy_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 75.36 238.032 75.384 ;
    END
  END phy_data[33]
  PIN phy_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 75.504 238.032 75.528 ;
    END
  END phy_data[34]
  PIN phy_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 75.648 238.032 75.672 ;
    END
  END phy_data[35]
  PIN phy_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 75.792 238.032 75.816 ;
    END
  END phy_data[36]
  PIN phy_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 75.936 238.032 75.96 ;
    END
  END phy_data[37]
  PIN phy_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 76.08 238.032 76.104 ;
    END
  END phy_data[38]
  PIN phy_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 76.224 238.032 76.248 ;
    END
  END phy_data[39]
  PIN phy_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 71.04 238.032 71.064 ;
    END
  END phy_data[3]
  PIN phy_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 76.368 238.032 76.392 ;
    END
  END phy_data[40]
  PIN phy_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 76.512 238.032 76.536 ;
    END
  END phy_data[41]
  PIN phy_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 76.656 238.032 76.68 ;
    END
  END phy_data[42]
  PIN phy_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 76.8 238.032 76.824 ;
    END
  END phy_data[43]
  PIN phy_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 76.944 238.032 76.968 ;
    END
  END phy_data[44]
  PIN phy_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 77.088 238.032 77.112 ;
    END
  END phy_data[45]
  PIN phy_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 77.232 238.032 77.256 ;
    END
  END phy_data[46]
  PIN phy_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 77.376 238.032 77.4 ;
    END
  END phy_data[47]
  PIN phy_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 71.184 238.032 71.208 ;
    END
  END phy_data[4]
  PIN phy_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 71.328 238.032 71.352 ;
    END
  END phy_data[5]
  PIN phy_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 71.472 238.032 71.496 ;
    END
  END phy_data[6]
  PIN phy_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 71.616 238.032 71.64 ;
    END
  END phy_data[7]
  PIN phy_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 71.76 238.032 71.784 ;
    END
  END phy_data[8]
  PIN phy_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 71.904 238.032 71.928 ;
    END
  END phy_data[9]
  PIN phy_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 77.664 238.032 77.688 ;
    END
  END phy_first
  PIN phy_first_lane[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 77.808 238.032 77.832 ;
    END
  END phy_first_lane[0]
  PIN phy_first_lane[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 77.952 238.032 77.976 ;
    END
  END phy_first_lane[1]
  PIN phy_frame_num[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 78.96 238.032 78.984 ;
    END
  END phy_frame_num[0]
  PIN phy_frame_num[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 79.104 238.032 79.128 ;
    END
  END phy_frame_num[1]
  PIN phy_frame_num[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 79.248 238.032 79.272 ;
    END
  END phy_frame_num[2]
  PIN phy_frame_num[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 79.392 238.032 79.416 ;
    END
  END phy_frame_num[3]
  PIN phy_frame_sync
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 78.816 238.032 78.84 ;
    END
  END phy_frame_sync
  PIN phy_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 78.096 238.032 78.12 ;
    END
  END phy_last
  PIN phy_last_lane[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 78.24 238.032 78.264 ;
    END
  END phy_last_lane[0]
  PIN phy_last_lane[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 78.384 238.032 78.408 ;
    END
  END phy_last_lane[1]
  PIN phy_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  237.832 77.52 238.032 77.544 ;
    END
  END phy_valid
  PIN rst_ds_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.496 149.92 98.52 150.12 ;
    END
  END rst_ds_n
  PIN rst_main_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.424 0.2 83.448 ;
    END
  END rst_main_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.568 0.2 83.592 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.856 0.2 83.88 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84 0.2 84.024 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.144 0.2 84.168 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.288 0.2 84.312 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.432 0.2 84.456 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.576 0.2 84.6 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.72 0.2 84.744 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.864 0.2 84.888 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.008 0.2 85.032 ;
    END
  END scan_in[8]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.712 0.2 83.736 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.152 0.2 85.176 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.296 0.2 85.32 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.44 0.2 85.464 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.584 0.2 85.608 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.728 0.2 85.752 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.872 0.2 85.896 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.016 0.2 86.04 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.16 0.2 86.184 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.304 0.2 86.328 ;
    END
  END scan_out[8]
  PIN sts_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.376 0.2 77.4 ;
    END
  END sts_tdata[0]
  PIN sts_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.816 0.2 78.84 ;
    END
  END sts_tdata[10]
  PIN sts_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.96 0.2 78.984 ;
    END
  END sts_tdata[11]
  PIN sts_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.104 0.2 79.128 ;
    END
  END sts_tdata[12]
  PIN sts_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.248 0.2 79.272 ;
    END
  END sts_tdata[13]
  PIN sts_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.392 0.2 79.416 ;
    END
  END sts_tdata[14]
  PIN sts_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.536 0.2 79.56 ;
    END
  END sts_tdata[15]
  PIN sts_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.68 0.2 79.704 ;
    END
  END sts_tdata[16]
  PIN sts_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.824 0.2 79.848 ;
    END
  END sts_tdata[17]
  PIN sts_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.968 0.2 79.992 ;
    END
  END sts_tdata[18]
  PIN sts_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.112 0.2 80.136 ;
    END
  END sts_tdata[19]
  PIN sts_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.52 0.2 77.544 ;
    END
  END sts_tdata[1]
  PIN sts_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.256 0.2 80.28 ;
    END
  END sts_tdata[20]
  PIN sts_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.4 0.2 80.424 ;
    END
  END sts_tdata[21]
  PIN sts_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.544 0.2 80.568 ;
    END
  END sts_tdata[22]
  PIN sts_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.688 0.2 80.712 ;
    END
  END sts_tdata[23]
  PIN sts_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.832 0.2 80.856 ;
    END
  END sts_tdata[24]
  PIN sts_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.976 0.2 81 ;
    END
  END sts_tdata[25]
  PIN sts_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.12 0.2 81.144 ;
    END
  END sts_tdata[26]
  PIN sts_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.264 0.2 81.288 ;
    END
  END sts_tdata[27]
  PIN sts_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.408 0.2 81.432 ;
    END
  END sts_tdata[28]
  PIN sts_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.552 0.2 81.576 ;
    END
  END sts_tdata[29]
  PIN sts_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.664 0.2 77.688 ;
    END
  END sts_tdata[2]
  PIN sts_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.696 0.2 81.72 ;
    END
  END sts_tdata[30]
  PIN sts_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.84 0.2 81.864 ;
    END
  END sts_tdata[31]
  PIN sts_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.808 0.2 77.832 ;
    END
  END sts_tdata[3]
  PIN sts_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.952 0.2 77.976 ;
    END
  END sts_tdata[4]
  PIN sts_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.096 0.2 78.12 ;
    END
  END sts_tdata[5]
  PIN sts_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.24 0.2 78.264 ;
    END
  END sts_tdata[6]
  PIN sts_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.384 0.2 78.408 ;
    END
  END sts_tdata[7]
  PIN sts_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.528 0.2 78.552 ;
    END
  END sts_tdata[8]
  PIN sts_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.672 0.2 78.696 ;
    END
  END sts_tdata[9]
  PIN sts_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.984 0.2 82.008 ;
    END
  END sts_tlast
  PIN sts_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.272 0.2 82.296 ;
    END
  END sts_tready
  PIN sts_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.128 0.2 82.152 ;
    END
  END sts_tvalid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  230.06 2.151 231.86 147.969 ;
        RECT  219.26 2.151 221.06 147.969 ;
        RECT  208.46 2.151 210.26 147.969 ;
        RECT  197.66 2.151 199.46 147.969 ;
        RECT  186.86 2.151 188.66 147.969 ;
        RECT  176.06 2.151 177.86 147.969 ;
        RECT  165.26 2.151 167.06 147.969 ;
        RECT  154.46 2.151 156.26 147.969 ;
        RECT  143.66 2.151 145.46 147.969 ;
        RECT  132.86 2.151 134.66 147.969 ;
        RECT  122.06 2.151 123.86 147.969 ;
        RECT  111.26 2.151 113.06 147.969 ;
        RECT  100.46 2.151 102.26 147.969 ;
        RECT  89.66 2.151 91.46 147.969 ;
        RECT  78.86 2.151 80.66 147.969 ;
        RECT  68.06 2.151 69.86 147.969 ;
        RECT  57.26 2.151 59.06 147.969 ;
        RECT  46.46 2.151 48.26 147.969 ;
        RECT  35.66 2.151 37.46 147.969 ;
        RECT  24.86 2.151 26.66 147.969 ;
        RECT  14.06 2.151 15.86 147.969 ;
        RECT  3.26 2.151 5.06 147.969 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  224.66 2.151 226.46 147.969 ;
        RECT  213.86 2.151 215.66 147.969 ;
        RECT  203.06 2.151 204.86 147.969 ;
        RECT  192.26 2.151 194.06 147.969 ;
        RECT  181.46 2.151 183.26 147.969 ;
        RECT  170.66 2.151 172.46 147.969 ;
        RECT  159.86 2.151 161.66 147.969 ;
        RECT  149.06 2.151 150.86 147.969 ;
        RECT  138.26 2.151 140.06 147.969 ;
        RECT  127.46 2.151 129.26 147.969 ;
        RECT  116.66 2.151 118.46 147.969 ;
        RECT  105.86 2.151 107.66 147.969 ;
        RECT  95.06 2.151 96.86 147.969 ;
        RECT  84.26 2.151 86.06 147.969 ;
        RECT  73.46 2.151 75.26 147.969 ;
        RECT  62.66 2.151 64.46 147.969 ;
        RECT  51.86 2.151 53.66 147.969 ;
        RECT  41.06 2.151 42.86 147.969 ;
        RECT  30.26 2.151 32.06 147.969 ;
        RECT  19.46 2.151 21.26 147.969 ;
        RECT  8.66 2.151 10.46 147.969 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 238.032 150.12 ;
    LAYER LVTP ;
     RECT  0 0 238.032 150.12 ;
    LAYER SLVTN ;
     RECT  0 0 238.032 150.12 ;
    LAYER SLVTP ;
     RECT  0 0 238.032 150.12 ;
    LAYER M1 ;
     RECT  0 0 238.032 150.12 ;
    LAYER M2 ;
     RECT  0 0 238.032 150.12 ;
    LAYER M3 ;
     RECT  0 0 238.032 150.12 ;
    LAYER M4 ;
     RECT  0 0 238.032 150.12 ;
    LAYER M5 ;
     RECT  0 0 238.032 150.12 ;
    LAYER M6 ;
     RECT  0 0 238.032 150.12 ;
    LAYER M7 ;
     RECT  0.000 0 19.824 150.120 ;
     RECT  39.664 0 79.280 150.120 ;
     RECT  99.120 0 138.800 150.120 ;
     RECT  158.640 0 198.320 150.120 ;
     RECT  218.160 0 238.032 150.120 ;
    LAYER M8 ;
     RECT  0 0 238.032 150.12 ;
    LAYER M9 ;
     RECT  0 0 238.032 150.12 ;
  END
END redshank_utc
END LIBRARY
