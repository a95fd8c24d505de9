VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO honeyguide_rch
  FOREIGN honeyguide_rch 0 0 ;
  CLASS BLOCK ;
  SIZE 2596.24 BY 1738.08 ;
  PIN adc_sample0[0]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.247500 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 730.51 0.8 730.81 ;
    END
  END adc_sample0[0]
  PIN adc_sample0[10]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.159000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 722.35 0.8 722.65 ;
    END
  END adc_sample0[10]
  PIN adc_sample0[11]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.159000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 729.15 0.8 729.45 ;
    END
  END adc_sample0[11]
  PIN adc_sample0[1]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.159000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 738.67 0.8 738.97 ;
    END
  END adc_sample0[1]
  PIN adc_sample0[2]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.247500 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 735.95 0.8 736.25 ;
    END
  END adc_sample0[2]
  PIN adc_sample0[3]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.159000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 741.39 0.8 741.69 ;
    END
  END adc_sample0[3]
  PIN adc_sample0[4]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.126000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 813.47 0.8 813.77 ;
    END
  END adc_sample0[4]
  PIN adc_sample0[5]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.126000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 745.47 0.8 745.77 ;
    END
  END adc_sample0[5]
  PIN adc_sample0[6]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.159000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 744.11 0.8 744.41 ;
    END
  END adc_sample0[6]
  PIN adc_sample0[7]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.159000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 810.75 0.8 811.05 ;
    END
  END adc_sample0[7]
  PIN adc_sample0[8]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.159000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 720.99 0.8 721.29 ;
    END
  END adc_sample0[8]
  PIN adc_sample0[9]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.159000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 740.03 0.8 740.33 ;
    END
  END adc_sample0[9]
  PIN adc_sample1[0]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.742500 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 723.71 0.8 724.01 ;
    END
  END adc_sample1[0]
  PIN adc_sample1[10]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.159000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 737.31 0.8 737.61 ;
    END
  END adc_sample1[10]
  PIN adc_sample1[11]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.159000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 727.79 0.8 728.09 ;
    END
  END adc_sample1[11]
  PIN adc_sample1[1]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.126000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 719.63 0.8 719.93 ;
    END
  END adc_sample1[1]
  PIN adc_sample1[2]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.159000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 733.23 0.8 733.53 ;
    END
  END adc_sample1[2]
  PIN adc_sample1[3]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.159000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 742.75 0.8 743.05 ;
    END
  END adc_sample1[3]
  PIN adc_sample1[4]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.159000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 731.87 0.8 732.17 ;
    END
  END adc_sample1[4]
  PIN adc_sample1[5]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.159000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 726.43 0.8 726.73 ;
    END
  END adc_sample1[5]
  PIN adc_sample1[6]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.159000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 831.15 0.8 831.45 ;
    END
  END adc_sample1[6]
  PIN adc_sample1[7]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.159000 ;
    ANTENNADIFFAREA 0.434700 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 725.07 0.8 725.37 ;
    END
  END adc_sample1[7]
  PIN adc_sample1[8]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.159000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 734.59 0.8 734.89 ;
    END
  END adc_sample1[8]
  PIN adc_sample1[9]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.159000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 748.19 0.8 748.49 ;
    END
  END adc_sample1[9]
  PIN adc_valid
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.247500 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 746.83 0.8 747.13 ;
    END
  END adc_valid
  PIN clk_dsp
    DIRECTION INPUT ;
    ANTENNAGATEAREA 4.608000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 77.71 0.8 78.01 ;
    END
  END clk_dsp
  PIN clk_xport
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.852000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 992.99 2596.24 993.29 ;
    END
  END clk_xport
  PIN haddr[0]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1325.88 0 1326.02 0.485 ;
    END
  END haddr[0]
  PIN haddr[10]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1244.92 0 1245.06 0.485 ;
    END
  END haddr[10]
  PIN haddr[11]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1293.68 0 1293.82 0.485 ;
    END
  END haddr[11]
  PIN haddr[12]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1324.96 0 1325.1 0.485 ;
    END
  END haddr[12]
  PIN haddr[13]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1310.24 0 1310.38 0.485 ;
    END
  END haddr[13]
  PIN haddr[14]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    ANTENNADIFFAREA 0.434700 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1285.4 0 1285.54 0.485 ;
    END
  END haddr[14]
  PIN haddr[15]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1268.84 0 1268.98 0.485 ;
    END
  END haddr[15]
  PIN haddr[1]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    ANTENNADIFFAREA 0.434700 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1290.92 0 1291.06 0.485 ;
    END
  END haddr[1]
  PIN haddr[2]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1311.16 0 1311.3 0.485 ;
    END
  END haddr[2]
  PIN haddr[3]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.159000 ;
    ANTENNADIFFAREA 0.434700 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1248.6 0 1248.74 0.485 ;
    END
  END haddr[3]
  PIN haddr[4]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1295.52 0 1295.66 0.485 ;
    END
  END haddr[4]
  PIN haddr[5]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1287.24 0 1287.38 0.485 ;
    END
  END haddr[5]
  PIN haddr[6]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1312.08 0 1312.22 0.485 ;
    END
  END haddr[6]
  PIN haddr[7]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1258.72 0 1258.86 0.485 ;
    END
  END haddr[7]
  PIN haddr[8]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    ANTENNADIFFAREA 0.434700 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1288.16 0 1288.3 0.485 ;
    END
  END haddr[8]
  PIN haddr[9]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    ANTENNADIFFAREA 0.434700 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1264.24 0 1264.38 0.485 ;
    END
  END haddr[9]
  PIN hclk
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.852000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1313 0 1313.14 0.485 ;
    END
  END hclk
  PIN hrdata[0]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1289.08 0 1289.22 0.485 ;
    END
  END hrdata[0]
  PIN hrdata[10]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.376300 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1272.52 0 1272.66 0.485 ;
    END
  END hrdata[10]
  PIN hrdata[11]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.376300 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1320.36 0 1320.5 0.485 ;
    END
  END hrdata[11]
  PIN hrdata[12]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.376300 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1313.92 0 1314.06 0.485 ;
    END
  END hrdata[12]
  PIN hrdata[13]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1251.36 0 1251.5 0.485 ;
    END
  END hrdata[13]
  PIN hrdata[14]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1253.2 0 1253.34 0.485 ;
    END
  END hrdata[14]
  PIN hrdata[15]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.376300 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1300.12 0 1300.26 0.485 ;
    END
  END hrdata[15]
  PIN hrdata[16]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.376300 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1274.36 0 1274.5 0.485 ;
    END
  END hrdata[16]
  PIN hrdata[17]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1254.12 0 1254.26 0.485 ;
    END
  END hrdata[17]
  PIN hrdata[18]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.376300 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1291.84 0 1291.98 0.485 ;
    END
  END hrdata[18]
  PIN hrdata[19]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1314.84 0 1314.98 0.485 ;
    END
  END hrdata[19]
  PIN hrdata[1]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1324.04 0 1324.18 0.485 ;
    END
  END hrdata[1]
  PIN hrdata[20]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.376300 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1292.76 0 1292.9 0.485 ;
    END
  END hrdata[20]
  PIN hrdata[21]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1321.28 0 1321.42 0.485 ;
    END
  END hrdata[21]
  PIN hrdata[22]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1255.96 0 1256.1 0.485 ;
    END
  END hrdata[22]
  PIN hrdata[23]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1315.76 0 1315.9 0.485 ;
    END
  END hrdata[23]
  PIN hrdata[24]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1256.88 0 1257.02 0.485 ;
    END
  END hrdata[24]
  PIN hrdata[25]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.376300 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1270.68 0 1270.82 0.485 ;
    END
  END hrdata[25]
  PIN hrdata[26]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.376300 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1294.6 0 1294.74 0.485 ;
    END
  END hrdata[26]
  PIN hrdata[27]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1278.04 0 1278.18 0.485 ;
    END
  END hrdata[27]
  PIN hrdata[28]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1267.92 0 1268.06 0.485 ;
    END
  END hrdata[28]
  PIN hrdata[29]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1316.68 0 1316.82 0.485 ;
    END
  END hrdata[29]
  PIN hrdata[2]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1259.64 0 1259.78 0.485 ;
    END
  END hrdata[2]
  PIN hrdata[30]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.376300 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1243.08 0 1243.22 0.485 ;
    END
  END hrdata[30]
  PIN hrdata[31]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.376300 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1296.44 0 1296.58 0.485 ;
    END
  END hrdata[31]
  PIN hrdata[3]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.376300 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1279.88 0 1280.02 0.485 ;
    END
  END hrdata[3]
  PIN hrdata[4]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.376300 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1261.48 0 1261.62 0.485 ;
    END
  END hrdata[4]
  PIN hrdata[5]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1297.36 0 1297.5 0.485 ;
    END
  END hrdata[5]
  PIN hrdata[6]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.376300 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1262.4 0 1262.54 0.485 ;
    END
  END hrdata[6]
  PIN hrdata[7]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.376300 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1322.2 0 1322.34 0.485 ;
    END
  END hrdata[7]
  PIN hrdata[8]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.376300 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1298.28 0 1298.42 0.485 ;
    END
  END hrdata[8]
  PIN hrdata[9]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.376300 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1281.72 0 1281.86 0.485 ;
    END
  END hrdata[9]
  PIN hready
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1276.2 0 1276.34 0.485 ;
    END
  END hready
  PIN hreadyout
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1299.2 0 1299.34 0.485 ;
    END
  END hreadyout
  PIN hresetn
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.126000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1265.16 0 1265.3 0.485 ;
    END
  END hresetn
  PIN hresp
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1242.16 0 1242.3 0.485 ;
    END
  END hresp
  PIN hsel
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1323.12 0 1323.26 0.485 ;
    END
  END hsel
  PIN hsize[0]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1283.56 0 1283.7 0.485 ;
    END
  END hsize[0]
  PIN hsize[1]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1304.72 0 1304.86 0.485 ;
    END
  END hsize[1]
  PIN hsize[2]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1301.04 0 1301.18 0.485 ;
    END
  END hsize[2]
  PIN htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1326.8 0 1326.94 0.485 ;
    END
  END htrans[0]
  PIN htrans[1]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1277.12 0 1277.26 0.485 ;
    END
  END htrans[1]
  PIN hwdata[0]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    ANTENNADIFFAREA 0.434700 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1257.8 0 1257.94 0.485 ;
    END
  END hwdata[0]
  PIN hwdata[10]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    ANTENNADIFFAREA 0.434700 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1301.96 0 1302.1 0.485 ;
    END
  END hwdata[10]
  PIN hwdata[11]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1255.04 0 1255.18 0.485 ;
    END
  END hwdata[11]
  PIN hwdata[12]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1269.76 0 1269.9 0.485 ;
    END
  END hwdata[12]
  PIN hwdata[13]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    ANTENNADIFFAREA 0.434700 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1246.76 0 1246.9 0.485 ;
    END
  END hwdata[13]
  PIN hwdata[14]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    ANTENNADIFFAREA 0.434700 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1302.88 0 1303.02 0.485 ;
    END
  END hwdata[14]
  PIN hwdata[15]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    ANTENNADIFFAREA 0.434700 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1286.32 0 1286.46 0.485 ;
    END
  END hwdata[15]
  PIN hwdata[16]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1317.6 0 1317.74 0.485 ;
    END
  END hwdata[16]
  PIN hwdata[17]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1245.84 0 1245.98 0.485 ;
    END
  END hwdata[17]
  PIN hwdata[18]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1303.8 0 1303.94 0.485 ;
    END
  END hwdata[18]
  PIN hwdata[19]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1260.56 0 1260.7 0.485 ;
    END
  END hwdata[19]
  PIN hwdata[1]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1273.44 0 1273.58 0.485 ;
    END
  END hwdata[1]
  PIN hwdata[20]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1247.68 0 1247.82 0.485 ;
    END
  END hwdata[20]
  PIN hwdata[21]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1318.52 0 1318.66 0.485 ;
    END
  END hwdata[21]
  PIN hwdata[22]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1267 0 1267.14 0.485 ;
    END
  END hwdata[22]
  PIN hwdata[23]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1275.28 0 1275.42 0.485 ;
    END
  END hwdata[23]
  PIN hwdata[24]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1252.28 0 1252.42 0.485 ;
    END
  END hwdata[24]
  PIN hwdata[25]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1305.64 0 1305.78 0.485 ;
    END
  END hwdata[25]
  PIN hwdata[26]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    ANTENNADIFFAREA 0.434700 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1244 0 1244.14 0.485 ;
    END
  END hwdata[26]
  PIN hwdata[27]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1290 0 1290.14 0.485 ;
    END
  END hwdata[27]
  PIN hwdata[28]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    ANTENNADIFFAREA 0.434700 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1263.32 0 1263.46 0.485 ;
    END
  END hwdata[28]
  PIN hwdata[29]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1306.56 0 1306.7 0.485 ;
    END
  END hwdata[29]
  PIN hwdata[2]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1284.48 0 1284.62 0.485 ;
    END
  END hwdata[2]
  PIN hwdata[30]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1278.96 0 1279.1 0.485 ;
    END
  END hwdata[30]
  PIN hwdata[31]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1319.44 0 1319.58 0.485 ;
    END
  END hwdata[31]
  PIN hwdata[3]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1307.48 0 1307.62 0.485 ;
    END
  END hwdata[3]
  PIN hwdata[4]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    ANTENNADIFFAREA 0.434700 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1249.52 0 1249.66 0.485 ;
    END
  END hwdata[4]
  PIN hwdata[5]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1280.8 0 1280.94 0.485 ;
    END
  END hwdata[5]
  PIN hwdata[6]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    ANTENNADIFFAREA 0.434700 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1250.44 0 1250.58 0.485 ;
    END
  END hwdata[6]
  PIN hwdata[7]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1308.4 0 1308.54 0.485 ;
    END
  END hwdata[7]
  PIN hwdata[8]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1266.08 0 1266.22 0.485 ;
    END
  END hwdata[8]
  PIN hwdata[9]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1282.64 0 1282.78 0.485 ;
    END
  END hwdata[9]
  PIN hwrite
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    ANTENNADIFFAREA 0.434700 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1271.6 0 1271.74 0.485 ;
    END
  END hwrite
  PIN irq
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1309.32 0 1309.46 0.485 ;
    END
  END irq
  PIN pkt_data[0]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 994.35 2596.24 994.65 ;
    END
  END pkt_data[0]
  PIN pkt_data[10]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 1002.51 2596.24 1002.81 ;
    END
  END pkt_data[10]
  PIN pkt_data[11]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 1005.23 2596.24 1005.53 ;
    END
  END pkt_data[11]
  PIN pkt_data[12]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 999.79 2596.24 1000.09 ;
    END
  END pkt_data[12]
  PIN pkt_data[13]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 997.07 2596.24 997.37 ;
    END
  END pkt_data[13]
  PIN pkt_data[14]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 1006.59 2596.24 1006.89 ;
    END
  END pkt_data[14]
  PIN pkt_data[15]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 1007.95 2596.24 1008.25 ;
    END
  END pkt_data[15]
  PIN pkt_data[16]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 1009.31 2596.24 1009.61 ;
    END
  END pkt_data[16]
  PIN pkt_data[17]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 1010.67 2596.24 1010.97 ;
    END
  END pkt_data[17]
  PIN pkt_data[18]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 998.43 2596.24 998.73 ;
    END
  END pkt_data[18]
  PIN pkt_data[19]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 1013.39 2596.24 1013.69 ;
    END
  END pkt_data[19]
  PIN pkt_data[1]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 991.63 2596.24 991.93 ;
    END
  END pkt_data[1]
  PIN pkt_data[20]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 1014.75 2596.24 1015.05 ;
    END
  END pkt_data[20]
  PIN pkt_data[21]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 1001.15 2596.24 1001.45 ;
    END
  END pkt_data[21]
  PIN pkt_data[22]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 1016.11 2596.24 1016.41 ;
    END
  END pkt_data[22]
  PIN pkt_data[23]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 995.71 2596.24 996.01 ;
    END
  END pkt_data[23]
  PIN pkt_data[24]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 1003.87 2596.24 1004.17 ;
    END
  END pkt_data[24]
  PIN pkt_data[25]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 1012.03 2596.24 1012.33 ;
    END
  END pkt_data[25]
  PIN pkt_data[26]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 1017.47 2596.24 1017.77 ;
    END
  END pkt_data[26]
  PIN pkt_data[27]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 973.95 2596.24 974.25 ;
    END
  END pkt_data[27]
  PIN pkt_data[28]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 990.27 2596.24 990.57 ;
    END
  END pkt_data[28]
  PIN pkt_data[29]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 971.23 2596.24 971.53 ;
    END
  END pkt_data[29]
  PIN pkt_data[2]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 986.19 2596.24 986.49 ;
    END
  END pkt_data[2]
  PIN pkt_data[30]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 969.87 2596.24 970.17 ;
    END
  END pkt_data[30]
  PIN pkt_data[31]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 968.51 2596.24 968.81 ;
    END
  END pkt_data[31]
  PIN pkt_data[3]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 988.91 2596.24 989.21 ;
    END
  END pkt_data[3]
  PIN pkt_data[4]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 987.55 2596.24 987.85 ;
    END
  END pkt_data[4]
  PIN pkt_data[5]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 1.336500 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 984.83 2596.24 985.13 ;
    END
  END pkt_data[5]
  PIN pkt_data[6]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 983.47 2596.24 983.77 ;
    END
  END pkt_data[6]
  PIN pkt_data[7]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 982.11 2596.24 982.41 ;
    END
  END pkt_data[7]
  PIN pkt_data[8]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 979.39 2596.24 979.69 ;
    END
  END pkt_data[8]
  PIN pkt_data[9]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 978.03 2596.24 978.33 ;
    END
  END pkt_data[9]
  PIN pkt_eop
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 972.59 2596.24 972.89 ;
    END
  END pkt_eop
  PIN pkt_ready
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.990000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 975.31 2596.24 975.61 ;
    END
  END pkt_ready
  PIN pkt_sop
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 980.75 2596.24 981.05 ;
    END
  END pkt_sop
  PIN pkt_valid
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 976.67 2596.24 976.97 ;
    END
  END pkt_valid
  PIN rst_dsp_n
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.990000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 79.07 0.8 79.37 ;
    END
  END rst_dsp_n
  PIN rst_xport_n
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.990000 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2595.44 937.23 2596.24 937.53 ;
    END
  END rst_xport_n
  PIN scan_en
    DIRECTION INPUT ;
    ANTENNAGATEAREA 1.624500 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  255 0 255.14 0.485 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.213000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  301.92 0 302.06 0.485 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.159000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  310.2 0 310.34 0.485 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.247500 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  316.64 0 316.78 0.485 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.495000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  315.72 0 315.86 0.485 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.495000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  314.8 0 314.94 0.485 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.426000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  313.88 0 314.02 0.485 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.247500 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  312.96 0 313.1 0.485 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 1.485000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  312.04 0 312.18 0.485 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 1.336500 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  42.48 0 42.62 0.485 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  121.6 0 121.74 0.485 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  140.92 0 141.06 0.485 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  115.16 0 115.3 0.485 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  41.56 0 41.7 0.485 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 2.673000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  169.44 0 169.58 0.485 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.891000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  139.08 0 139.22 0.485 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  40.64 0 40.78 0.485 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.990000 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  311.12 0 311.26 0.485 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  10.12 1654.86 2586.12 1656.46 ;
        RECT  10.12 1627.66 2586.12 1629.26 ;
        RECT  10.12 1600.46 2586.12 1602.06 ;
        RECT  10.12 1573.26 2586.12 1574.86 ;
        RECT  10.12 1546.06 2586.12 1547.66 ;
        RECT  10.12 1518.86 2586.12 1520.46 ;
        RECT  10.12 1491.66 2586.12 1493.26 ;
        RECT  10.12 1464.46 2586.12 1466.06 ;
        RECT  10.12 1437.26 2586.12 1438.86 ;
        RECT  10.12 1410.06 2586.12 1411.66 ;
        RECT  10.12 1382.86 2586.12 1384.46 ;
        RECT  10.12 1355.66 2586.12 1357.26 ;
        RECT  10.12 1328.46 2586.12 1330.06 ;
        RECT  10.12 1301.26 2586.12 1302.86 ;
        RECT  10.12 1274.06 2586.12 1275.66 ;
        RECT  10.12 1246.86 2586.12 1248.46 ;
        RECT  10.12 1219.66 2586.12 1221.26 ;
        RECT  10.12 1187.51 2586.12 1189.11 ;
        RECT  10.12 1160.31 2586.12 1161.91 ;
        RECT  10.12 1133.11 2586.12 1134.71 ;
        RECT  10.12 1105.91 2586.12 1107.51 ;
        RECT  10.12 1078.71 2586.12 1080.31 ;
        RECT  10.12 1051.51 2586.12 1053.11 ;
        RECT  10.12 1024.31 2586.12 1025.91 ;
        RECT  10.12 997.11 2586.12 998.71 ;
        RECT  10.12 969.91 2586.12 971.51 ;
        RECT  10.12 942.71 2586.12 944.31 ;
        RECT  10.12 915.51 2586.12 917.11 ;
        RECT  10.12 888.31 2586.12 889.91 ;
        RECT  10.12 861.11 2586.12 862.71 ;
        RECT  10.12 833.91 2586.12 835.51 ;
        RECT  10.12 806.71 2586.12 808.31 ;
        RECT  10.12 779.51 2586.12 781.11 ;
        RECT  10.12 752.31 2586.12 753.91 ;
        RECT  10.12 725.11 2586.12 726.71 ;
        RECT  10.12 697.91 2586.12 699.51 ;
        RECT  10.12 670.71 2586.12 672.31 ;
        RECT  10.12 643.51 2586.12 645.11 ;
        RECT  10.12 616.31 2586.12 617.91 ;
        RECT  10.12 589.11 2586.12 590.71 ;
        RECT  10.12 561.91 2586.12 563.51 ;
        RECT  10.12 534.71 2586.12 536.31 ;
        RECT  10.12 502.56 2586.12 504.16 ;
        RECT  10.12 475.36 2586.12 476.96 ;
        RECT  10.12 448.16 2586.12 449.76 ;
        RECT  10.12 420.96 2586.12 422.56 ;
        RECT  10.12 393.76 2586.12 395.36 ;
        RECT  10.12 366.56 2586.12 368.16 ;
        RECT  10.12 339.36 2586.12 340.96 ;
        RECT  10.12 312.16 2586.12 313.76 ;
        RECT  10.12 284.96 2586.12 286.56 ;
        RECT  10.12 257.76 2586.12 259.36 ;
        RECT  10.12 230.56 2586.12 232.16 ;
        RECT  10.12 203.36 2586.12 204.96 ;
        RECT  10.12 176.16 2586.12 177.76 ;
        RECT  10.12 148.96 2586.12 150.56 ;
        RECT  10.12 121.76 2586.12 123.36 ;
        RECT  10.12 94.56 2586.12 96.16 ;
        RECT  10.12 67.36 2586.12 68.96 ;
        RECT  10.12 1681.72 2586.12 1683.32 ;
        RECT  10.12 1206.4 2586.12 1208 ;
        RECT  10.12 529.42 2586.12 531.02 ;
        RECT  10.12 54.1 2586.12 55.7 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  10.12 1668.46 2586.12 1670.06 ;
        RECT  10.12 1641.26 2586.12 1642.86 ;
        RECT  10.12 1614.06 2586.12 1615.66 ;
        RECT  10.12 1586.86 2586.12 1588.46 ;
        RECT  10.12 1559.66 2586.12 1561.26 ;
        RECT  10.12 1532.46 2586.12 1534.06 ;
        RECT  10.12 1505.26 2586.12 1506.86 ;
        RECT  10.12 1478.06 2586.12 1479.66 ;
        RECT  10.12 1450.86 2586.12 1452.46 ;
        RECT  10.12 1423.66 2586.12 1425.26 ;
        RECT  10.12 1396.46 2586.12 1398.06 ;
        RECT  10.12 1369.26 2586.12 1370.86 ;
        RECT  10.12 1342.06 2586.12 1343.66 ;
        RECT  10.12 1314.86 2586.12 1316.46 ;
        RECT  10.12 1287.66 2586.12 1289.26 ;
        RECT  10.12 1260.46 2586.12 1262.06 ;
        RECT  10.12 1233.26 2586.12 1234.86 ;
        RECT  10.12 1201.11 2586.12 1202.71 ;
        RECT  10.12 1173.91 2586.12 1175.51 ;
        RECT  10.12 1146.71 2586.12 1148.31 ;
        RECT  10.12 1119.51 2586.12 1121.11 ;
        RECT  10.12 1092.31 2586.12 1093.91 ;
        RECT  10.12 1065.11 2586.12 1066.71 ;
        RECT  10.12 1037.91 2586.12 1039.51 ;
        RECT  10.12 1010.71 2586.12 1012.31 ;
        RECT  10.12 983.51 2586.12 985.11 ;
        RECT  10.12 956.31 2586.12 957.91 ;
        RECT  10.12 929.11 2586.12 930.71 ;
        RECT  10.12 901.91 2586.12 903.51 ;
        RECT  10.12 874.71 2586.12 876.31 ;
        RECT  10.12 847.51 2586.12 849.11 ;
        RECT  10.12 820.31 2586.12 821.91 ;
        RECT  10.12 793.11 2586.12 794.71 ;
        RECT  10.12 765.91 2586.12 767.51 ;
        RECT  10.12 738.71 2586.12 740.31 ;
        RECT  10.12 711.51 2586.12 713.11 ;
        RECT  10.12 684.31 2586.12 685.91 ;
        RECT  10.12 657.11 2586.12 658.71 ;
        RECT  10.12 629.91 2586.12 631.51 ;
        RECT  10.12 602.71 2586.12 604.31 ;
        RECT  10.12 575.51 2586.12 577.11 ;
        RECT  10.12 548.31 2586.12 549.91 ;
        RECT  10.12 516.16 2586.12 517.76 ;
        RECT  10.12 488.96 2586.12 490.56 ;
        RECT  10.12 461.76 2586.12 463.36 ;
        RECT  10.12 434.56 2586.12 436.16 ;
        RECT  10.12 407.36 2586.12 408.96 ;
        RECT  10.12 380.16 2586.12 381.76 ;
        RECT  10.12 352.96 2586.12 354.56 ;
        RECT  10.12 325.76 2586.12 327.36 ;
        RECT  10.12 298.56 2586.12 300.16 ;
        RECT  10.12 271.36 2586.12 272.96 ;
        RECT  10.12 244.16 2586.12 245.76 ;
        RECT  10.12 216.96 2586.12 218.56 ;
        RECT  10.12 189.76 2586.12 191.36 ;
        RECT  10.12 162.56 2586.12 164.16 ;
        RECT  10.12 135.36 2586.12 136.96 ;
        RECT  10.12 108.16 2586.12 109.76 ;
        RECT  10.12 80.96 2586.12 82.56 ;
        RECT  10.12 1678.32 2586.12 1679.92 ;
        RECT  10.12 1209.8 2586.12 1211.4 ;
        RECT  10.12 526.02 2586.12 527.62 ;
        RECT  10.12 57.5 2586.12 59.1 ;
    END
  END VDD
  OBS
    LAYER nwell ;
     RECT  0 0 2596.24 1687.605 ;
    LAYER pwell ;
     RECT  0 0 2596.24 1687.605 ;
    LAYER li1 ;
     RECT  0 0 2596.24 1687.605 ;
    LAYER met1 ;
     RECT  0 0 2596.24 1687.605 ;
    LAYER met2 ;
     RECT  0 0 2596.24 1687.605 ;
    LAYER met3 ;
     RECT  0 0 2596.24 1687.605 ;
    LAYER met4 ;
     RECT  0 0 2596.24 1687.605 ;
    LAYER met5 ;
     RECT  10.12 54.1 2586.12 1683.32 ;
  END
END honeyguide_rch
END LIBRARY
