VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dpd_adapter
  FOREIGN dpd_adapter 0 0 ;
  CLASS BLOCK ;
  SIZE 256.77 BY 171.18 ;
  PIN apb_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.248 0 157.272 0.5 ;
    END
  END apb_addr[0]
  PIN apb_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.344 0 169.368 0.5 ;
    END
  END apb_addr[10]
  PIN apb_addr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.928 0 170.952 0.5 ;
    END
  END apb_addr[11]
  PIN apb_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.352 0 158.376 0.5 ;
    END
  END apb_addr[1]
  PIN apb_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.936 0 159.96 0.5 ;
    END
  END apb_addr[2]
  PIN apb_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.04 0 161.064 0.5 ;
    END
  END apb_addr[3]
  PIN apb_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.144 0 162.168 0.5 ;
    END
  END apb_addr[4]
  PIN apb_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.248 0 163.272 0.5 ;
    END
  END apb_addr[5]
  PIN apb_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.928 0 164.952 0.5 ;
    END
  END apb_addr[6]
  PIN apb_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.032 0 166.056 0.5 ;
    END
  END apb_addr[7]
  PIN apb_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.136 0 167.16 0.5 ;
    END
  END apb_addr[8]
  PIN apb_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.24 0 168.264 0.5 ;
    END
  END apb_addr[9]
  PIN apb_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.256 0 152.28 0.5 ;
    END
  END apb_enable
  PIN apb_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.104 0 211.128 0.5 ;
    END
  END apb_rdata[0]
  PIN apb_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  223.2 0 223.224 0.5 ;
    END
  END apb_rdata[10]
  PIN apb_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  224.832 0 224.856 0.5 ;
    END
  END apb_rdata[11]
  PIN apb_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  225.936 0 225.96 0.5 ;
    END
  END apb_rdata[12]
  PIN apb_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  227.04 0 227.064 0.5 ;
    END
  END apb_rdata[13]
  PIN apb_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  228.144 0 228.168 0.5 ;
    END
  END apb_rdata[14]
  PIN apb_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  229.776 0 229.8 0.5 ;
    END
  END apb_rdata[15]
  PIN apb_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  230.88 0 230.904 0.5 ;
    END
  END apb_rdata[16]
  PIN apb_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  231.984 0 232.008 0.5 ;
    END
  END apb_rdata[17]
  PIN apb_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  233.088 0 233.112 0.5 ;
    END
  END apb_rdata[18]
  PIN apb_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  234.24 0 234.264 0.5 ;
    END
  END apb_rdata[19]
  PIN apb_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.208 0 212.232 0.5 ;
    END
  END apb_rdata[1]
  PIN apb_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  235.824 0 235.848 0.5 ;
    END
  END apb_rdata[20]
  PIN apb_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  236.928 0 236.952 0.5 ;
    END
  END apb_rdata[21]
  PIN apb_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  238.032 0 238.056 0.5 ;
    END
  END apb_rdata[22]
  PIN apb_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  239.136 0 239.16 0.5 ;
    END
  END apb_rdata[23]
  PIN apb_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240.768 0 240.792 0.5 ;
    END
  END apb_rdata[24]
  PIN apb_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.872 0 241.896 0.5 ;
    END
  END apb_rdata[25]
  PIN apb_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  242.976 0 243 0.5 ;
    END
  END apb_rdata[26]
  PIN apb_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  244.128 0 244.152 0.5 ;
    END
  END apb_rdata[27]
  PIN apb_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  245.232 0 245.256 0.5 ;
    END
  END apb_rdata[28]
  PIN apb_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  246.816 0 246.84 0.5 ;
    END
  END apb_rdata[29]
  PIN apb_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  213.792 0 213.816 0.5 ;
    END
  END apb_rdata[2]
  PIN apb_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  247.92 0 247.944 0.5 ;
    END
  END apb_rdata[30]
  PIN apb_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  249.024 0 249.048 0.5 ;
    END
  END apb_rdata[31]
  PIN apb_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  214.944 0 214.968 0.5 ;
    END
  END apb_rdata[3]
  PIN apb_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  216.048 0 216.072 0.5 ;
    END
  END apb_rdata[4]
  PIN apb_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  217.152 0 217.176 0.5 ;
    END
  END apb_rdata[5]
  PIN apb_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  218.256 0 218.28 0.5 ;
    END
  END apb_rdata[6]
  PIN apb_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  219.888 0 219.912 0.5 ;
    END
  END apb_rdata[7]
  PIN apb_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  220.992 0 221.016 0.5 ;
    END
  END apb_rdata[8]
  PIN apb_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  222.096 0 222.12 0.5 ;
    END
  END apb_rdata[9]
  PIN apb_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.04 0 155.064 0.5 ;
    END
  END apb_ready
  PIN apb_sel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.152 0 151.176 0.5 ;
    END
  END apb_sel
  PIN apb_slverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.144 0 156.168 0.5 ;
    END
  END apb_slverr
  PIN apb_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.032 0 172.056 0.5 ;
    END
  END apb_wdata[0]
  PIN apb_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.176 0 184.2 0.5 ;
    END
  END apb_wdata[10]
  PIN apb_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.28 0 185.304 0.5 ;
    END
  END apb_wdata[11]
  PIN apb_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.912 0 186.936 0.5 ;
    END
  END apb_wdata[12]
  PIN apb_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.016 0 188.04 0.5 ;
    END
  END apb_wdata[13]
  PIN apb_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  189.12 0 189.144 0.5 ;
    END
  END apb_wdata[14]
  PIN apb_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.224 0 190.248 0.5 ;
    END
  END apb_wdata[15]
  PIN apb_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.808 0 191.832 0.5 ;
    END
  END apb_wdata[16]
  PIN apb_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  192.912 0 192.936 0.5 ;
    END
  END apb_wdata[17]
  PIN apb_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  194.064 0 194.088 0.5 ;
    END
  END apb_wdata[18]
  PIN apb_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.168 0 195.192 0.5 ;
    END
  END apb_wdata[19]
  PIN apb_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.136 0 173.16 0.5 ;
    END
  END apb_wdata[1]
  PIN apb_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.272 0 196.296 0.5 ;
    END
  END apb_wdata[20]
  PIN apb_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.904 0 197.928 0.5 ;
    END
  END apb_wdata[21]
  PIN apb_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.008 0 199.032 0.5 ;
    END
  END apb_wdata[22]
  PIN apb_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.112 0 200.136 0.5 ;
    END
  END apb_wdata[23]
  PIN apb_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.216 0 201.24 0.5 ;
    END
  END apb_wdata[24]
  PIN apb_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.8 0 202.824 0.5 ;
    END
  END apb_wdata[25]
  PIN apb_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.904 0 203.928 0.5 ;
    END
  END apb_wdata[26]
  PIN apb_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.056 0 205.08 0.5 ;
    END
  END apb_wdata[27]
  PIN apb_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  206.16 0 206.184 0.5 ;
    END
  END apb_wdata[28]
  PIN apb_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.264 0 207.288 0.5 ;
    END
  END apb_wdata[29]
  PIN apb_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.288 0 174.312 0.5 ;
    END
  END apb_wdata[2]
  PIN apb_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.896 0 208.92 0.5 ;
    END
  END apb_wdata[30]
  PIN apb_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  210 0 210.024 0.5 ;
    END
  END apb_wdata[31]
  PIN apb_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.92 0 175.944 0.5 ;
    END
  END apb_wdata[3]
  PIN apb_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  177.024 0 177.048 0.5 ;
    END
  END apb_wdata[4]
  PIN apb_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.128 0 178.152 0.5 ;
    END
  END apb_wdata[5]
  PIN apb_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  179.232 0 179.256 0.5 ;
    END
  END apb_wdata[6]
  PIN apb_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  180.336 0 180.36 0.5 ;
    END
  END apb_wdata[7]
  PIN apb_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  181.92 0 181.944 0.5 ;
    END
  END apb_wdata[8]
  PIN apb_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.024 0 183.048 0.5 ;
    END
  END apb_wdata[9]
  PIN apb_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.36 0 153.384 0.5 ;
    END
  END apb_write
  PIN cap_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 80.832 0.5 80.864 ;
    END
  END cap_tdata[0]
  PIN cap_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 93.824 0.5 93.856 ;
    END
  END cap_tdata[10]
  PIN cap_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 95.872 0.5 95.904 ;
    END
  END cap_tdata[11]
  PIN cap_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 97.024 0.5 97.056 ;
    END
  END cap_tdata[12]
  PIN cap_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 98.112 0.5 98.144 ;
    END
  END cap_tdata[13]
  PIN cap_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 99.2 0.5 99.232 ;
    END
  END cap_tdata[14]
  PIN cap_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 101.248 0.5 101.28 ;
    END
  END cap_tdata[15]
  PIN cap_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 102.336 0.5 102.368 ;
    END
  END cap_tdata[16]
  PIN cap_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 103.488 0.5 103.52 ;
    END
  END cap_tdata[17]
  PIN cap_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 104.576 0.5 104.608 ;
    END
  END cap_tdata[18]
  PIN cap_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 106.56 0.5 106.592 ;
    END
  END cap_tdata[19]
  PIN cap_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 81.984 0.5 82.016 ;
    END
  END cap_tdata[1]
  PIN cap_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 107.712 0.5 107.744 ;
    END
  END cap_tdata[20]
  PIN cap_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 108.8 0.5 108.832 ;
    END
  END cap_tdata[21]
  PIN cap_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 109.888 0.5 109.92 ;
    END
  END cap_tdata[22]
  PIN cap_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 112 0.5 112.032 ;
    END
  END cap_tdata[23]
  PIN cap_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 113.088 0.5 113.12 ;
    END
  END cap_tdata[24]
  PIN cap_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 114.176 0.5 114.208 ;
    END
  END cap_tdata[25]
  PIN cap_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 115.328 0.5 115.36 ;
    END
  END cap_tdata[26]
  PIN cap_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 117.312 0.5 117.344 ;
    END
  END cap_tdata[27]
  PIN cap_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 118.4 0.5 118.432 ;
    END
  END cap_tdata[28]
  PIN cap_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 119.552 0.5 119.584 ;
    END
  END cap_tdata[29]
  PIN cap_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 83.072 0.5 83.104 ;
    END
  END cap_tdata[2]
  PIN cap_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 120.64 0.5 120.672 ;
    END
  END cap_tdata[30]
  PIN cap_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 122.752 0.5 122.784 ;
    END
  END cap_tdata[31]
  PIN cap_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 123.84 0.5 123.872 ;
    END
  END cap_tdata[32]
  PIN cap_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 124.928 0.5 124.96 ;
    END
  END cap_tdata[33]
  PIN cap_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 126.08 0.5 126.112 ;
    END
  END cap_tdata[34]
  PIN cap_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 128.128 0.5 128.16 ;
    END
  END cap_tdata[35]
  PIN cap_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 129.216 0.5 129.248 ;
    END
  END cap_tdata[36]
  PIN cap_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 130.368 0.5 130.4 ;
    END
  END cap_tdata[37]
  PIN cap_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 131.456 0.5 131.488 ;
    END
  END cap_tdata[38]
  PIN cap_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 133.44 0.5 133.472 ;
    END
  END cap_tdata[39]
  PIN cap_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 85.184 0.5 85.216 ;
    END
  END cap_tdata[3]
  PIN cap_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 134.592 0.5 134.624 ;
    END
  END cap_tdata[40]
  PIN cap_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 135.68 0.5 135.712 ;
    END
  END cap_tdata[41]
  PIN cap_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 136.768 0.5 136.8 ;
    END
  END cap_tdata[42]
  PIN cap_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 138.88 0.5 138.912 ;
    END
  END cap_tdata[43]
  PIN cap_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 139.968 0.5 140 ;
    END
  END cap_tdata[44]
  PIN cap_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 141.12 0.5 141.152 ;
    END
  END cap_tdata[45]
  PIN cap_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 142.208 0.5 142.24 ;
    END
  END cap_tdata[46]
  PIN cap_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 144.192 0.5 144.224 ;
    END
  END cap_tdata[47]
  PIN cap_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 145.344 0.5 145.376 ;
    END
  END cap_tdata[48]
  PIN cap_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 146.432 0.5 146.464 ;
    END
  END cap_tdata[49]
  PIN cap_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 86.272 0.5 86.304 ;
    END
  END cap_tdata[4]
  PIN cap_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 147.52 0.5 147.552 ;
    END
  END cap_tdata[50]
  PIN cap_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 149.568 0.5 149.6 ;
    END
  END cap_tdata[51]
  PIN cap_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 150.656 0.5 150.688 ;
    END
  END cap_tdata[52]
  PIN cap_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 151.744 0.5 151.776 ;
    END
  END cap_tdata[53]
  PIN cap_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 152.896 0.5 152.928 ;
    END
  END cap_tdata[54]
  PIN cap_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 154.944 0.5 154.976 ;
    END
  END cap_tdata[55]
  PIN cap_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 156.032 0.5 156.064 ;
    END
  END cap_tdata[56]
  PIN cap_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 157.184 0.5 157.216 ;
    END
  END cap_tdata[57]
  PIN cap_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 158.272 0.5 158.304 ;
    END
  END cap_tdata[58]
  PIN cap_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 160.32 0.5 160.352 ;
    END
  END cap_tdata[59]
  PIN cap_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 87.36 0.5 87.392 ;
    END
  END cap_tdata[5]
  PIN cap_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 161.408 0.5 161.44 ;
    END
  END cap_tdata[60]
  PIN cap_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 162.496 0.5 162.528 ;
    END
  END cap_tdata[61]
  PIN cap_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 163.648 0.5 163.68 ;
    END
  END cap_tdata[62]
  PIN cap_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 165.696 0.5 165.728 ;
    END
  END cap_tdata[63]
  PIN cap_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 88.512 0.5 88.544 ;
    END
  END cap_tdata[6]
  PIN cap_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 90.496 0.5 90.528 ;
    END
  END cap_tdata[7]
  PIN cap_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 91.584 0.5 91.616 ;
    END
  END cap_tdata[8]
  PIN cap_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 92.736 0.5 92.768 ;
    END
  END cap_tdata[9]
  PIN cap_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 77.696 0.5 77.728 ;
    END
  END cap_tlast
  PIN cap_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 75.456 0.5 75.488 ;
    END
  END cap_tready
  PIN cap_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 79.744 0.5 79.776 ;
    END
  END cap_tuser
  PIN cap_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 76.544 0.5 76.576 ;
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
        RECT  0 7.152 0.5 7.176 ;
    END
  END coef_tdata[0]
  PIN coef_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.52 0.5 17.544 ;
    END
  END coef_tdata[10]
  PIN coef_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.576 0.5 18.6 ;
    END
  END coef_tdata[11]
  PIN coef_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.584 0.5 19.608 ;
    END
  END coef_tdata[12]
  PIN coef_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.64 0.5 20.664 ;
    END
  END coef_tdata[13]
  PIN coef_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.648 0.5 21.672 ;
    END
  END coef_tdata[14]
  PIN coef_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.704 0.5 22.728 ;
    END
  END coef_tdata[15]
  PIN coef_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.712 0.5 23.736 ;
    END
  END coef_tdata[16]
  PIN coef_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.768 0.5 24.792 ;
    END
  END coef_tdata[17]
  PIN coef_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.776 0.5 25.8 ;
    END
  END coef_tdata[18]
  PIN coef_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.832 0.5 26.856 ;
    END
  END coef_tdata[19]
  PIN coef_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.208 0.5 8.232 ;
    END
  END coef_tdata[1]
  PIN coef_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.888 0.5 27.912 ;
    END
  END coef_tdata[20]
  PIN coef_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.896 0.5 28.92 ;
    END
  END coef_tdata[21]
  PIN coef_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.952 0.5 29.976 ;
    END
  END coef_tdata[22]
  PIN coef_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.96 0.5 30.984 ;
    END
  END coef_tdata[23]
  PIN coef_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.016 0.5 32.04 ;
    END
  END coef_tdata[24]
  PIN coef_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.024 0.5 33.048 ;
    END
  END coef_tdata[25]
  PIN coef_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.08 0.5 34.104 ;
    END
  END coef_tdata[26]
  PIN coef_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.136 0.5 35.16 ;
    END
  END coef_tdata[27]
  PIN coef_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.144 0.5 36.168 ;
    END
  END coef_tdata[28]
  PIN coef_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.2 0.5 37.224 ;
    END
  END coef_tdata[29]
  PIN coef_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.216 0.5 9.24 ;
    END
  END coef_tdata[2]
  PIN coef_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.208 0.5 38.232 ;
    END
  END coef_tdata[30]
  PIN coef_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.264 0.5 39.288 ;
    END
  END coef_tdata[31]
  PIN coef_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.272 0.5 40.296 ;
    END
  END coef_tdata[32]
  PIN coef_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.328 0.5 41.352 ;
    END
  END coef_tdata[33]
  PIN coef_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.384 0.5 42.408 ;
    END
  END coef_tdata[34]
  PIN coef_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.392 0.5 43.416 ;
    END
  END coef_tdata[35]
  PIN coef_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.448 0.5 44.472 ;
    END
  END coef_tdata[36]
  PIN coef_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.456 0.5 45.48 ;
    END
  END coef_tdata[37]
  PIN coef_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.512 0.5 46.536 ;
    END
  END coef_tdata[38]
  PIN coef_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.52 0.5 47.544 ;
    END
  END coef_tdata[39]
  PIN coef_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.272 0.5 10.296 ;
    END
  END coef_tdata[3]
  PIN coef_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.576 0.5 48.6 ;
    END
  END coef_tdata[40]
  PIN coef_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.632 0.5 49.656 ;
    END
  END coef_tdata[41]
  PIN coef_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.64 0.5 50.664 ;
    END
  END coef_tdata[42]
  PIN coef_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.696 0.5 51.72 ;
    END
  END coef_tdata[43]
  PIN coef_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.704 0.5 52.728 ;
    END
  END coef_tdata[44]
  PIN coef_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.76 0.5 53.784 ;
    END
  END coef_tdata[45]
  PIN coef_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.768 0.5 54.792 ;
    END
  END coef_tdata[46]
  PIN coef_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.824 0.5 55.848 ;
    END
  END coef_tdata[47]
  PIN coef_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.832 0.5 56.856 ;
    END
  END coef_tdata[48]
  PIN coef_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.888 0.5 57.912 ;
    END
  END coef_tdata[49]
  PIN coef_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.328 0.5 11.352 ;
    END
  END coef_tdata[4]
  PIN coef_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.944 0.5 58.968 ;
    END
  END coef_tdata[50]
  PIN coef_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.952 0.5 59.976 ;
    END
  END coef_tdata[51]
  PIN coef_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.008 0.5 61.032 ;
    END
  END coef_tdata[52]
  PIN coef_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.016 0.5 62.04 ;
    END
  END coef_tdata[53]
  PIN coef_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.072 0.5 63.096 ;
    END
  END coef_tdata[54]
  PIN coef_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.08 0.5 64.104 ;
    END
  END coef_tdata[55]
  PIN coef_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.136 0.5 65.16 ;
    END
  END coef_tdata[56]
  PIN coef_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.192 0.5 66.216 ;
    END
  END coef_tdata[57]
  PIN coef_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.2 0.5 67.224 ;
    END
  END coef_tdata[58]
  PIN coef_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.256 0.5 68.28 ;
    END
  END coef_tdata[59]
  PIN coef_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.336 0.5 12.36 ;
    END
  END coef_tdata[5]
  PIN coef_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.264 0.5 69.288 ;
    END
  END coef_tdata[60]
  PIN coef_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.32 0.5 70.344 ;
    END
  END coef_tdata[61]
  PIN coef_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.328 0.5 71.352 ;
    END
  END coef_tdata[62]
  PIN coef_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.384 0.5 72.408 ;
    END
  END coef_tdata[63]
  PIN coef_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.392 0.5 13.416 ;
    END
  END coef_tdata[6]
  PIN coef_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.4 0.5 14.424 ;
    END
  END coef_tdata[7]
  PIN coef_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.456 0.5 15.48 ;
    END
  END coef_tdata[8]
  PIN coef_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.464 0.5 16.488 ;
    END
  END coef_tdata[9]
  PIN coef_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.088 0.5 5.112 ;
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
        RECT  0 6.144 0.5 6.168 ;
    END
  END coef_tuser
  PIN coef_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.08 0.5 4.104 ;
    END
  END coef_tvalid
  PIN done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.448 0 92.472 0.5 ;
    END
  END done
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.672 0 102.696 0.5 ;
    END
  END irq
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.944 0 148.968 0.5 ;
    END
  END pclk
  PIN presetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.048 0 150.072 0.5 ;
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
        RECT  12.72 0 12.744 0.5 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.936 0 15.96 0.5 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.104 0 19.128 0.5 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.792 0 21.816 0.5 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.056 0 25.08 0.5 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.744 0 27.768 0.5 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.912 0 30.936 0.5 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.6 0 33.624 0.5 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.592 0 14.616 0.5 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.28 0 17.304 0.5 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.448 0 20.472 0.5 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.184 0 23.208 0.5 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.4 0 26.424 0.5 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.088 0 29.112 0.5 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.256 0 32.28 0.5 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.472 0 35.496 0.5 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.376 0 11.4 0.5 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  240.96 2.151 242.56 169.029 ;
        RECT  219.36 2.151 220.96 169.029 ;
        RECT  197.76 2.151 199.36 169.029 ;
        RECT  176.16 2.151 177.76 169.029 ;
        RECT  154.56 2.151 156.16 169.029 ;
        RECT  132.96 2.151 134.56 169.029 ;
        RECT  111.36 2.151 112.96 169.029 ;
        RECT  89.76 2.151 91.36 169.029 ;
        RECT  68.16 2.151 69.76 169.029 ;
        RECT  46.56 2.151 48.16 169.029 ;
        RECT  24.96 2.151 26.56 169.029 ;
        RECT  3.36 2.151 4.96 169.029 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  243.56 2.151 245.16 169.029 ;
        RECT  221.96 2.151 223.56 169.029 ;
        RECT  200.36 2.151 201.96 169.029 ;
        RECT  178.76 2.151 180.36 169.029 ;
        RECT  157.16 2.151 158.76 169.029 ;
        RECT  135.56 2.151 137.16 169.029 ;
        RECT  113.96 2.151 115.56 169.029 ;
        RECT  92.36 2.151 93.96 169.029 ;
        RECT  70.76 2.151 72.36 169.029 ;
        RECT  49.16 2.151 50.76 169.029 ;
        RECT  27.56 2.151 29.16 169.029 ;
        RECT  5.96 2.151 7.56 169.029 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 256.77 171.18 ;
    LAYER LVTP ;
     RECT  0 0 256.77 171.18 ;
    LAYER RVTN ;
     RECT  0 0 256.77 171.18 ;
    LAYER RVTP ;
     RECT  0 0 256.77 171.18 ;
    LAYER SLVTN ;
     RECT  0 0 256.77 171.18 ;
    LAYER SLVTP ;
     RECT  0 0 256.77 171.18 ;
    LAYER M1 ;
     RECT  0 0 256.77 171.18 ;
    LAYER M2 ;
     RECT  0 0 256.77 171.18 ;
    LAYER M3 ;
     RECT  0 0 256.77 171.18 ;
    LAYER M4 ;
     RECT  0 0 256.77 171.18 ;
    LAYER M5 ;
     RECT  0 0 256.77 171.18 ;
    LAYER M6 ;
     RECT  0 0 256.77 171.18 ;
    LAYER M7 ;
     RECT  0 0 256.77 171.18 ;
    LAYER M8 ;
     RECT  0 0 256.77 171.18 ;
    LAYER M9 ;
     RECT  0 0 256.77 171.18 ;
  END
END dpd_adapter
END LIBRARY
