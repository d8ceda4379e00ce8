# kerrville_xpt abstract. Generated from the final layout by flow/handoff.tcl; do not edit.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO kerrville_xpt
  FOREIGN kerrville_xpt 0 0 ;
  CLASS BLOCK ;
  SIZE 2710 BY 2710 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  1273 2570 1343 2640 ;
    END
  END core_clk
  PIN field_marker
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  436 2570 506 2640 ;
    END
  END field_marker
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  2203 2570 2273 2640 ;
    END
  END irq
  PIN link_in_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 1459 140 1529 ;
    END
  END link_in_clk
  PIN link_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 715 140 785 ;
    END
  END link_in_data[0]
  PIN link_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 1831 140 1901 ;
    END
  END link_in_data[10]
  PIN link_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 1924 140 1994 ;
    END
  END link_in_data[11]
  PIN link_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 2017 140 2087 ;
    END
  END link_in_data[12]
  PIN link_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 2110 140 2180 ;
    END
  END link_in_data[13]
  PIN link_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 2203 140 2273 ;
    END
  END link_in_data[14]
  PIN link_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 2296 140 2366 ;
    END
  END link_in_data[15]
  PIN link_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 808 140 878 ;
    END
  END link_in_data[1]
  PIN link_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 901 140 971 ;
    END
  END link_in_data[2]
  PIN link_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 994 140 1064 ;
    END
  END link_in_data[3]
  PIN link_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 1087 140 1157 ;
    END
  END link_in_data[4]
  PIN link_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 1180 140 1250 ;
    END
  END link_in_data[5]
  PIN link_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 1273 140 1343 ;
    END
  END link_in_data[6]
  PIN link_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 1366 140 1436 ;
    END
  END link_in_data[7]
  PIN link_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 1645 140 1715 ;
    END
  END link_in_data[8]
  PIN link_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 1738 140 1808 ;
    END
  END link_in_data[9]
  PIN link_in_fs
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 1552 140 1622 ;
    END
  END link_in_fs
  PIN link_out_clk
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  2570 1366 2640 1436 ;
    END
  END link_out_clk
  PIN link_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  2570 529 2640 599 ;
    END
  END link_out_data[0]
  PIN link_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  2570 1831 2640 1901 ;
    END
  END link_out_data[10]
  PIN link_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  2570 1924 2640 1994 ;
    END
  END link_out_data[11]
  PIN link_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  2570 2017 2640 2087 ;
    END
  END link_out_data[12]
  PIN link_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  2570 2110 2640 2180 ;
    END
  END link_out_data[13]
  PIN link_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  2570 2203 2640 2273 ;
    END
  END link_out_data[14]
  PIN link_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  2570 2296 2640 2366 ;
    END
  END link_out_data[15]
  PIN link_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  2570 622 2640 692 ;
    END
  END link_out_data[1]
  PIN link_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  2570 715 2640 785 ;
    END
  END link_out_data[2]
  PIN link_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  2570 808 2640 878 ;
    END
  END link_out_data[3]
  PIN link_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  2570 901 2640 971 ;
    END
  END link_out_data[4]
  PIN link_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  2570 994 2640 1064 ;
    END
  END link_out_data[5]
  PIN link_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  2570 1087 2640 1157 ;
    END
  END link_out_data[6]
  PIN link_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  2570 1180 2640 1250 ;
    END
  END link_out_data[7]
  PIN link_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  2570 1645 2640 1715 ;
    END
  END link_out_data[8]
  PIN link_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  2570 1738 2640 1808 ;
    END
  END link_out_data[9]
  PIN link_out_fs
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  2570 1459 2640 1529 ;
    END
  END link_out_fs
  PIN pm_pad[0]
    DIRECTION INOUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 343 140 413 ;
    END
  END pm_pad[0]
  PIN pm_pad[1]
    DIRECTION INOUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  343 70 413 140 ;
    END
  END pm_pad[1]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  529 2570 599 2640 ;
    END
  END rst_n
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  1273 70 1343 140 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  1366 70 1436 140 ;
    END
  END scan_en
  PIN spi_cs_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  1645 2570 1715 2640 ;
    END
  END spi_cs_n
  PIN spi_io[0]
    DIRECTION INOUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  1738 2570 1808 2640 ;
    END
  END spi_io[0]
  PIN spi_io[1]
    DIRECTION INOUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  1831 2570 1901 2640 ;
    END
  END spi_io[1]
  PIN spi_io[2]
    DIRECTION INOUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  1924 2570 1994 2640 ;
    END
  END spi_io[2]
  PIN spi_io[3]
    DIRECTION INOUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  2017 2570 2087 2640 ;
    END
  END spi_io[3]
  PIN spi_sclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  1552 2570 1622 2640 ;
    END
  END spi_sclk
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 292.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  1180 70 1250 140 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 529 140 599 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  808 70 878 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1180 2570 1250 2640 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  808 2570 878 2640 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2570 343 2640 413 ;
    END
  END VDD
  PIN VSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 622 140 692 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  901 70 971 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1366 2570 1436 2640 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  901 2570 971 2640 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2570 436 2640 506 ;
    END
  END VSS
  PIN IOVDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 436 140 506 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2203 70 2273 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2017 70 2087 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1831 70 1901 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1645 70 1715 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1459 70 1529 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  994 70 1064 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  622 70 692 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  436 70 506 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2296 2570 2366 2640 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1459 2570 1529 2640 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  994 2570 1064 2640 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  622 2570 692 2640 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2570 1273 2640 1343 ;
    END
  END IOVDD
  PIN IOVSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  2296 70 2366 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2110 70 2180 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1924 70 1994 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1738 70 1808 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1552 70 1622 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1087 70 1157 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  715 70 785 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  529 70 599 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2110 2570 2180 2640 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1087 2570 1157 2640 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  715 2570 785 2640 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  343 2570 413 2640 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2570 1552 2640 1622 ;
    END
  END IOVSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2710 2710 ;
    LAYER Metal2 ;
     RECT  0 0 2710 2710 ;
    LAYER Metal3 ;
     RECT  0 0 2710 2710 ;
    LAYER Metal4 ;
     RECT  0 0 2710 2710 ;
    LAYER Metal5 ;
     RECT  0 0 2710 2710 ;
    LAYER TopMetal1 ;
     RECT  70 70 343 140 ;
     RECT  413 70 1180 140 ;
     RECT  1250 70 1273 140 ;
     RECT  1343 70 1366 140 ;
     RECT  1436 70 2640 140 ;
     RECT  70 140 2640 343 ;
     RECT  140 343 2640 413 ;
     RECT  70 413 2640 529 ;
     RECT  70 529 2570 599 ;
     RECT  70 599 2640 622 ;
     RECT  70 622 2570 692 ;
     RECT  70 692 2640 715 ;
     RECT  140 715 2570 785 ;
     RECT  70 785 2640 808 ;
     RECT  140 808 2570 878 ;
     RECT  70 878 2640 901 ;
     RECT  140 901 2570 971 ;
     RECT  70 971 2640 994 ;
     RECT  140 994 2570 1064 ;
     RECT  70 1064 2640 1087 ;
     RECT  140 1087 2570 1157 ;
     RECT  70 1157 2640 1180 ;
     RECT  140 1180 2570 1250 ;
     RECT  70 1250 2640 1273 ;
     RECT  140 1273 2640 1343 ;
     RECT  70 1343 2640 1366 ;
     RECT  140 1366 2570 1436 ;
     RECT  70 1436 2640 1459 ;
     RECT  140 1459 2570 1529 ;
     RECT  70 1529 2640 1552 ;
     RECT  140 1552 2640 1622 ;
     RECT  70 1622 2640 1645 ;
     RECT  140 1645 2570 1715 ;
     RECT  70 1715 2640 1738 ;
     RECT  140 1738 2570 1808 ;
     RECT  70 1808 2640 1831 ;
     RECT  140 1831 2570 1901 ;
     RECT  70 1901 2640 1924 ;
     RECT  140 1924 2570 1994 ;
     RECT  70 1994 2640 2017 ;
     RECT  140 2017 2570 2087 ;
     RECT  70 2087 2640 2110 ;
     RECT  140 2110 2570 2180 ;
     RECT  70 2180 2640 2203 ;
     RECT  140 2203 2570 2273 ;
     RECT  70 2273 2640 2296 ;
     RECT  140 2296 2570 2366 ;
     RECT  70 2366 2640 2570 ;
     RECT  70 2570 436 2640 ;
     RECT  506 2570 529 2640 ;
     RECT  599 2570 1273 2640 ;
     RECT  1343 2570 1552 2640 ;
     RECT  1622 2570 1645 2640 ;
     RECT  1715 2570 1738 2640 ;
     RECT  1808 2570 1831 2640 ;
     RECT  1901 2570 1924 2640 ;
     RECT  1994 2570 2017 2640 ;
     RECT  2087 2570 2203 2640 ;
     RECT  2273 2570 2640 2640 ;
    LAYER TopMetal2 ;
     RECT  0 0 2710 70 ;
     RECT  0 70 436 140 ;
     RECT  506 70 529 140 ;
     RECT  599 70 622 140 ;
     RECT  692 70 715 140 ;
     RECT  785 70 808 140 ;
     RECT  878 70 901 140 ;
     RECT  971 70 994 140 ;
     RECT  1064 70 1087 140 ;
     RECT  1157 70 1459 140 ;
     RECT  1529 70 1552 140 ;
     RECT  1622 70 1645 140 ;
     RECT  1715 70 1738 140 ;
     RECT  1808 70 1831 140 ;
     RECT  1901 70 1924 140 ;
     RECT  1994 70 2017 140 ;
     RECT  2087 70 2110 140 ;
     RECT  2180 70 2203 140 ;
     RECT  2273 70 2296 140 ;
     RECT  2366 70 2710 140 ;
     RECT  0 140 2710 343 ;
     RECT  0 343 2570 413 ;
     RECT  2640 343 2710 413 ;
     RECT  0 413 2710 436 ;
     RECT  0 436 70 506 ;
     RECT  140 436 2570 506 ;
     RECT  2640 436 2710 506 ;
     RECT  0 506 2710 529 ;
     RECT  0 529 70 599 ;
     RECT  140 529 2710 599 ;
     RECT  0 599 2710 622 ;
     RECT  0 622 70 692 ;
     RECT  140 622 2710 692 ;
     RECT  0 692 2710 1273 ;
     RECT  0 1273 2570 1343 ;
     RECT  2640 1273 2710 1343 ;
     RECT  0 1343 2710 1552 ;
     RECT  0 1552 2570 1622 ;
     RECT  2640 1552 2710 1622 ;
     RECT  0 1622 2710 2570 ;
     RECT  0 2570 343 2640 ;
     RECT  413 2570 622 2640 ;
     RECT  692 2570 715 2640 ;
     RECT  785 2570 808 2640 ;
     RECT  878 2570 901 2640 ;
     RECT  971 2570 994 2640 ;
     RECT  1064 2570 1087 2640 ;
     RECT  1157 2570 1180 2640 ;
     RECT  1250 2570 1366 2640 ;
     RECT  1436 2570 1459 2640 ;
     RECT  1529 2570 2110 2640 ;
     RECT  2180 2570 2296 2640 ;
     RECT  2366 2570 2710 2640 ;
     RECT  0 2640 2710 2710 ;
  END
END kerrville_xpt
END LIBRARY
