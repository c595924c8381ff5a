VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bfe_tile
  FOREIGN bfe_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 146.88 BY 108.54 ;
  PIN busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.4 0 140.424 0.192 ;
    END
  END busy
  PIN cfg_sweeps[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.92 0 61.944 0.192 ;
    END
  END cfg_sweeps[0]
  PIN cfg_sweeps[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.4 0 62.424 0.192 ;
    END
  END cfg_sweeps[1]
  PIN cfg_sweeps[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.88 0 62.904 0.192 ;
    END
  END cfg_sweeps[2]
  PIN cfg_threshold[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.312 0 63.336 0.192 ;
    END
  END cfg_threshold[0]
  PIN cfg_threshold[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.92 0 67.944 0.192 ;
    END
  END cfg_threshold[10]
  PIN cfg_threshold[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.352 0 68.376 0.192 ;
    END
  END cfg_threshold[11]
  PIN cfg_threshold[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.832 0 68.856 0.192 ;
    END
  END cfg_threshold[12]
  PIN cfg_threshold[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.264 0 69.288 0.192 ;
    END
  END cfg_threshold[13]
  PIN cfg_threshold[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.744 0 69.768 0.192 ;
    END
  END cfg_threshold[14]
  PIN cfg_threshold[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.176 0 70.2 0.192 ;
    END
  END cfg_threshold[15]
  PIN cfg_threshold[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.792 0 63.816 0.192 ;
    END
  END cfg_threshold[1]
  PIN cfg_threshold[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.224 0 64.248 0.192 ;
    END
  END cfg_threshold[2]
  PIN cfg_threshold[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.704 0 64.728 0.192 ;
    END
  END cfg_threshold[3]
  PIN cfg_threshold[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.136 0 65.16 0.192 ;
    END
  END cfg_threshold[4]
  PIN cfg_threshold[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.616 0 65.64 0.192 ;
    END
  END cfg_threshold[5]
  PIN cfg_threshold[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.048 0 66.072 0.192 ;
    END
  END cfg_threshold[6]
  PIN cfg_threshold[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.528 0 66.552 0.192 ;
    END
  END cfg_threshold[7]
  PIN cfg_threshold[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.008 0 67.032 0.192 ;
    END
  END cfg_threshold[8]
  PIN cfg_threshold[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.44 0 67.464 0.192 ;
    END
  END cfg_threshold[9]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.44 0 73.464 0.192 ;
    END
  END clk
  PIN dr_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.336 0 84.36 0.192 ;
    END
  END dr_data[0]
  PIN dr_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.856 0 101.88 0.192 ;
    END
  END dr_data[10]
  PIN dr_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.584 0 103.608 0.192 ;
    END
  END dr_data[11]
  PIN dr_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.36 0 105.384 0.192 ;
    END
  END dr_data[12]
  PIN dr_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.088 0 107.112 0.192 ;
    END
  END dr_data[13]
  PIN dr_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.864 0 108.888 0.192 ;
    END
  END dr_data[14]
  PIN dr_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.592 0 110.616 0.192 ;
    END
  END dr_data[15]
  PIN dr_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.368 0 112.392 0.192 ;
    END
  END dr_data[16]
  PIN dr_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.096 0 114.12 0.192 ;
    END
  END dr_data[17]
  PIN dr_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.872 0 115.896 0.192 ;
    END
  END dr_data[18]
  PIN dr_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.6 0 117.624 0.192 ;
    END
  END dr_data[19]
  PIN dr_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.064 0 86.088 0.192 ;
    END
  END dr_data[1]
  PIN dr_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.376 0 119.4 0.192 ;
    END
  END dr_data[20]
  PIN dr_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.104 0 121.128 0.192 ;
    END
  END dr_data[21]
  PIN dr_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.88 0 122.904 0.192 ;
    END
  END dr_data[22]
  PIN dr_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.608 0 124.632 0.192 ;
    END
  END dr_data[23]
  PIN dr_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.384 0 126.408 0.192 ;
    END
  END dr_data[24]
  PIN dr_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.16 0 128.184 0.192 ;
    END
  END dr_data[25]
  PIN dr_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.888 0 129.912 0.192 ;
    END
  END dr_data[26]
  PIN dr_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.664 0 131.688 0.192 ;
    END
  END dr_data[27]
  PIN dr_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.392 0 133.416 0.192 ;
    END
  END dr_data[28]
  PIN dr_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.168 0 135.192 0.192 ;
    END
  END dr_data[29]
  PIN dr_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.84 0 87.864 0.192 ;
    END
  END dr_data[2]
  PIN dr_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.896 0 136.92 0.192 ;
    END
  END dr_data[30]
  PIN dr_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.672 0 138.696 0.192 ;
    END
  END dr_data[31]
  PIN dr_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.568 0 89.592 0.192 ;
    END
  END dr_data[3]
  PIN dr_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.344 0 91.368 0.192 ;
    END
  END dr_data[4]
  PIN dr_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.072 0 93.096 0.192 ;
    END
  END dr_data[5]
  PIN dr_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.848 0 94.872 0.192 ;
    END
  END dr_data[6]
  PIN dr_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.576 0 96.6 0.192 ;
    END
  END dr_data[7]
  PIN dr_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.352 0 98.376 0.192 ;
    END
  END dr_data[8]
  PIN dr_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.08 0 100.104 0.192 ;
    END
  END dr_data[9]
  PIN dr_grant
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.328 0 77.352 0.192 ;
    END
  END dr_grant
  PIN dr_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.56 0 82.584 0.192 ;
    END
  END dr_last
  PIN dr_req
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.056 0 79.08 0.192 ;
    END
  END dr_req
  PIN dr_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.832 0 80.856 0.192 ;
    END
  END dr_valid
  PIN ld_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.736 0 2.76 0.192 ;
    END
  END ld_data[0]
  PIN ld_data[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.624 0 48.648 0.192 ;
    END
  END ld_data[100]
  PIN ld_data[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.104 0 49.128 0.192 ;
    END
  END ld_data[101]
  PIN ld_data[102]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.536 0 49.56 0.192 ;
    END
  END ld_data[102]
  PIN ld_data[103]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.016 0 50.04 0.192 ;
    END
  END ld_data[103]
  PIN ld_data[104]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.448 0 50.472 0.192 ;
    END
  END ld_data[104]
  PIN ld_data[105]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.928 0 50.952 0.192 ;
    END
  END ld_data[105]
  PIN ld_data[106]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.408 0 51.432 0.192 ;
    END
  END ld_data[106]
  PIN ld_data[107]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.84 0 51.864 0.192 ;
    END
  END ld_data[107]
  PIN ld_data[108]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.32 0 52.344 0.192 ;
    END
  END ld_data[108]
  PIN ld_data[109]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.752 0 52.776 0.192 ;
    END
  END ld_data[109]
  PIN ld_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.344 0 7.368 0.192 ;
    END
  END ld_data[10]
  PIN ld_data[110]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.232 0 53.256 0.192 ;
    END
  END ld_data[110]
  PIN ld_data[111]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.664 0 53.688 0.192 ;
    END
  END ld_data[111]
  PIN ld_data[112]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.144 0 54.168 0.192 ;
    END
  END ld_data[112]
  PIN ld_data[113]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.624 0 54.648 0.192 ;
    END
  END ld_data[113]
  PIN ld_data[114]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.056 0 55.08 0.192 ;
    END
  END ld_data[114]
  PIN ld_data[115]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.536 0 55.56 0.192 ;
    END
  END ld_data[115]
  PIN ld_data[116]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.968 0 55.992 0.192 ;
    END
  END ld_data[116]
  PIN ld_data[117]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.448 0 56.472 0.192 ;
    END
  END ld_data[117]
  PIN ld_data[118]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.88 0 56.904 0.192 ;
    END
  END ld_data[118]
  PIN ld_data[119]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.36 0 57.384 0.192 ;
    END
  END ld_data[119]
  PIN ld_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.824 0 7.848 0.192 ;
    END
  END ld_data[11]
  PIN ld_data[120]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.792 0 57.816 0.192 ;
    END
  END ld_data[120]
  PIN ld_data[121]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.272 0 58.296 0.192 ;
    END
  END ld_data[121]
  PIN ld_data[122]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.752 0 58.776 0.192 ;
    END
  END ld_data[122]
  PIN ld_data[123]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.184 0 59.208 0.192 ;
    END
  END ld_data[123]
  PIN ld_data[124]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.664 0 59.688 0.192 ;
    END
  END ld_data[124]
  PIN ld_data[125]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.096 0 60.12 0.192 ;
    END
  END ld_data[125]
  PIN ld_data[126]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.576 0 60.6 0.192 ;
    END
  END ld_data[126]
  PIN ld_data[127]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.008 0 61.032 0.192 ;
    END
  END ld_data[127]
  PIN ld_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.256 0 8.28 0.192 ;
    END
  END ld_data[12]
  PIN ld_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.736 0 8.76 0.192 ;
    END
  END ld_data[13]
  PIN ld_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.168 0 9.192 0.192 ;
    END
  END ld_data[14]
  PIN ld_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.648 0 9.672 0.192 ;
    END
  END ld_data[15]
  PIN ld_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.08 0 10.104 0.192 ;
    END
  END ld_data[16]
  PIN ld_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.56 0 10.584 0.192 ;
    END
  END ld_data[17]
  PIN ld_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.992 0 11.016 0.192 ;
    END
  END ld_data[18]
  PIN ld_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.472 0 11.496 0.192 ;
    END
  END ld_data[19]
  PIN ld_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.216 0 3.24 0.192 ;
    END
  END ld_data[1]
  PIN ld_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.952 0 11.976 0.192 ;
    END
  END ld_data[20]
  PIN ld_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.384 0 12.408 0.192 ;
    END
  END ld_data[21]
  PIN ld_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.864 0 12.888 0.192 ;
    END
  END ld_data[22]
  PIN ld_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.296 0 13.32 0.192 ;
    END
  END ld_data[23]
  PIN ld_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.776 0 13.8 0.192 ;
    END
  END ld_data[24]
  PIN ld_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.208 0 14.232 0.192 ;
    END
  END ld_data[25]
  PIN ld_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.688 0 14.712 0.192 ;
    END
  END ld_data[26]
  PIN ld_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.168 0 15.192 0.192 ;
    END
  END ld_data[27]
  PIN ld_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.6 0 15.624 0.192 ;
    END
  END ld_data[28]
  PIN ld_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.08 0 16.104 0.192 ;
    END
  END ld_data[29]
  PIN ld_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.696 0 3.72 0.192 ;
    END
  END ld_data[2]
  PIN ld_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.512 0 16.536 0.192 ;
    END
  END ld_data[30]
  PIN ld_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.992 0 17.016 0.192 ;
    END
  END ld_data[31]
  PIN ld_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.424 0 17.448 0.192 ;
    END
  END ld_data[32]
  PIN ld_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.904 0 17.928 0.192 ;
    END
  END ld_data[33]
  PIN ld_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.336 0 18.36 0.192 ;
    END
  END ld_data[34]
  PIN ld_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.816 0 18.84 0.192 ;
    END
  END ld_data[35]
  PIN ld_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.296 0 19.32 0.192 ;
    END
  END ld_data[36]
  PIN ld_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.728 0 19.752 0.192 ;
    END
  END ld_data[37]
  PIN ld_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.208 0 20.232 0.192 ;
    END
  END ld_data[38]
  PIN ld_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.64 0 20.664 0.192 ;
    END
  END ld_data[39]
  PIN ld_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.128 0 4.152 0.192 ;
    END
  END ld_data[3]
  PIN ld_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.12 0 21.144 0.192 ;
    END
  END ld_data[40]
  PIN ld_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.552 0 21.576 0.192 ;
    END
  END ld_data[41]
  PIN ld_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.032 0 22.056 0.192 ;
    END
  END ld_data[42]
  PIN ld_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.464 0 22.488 0.192 ;
    END
  END ld_data[43]
  PIN ld_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.944 0 22.968 0.192 ;
    END
  END ld_data[44]
  PIN ld_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.424 0 23.448 0.192 ;
    END
  END ld_data[45]
  PIN ld_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.856 0 23.88 0.192 ;
    END
  END ld_data[46]
  PIN ld_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.336 0 24.36 0.192 ;
    END
  END ld_data[47]
  PIN ld_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.768 0 24.792 0.192 ;
    END
  END ld_data[48]
  PIN ld_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.248 0 25.272 0.192 ;
    END
  END ld_data[49]
  PIN ld_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.608 0 4.632 0.192 ;
    END
  END ld_data[4]
  PIN ld_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.68 0 25.704 0.192 ;
    END
  END ld_data[50]
  PIN ld_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.16 0 26.184 0.192 ;
    END
  END ld_data[51]
  PIN ld_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.592 0 26.616 0.192 ;
    END
  END ld_data[52]
  PIN ld_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.072 0 27.096 0.192 ;
    END
  END ld_data[53]
  PIN ld_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.552 0 27.576 0.192 ;
    END
  END ld_data[54]
  PIN ld_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.984 0 28.008 0.192 ;
    END
  END ld_data[55]
  PIN ld_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.464 0 28.488 0.192 ;
    END
  END ld_data[56]
  PIN ld_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.896 0 28.92 0.192 ;
    END
  END ld_data[57]
  PIN ld_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.376 0 29.4 0.192 ;
    END
  END ld_data[58]
  PIN ld_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.808 0 29.832 0.192 ;
    END
  END ld_data[59]
  PIN ld_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.04 0 5.064 0.192 ;
    END
  END ld_data[5]
  PIN ld_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.288 0 30.312 0.192 ;
    END
  END ld_data[60]
  PIN ld_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.72 0 30.744 0.192 ;
    END
  END ld_data[61]
  PIN ld_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.2 0 31.224 0.192 ;
    END
  END ld_data[62]
  PIN ld_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.68 0 31.704 0.192 ;
    END
  END ld_data[63]
  PIN ld_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.112 0 32.136 0.192 ;
    END
  END ld_data[64]
  PIN ld_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.592 0 32.616 0.192 ;
    END
  END ld_data[65]
  PIN ld_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.024 0 33.048 0.192 ;
    END
  END ld_data[66]
  PIN ld_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.504 0 33.528 0.192 ;
    END
  END ld_data[67]
  PIN ld_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.936 0 33.96 0.192 ;
    END
  END ld_data[68]
  PIN ld_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.416 0 34.44 0.192 ;
    END
  END ld_data[69]
  PIN ld_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.52 0 5.544 0.192 ;
    END
  END ld_data[6]
  PIN ld_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.896 0 34.92 0.192 ;
    END
  END ld_data[70]
  PIN ld_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.328 0 35.352 0.192 ;
    END
  END ld_data[71]
  PIN ld_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.808 0 35.832 0.192 ;
    END
  END ld_data[72]
  PIN ld_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.24 0 36.264 0.192 ;
    END
  END ld_data[73]
  PIN ld_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.72 0 36.744 0.192 ;
    END
  END ld_data[74]
  PIN ld_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.152 0 37.176 0.192 ;
    END
  END ld_data[75]
  PIN ld_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.632 0 37.656 0.192 ;
    END
  END ld_data[76]
  PIN ld_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.064 0 38.088 0.192 ;
    END
  END ld_data[77]
  PIN ld_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.544 0 38.568 0.192 ;
    END
  END ld_data[78]
  PIN ld_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.024 0 39.048 0.192 ;
    END
  END ld_data[79]
  PIN ld_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.952 0 5.976 0.192 ;
    END
  END ld_data[7]
  PIN ld_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.456 0 39.48 0.192 ;
    END
  END ld_data[80]
  PIN ld_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.936 0 39.96 0.192 ;
    END
  END ld_data[81]
  PIN ld_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.368 0 40.392 0.192 ;
    END
  END ld_data[82]
  PIN ld_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.848 0 40.872 0.192 ;
    END
  END ld_data[83]
  PIN ld_data[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.28 0 41.304 0.192 ;
    END
  END ld_data[84]
  PIN ld_data[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.76 0 41.784 0.192 ;
    END
  END ld_data[85]
  PIN ld_data[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.192 0 42.216 0.192 ;
    END
  END ld_data[86]
  PIN ld_data[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.672 0 42.696 0.192 ;
    END
  END ld_data[87]
  PIN ld_data[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.152 0 43.176 0.192 ;
    END
  END ld_data[88]
  PIN ld_data[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.584 0 43.608 0.192 ;
    END
  END ld_data[89]
  PIN ld_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.432 0 6.456 0.192 ;
    END
  END ld_data[8]
  PIN ld_data[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.064 0 44.088 0.192 ;
    END
  END ld_data[90]
  PIN ld_data[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.496 0 44.52 0.192 ;
    END
  END ld_data[91]
  PIN ld_data[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.976 0 45 0.192 ;
    END
  END ld_data[92]
  PIN ld_data[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.408 0 45.432 0.192 ;
    END
  END ld_data[93]
  PIN ld_data[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.888 0 45.912 0.192 ;
    END
  END ld_data[94]
  PIN ld_data[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.32 0 46.344 0.192 ;
    END
  END ld_data[95]
  PIN ld_data[96]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.8 0 46.824 0.192 ;
    END
  END ld_data[96]
  PIN ld_data[97]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.28 0 47.304 0.192 ;
    END
  END ld_data[97]
  PIN ld_data[98]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.712 0 47.736 0.192 ;
    END
  END ld_data[98]
  PIN ld_data[99]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.192 0 48.216 0.192 ;
    END
  END ld_data[99]
  PIN ld_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.864 0 6.888 0.192 ;
    END
  END ld_data[9]
  PIN ld_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.304 0 2.328 0.192 ;
    END
  END ld_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.488 0 61.512 0.192 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.176 0 142.2 0.192 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.752 0 70.776 0.192 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.376 0 71.4 0.192 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72 0 72.024 0.192 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.624 0 72.648 0.192 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.256 0 74.28 0.192 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.88 0 74.904 0.192 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.504 0 75.528 0.192 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.128 0 76.152 0.192 ;
    END
  END scan_out[3]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.904 0 143.928 0.192 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  145.74 1.057 145.86 107.483 ;
        RECT  141.42 1.057 141.54 107.483 ;
        RECT  137.1 1.057 137.22 107.483 ;
        RECT  132.78 1.057 132.9 107.483 ;
        RECT  128.46 1.057 128.58 107.483 ;
        RECT  124.14 1.057 124.26 107.483 ;
        RECT  119.82 1.057 119.94 107.483 ;
        RECT  115.5 1.057 115.62 107.483 ;
        RECT  111.18 1.057 111.3 107.483 ;
        RECT  106.86 1.057 106.98 107.483 ;
        RECT  102.54 1.057 102.66 107.483 ;
        RECT  98.22 1.057 98.34 107.483 ;
        RECT  93.9 1.057 94.02 107.483 ;
        RECT  89.58 1.057 89.7 107.483 ;
        RECT  85.26 1.057 85.38 107.483 ;
        RECT  80.94 1.057 81.06 107.483 ;
        RECT  76.62 1.057 76.74 107.483 ;
        RECT  72.3 1.057 72.42 107.483 ;
        RECT  67.98 1.057 68.1 107.483 ;
        RECT  63.66 1.057 63.78 107.483 ;
        RECT  59.34 1.057 59.46 107.483 ;
        RECT  55.02 1.057 55.14 107.483 ;
        RECT  50.7 1.057 50.82 107.483 ;
        RECT  46.38 1.057 46.5 107.483 ;
        RECT  42.06 1.057 42.18 107.483 ;
        RECT  37.74 1.057 37.86 107.483 ;
        RECT  33.42 1.057 33.54 107.483 ;
        RECT  29.1 1.057 29.22 107.483 ;
        RECT  24.78 1.057 24.9 107.483 ;
        RECT  20.46 1.057 20.58 107.483 ;
        RECT  16.14 1.057 16.26 107.483 ;
        RECT  11.82 1.057 11.94 107.483 ;
        RECT  7.5 1.057 7.62 107.483 ;
        RECT  3.18 1.057 3.3 107.483 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  141.612 1.071 141.732 107.469 ;
        RECT  137.292 1.071 137.412 107.469 ;
        RECT  132.972 1.071 133.092 107.469 ;
        RECT  128.652 1.071 128.772 107.469 ;
        RECT  124.332 1.071 124.452 107.469 ;
        RECT  120.012 1.071 120.132 107.469 ;
        RECT  115.692 1.071 115.812 107.469 ;
        RECT  111.372 1.071 111.492 107.469 ;
        RECT  107.052 1.071 107.172 107.469 ;
        RECT  102.732 1.071 102.852 107.469 ;
        RECT  98.412 1.071 98.532 107.469 ;
        RECT  94.092 1.071 94.212 107.469 ;
        RECT  89.772 1.071 89.892 107.469 ;
        RECT  85.452 1.071 85.572 107.469 ;
        RECT  81.132 1.071 81.252 107.469 ;
        RECT  76.812 1.071 76.932 107.469 ;
        RECT  72.492 1.071 72.612 107.469 ;
        RECT  68.172 1.071 68.292 107.469 ;
        RECT  63.852 1.071 63.972 107.469 ;
        RECT  59.532 1.071 59.652 107.469 ;
        RECT  55.212 1.071 55.332 107.469 ;
        RECT  50.892 1.071 51.012 107.469 ;
        RECT  46.572 1.071 46.692 107.469 ;
        RECT  42.252 1.071 42.372 107.469 ;
        RECT  37.932 1.071 38.052 107.469 ;
        RECT  33.612 1.071 33.732 107.469 ;
        RECT  29.292 1.071 29.412 107.469 ;
        RECT  24.972 1.071 25.092 107.469 ;
        RECT  20.652 1.071 20.772 107.469 ;
        RECT  16.332 1.071 16.452 107.469 ;
        RECT  12.012 1.071 12.132 107.469 ;
        RECT  7.692 1.071 7.812 107.469 ;
        RECT  3.372 1.071 3.492 107.469 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  1.08 0 145.86 107.519 ;
    LAYER LVTP ;
     RECT  1.08 0 145.86 107.519 ;
    LAYER SLVTN ;
     RECT  1.08 0 145.86 107.519 ;
    LAYER SLVTP ;
     RECT  1.08 0 145.86 107.519 ;
    LAYER M1 ;
     RECT  1.08 0 145.86 107.519 ;
    LAYER M2 ;
     RECT  1.08 0 145.86 107.519 ;
    LAYER M3 ;
     RECT  1.08 0 145.86 107.519 ;
    LAYER M4 ;
     RECT  1.08 0 145.86 107.519 ;
    LAYER M5 ;
     RECT  1.08 0 145.86 107.519 ;
  END
END bfe_tile
END LIBRARY
