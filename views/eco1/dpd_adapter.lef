VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dpd_adapter
  FOREIGN dpd_adapter 0 0 ;
  CLASS BLOCK ;
  SIZE 285.12 BY 190.08 ;
  PIN apb_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.48 0 174.504 0.5 ;
    END
  END apb_addr[0]
  PIN apb_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.352 0 188.376 0.5 ;
    END
  END apb_addr[10]
  PIN apb_addr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  189.552 0 189.576 0.5 ;
    END
  END apb_addr[11]
  PIN apb_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  176.208 0 176.232 0.5 ;
    END
  END apb_addr[1]
  PIN apb_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  177.456 0 177.48 0.5 ;
    END
  END apb_addr[2]
  PIN apb_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.704 0 178.728 0.5 ;
    END
  END apb_addr[3]
  PIN apb_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  179.952 0 179.976 0.5 ;
    END
  END apb_addr[4]
  PIN apb_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  181.632 0 181.656 0.5 ;
    END
  END apb_addr[5]
  PIN apb_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  182.88 0 182.904 0.5 ;
    END
  END apb_addr[6]
  PIN apb_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.128 0 184.152 0.5 ;
    END
  END apb_addr[7]
  PIN apb_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.328 0 185.352 0.5 ;
    END
  END apb_addr[8]
  PIN apb_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  187.104 0 187.128 0.5 ;
    END
  END apb_addr[9]
  PIN apb_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.056 0 169.08 0.5 ;
    END
  END apb_enable
  PIN apb_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  234.288 0 234.312 0.5 ;
    END
  END apb_rdata[0]
  PIN apb_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  248.112 0 248.136 0.5 ;
    END
  END apb_rdata[10]
  PIN apb_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  249.312 0 249.336 0.5 ;
    END
  END apb_rdata[11]
  PIN apb_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  250.56 0 250.584 0.5 ;
    END
  END apb_rdata[12]
  PIN apb_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  252.336 0 252.36 0.5 ;
    END
  END apb_rdata[13]
  PIN apb_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  253.536 0 253.56 0.5 ;
    END
  END apb_rdata[14]
  PIN apb_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  254.784 0 254.808 0.5 ;
    END
  END apb_rdata[15]
  PIN apb_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  256.032 0 256.056 0.5 ;
    END
  END apb_rdata[16]
  PIN apb_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  257.712 0 257.736 0.5 ;
    END
  END apb_rdata[17]
  PIN apb_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  258.96 0 258.984 0.5 ;
    END
  END apb_rdata[18]
  PIN apb_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  260.208 0 260.232 0.5 ;
    END
  END apb_rdata[19]
  PIN apb_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  236.016 0 236.04 0.5 ;
    END
  END apb_rdata[1]
  PIN apb_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  261.408 0 261.432 0.5 ;
    END
  END apb_rdata[20]
  PIN apb_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  263.184 0 263.208 0.5 ;
    END
  END apb_rdata[21]
  PIN apb_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  264.432 0 264.456 0.5 ;
    END
  END apb_rdata[22]
  PIN apb_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  265.68 0 265.704 0.5 ;
    END
  END apb_rdata[23]
  PIN apb_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  266.88 0 266.904 0.5 ;
    END
  END apb_rdata[24]
  PIN apb_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  268.608 0 268.632 0.5 ;
    END
  END apb_rdata[25]
  PIN apb_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  269.856 0 269.88 0.5 ;
    END
  END apb_rdata[26]
  PIN apb_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  271.056 0 271.08 0.5 ;
    END
  END apb_rdata[27]
  PIN apb_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  272.832 0 272.856 0.5 ;
    END
  END apb_rdata[28]
  PIN apb_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  274.08 0 274.104 0.5 ;
    END
  END apb_rdata[29]
  PIN apb_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  237.216 0 237.24 0.5 ;
    END
  END apb_rdata[2]
  PIN apb_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  275.28 0 275.304 0.5 ;
    END
  END apb_rdata[30]
  PIN apb_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  276.528 0 276.552 0.5 ;
    END
  END apb_rdata[31]
  PIN apb_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  238.464 0 238.488 0.5 ;
    END
  END apb_rdata[3]
  PIN apb_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  239.712 0 239.736 0.5 ;
    END
  END apb_rdata[4]
  PIN apb_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.44 0 241.464 0.5 ;
    END
  END apb_rdata[5]
  PIN apb_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  242.688 0 242.712 0.5 ;
    END
  END apb_rdata[6]
  PIN apb_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  243.936 0 243.96 0.5 ;
    END
  END apb_rdata[7]
  PIN apb_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  245.136 0 245.16 0.5 ;
    END
  END apb_rdata[8]
  PIN apb_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  246.864 0 246.888 0.5 ;
    END
  END apb_rdata[9]
  PIN apb_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.984 0 172.008 0.5 ;
    END
  END apb_ready
  PIN apb_sel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.808 0 167.832 0.5 ;
    END
  END apb_sel
  PIN apb_slverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.232 0 173.256 0.5 ;
    END
  END apb_slverr
  PIN apb_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.8 0 190.824 0.5 ;
    END
  END apb_wdata[0]
  PIN apb_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.624 0 204.648 0.5 ;
    END
  END apb_wdata[10]
  PIN apb_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.824 0 205.848 0.5 ;
    END
  END apb_wdata[11]
  PIN apb_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.072 0 207.096 0.5 ;
    END
  END apb_wdata[12]
  PIN apb_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.848 0 208.872 0.5 ;
    END
  END apb_wdata[13]
  PIN apb_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  210.096 0 210.12 0.5 ;
    END
  END apb_wdata[14]
  PIN apb_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.296 0 211.32 0.5 ;
    END
  END apb_wdata[15]
  PIN apb_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.544 0 212.568 0.5 ;
    END
  END apb_wdata[16]
  PIN apb_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  214.272 0 214.296 0.5 ;
    END
  END apb_wdata[17]
  PIN apb_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  215.472 0 215.496 0.5 ;
    END
  END apb_wdata[18]
  PIN apb_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  216.72 0 216.744 0.5 ;
    END
  END apb_wdata[19]
  PIN apb_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  192.528 0 192.552 0.5 ;
    END
  END apb_wdata[1]
  PIN apb_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  217.968 0 217.992 0.5 ;
    END
  END apb_wdata[20]
  PIN apb_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  219.696 0 219.72 0.5 ;
    END
  END apb_wdata[21]
  PIN apb_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  220.944 0 220.968 0.5 ;
    END
  END apb_wdata[22]
  PIN apb_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  222.192 0 222.216 0.5 ;
    END
  END apb_wdata[23]
  PIN apb_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  223.392 0 223.416 0.5 ;
    END
  END apb_wdata[24]
  PIN apb_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  225.12 0 225.144 0.5 ;
    END
  END apb_wdata[25]
  PIN apb_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  226.368 0 226.392 0.5 ;
    END
  END apb_wdata[26]
  PIN apb_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  227.568 0 227.592 0.5 ;
    END
  END apb_wdata[27]
  PIN apb_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  228.816 0 228.84 0.5 ;
    END
  END apb_wdata[28]
  PIN apb_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  230.592 0 230.616 0.5 ;
    END
  END apb_wdata[29]
  PIN apb_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  193.728 0 193.752 0.5 ;
    END
  END apb_wdata[2]
  PIN apb_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  231.792 0 231.816 0.5 ;
    END
  END apb_wdata[30]
  PIN apb_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  233.04 0 233.064 0.5 ;
    END
  END apb_wdata[31]
  PIN apb_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  194.976 0 195 0.5 ;
    END
  END apb_wdata[3]
  PIN apb_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.224 0 196.248 0.5 ;
    END
  END apb_wdata[4]
  PIN apb_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.952 0 197.976 0.5 ;
    END
  END apb_wdata[5]
  PIN apb_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.2 0 199.224 0.5 ;
    END
  END apb_wdata[6]
  PIN apb_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.448 0 200.472 0.5 ;
    END
  END apb_wdata[7]
  PIN apb_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.648 0 201.672 0.5 ;
    END
  END apb_wdata[8]
  PIN apb_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.376 0 203.4 0.5 ;
    END
  END apb_wdata[9]
  PIN apb_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.784 0 170.808 0.5 ;
    END
  END apb_write
  PIN cap_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 48.576 0.5 48.608 ;
    END
  END cap_tdata[0]
  PIN cap_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 62.72 0.5 62.752 ;
    END
  END cap_tdata[10]
  PIN cap_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 63.872 0.5 63.904 ;
    END
  END cap_tdata[11]
  PIN cap_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 65.024 0.5 65.056 ;
    END
  END cap_tdata[12]
  PIN cap_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 66.176 0.5 66.208 ;
    END
  END cap_tdata[13]
  PIN cap_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 68.288 0.5 68.32 ;
    END
  END cap_tdata[14]
  PIN cap_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 69.44 0.5 69.472 ;
    END
  END cap_tdata[15]
  PIN cap_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 70.592 0.5 70.624 ;
    END
  END cap_tdata[16]
  PIN cap_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 71.68 0.5 71.712 ;
    END
  END cap_tdata[17]
  PIN cap_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 73.728 0.5 73.76 ;
    END
  END cap_tdata[18]
  PIN cap_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 74.88 0.5 74.912 ;
    END
  END cap_tdata[19]
  PIN cap_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 49.664 0.5 49.696 ;
    END
  END cap_tdata[1]
  PIN cap_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 76.032 0.5 76.064 ;
    END
  END cap_tdata[20]
  PIN cap_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 77.184 0.5 77.216 ;
    END
  END cap_tdata[21]
  PIN cap_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 79.296 0.5 79.328 ;
    END
  END cap_tdata[22]
  PIN cap_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 80.448 0.5 80.48 ;
    END
  END cap_tdata[23]
  PIN cap_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 81.6 0.5 81.632 ;
    END
  END cap_tdata[24]
  PIN cap_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 82.752 0.5 82.784 ;
    END
  END cap_tdata[25]
  PIN cap_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 84.8 0.5 84.832 ;
    END
  END cap_tdata[26]
  PIN cap_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 85.952 0.5 85.984 ;
    END
  END cap_tdata[27]
  PIN cap_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 87.104 0.5 87.136 ;
    END
  END cap_tdata[28]
  PIN cap_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 88.256 0.5 88.288 ;
    END
  END cap_tdata[29]
  PIN cap_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 50.816 0.5 50.848 ;
    END
  END cap_tdata[2]
  PIN cap_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 90.304 0.5 90.336 ;
    END
  END cap_tdata[30]
  PIN cap_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 91.456 0.5 91.488 ;
    END
  END cap_tdata[31]
  PIN cap_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 92.608 0.5 92.64 ;
    END
  END cap_tdata[32]
  PIN cap_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 93.76 0.5 93.792 ;
    END
  END cap_tdata[33]
  PIN cap_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 95.808 0.5 95.84 ;
    END
  END cap_tdata[34]
  PIN cap_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 96.96 0.5 96.992 ;
    END
  END cap_tdata[35]
  PIN cap_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 98.112 0.5 98.144 ;
    END
  END cap_tdata[36]
  PIN cap_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 99.264 0.5 99.296 ;
    END
  END cap_tdata[37]
  PIN cap_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 101.312 0.5 101.344 ;
    END
  END cap_tdata[38]
  PIN cap_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 102.464 0.5 102.496 ;
    END
  END cap_tdata[39]
  PIN cap_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 52.928 0.5 52.96 ;
    END
  END cap_tdata[3]
  PIN cap_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 103.616 0.5 103.648 ;
    END
  END cap_tdata[40]
  PIN cap_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 104.768 0.5 104.8 ;
    END
  END cap_tdata[41]
  PIN cap_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 106.816 0.5 106.848 ;
    END
  END cap_tdata[42]
  PIN cap_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 107.904 0.5 107.936 ;
    END
  END cap_tdata[43]
  PIN cap_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 109.056 0.5 109.088 ;
    END
  END cap_tdata[44]
  PIN cap_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 110.208 0.5 110.24 ;
    END
  END cap_tdata[45]
  PIN cap_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 112.32 0.5 112.352 ;
    END
  END cap_tdata[46]
  PIN cap_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 113.472 0.5 113.504 ;
    END
  END cap_tdata[47]
  PIN cap_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 114.624 0.5 114.656 ;
    END
  END cap_tdata[48]
  PIN cap_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 115.776 0.5 115.808 ;
    END
  END cap_tdata[49]
  PIN cap_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 54.08 0.5 54.112 ;
    END
  END cap_tdata[4]
  PIN cap_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 117.824 0.5 117.856 ;
    END
  END cap_tdata[50]
  PIN cap_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 118.912 0.5 118.944 ;
    END
  END cap_tdata[51]
  PIN cap_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 120.064 0.5 120.096 ;
    END
  END cap_tdata[52]
  PIN cap_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 122.176 0.5 122.208 ;
    END
  END cap_tdata[53]
  PIN cap_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 123.328 0.5 123.36 ;
    END
  END cap_tdata[54]
  PIN cap_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 124.48 0.5 124.512 ;
    END
  END cap_tdata[55]
  PIN cap_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 125.632 0.5 125.664 ;
    END
  END cap_tdata[56]
  PIN cap_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 127.744 0.5 127.776 ;
    END
  END cap_tdata[57]
  PIN cap_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 128.896 0.5 128.928 ;
    END
  END cap_tdata[58]
  PIN cap_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 129.984 0.5 130.016 ;
    END
  END cap_tdata[59]
  PIN cap_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 55.232 0.5 55.264 ;
    END
  END cap_tdata[5]
  PIN cap_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 131.136 0.5 131.168 ;
    END
  END cap_tdata[60]
  PIN cap_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 133.184 0.5 133.216 ;
    END
  END cap_tdata[61]
  PIN cap_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 134.336 0.5 134.368 ;
    END
  END cap_tdata[62]
  PIN cap_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 135.488 0.5 135.52 ;
    END
  END cap_tdata[63]
  PIN cap_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 56.384 0.5 56.416 ;
    END
  END cap_tdata[6]
  PIN cap_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 58.432 0.5 58.464 ;
    END
  END cap_tdata[7]
  PIN cap_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 59.584 0.5 59.616 ;
    END
  END cap_tdata[8]
  PIN cap_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 60.672 0.5 60.704 ;
    END
  END cap_tdata[9]
  PIN cap_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 45.376 0.5 45.408 ;
    END
  END cap_tlast
  PIN cap_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 43.072 0.5 43.104 ;
    END
  END cap_tready
  PIN cap_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 47.424 0.5 47.456 ;
    END
  END cap_tuser
  PIN cap_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 44.224 0.5 44.256 ;
    END
  END cap_tvalid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.024 0 3.048 0.5 ;
    END
  END clk
  PIN coef_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.232 0.5 5.256 ;
    END
  END coef_tdata[0]
  PIN coef_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.752 0.5 10.776 ;
    END
  END coef_tdata[10]
  PIN coef_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.28 0.5 11.304 ;
    END
  END coef_tdata[11]
  PIN coef_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.856 0.5 11.88 ;
    END
  END coef_tdata[12]
  PIN coef_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.384 0.5 12.408 ;
    END
  END coef_tdata[13]
  PIN coef_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.96 0.5 12.984 ;
    END
  END coef_tdata[14]
  PIN coef_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.488 0.5 13.512 ;
    END
  END coef_tdata[15]
  PIN coef_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.064 0.5 14.088 ;
    END
  END coef_tdata[16]
  PIN coef_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.592 0.5 14.616 ;
    END
  END coef_tdata[17]
  PIN coef_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.168 0.5 15.192 ;
    END
  END coef_tdata[18]
  PIN coef_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.696 0.5 15.72 ;
    END
  END coef_tdata[19]
  PIN coef_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.76 0.5 5.784 ;
    END
  END coef_tdata[1]
  PIN coef_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.272 0.5 16.296 ;
    END
  END coef_tdata[20]
  PIN coef_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.8 0.5 16.824 ;
    END
  END coef_tdata[21]
  PIN coef_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.376 0.5 17.4 ;
    END
  END coef_tdata[22]
  PIN coef_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.904 0.5 17.928 ;
    END
  END coef_tdata[23]
  PIN coef_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.48 0.5 18.504 ;
    END
  END coef_tdata[24]
  PIN coef_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.008 0.5 19.032 ;
    END
  END coef_tdata[25]
  PIN coef_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.584 0.5 19.608 ;
    END
  END coef_tdata[26]
  PIN coef_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.112 0.5 20.136 ;
    END
  END coef_tdata[27]
  PIN coef_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.688 0.5 20.712 ;
    END
  END coef_tdata[28]
  PIN coef_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.216 0.5 21.24 ;
    END
  END coef_tdata[29]
  PIN coef_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.336 0.5 6.36 ;
    END
  END coef_tdata[2]
  PIN coef_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.792 0.5 21.816 ;
    END
  END coef_tdata[30]
  PIN coef_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.32 0.5 22.344 ;
    END
  END coef_tdata[31]
  PIN coef_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.896 0.5 22.92 ;
    END
  END coef_tdata[32]
  PIN coef_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.424 0.5 23.448 ;
    END
  END coef_tdata[33]
  PIN coef_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24 0.5 24.024 ;
    END
  END coef_tdata[34]
  PIN coef_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.528 0.5 24.552 ;
    END
  END coef_tdata[35]
  PIN coef_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.104 0.5 25.128 ;
    END
  END coef_tdata[36]
  PIN coef_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.632 0.5 25.656 ;
    END
  END coef_tdata[37]
  PIN coef_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.208 0.5 26.232 ;
    END
  END coef_tdata[38]
  PIN coef_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.736 0.5 26.76 ;
    END
  END coef_tdata[39]
  PIN coef_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.864 0.5 6.888 ;
    END
  END coef_tdata[3]
  PIN coef_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.312 0.5 27.336 ;
    END
  END coef_tdata[40]
  PIN coef_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.84 0.5 27.864 ;
    END
  END coef_tdata[41]
  PIN coef_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.416 0.5 28.44 ;
    END
  END coef_tdata[42]
  PIN coef_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.944 0.5 28.968 ;
    END
  END coef_tdata[43]
  PIN coef_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.52 0.5 29.544 ;
    END
  END coef_tdata[44]
  PIN coef_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.048 0.5 30.072 ;
    END
  END coef_tdata[45]
  PIN coef_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.624 0.5 30.648 ;
    END
  END coef_tdata[46]
  PIN coef_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.152 0.5 31.176 ;
    END
  END coef_tdata[47]
  PIN coef_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.728 0.5 31.752 ;
    END
  END coef_tdata[48]
  PIN coef_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.256 0.5 32.28 ;
    END
  END coef_tdata[49]
  PIN coef_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.44 0.5 7.464 ;
    END
  END coef_tdata[4]
  PIN coef_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.832 0.5 32.856 ;
    END
  END coef_tdata[50]
  PIN coef_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.36 0.5 33.384 ;
    END
  END coef_tdata[51]
  PIN coef_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.936 0.5 33.96 ;
    END
  END coef_tdata[52]
  PIN coef_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.464 0.5 34.488 ;
    END
  END coef_tdata[53]
  PIN coef_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.04 0.5 35.064 ;
    END
  END coef_tdata[54]
  PIN coef_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.568 0.5 35.592 ;
    END
  END coef_tdata[55]
  PIN coef_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.144 0.5 36.168 ;
    END
  END coef_tdata[56]
  PIN coef_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.672 0.5 36.696 ;
    END
  END coef_tdata[57]
  PIN coef_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.248 0.5 37.272 ;
    END
  END coef_tdata[58]
  PIN coef_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.776 0.5 37.8 ;
    END
  END coef_tdata[59]
  PIN coef_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.968 0.5 7.992 ;
    END
  END coef_tdata[5]
  PIN coef_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.352 0.5 38.376 ;
    END
  END coef_tdata[60]
  PIN coef_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.88 0.5 38.904 ;
    END
  END coef_tdata[61]
  PIN coef_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.456 0.5 39.48 ;
    END
  END coef_tdata[62]
  PIN coef_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.984 0.5 40.008 ;
    END
  END coef_tdata[63]
  PIN coef_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.544 0.5 8.568 ;
    END
  END coef_tdata[6]
  PIN coef_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.072 0.5 9.096 ;
    END
  END coef_tdata[7]
  PIN coef_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.648 0.5 9.672 ;
    END
  END coef_tdata[8]
  PIN coef_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.176 0.5 10.2 ;
    END
  END coef_tdata[9]
  PIN coef_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.128 0.5 4.152 ;
    END
  END coef_tlast
  PIN coef_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.024 0.5 3.048 ;
    END
  END coef_tready
  PIN coef_tuser
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.656 0.5 4.68 ;
    END
  END coef_tuser
  PIN coef_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.552 0.5 3.576 ;
    END
  END coef_tvalid
  PIN done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.672 0 102.696 0.5 ;
    END
  END done
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114 0 114.024 0.5 ;
    END
  END irq
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.36 0 165.384 0.5 ;
    END
  END pclk
  PIN presetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.608 0 166.632 0.5 ;
    END
  END presetn
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.992 0 5.016 0.5 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.032 0 10.056 0.5 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.104 0 19.128 0.5 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.648 0 27.672 0.5 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.72 0 36.744 0.5 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.264 0 45.288 0.5 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.288 0 54.312 0.5 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.36 0 63.384 0.5 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.952 0 71.976 0.5 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.976 0 81 0.5 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.088 0 23.112 0.5 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.16 0 32.184 0.5 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.232 0 41.256 0.5 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.776 0 49.8 0.5 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.848 0 58.872 0.5 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.92 0 67.944 0.5 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.416 0 76.44 0.5 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.488 0 85.512 0.5 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.592 0 14.616 0.5 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  262.56 2.151 264.16 187.929 ;
        RECT  240.96 2.151 242.56 187.929 ;
        RECT  219.36 2.151 220.96 187.929 ;
        RECT  197.76 2.151 199.36 187.929 ;
        RECT  176.16 2.151 177.76 187.929 ;
        RECT  154.56 2.151 156.16 187.929 ;
        RECT  132.96 2.151 134.56 187.929 ;
        RECT  111.36 2.151 112.96 187.929 ;
        RECT  89.76 2.151 91.36 187.929 ;
        RECT  68.16 2.151 69.76 187.929 ;
        RECT  46.56 2.151 48.16 187.929 ;
        RECT  24.96 2.151 26.56 187.929 ;
        RECT  3.36 2.151 4.96 187.929 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  265.16 2.151 266.76 187.929 ;
        RECT  243.56 2.151 245.16 187.929 ;
        RECT  221.96 2.151 223.56 187.929 ;
        RECT  200.36 2.151 201.96 187.929 ;
        RECT  178.76 2.151 180.36 187.929 ;
        RECT  157.16 2.151 158.76 187.929 ;
        RECT  135.56 2.151 137.16 187.929 ;
        RECT  113.96 2.151 115.56 187.929 ;
        RECT  92.36 2.151 93.96 187.929 ;
        RECT  70.76 2.151 72.36 187.929 ;
        RECT  49.16 2.151 50.76 187.929 ;
        RECT  27.56 2.151 29.16 187.929 ;
        RECT  5.96 2.151 7.56 187.929 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 285.12 190.08 ;
    LAYER LVTP ;
     RECT  0 0 285.12 190.08 ;
    LAYER RVTN ;
     RECT  0 0 285.12 190.08 ;
    LAYER RVTP ;
     RECT  0 0 285.12 190.08 ;
    LAYER SLVTN ;
     RECT  0 0 285.12 190.08 ;
    LAYER SLVTP ;
     RECT  0 0 285.12 190.08 ;
    LAYER M1 ;
     RECT  0 0 285.12 190.08 ;
    LAYER M2 ;
     RECT  0 0 285.12 190.08 ;
    LAYER M3 ;
     RECT  0 0 285.12 190.08 ;
    LAYER M4 ;
     RECT  0 0 285.12 190.08 ;
    LAYER M5 ;
     RECT  0 0 285.12 190.08 ;
    LAYER M6 ;
     RECT  0 0 285.12 190.08 ;
    LAYER M7 ;
     RECT  0 0 285.12 190.08 ;
    LAYER M8 ;
     RECT  0 0 285.12 190.08 ;
    LAYER M9 ;
     RECT  0 0 285.12 190.08 ;
  END
END dpd_adapter
END LIBRARY
