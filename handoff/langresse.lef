VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO langresse
  FOREIGN langresse 0 0 ;
  CLASS BLOCK ;
  SIZE 2661.12 BY 3613.68 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  455 70 525 140 ;
    END
  END clk
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2135 3473 2205 3543 ;
    END
  END irq
  PIN pix_in_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1769 140 1839 ;
    END
  END pix_in_clk
  PIN pix_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 372 140 442 ;
    END
  END pix_in_data[0]
  PIN pix_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2531 140 2601 ;
    END
  END pix_in_data[10]
  PIN pix_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2658 140 2728 ;
    END
  END pix_in_data[11]
  PIN pix_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2785 140 2855 ;
    END
  END pix_in_data[12]
  PIN pix_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2912 140 2982 ;
    END
  END pix_in_data[13]
  PIN pix_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 3039 140 3109 ;
    END
  END pix_in_data[14]
  PIN pix_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 3166 140 3236 ;
    END
  END pix_in_data[15]
  PIN pix_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 499 140 569 ;
    END
  END pix_in_data[1]
  PIN pix_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 626 140 696 ;
    END
  END pix_in_data[2]
  PIN pix_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 753 140 823 ;
    END
  END pix_in_data[3]
  PIN pix_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 880 140 950 ;
    END
  END pix_in_data[4]
  PIN pix_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1007 140 1077 ;
    END
  END pix_in_data[5]
  PIN pix_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1134 140 1204 ;
    END
  END pix_in_data[6]
  PIN pix_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1261 140 1331 ;
    END
  END pix_in_data[7]
  PIN pix_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2277 140 2347 ;
    END
  END pix_in_data[8]
  PIN pix_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2404 140 2474 ;
    END
  END pix_in_data[9]
  PIN pix_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2023 140 2093 ;
    END
  END pix_in_valid
  PIN pix_out_clk
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2521 1769 2591 1839 ;
    END
  END pix_out_clk
  PIN pix_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2521 372 2591 442 ;
    END
  END pix_out_data[0]
  PIN pix_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2521 2531 2591 2601 ;
    END
  END pix_out_data[10]
  PIN pix_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2521 2658 2591 2728 ;
    END
  END pix_out_data[11]
  PIN pix_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2521 2785 2591 2855 ;
    END
  END pix_out_data[12]
  PIN pix_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2521 2912 2591 2982 ;
    END
  END pix_out_data[13]
  PIN pix_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2521 3039 2591 3109 ;
    END
  END pix_out_data[14]
  PIN pix_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2521 3166 2591 3236 ;
    END
  END pix_out_data[15]
  PIN pix_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2521 499 2591 569 ;
    END
  END pix_out_data[1]
  PIN pix_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2521 626 2591 696 ;
    END
  END pix_out_data[2]
  PIN pix_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2521 753 2591 823 ;
    END
  END pix_out_data[3]
  PIN pix_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2521 880 2591 950 ;
    END
  END pix_out_data[4]
  PIN pix_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2521 1007 2591 1077 ;
    END
  END pix_out_data[5]
  PIN pix_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2521 1134 2591 1204 ;
    END
  END pix_out_data[6]
  PIN pix_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2521 1261 2591 1331 ;
    END
  END pix_out_data[7]
  PIN pix_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2521 2277 2591 2347 ;
    END
  END pix_out_data[8]
  PIN pix_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2521 2404 2591 2474 ;
    END
  END pix_out_data[9]
  PIN pix_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2521 2023 2591 2093 ;
    END
  END pix_out_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1085 70 1155 140 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2135 70 2205 140 ;
    END
  END scan_en
  PIN spi_cs_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  665 3473 735 3543 ;
    END
  END spi_cs_n
  PIN spi_miso
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1925 3473 1995 3543 ;
    END
  END spi_miso
  PIN spi_mosi
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1715 3473 1785 3543 ;
    END
  END spi_mosi
  PIN spi_sclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  455 3473 525 3543 ;
    END
  END spi_sclk
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1505 70 1575 140 ;
    END
  END test_mode
  PIN IOVDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2150 140 2220 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 1388 140 1458 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1295 70 1365 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  875 3473 945 3543 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2521 2150 2591 2220 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2521 1388 2591 1458 ;
    END
  END IOVDD
  PIN IOVSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1515 140 1585 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1505 3473 1575 3543 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2521 1515 2591 1585 ;
    END
  END IOVSS
  PIN VDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2198.84 332.28 2202.84 3281.4 ;
        RECT  916.08 332.28 920.08 3281.4 ;
        RECT  609.12 332.28 613.12 3281.4 ;
      LAYER TopMetal2 ;
        RECT  377.66 3149.78 2283.46 3159.78 ;
        RECT  377.66 3074.18 2283.46 3084.18 ;
        RECT  377.66 2998.58 2283.46 3008.58 ;
        RECT  377.66 2696.18 2283.46 2706.18 ;
        RECT  377.66 2620.58 2283.46 2630.58 ;
        RECT  377.66 2318.18 2283.46 2328.18 ;
        RECT  377.66 2242.58 2283.46 2252.58 ;
        RECT  377.66 1864.58 2283.46 1874.58 ;
        RECT  377.66 1713.38 2283.46 1723.38 ;
        RECT  377.66 1562.18 2283.46 1572.18 ;
        RECT  377.66 1486.58 2283.46 1496.58 ;
        RECT  377.66 1410.98 2283.46 1420.98 ;
        RECT  377.66 1335.38 2283.46 1345.38 ;
        RECT  377.66 1184.18 2283.46 1194.18 ;
        RECT  377.66 1108.58 2283.46 1118.58 ;
        RECT  377.66 1032.98 2283.46 1042.98 ;
        RECT  377.66 957.38 2283.46 967.38 ;
        RECT  377.66 730.58 2283.46 740.58 ;
        RECT  377.66 654.98 2283.46 664.98 ;
        RECT  377.66 579.38 2283.46 589.38 ;
        RECT  352.66 2922.98 2308.46 2932.98 ;
        RECT  352.66 2544.98 2308.46 2554.98 ;
        RECT  352.66 2166.98 2308.46 2176.98 ;
        RECT  352.66 1788.98 2308.46 1798.98 ;
        RECT  352.66 1637.78 2308.46 1647.78 ;
        RECT  352.66 1259.78 2308.46 1269.78 ;
        RECT  352.66 881.78 2308.46 891.78 ;
        RECT  352.66 503.78 2308.46 513.78 ;
        RECT  330.66 2847.38 2330.46 2857.38 ;
        RECT  330.66 2771.78 2330.46 2781.78 ;
        RECT  330.66 2469.38 2330.46 2479.38 ;
        RECT  330.66 2393.78 2330.46 2403.78 ;
        RECT  330.66 2091.38 2330.46 2101.38 ;
        RECT  330.66 2015.78 2330.46 2025.78 ;
        RECT  330.66 1940.18 2330.46 1950.18 ;
        RECT  330.66 806.18 2330.46 816.18 ;
        RECT  330.66 428.18 2330.46 438.18 ;
      LAYER TopMetal1 ;
        RECT  2257.24 332.28 2267.24 3281.4 ;
        RECT  2181.64 332.28 2191.64 3281.4 ;
        RECT  2106.04 332.28 2116.04 3281.4 ;
        RECT  2030.44 332.28 2040.44 3281.4 ;
        RECT  1954.84 332.28 1964.84 3281.4 ;
        RECT  1879.24 332.28 1889.24 3281.4 ;
        RECT  1803.64 332.28 1813.64 3281.4 ;
        RECT  1728.04 332.28 1738.04 3281.4 ;
        RECT  1652.44 332.28 1662.44 3281.4 ;
        RECT  1576.84 332.28 1586.84 3281.4 ;
        RECT  1501.24 332.28 1511.24 3281.4 ;
        RECT  1425.64 332.28 1435.64 3281.4 ;
        RECT  1350.04 332.28 1360.04 3281.4 ;
        RECT  1274.44 332.28 1284.44 3281.4 ;
        RECT  1198.84 332.28 1208.84 3281.4 ;
        RECT  1123.24 332.28 1133.24 3281.4 ;
        RECT  1047.64 332.28 1057.64 3281.4 ;
        RECT  972.04 332.28 982.04 3281.4 ;
        RECT  896.44 332.28 906.44 3281.4 ;
        RECT  820.84 332.28 830.84 3281.4 ;
        RECT  745.24 332.28 755.24 3281.4 ;
        RECT  669.64 332.28 679.64 3281.4 ;
        RECT  594.04 332.28 604.04 3281.4 ;
        RECT  518.44 332.28 528.44 3281.4 ;
        RECT  442.84 332.28 452.84 3281.4 ;
      LAYER TopMetal2 ;
        RECT  463.33 280 476.66 330.28 ;
        RECT  2310.46 1396.33 2381 1409.66 ;
        RECT  2310.46 2158.33 2381 2171.66 ;
        RECT  883.33 3283.4 896.66 3333 ;
        RECT  1303.33 280 1316.66 330.28 ;
        RECT  280 1396.33 350.66 1409.66 ;
        RECT  280 2158.33 350.66 2171.66 ;
        RECT  2310.46 1523.33 2381 1536.66 ;
        RECT  1513.33 3283.4 1526.66 3333 ;
        RECT  280 1523.33 350.66 1536.66 ;
        RECT  2143.33 3283.4 2156.66 3333 ;
        RECT  280 1777.33 350.66 1790.66 ;
        RECT  280 380.33 350.66 393.66 ;
        RECT  280 507.33 350.66 520.66 ;
        RECT  280 2539.33 350.66 2552.66 ;
        RECT  280 2666.33 350.66 2679.66 ;
        RECT  280 2793.33 350.66 2806.66 ;
        RECT  280 2920.33 350.66 2933.66 ;
        RECT  280 3047.33 350.66 3060.66 ;
        RECT  280 3174.33 350.66 3187.66 ;
        RECT  280 634.33 350.66 647.66 ;
        RECT  280 761.33 350.66 774.66 ;
        RECT  280 888.33 350.66 901.66 ;
        RECT  280 1015.33 350.66 1028.66 ;
        RECT  280 1142.33 350.66 1155.66 ;
        RECT  280 1269.33 350.66 1282.66 ;
        RECT  280 2285.33 350.66 2298.66 ;
        RECT  280 2412.33 350.66 2425.66 ;
        RECT  280 2031.33 350.66 2044.66 ;
        RECT  2310.46 1777.33 2381 1790.66 ;
        RECT  2310.46 380.33 2381 393.66 ;
        RECT  2310.46 507.33 2381 520.66 ;
        RECT  2310.46 2539.33 2381 2552.66 ;
        RECT  2310.46 2666.33 2381 2679.66 ;
        RECT  2310.46 2793.33 2381 2806.66 ;
        RECT  2310.46 2920.33 2381 2933.66 ;
        RECT  2310.46 3047.33 2381 3060.66 ;
        RECT  2310.46 3174.33 2381 3187.66 ;
        RECT  2310.46 634.33 2381 647.66 ;
        RECT  2310.46 761.33 2381 774.66 ;
        RECT  2310.46 888.33 2381 901.66 ;
        RECT  2310.46 1015.33 2381 1028.66 ;
        RECT  2310.46 1142.33 2381 1155.66 ;
        RECT  2310.46 1269.33 2381 1282.66 ;
        RECT  2310.46 2285.33 2381 2298.66 ;
        RECT  2310.46 2412.33 2381 2425.66 ;
        RECT  2310.46 2031.33 2381 2044.66 ;
        RECT  1093.33 280 1106.66 330.28 ;
        RECT  2143.33 280 2156.66 330.28 ;
        RECT  673.33 3283.4 686.66 3333 ;
        RECT  1933.33 3283.4 1946.66 3333 ;
        RECT  1723.33 3283.4 1736.66 3333 ;
        RECT  463.33 3283.4 476.66 3333 ;
        RECT  1513.33 280 1526.66 330.28 ;
        RECT  2310.46 1650.33 2381 1663.66 ;
        RECT  1303.33 3283.4 1316.66 3333 ;
        RECT  883.33 280 896.66 330.28 ;
        RECT  1933.33 280 1946.66 330.28 ;
        RECT  280 1650.33 350.66 1663.66 ;
        RECT  958.33 3283.4 966.66 3333 ;
        RECT  1588.33 3283.4 1596.66 3333 ;
        RECT  2218.33 3283.4 2226.66 3333 ;
        RECT  748.33 3283.4 756.66 3333 ;
        RECT  2008.33 3283.4 2016.66 3333 ;
        RECT  1798.33 3283.4 1806.66 3333 ;
        RECT  538.33 3283.4 546.66 3333 ;
        RECT  1168.33 3283.4 1176.66 3333 ;
        RECT  1378.33 3283.4 1386.66 3333 ;
        RECT  588.33 3283.4 596.66 3333 ;
        RECT  798.33 3283.4 806.66 3333 ;
        RECT  1008.33 3283.4 1016.66 3333 ;
        RECT  1218.33 3283.4 1226.66 3333 ;
        RECT  1428.33 3283.4 1436.66 3333 ;
        RECT  1638.33 3283.4 1646.66 3333 ;
        RECT  1848.33 3283.4 1856.66 3333 ;
        RECT  2058.33 3283.4 2066.66 3333 ;
        RECT  2268.33 3283.4 2276.66 3333 ;
        RECT  538.33 280 546.66 330.28 ;
        RECT  1378.33 280 1386.66 330.28 ;
        RECT  1168.33 280 1176.66 330.28 ;
        RECT  2218.33 280 2226.66 330.28 ;
        RECT  1588.33 280 1596.66 330.28 ;
        RECT  748.33 280 756.66 330.28 ;
        RECT  1798.33 280 1806.66 330.28 ;
        RECT  958.33 280 966.66 330.28 ;
        RECT  2008.33 280 2016.66 330.28 ;
        RECT  588.33 280 596.66 330.28 ;
        RECT  798.33 280 806.66 330.28 ;
        RECT  1008.33 280 1016.66 330.28 ;
        RECT  1218.33 280 1226.66 330.28 ;
        RECT  1428.33 280 1436.66 330.28 ;
        RECT  1638.33 280 1646.66 330.28 ;
        RECT  1848.33 280 1856.66 330.28 ;
        RECT  2058.33 280 2066.66 330.28 ;
        RECT  2268.33 280 2276.66 330.28 ;
        RECT  378.33 3283.4 386.66 3333 ;
        RECT  378.33 280 386.66 330.28 ;
        RECT  330.66 3261.4 2330.46 3281.4 ;
        RECT  330.66 332.28 2330.46 352.28 ;
      LAYER TopMetal1 ;
        RECT  2310.46 332.28 2330.46 3281.4 ;
        RECT  330.66 332.28 350.66 3281.4 ;
      LAYER TopMetal2 ;
        RECT  70 1896 140 1966 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1715 70 1785 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  665 70 735 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1085 3473 1155 3543 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2521 1896 2591 1966 ;
    END
  END VDD
  PIN VSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2207.84 332.28 2211.84 3281.4 ;
        RECT  1743.04 332.28 1747.04 3281.4 ;
        RECT  925.08 332.28 929.08 3281.4 ;
        RECT  618.12 332.28 622.12 3281.4 ;
      LAYER TopMetal2 ;
        RECT  377.66 3187.58 2283.46 3197.58 ;
        RECT  377.66 3111.98 2283.46 3121.98 ;
        RECT  377.66 2960.78 2283.46 2970.78 ;
        RECT  377.66 2885.18 2283.46 2895.18 ;
        RECT  377.66 2809.58 2283.46 2819.58 ;
        RECT  377.66 2733.98 2283.46 2743.98 ;
        RECT  377.66 2582.78 2283.46 2592.78 ;
        RECT  377.66 2507.18 2283.46 2517.18 ;
        RECT  377.66 2431.58 2283.46 2441.58 ;
        RECT  377.66 2355.98 2283.46 2365.98 ;
        RECT  377.66 2129.18 2283.46 2139.18 ;
        RECT  377.66 2053.58 2283.46 2063.58 ;
        RECT  377.66 1977.98 2283.46 1987.98 ;
        RECT  377.66 1902.38 2283.46 1912.38 ;
        RECT  377.66 1751.18 2283.46 1761.18 ;
        RECT  377.66 1675.58 2283.46 1685.58 ;
        RECT  377.66 1599.98 2283.46 1609.98 ;
        RECT  377.66 1373.18 2283.46 1383.18 ;
        RECT  377.66 1297.58 2283.46 1307.58 ;
        RECT  377.66 1221.98 2283.46 1231.98 ;
        RECT  377.66 919.58 2283.46 929.58 ;
        RECT  377.66 843.98 2283.46 853.98 ;
        RECT  377.66 541.58 2283.46 551.58 ;
        RECT  377.66 465.98 2283.46 475.98 ;
        RECT  352.66 3036.38 2308.46 3046.38 ;
        RECT  352.66 2658.38 2308.46 2668.38 ;
        RECT  352.66 2280.38 2308.46 2290.38 ;
        RECT  352.66 1524.38 2308.46 1534.38 ;
        RECT  352.66 1146.38 2308.46 1156.38 ;
        RECT  352.66 768.38 2308.46 778.38 ;
        RECT  352.66 390.38 2308.46 400.38 ;
        RECT  330.66 2204.78 2330.46 2214.78 ;
        RECT  330.66 1826.78 2330.46 1836.78 ;
        RECT  330.66 1448.78 2330.46 1458.78 ;
        RECT  330.66 1070.78 2330.46 1080.78 ;
        RECT  330.66 995.18 2330.46 1005.18 ;
        RECT  330.66 692.78 2330.46 702.78 ;
        RECT  330.66 617.18 2330.46 627.18 ;
      LAYER TopMetal1 ;
        RECT  2219.44 332.28 2229.44 3281.4 ;
        RECT  2143.84 332.28 2153.84 3281.4 ;
        RECT  2068.24 332.28 2078.24 3281.4 ;
        RECT  1992.64 332.28 2002.64 3281.4 ;
        RECT  1917.04 332.28 1927.04 3281.4 ;
        RECT  1841.44 332.28 1851.44 3281.4 ;
        RECT  1765.84 332.28 1775.84 3281.4 ;
        RECT  1690.24 332.28 1700.24 3281.4 ;
        RECT  1614.64 332.28 1624.64 3281.4 ;
        RECT  1539.04 332.28 1549.04 3281.4 ;
        RECT  1463.44 332.28 1473.44 3281.4 ;
        RECT  1387.84 332.28 1397.84 3281.4 ;
        RECT  1312.24 332.28 1322.24 3281.4 ;
        RECT  1236.64 332.28 1246.64 3281.4 ;
        RECT  1161.04 332.28 1171.04 3281.4 ;
        RECT  1085.44 332.28 1095.44 3281.4 ;
        RECT  1009.84 332.28 1019.84 3281.4 ;
        RECT  934.24 332.28 944.24 3281.4 ;
        RECT  858.64 332.28 868.64 3281.4 ;
        RECT  783.04 332.28 793.04 3281.4 ;
        RECT  707.44 332.28 717.44 3281.4 ;
        RECT  631.84 332.28 641.84 3281.4 ;
        RECT  556.24 332.28 566.24 3281.4 ;
        RECT  480.64 332.28 490.64 3281.4 ;
        RECT  405.04 332.28 415.04 3281.4 ;
      LAYER TopMetal2 ;
        RECT  489.99 300 503.32 330.28 ;
        RECT  2285.46 1422.99 2361 1436.32 ;
        RECT  2285.46 2184.99 2361 2198.32 ;
        RECT  909.99 3283.4 923.32 3313 ;
        RECT  1329.99 300 1343.32 330.28 ;
        RECT  300 1422.99 375.66 1436.32 ;
        RECT  300 2184.99 375.66 2198.32 ;
        RECT  2285.46 1549.99 2361 1563.32 ;
        RECT  1539.99 3283.4 1553.32 3313 ;
        RECT  300 1549.99 375.66 1563.32 ;
        RECT  2169.99 3283.4 2183.32 3313 ;
        RECT  300 1803.99 375.66 1817.32 ;
        RECT  300 406.99 375.66 420.32 ;
        RECT  300 533.99 375.66 547.32 ;
        RECT  300 2565.99 375.66 2579.32 ;
        RECT  300 2692.99 375.66 2706.32 ;
        RECT  300 2819.99 375.66 2833.32 ;
        RECT  300 2946.99 375.66 2960.32 ;
        RECT  300 3073.99 375.66 3087.32 ;
        RECT  300 3200.99 375.66 3214.32 ;
        RECT  300 660.99 375.66 674.32 ;
        RECT  300 787.99 375.66 801.32 ;
        RECT  300 914.99 375.66 928.32 ;
        RECT  300 1041.99 375.66 1055.32 ;
        RECT  300 1168.99 375.66 1182.32 ;
        RECT  300 1295.99 375.66 1309.32 ;
        RECT  300 2311.99 375.66 2325.32 ;
        RECT  300 2438.99 375.66 2452.32 ;
        RECT  300 2057.99 375.66 2071.32 ;
        RECT  2285.46 1803.99 2361 1817.32 ;
        RECT  2285.46 406.99 2361 420.32 ;
        RECT  2285.46 533.99 2361 547.32 ;
        RECT  2285.46 2565.99 2361 2579.32 ;
        RECT  2285.46 2692.99 2361 2706.32 ;
        RECT  2285.46 2819.99 2361 2833.32 ;
        RECT  2285.46 2946.99 2361 2960.32 ;
        RECT  2285.46 3073.99 2361 3087.32 ;
        RECT  2285.46 3200.99 2361 3214.32 ;
        RECT  2285.46 660.99 2361 674.32 ;
        RECT  2285.46 787.99 2361 801.32 ;
        RECT  2285.46 914.99 2361 928.32 ;
        RECT  2285.46 1041.99 2361 1055.32 ;
        RECT  2285.46 1168.99 2361 1182.32 ;
        RECT  2285.46 1295.99 2361 1309.32 ;
        RECT  2285.46 2311.99 2361 2325.32 ;
        RECT  2285.46 2438.99 2361 2452.32 ;
        RECT  2285.46 2057.99 2361 2071.32 ;
        RECT  1119.99 300 1133.32 330.28 ;
        RECT  2169.99 300 2183.32 330.28 ;
        RECT  699.99 3283.4 713.32 3313 ;
        RECT  1959.99 3283.4 1973.32 3313 ;
        RECT  1749.99 3283.4 1763.32 3313 ;
        RECT  489.99 3283.4 503.32 3313 ;
        RECT  1539.99 300 1553.32 330.28 ;
        RECT  2285.46 1911 2361 1931 ;
        RECT  1100 3283.4 1120 3313 ;
        RECT  680 300 700 330.28 ;
        RECT  1730 300 1750 330.28 ;
        RECT  300 1911 375.66 1931 ;
        RECT  2285.46 1676.99 2361 1690.32 ;
        RECT  1329.99 3283.4 1343.32 3313 ;
        RECT  909.99 300 923.32 330.28 ;
        RECT  1959.99 300 1973.32 330.28 ;
        RECT  300 1676.99 375.66 1690.32 ;
        RECT  974.99 3283.4 983.32 3313 ;
        RECT  1604.99 3283.4 1613.32 3313 ;
        RECT  2234.99 3283.4 2243.32 3313 ;
        RECT  764.99 3283.4 773.32 3313 ;
        RECT  2024.99 3283.4 2033.32 3313 ;
        RECT  1814.99 3283.4 1823.32 3313 ;
        RECT  554.99 3283.4 563.32 3313 ;
        RECT  1184.99 3283.4 1193.32 3313 ;
        RECT  1394.99 3283.4 1403.32 3313 ;
        RECT  429.99 3283.4 433.32 3313 ;
        RECT  604.99 3283.4 613.32 3313 ;
        RECT  639.99 3283.4 643.32 3313 ;
        RECT  814.99 3283.4 823.32 3313 ;
        RECT  849.99 3283.4 853.32 3313 ;
        RECT  1024.99 3283.4 1033.32 3313 ;
        RECT  1059.99 3283.4 1063.32 3313 ;
        RECT  1234.99 3283.4 1243.32 3313 ;
        RECT  1269.99 3283.4 1273.32 3313 ;
        RECT  1444.99 3283.4 1453.32 3313 ;
        RECT  1479.99 3283.4 1483.32 3313 ;
        RECT  1654.99 3283.4 1663.32 3313 ;
        RECT  1689.99 3283.4 1693.32 3313 ;
        RECT  1864.99 3283.4 1873.32 3313 ;
        RECT  1899.99 3283.4 1903.32 3313 ;
        RECT  2074.99 3283.4 2083.32 3313 ;
        RECT  2109.99 3283.4 2113.32 3313 ;
        RECT  2284.99 3283.4 2293.32 3313 ;
        RECT  2285.46 1472.99 2361 1476.32 ;
        RECT  2285.46 2234.99 2361 2238.32 ;
        RECT  2285.46 1599.99 2361 1603.32 ;
        RECT  2285.46 1853.99 2361 1857.32 ;
        RECT  2285.46 456.99 2361 460.32 ;
        RECT  2285.46 583.99 2361 587.32 ;
        RECT  2285.46 2615.99 2361 2619.32 ;
        RECT  2285.46 2742.99 2361 2746.32 ;
        RECT  2285.46 2869.99 2361 2873.32 ;
        RECT  2285.46 2996.99 2361 3000.32 ;
        RECT  2285.46 3123.99 2361 3127.32 ;
        RECT  2285.46 710.99 2361 714.32 ;
        RECT  2285.46 837.99 2361 841.32 ;
        RECT  2285.46 964.99 2361 968.32 ;
        RECT  2285.46 1091.99 2361 1095.32 ;
        RECT  2285.46 1218.99 2361 1222.32 ;
        RECT  2285.46 1345.99 2361 1349.32 ;
        RECT  2285.46 2361.99 2361 2365.32 ;
        RECT  2285.46 2488.99 2361 2492.32 ;
        RECT  2285.46 2107.99 2361 2111.32 ;
        RECT  2285.46 1980.99 2361 1984.32 ;
        RECT  2285.46 1726.99 2361 1730.32 ;
        RECT  2285.46 476.99 2361 480.32 ;
        RECT  2285.46 603.99 2361 607.32 ;
        RECT  2285.46 730.99 2361 734.32 ;
        RECT  2285.46 857.99 2361 861.32 ;
        RECT  2285.46 984.99 2361 988.32 ;
        RECT  2285.46 1111.99 2361 1115.32 ;
        RECT  2285.46 1238.99 2361 1242.32 ;
        RECT  2285.46 1365.99 2361 1369.32 ;
        RECT  2285.46 1492.99 2361 1496.32 ;
        RECT  2285.46 1619.99 2361 1623.32 ;
        RECT  2285.46 1746.99 2361 1750.32 ;
        RECT  2285.46 1873.99 2361 1877.32 ;
        RECT  2285.46 2000.99 2361 2004.32 ;
        RECT  2285.46 2127.99 2361 2131.32 ;
        RECT  2285.46 2254.99 2361 2258.32 ;
        RECT  2285.46 2381.99 2361 2385.32 ;
        RECT  2285.46 2508.99 2361 2512.32 ;
        RECT  2285.46 2635.99 2361 2639.32 ;
        RECT  2285.46 2762.99 2361 2766.32 ;
        RECT  2285.46 2889.99 2361 2893.32 ;
        RECT  2285.46 3016.99 2361 3020.32 ;
        RECT  2285.46 3143.99 2361 3147.32 ;
        RECT  554.99 300 563.32 330.28 ;
        RECT  1394.99 300 1403.32 330.28 ;
        RECT  1184.99 300 1193.32 330.28 ;
        RECT  2234.99 300 2243.32 330.28 ;
        RECT  1604.99 300 1613.32 330.28 ;
        RECT  764.99 300 773.32 330.28 ;
        RECT  1814.99 300 1823.32 330.28 ;
        RECT  974.99 300 983.32 330.28 ;
        RECT  2024.99 300 2033.32 330.28 ;
        RECT  429.99 300 433.32 330.28 ;
        RECT  604.99 300 613.32 330.28 ;
        RECT  639.99 300 643.32 330.28 ;
        RECT  814.99 300 823.32 330.28 ;
        RECT  849.99 300 853.32 330.28 ;
        RECT  1024.99 300 1033.32 330.28 ;
        RECT  1059.99 300 1063.32 330.28 ;
        RECT  1234.99 300 1243.32 330.28 ;
        RECT  1269.99 300 1273.32 330.28 ;
        RECT  1444.99 300 1453.32 330.28 ;
        RECT  1479.99 300 1483.32 330.28 ;
        RECT  1654.99 300 1663.32 330.28 ;
        RECT  1689.99 300 1693.32 330.28 ;
        RECT  1864.99 300 1873.32 330.28 ;
        RECT  1899.99 300 1903.32 330.28 ;
        RECT  2074.99 300 2083.32 330.28 ;
        RECT  2109.99 300 2113.32 330.28 ;
        RECT  2284.99 300 2293.32 330.28 ;
        RECT  300 1472.99 375.66 1476.32 ;
        RECT  300 2234.99 375.66 2238.32 ;
        RECT  300 1599.99 375.66 1603.32 ;
        RECT  300 1853.99 375.66 1857.32 ;
        RECT  300 456.99 375.66 460.32 ;
        RECT  300 583.99 375.66 587.32 ;
        RECT  300 2615.99 375.66 2619.32 ;
        RECT  300 2742.99 375.66 2746.32 ;
        RECT  300 2869.99 375.66 2873.32 ;
        RECT  300 2996.99 375.66 3000.32 ;
        RECT  300 3123.99 375.66 3127.32 ;
        RECT  300 710.99 375.66 714.32 ;
        RECT  300 837.99 375.66 841.32 ;
        RECT  300 964.99 375.66 968.32 ;
        RECT  300 1091.99 375.66 1095.32 ;
        RECT  300 1218.99 375.66 1222.32 ;
        RECT  300 1345.99 375.66 1349.32 ;
        RECT  300 2361.99 375.66 2365.32 ;
        RECT  300 2488.99 375.66 2492.32 ;
        RECT  300 2107.99 375.66 2111.32 ;
        RECT  300 1980.99 375.66 1984.32 ;
        RECT  300 1726.99 375.66 1730.32 ;
        RECT  300 476.99 375.66 480.32 ;
        RECT  300 603.99 375.66 607.32 ;
        RECT  300 730.99 375.66 734.32 ;
        RECT  300 857.99 375.66 861.32 ;
        RECT  300 984.99 375.66 988.32 ;
        RECT  300 1111.99 375.66 1115.32 ;
        RECT  300 1238.99 375.66 1242.32 ;
        RECT  300 1365.99 375.66 1369.32 ;
        RECT  300 1492.99 375.66 1496.32 ;
        RECT  300 1619.99 375.66 1623.32 ;
        RECT  300 1746.99 375.66 1750.32 ;
        RECT  300 1873.99 375.66 1877.32 ;
        RECT  300 2000.99 375.66 2004.32 ;
        RECT  300 2127.99 375.66 2131.32 ;
        RECT  300 2254.99 375.66 2258.32 ;
        RECT  300 2381.99 375.66 2385.32 ;
        RECT  300 2508.99 375.66 2512.32 ;
        RECT  300 2635.99 375.66 2639.32 ;
        RECT  300 2762.99 375.66 2766.32 ;
        RECT  300 2889.99 375.66 2893.32 ;
        RECT  300 3016.99 375.66 3020.32 ;
        RECT  300 3143.99 375.66 3147.32 ;
        RECT  394.99 3283.4 403.32 3313 ;
        RECT  394.99 300 403.32 330.28 ;
        RECT  355.66 3236.4 2305.46 3256.4 ;
        RECT  355.66 357.28 2305.46 377.28 ;
      LAYER TopMetal1 ;
        RECT  2285.46 357.28 2305.46 3256.4 ;
        RECT  355.66 357.28 375.66 3256.4 ;
      LAYER TopMetal2 ;
        RECT  70 1642 140 1712 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1925 70 1995 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  875 70 945 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1295 3473 1365 3543 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2521 1642 2591 1712 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  70 70 2591 3543 ;
    LAYER Metal2 ;
     RECT  70 70 2591 3543 ;
    LAYER Metal3 ;
     RECT  70 70 2591 3543 ;
    LAYER Metal4 ;
     RECT  70 70 2591 3543 ;
    LAYER Metal5 ;
     RECT  70 70 2591 3543 ;
    LAYER TopMetal1 ;
     RECT  70 70 2591 3543 ;
    LAYER TopMetal2 ;
     RECT  70 70 2591 3543 ;
  END
END langresse
END LIBRARY
