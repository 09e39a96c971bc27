# Broken copy of the PHY abstract for the view check's own test: VDD has
# USE SIGNAL in place of POWER, and there is no VSS pin. The check must reject it.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO edpb_phy
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN edpb_phy 0 0 ;
  SIZE 1284.080 BY 1284.080 ;
  SYMMETRY X Y ;
  PIN RX_LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1195.070 1283.080 1195.330 1284.080 ;
    END
  END RX_LOCK
  PIN TMDS_D[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1196.030 1283.080 1196.290 1284.080 ;
    END
  END TMDS_D[0]
  PIN TMDS_D[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1196.990 1283.080 1197.250 1284.080 ;
    END
  END TMDS_D[1]
  PIN TMDS_D[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1197.950 1283.080 1198.210 1284.080 ;
    END
  END TMDS_D[2]
  PIN TMDS_D[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1198.910 1283.080 1199.170 1284.080 ;
    END
  END TMDS_D[3]
  PIN TMDS_D[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1199.870 1283.080 1200.130 1284.080 ;
    END
  END TMDS_D[4]
  PIN TMDS_D[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1200.830 1283.080 1201.090 1284.080 ;
    END
  END TMDS_D[5]
  PIN TMDS_D[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1201.790 1283.080 1202.050 1284.080 ;
    END
  END TMDS_D[6]
  PIN TMDS_D[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1202.750 1283.080 1203.010 1284.080 ;
    END
  END TMDS_D[7]
  PIN TMDS_D[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1203.710 1283.080 1203.970 1284.080 ;
    END
  END TMDS_D[8]
  PIN TMDS_D[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1204.670 1283.080 1204.930 1284.080 ;
    END
  END TMDS_D[9]
  PIN TMDS_D[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1205.630 1283.080 1205.890 1284.080 ;
    END
  END TMDS_D[10]
  PIN TMDS_D[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1206.590 1283.080 1206.850 1284.080 ;
    END
  END TMDS_D[11]
  PIN TMDS_D[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1207.550 1283.080 1207.810 1284.080 ;
    END
  END TMDS_D[12]
  PIN TMDS_D[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1208.510 1283.080 1208.770 1284.080 ;
    END
  END TMDS_D[13]
  PIN TMDS_D[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1209.470 1283.080 1209.730 1284.080 ;
    END
  END TMDS_D[14]
  PIN TMDS_D[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1210.430 1283.080 1210.690 1284.080 ;
    END
  END TMDS_D[15]
  PIN TMDS_D[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1211.390 1283.080 1211.650 1284.080 ;
    END
  END TMDS_D[16]
  PIN TMDS_D[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1212.350 1283.080 1212.610 1284.080 ;
    END
  END TMDS_D[17]
  PIN TMDS_D[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1213.310 1283.080 1213.570 1284.080 ;
    END
  END TMDS_D[18]
  PIN TMDS_D[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1214.270 1283.080 1214.530 1284.080 ;
    END
  END TMDS_D[19]
  PIN TMDS_D[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1215.230 1283.080 1215.490 1284.080 ;
    END
  END TMDS_D[20]
  PIN TMDS_D[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1216.190 1283.080 1216.450 1284.080 ;
    END
  END TMDS_D[21]
  PIN TMDS_D[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1217.150 1283.080 1217.410 1284.080 ;
    END
  END TMDS_D[22]
  PIN TMDS_D[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1218.110 1283.080 1218.370 1284.080 ;
    END
  END TMDS_D[23]
  PIN TMDS_D[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1219.070 1283.080 1219.330 1284.080 ;
    END
  END TMDS_D[24]
  PIN TMDS_D[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1220.030 1283.080 1220.290 1284.080 ;
    END
  END TMDS_D[25]
  PIN TMDS_D[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1220.990 1283.080 1221.250 1284.080 ;
    END
  END TMDS_D[26]
  PIN TMDS_D[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1221.950 1283.080 1222.210 1284.080 ;
    END
  END TMDS_D[27]
  PIN TMDS_D[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1222.910 1283.080 1223.170 1284.080 ;
    END
  END TMDS_D[28]
  PIN TMDS_D[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1223.870 1283.080 1224.130 1284.080 ;
    END
  END TMDS_D[29]
  PIN TMDS_CLK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1224.830 1283.080 1225.090 1284.080 ;
    END
  END TMDS_CLK
  PIN TMDS_D[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1225.790 1283.080 1226.050 1284.080 ;
    END
  END TMDS_D[30]
  PIN TMDS_D[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1226.750 1283.080 1227.010 1284.080 ;
    END
  END TMDS_D[31]
  PIN TMDS_D[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1227.710 1283.080 1227.970 1284.080 ;
    END
  END TMDS_D[32]
  PIN TMDS_D[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1228.670 1283.080 1228.930 1284.080 ;
    END
  END TMDS_D[33]
  PIN TMDS_D[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1229.630 1283.080 1229.890 1284.080 ;
    END
  END TMDS_D[34]
  PIN TMDS_D[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1230.590 1283.080 1230.850 1284.080 ;
    END
  END TMDS_D[35]
  PIN TMDS_D[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1231.550 1283.080 1231.810 1284.080 ;
    END
  END TMDS_D[36]
  PIN TMDS_D[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1232.510 1283.080 1232.770 1284.080 ;
    END
  END TMDS_D[37]
  PIN TMDS_D[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1233.470 1283.080 1233.730 1284.080 ;
    END
  END TMDS_D[38]
  PIN TMDS_D[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1234.430 1283.080 1234.690 1284.080 ;
    END
  END TMDS_D[39]
  PIN TMDS_D[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1235.390 1283.080 1235.650 1284.080 ;
    END
  END TMDS_D[40]
  PIN TMDS_D[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1236.350 1283.080 1236.610 1284.080 ;
    END
  END TMDS_D[41]
  PIN TMDS_D[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1237.310 1283.080 1237.570 1284.080 ;
    END
  END TMDS_D[42]
  PIN TMDS_D[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1238.270 1283.080 1238.530 1284.080 ;
    END
  END TMDS_D[43]
  PIN TMDS_D[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1239.230 1283.080 1239.490 1284.080 ;
    END
  END TMDS_D[44]
  PIN TMDS_D[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1240.190 1283.080 1240.450 1284.080 ;
    END
  END TMDS_D[45]
  PIN TMDS_D[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1241.150 1283.080 1241.410 1284.080 ;
    END
  END TMDS_D[46]
  PIN TMDS_D[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1242.110 1283.080 1242.370 1284.080 ;
    END
  END TMDS_D[47]
  PIN TMDS_D[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1243.070 1283.080 1243.330 1284.080 ;
    END
  END TMDS_D[48]
  PIN TMDS_D[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1244.030 1283.080 1244.290 1284.080 ;
    END
  END TMDS_D[49]
  PIN TMDS_D[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1244.990 1283.080 1245.250 1284.080 ;
    END
  END TMDS_D[50]
  PIN TMDS_D[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1245.950 1283.080 1246.210 1284.080 ;
    END
  END TMDS_D[51]
  PIN TMDS_D[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1246.910 1283.080 1247.170 1284.080 ;
    END
  END TMDS_D[52]
  PIN TMDS_D[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1247.870 1283.080 1248.130 1284.080 ;
    END
  END TMDS_D[53]
  PIN TMDS_D[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1248.830 1283.080 1249.090 1284.080 ;
    END
  END TMDS_D[54]
  PIN TMDS_D[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1249.790 1283.080 1250.050 1284.080 ;
    END
  END TMDS_D[55]
  PIN TMDS_D[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1250.750 1283.080 1251.010 1284.080 ;
    END
  END TMDS_D[56]
  PIN TMDS_D[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1251.710 1283.080 1251.970 1284.080 ;
    END
  END TMDS_D[57]
  PIN TMDS_D[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1252.670 1283.080 1252.930 1284.080 ;
    END
  END TMDS_D[58]
  PIN TMDS_D[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1253.630 1283.080 1253.890 1284.080 ;
    END
  END TMDS_D[59]
  PIN LANE_D[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1253.150 1284.080 1253.410 ;
    END
  END LANE_D[79]
  PIN LANE_D[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1252.310 1284.080 1252.570 ;
    END
  END LANE_D[78]
  PIN LANE_D[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1251.470 1284.080 1251.730 ;
    END
  END LANE_D[77]
  PIN LANE_D[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1250.630 1284.080 1250.890 ;
    END
  END LANE_D[76]
  PIN LANE_D[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1249.790 1284.080 1250.050 ;
    END
  END LANE_D[75]
  PIN LANE_D[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1248.950 1284.080 1249.210 ;
    END
  END LANE_D[74]
  PIN LANE_D[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1248.110 1284.080 1248.370 ;
    END
  END LANE_D[73]
  PIN LANE_D[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1247.270 1284.080 1247.530 ;
    END
  END LANE_D[72]
  PIN LANE_D[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1246.430 1284.080 1246.690 ;
    END
  END LANE_D[71]
  PIN LANE_D[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1245.590 1284.080 1245.850 ;
    END
  END LANE_D[70]
  PIN LANE_D[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1244.750 1284.080 1245.010 ;
    END
  END LANE_D[69]
  PIN LANE_D[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1243.910 1284.080 1244.170 ;
    END
  END LANE_D[68]
  PIN LANE_D[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1243.070 1284.080 1243.330 ;
    END
  END LANE_D[67]
  PIN LANE_D[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1242.230 1284.080 1242.490 ;
    END
  END LANE_D[66]
  PIN LANE_D[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1241.390 1284.080 1241.650 ;
    END
  END LANE_D[65]
  PIN LANE_D[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1240.550 1284.080 1240.810 ;
    END
  END LANE_D[64]
  PIN LANE_D[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1239.710 1284.080 1239.970 ;
    END
  END LANE_D[63]
  PIN LANE_D[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1238.870 1284.080 1239.130 ;
    END
  END LANE_D[62]
  PIN LANE_D[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1238.030 1284.080 1238.290 ;
    END
  END LANE_D[61]
  PIN LANE_D[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1237.190 1284.080 1237.450 ;
    END
  END LANE_D[60]
  PIN LANE_D[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1236.350 1284.080 1236.610 ;
    END
  END LANE_D[59]
  PIN LANE_D[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1235.510 1284.080 1235.770 ;
    END
  END LANE_D[58]
  PIN LANE_D[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1234.670 1284.080 1234.930 ;
    END
  END LANE_D[57]
  PIN LANE_D[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1233.830 1284.080 1234.090 ;
    END
  END LANE_D[56]
  PIN LANE_D[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1232.990 1284.080 1233.250 ;
    END
  END LANE_D[55]
  PIN LANE_D[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1232.150 1284.080 1232.410 ;
    END
  END LANE_D[54]
  PIN LANE_D[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1231.310 1284.080 1231.570 ;
    END
  END LANE_D[53]
  PIN LANE_D[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1230.470 1284.080 1230.730 ;
    END
  END LANE_D[52]
  PIN LANE_D[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1229.630 1284.080 1229.890 ;
    END
  END LANE_D[51]
  PIN LANE_D[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1228.790 1284.080 1229.050 ;
    END
  END LANE_D[50]
  PIN LANE_D[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1227.950 1284.080 1228.210 ;
    END
  END LANE_D[49]
  PIN LANE_D[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1227.110 1284.080 1227.370 ;
    END
  END LANE_D[48]
  PIN LANE_D[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1226.270 1284.080 1226.530 ;
    END
  END LANE_D[47]
  PIN LANE_D[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1225.430 1284.080 1225.690 ;
    END
  END LANE_D[46]
  PIN LANE_D[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1224.590 1284.080 1224.850 ;
    END
  END LANE_D[45]
  PIN LANE_D[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1223.750 1284.080 1224.010 ;
    END
  END LANE_D[44]
  PIN LANE_D[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1222.910 1284.080 1223.170 ;
    END
  END LANE_D[43]
  PIN LANE_D[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1222.070 1284.080 1222.330 ;
    END
  END LANE_D[42]
  PIN LANE_D[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1221.230 1284.080 1221.490 ;
    END
  END LANE_D[41]
  PIN LANE_D[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1220.390 1284.080 1220.650 ;
    END
  END LANE_D[40]
  PIN LINK_CLK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1219.550 1284.080 1219.810 ;
    END
  END LINK_CLK
  PIN LANE_D[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1218.710 1284.080 1218.970 ;
    END
  END LANE_D[39]
  PIN LANE_D[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1217.870 1284.080 1218.130 ;
    END
  END LANE_D[38]
  PIN LANE_D[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1217.030 1284.080 1217.290 ;
    END
  END LANE_D[37]
  PIN LANE_D[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1216.190 1284.080 1216.450 ;
    END
  END LANE_D[36]
  PIN LANE_D[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1215.350 1284.080 1215.610 ;
    END
  END LANE_D[35]
  PIN LANE_D[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1214.510 1284.080 1214.770 ;
    END
  END LANE_D[34]
  PIN LANE_D[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1213.670 1284.080 1213.930 ;
    END
  END LANE_D[33]
  PIN LANE_D[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1212.830 1284.080 1213.090 ;
    END
  END LANE_D[32]
  PIN LANE_D[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1211.990 1284.080 1212.250 ;
    END
  END LANE_D[31]
  PIN LANE_D[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1211.150 1284.080 1211.410 ;
    END
  END LANE_D[30]
  PIN LANE_D[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1210.310 1284.080 1210.570 ;
    END
  END LANE_D[29]
  PIN LANE_D[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1209.470 1284.080 1209.730 ;
    END
  END LANE_D[28]
  PIN LANE_D[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1208.630 1284.080 1208.890 ;
    END
  END LANE_D[27]
  PIN LANE_D[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1207.790 1284.080 1208.050 ;
    END
  END LANE_D[26]
  PIN LANE_D[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1206.950 1284.080 1207.210 ;
    END
  END LANE_D[25]
  PIN LANE_D[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1206.110 1284.080 1206.370 ;
    END
  END LANE_D[24]
  PIN LANE_D[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1205.270 1284.080 1205.530 ;
    END
  END LANE_D[23]
  PIN LANE_D[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1204.430 1284.080 1204.690 ;
    END
  END LANE_D[22]
  PIN LANE_D[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1203.590 1284.080 1203.850 ;
    END
  END LANE_D[21]
  PIN LANE_D[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1202.750 1284.080 1203.010 ;
    END
  END LANE_D[20]
  PIN LANE_D[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1201.910 1284.080 1202.170 ;
    END
  END LANE_D[19]
  PIN LANE_D[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1201.070 1284.080 1201.330 ;
    END
  END LANE_D[18]
  PIN LANE_D[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1200.230 1284.080 1200.490 ;
    END
  END LANE_D[17]
  PIN LANE_D[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1199.390 1284.080 1199.650 ;
    END
  END LANE_D[16]
  PIN LANE_D[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1198.550 1284.080 1198.810 ;
    END
  END LANE_D[15]
  PIN LANE_D[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1197.710 1284.080 1197.970 ;
    END
  END LANE_D[14]
  PIN LANE_D[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1196.870 1284.080 1197.130 ;
    END
  END LANE_D[13]
  PIN LANE_D[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1196.030 1284.080 1196.290 ;
    END
  END LANE_D[12]
  PIN LANE_D[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1195.190 1284.080 1195.450 ;
    END
  END LANE_D[11]
  PIN LANE_D[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1194.350 1284.080 1194.610 ;
    END
  END LANE_D[10]
  PIN LANE_D[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1193.510 1284.080 1193.770 ;
    END
  END LANE_D[9]
  PIN LANE_D[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1192.670 1284.080 1192.930 ;
    END
  END LANE_D[8]
  PIN LANE_D[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1191.830 1284.080 1192.090 ;
    END
  END LANE_D[7]
  PIN LANE_D[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1190.990 1284.080 1191.250 ;
    END
  END LANE_D[6]
  PIN LANE_D[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1190.150 1284.080 1190.410 ;
    END
  END LANE_D[5]
  PIN LANE_D[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1189.310 1284.080 1189.570 ;
    END
  END LANE_D[4]
  PIN LANE_D[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1188.470 1284.080 1188.730 ;
    END
  END LANE_D[3]
  PIN LANE_D[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1187.630 1284.080 1187.890 ;
    END
  END LANE_D[2]
  PIN LANE_D[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1186.790 1284.080 1187.050 ;
    END
  END LANE_D[1]
  PIN LANE_D[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1185.950 1284.080 1186.210 ;
    END
  END LANE_D[0]
  PIN LANE_EIDLE[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1185.110 1284.080 1185.370 ;
    END
  END LANE_EIDLE[3]
  PIN LANE_EIDLE[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1184.270 1284.080 1184.530 ;
    END
  END LANE_EIDLE[2]
  PIN LANE_EIDLE[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1183.430 1284.080 1183.690 ;
    END
  END LANE_EIDLE[1]
  PIN LANE_EIDLE[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1182.590 1284.080 1182.850 ;
    END
  END LANE_EIDLE[0]
  PIN TX_LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1283.080 1181.750 1284.080 1182.010 ;
    END
  END TX_LOCK
  PIN HDMI_D2_N
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 0.000 370.830 3.000 380.830 ;
    END
  END HDMI_D2_N
  PIN HDMI_D2_P
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 0.000 457.330 3.000 467.330 ;
    END
  END HDMI_D2_P
  PIN HDMI_D1_N
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 0.000 630.330 3.000 640.330 ;
    END
  END HDMI_D1_N
  PIN HDMI_D1_P
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 0.000 716.830 3.000 726.830 ;
    END
  END HDMI_D1_P
  PIN HDMI_D0_N
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 0.000 889.830 3.000 899.830 ;
    END
  END HDMI_D0_N
  PIN HDMI_D0_P
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 0.000 976.330 3.000 986.330 ;
    END
  END HDMI_D0_P
  PIN HDMI_CLK_N
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 0.000 1149.330 3.000 1159.330 ;
    END
  END HDMI_CLK_N
  PIN HDMI_CLK_P
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal5 ;
    PORT
      LAYER Metal5 ;
        RECT 0.000 1235.830 3.000 1245.830 ;
    END
  END HDMI_CLK_P
  PIN EDP_L3_N
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 370.830 0.000 380.830 3.000 ;
    END
  END EDP_L3_N
  PIN EDP_L3_P
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 457.330 0.000 467.330 3.000 ;
    END
  END EDP_L3_P
  PIN EDP_L2_N
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 543.830 0.000 553.830 3.000 ;
    END
  END EDP_L2_N
  PIN EDP_L2_P
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 630.330 0.000 640.330 3.000 ;
    END
  END EDP_L2_P
  PIN EDP_L1_N
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 803.330 0.000 813.330 3.000 ;
    END
  END EDP_L1_N
  PIN EDP_L1_P
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 889.830 0.000 899.830 3.000 ;
    END
  END EDP_L1_P
  PIN EDP_L0_N
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 976.330 0.000 986.330 3.000 ;
    END
  END EDP_L0_N
  PIN EDP_L0_P
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 1062.830 0.000 1072.830 3.000 ;
    END
  END EDP_L0_P
  PIN REXT
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 1149.330 0.000 1159.330 3.000 ;
    END
  END REXT
  PIN REFCLK
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal5 ;
    PORT
      LAYER Metal5 ;
        RECT 1235.830 0.000 1245.830 3.000 ;
    END
  END REFCLK
  PIN VDD
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 246.080 1279.080 1269.080 1284.080 ;
      LAYER TopMetal1 ;
        RECT 1279.080 246.080 1284.080 1269.080 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
      RECT 0 0 1284.080 1284.080 ;
    LAYER Metal4 ;
      RECT 0 0 1284.080 1284.080 ;
    LAYER TopMetal1 ;
      RECT 0 0 1269.080 1269.080 ;
      RECT 0 1269.080 246.080 1284.080 ;
      RECT 1269.080 0 1284.080 246.080 ;
      RECT 1269.080 1269.080 1284.080 1284.080 ;
    LAYER TopMetal2 ;
      RECT 0 0 1269.080 1269.080 ;
      RECT 0 1269.080 246.080 1284.080 ;
      RECT 1269.080 0 1284.080 246.080 ;
      RECT 1269.080 1269.080 1284.080 1284.080 ;
    LAYER Metal2 ;
      RECT 0 0 1284.080 1282.080 ;
      RECT 0 1282.080 1194.200 1284.080 ;
      RECT 1254.760 1282.080 1284.080 1284.080 ;
    LAYER Metal3 ;
      RECT 0 0 1282.080 1284.080 ;
      RECT 1282.080 0 1284.080 1180.880 ;
      RECT 1282.080 1254.280 1284.080 1284.080 ;
    LAYER Metal5 ;
      RECT 6.000 6.000 1284.080 1284.080 ;
  END
END edpb_phy

END LIBRARY
