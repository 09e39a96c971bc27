# Broken copy of the PHY abstract for the view check's own test: VDD has
# USE SIGNAL in place of POWER, and there is no VSS pin. The check must reject it.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO edpb_phy
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN edpb_phy 0 0 ;
  SIZE 1261.080 BY 1261.080 ;
  SYMMETRY X Y ;
  PIN RX_LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1172.030 1260.080 1172.290 1261.080 ;
    END
  END RX_LOCK
  PIN TMDS_D[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1172.990 1260.080 1173.250 1261.080 ;
    END
  END TMDS_D[0]
  PIN TMDS_D[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1173.950 1260.080 1174.210 1261.080 ;
    END
  END TMDS_D[1]
  PIN TMDS_D[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1174.910 1260.080 1175.170 1261.080 ;
    END
  END TMDS_D[2]
  PIN TMDS_D[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1175.870 1260.080 1176.130 1261.080 ;
    END
  END TMDS_D[3]
  PIN TMDS_D[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1176.830 1260.080 1177.090 1261.080 ;
    END
  END TMDS_D[4]
  PIN TMDS_D[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1177.790 1260.080 1178.050 1261.080 ;
    END
  END TMDS_D[5]
  PIN TMDS_D[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1178.750 1260.080 1179.010 1261.080 ;
    END
  END TMDS_D[6]
  PIN TMDS_D[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1179.710 1260.080 1179.970 1261.080 ;
    END
  END TMDS_D[7]
  PIN TMDS_D[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1180.670 1260.080 1180.930 1261.080 ;
    END
  END TMDS_D[8]
  PIN TMDS_D[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1181.630 1260.080 1181.890 1261.080 ;
    END
  END TMDS_D[9]
  PIN TMDS_D[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1182.590 1260.080 1182.850 1261.080 ;
    END
  END TMDS_D[10]
  PIN TMDS_D[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1183.550 1260.080 1183.810 1261.080 ;
    END
  END TMDS_D[11]
  PIN TMDS_D[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1184.510 1260.080 1184.770 1261.080 ;
    END
  END TMDS_D[12]
  PIN TMDS_D[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1185.470 1260.080 1185.730 1261.080 ;
    END
  END TMDS_D[13]
  PIN TMDS_D[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1186.430 1260.080 1186.690 1261.080 ;
    END
  END TMDS_D[14]
  PIN TMDS_D[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1187.390 1260.080 1187.650 1261.080 ;
    END
  END TMDS_D[15]
  PIN TMDS_D[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1188.350 1260.080 1188.610 1261.080 ;
    END
  END TMDS_D[16]
  PIN TMDS_D[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1189.310 1260.080 1189.570 1261.080 ;
    END
  END TMDS_D[17]
  PIN TMDS_D[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1190.270 1260.080 1190.530 1261.080 ;
    END
  END TMDS_D[18]
  PIN TMDS_D[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1191.230 1260.080 1191.490 1261.080 ;
    END
  END TMDS_D[19]
  PIN TMDS_D[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1192.190 1260.080 1192.450 1261.080 ;
    END
  END TMDS_D[20]
  PIN TMDS_D[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1193.150 1260.080 1193.410 1261.080 ;
    END
  END TMDS_D[21]
  PIN TMDS_D[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1194.110 1260.080 1194.370 1261.080 ;
    END
  END TMDS_D[22]
  PIN TMDS_D[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1195.070 1260.080 1195.330 1261.080 ;
    END
  END TMDS_D[23]
  PIN TMDS_D[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1196.030 1260.080 1196.290 1261.080 ;
    END
  END TMDS_D[24]
  PIN TMDS_D[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1196.990 1260.080 1197.250 1261.080 ;
    END
  END TMDS_D[25]
  PIN TMDS_D[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1197.950 1260.080 1198.210 1261.080 ;
    END
  END TMDS_D[26]
  PIN TMDS_D[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1198.910 1260.080 1199.170 1261.080 ;
    END
  END TMDS_D[27]
  PIN TMDS_D[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1199.870 1260.080 1200.130 1261.080 ;
    END
  END TMDS_D[28]
  PIN TMDS_D[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1200.830 1260.080 1201.090 1261.080 ;
    END
  END TMDS_D[29]
  PIN TMDS_CLK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1201.790 1260.080 1202.050 1261.080 ;
    END
  END TMDS_CLK
  PIN TMDS_D[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1202.750 1260.080 1203.010 1261.080 ;
    END
  END TMDS_D[30]
  PIN TMDS_D[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1203.710 1260.080 1203.970 1261.080 ;
    END
  END TMDS_D[31]
  PIN TMDS_D[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1204.670 1260.080 1204.930 1261.080 ;
    END
  END TMDS_D[32]
  PIN TMDS_D[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1205.630 1260.080 1205.890 1261.080 ;
    END
  END TMDS_D[33]
  PIN TMDS_D[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1206.590 1260.080 1206.850 1261.080 ;
    END
  END TMDS_D[34]
  PIN TMDS_D[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1207.550 1260.080 1207.810 1261.080 ;
    END
  END TMDS_D[35]
  PIN TMDS_D[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1208.510 1260.080 1208.770 1261.080 ;
    END
  END TMDS_D[36]
  PIN TMDS_D[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1209.470 1260.080 1209.730 1261.080 ;
    END
  END TMDS_D[37]
  PIN TMDS_D[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1210.430 1260.080 1210.690 1261.080 ;
    END
  END TMDS_D[38]
  PIN TMDS_D[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1211.390 1260.080 1211.650 1261.080 ;
    END
  END TMDS_D[39]
  PIN TMDS_D[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1212.350 1260.080 1212.610 1261.080 ;
    END
  END TMDS_D[40]
  PIN TMDS_D[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1213.310 1260.080 1213.570 1261.080 ;
    END
  END TMDS_D[41]
  PIN TMDS_D[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1214.270 1260.080 1214.530 1261.080 ;
    END
  END TMDS_D[42]
  PIN TMDS_D[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1215.230 1260.080 1215.490 1261.080 ;
    END
  END TMDS_D[43]
  PIN TMDS_D[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1216.190 1260.080 1216.450 1261.080 ;
    END
  END TMDS_D[44]
  PIN TMDS_D[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1217.150 1260.080 1217.410 1261.080 ;
    END
  END TMDS_D[45]
  PIN TMDS_D[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1218.110 1260.080 1218.370 1261.080 ;
    END
  END TMDS_D[46]
  PIN TMDS_D[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1219.070 1260.080 1219.330 1261.080 ;
    END
  END TMDS_D[47]
  PIN TMDS_D[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1220.030 1260.080 1220.290 1261.080 ;
    END
  END TMDS_D[48]
  PIN TMDS_D[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1220.990 1260.080 1221.250 1261.080 ;
    END
  END TMDS_D[49]
  PIN TMDS_D[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1221.950 1260.080 1222.210 1261.080 ;
    END
  END TMDS_D[50]
  PIN TMDS_D[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1222.910 1260.080 1223.170 1261.080 ;
    END
  END TMDS_D[51]
  PIN TMDS_D[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1223.870 1260.080 1224.130 1261.080 ;
    END
  END TMDS_D[52]
  PIN TMDS_D[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1224.830 1260.080 1225.090 1261.080 ;
    END
  END TMDS_D[53]
  PIN TMDS_D[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1225.790 1260.080 1226.050 1261.080 ;
    END
  END TMDS_D[54]
  PIN TMDS_D[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1226.750 1260.080 1227.010 1261.080 ;
    END
  END TMDS_D[55]
  PIN TMDS_D[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1227.710 1260.080 1227.970 1261.080 ;
    END
  END TMDS_D[56]
  PIN TMDS_D[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1228.670 1260.080 1228.930 1261.080 ;
    END
  END TMDS_D[57]
  PIN TMDS_D[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1229.630 1260.080 1229.890 1261.080 ;
    END
  END TMDS_D[58]
  PIN TMDS_D[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1230.590 1260.080 1230.850 1261.080 ;
    END
  END TMDS_D[59]
  PIN LANE_D[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1230.470 1261.080 1230.730 ;
    END
  END LANE_D[79]
  PIN LANE_D[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1229.630 1261.080 1229.890 ;
    END
  END LANE_D[78]
  PIN LANE_D[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1228.790 1261.080 1229.050 ;
    END
  END LANE_D[77]
  PIN LANE_D[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1227.950 1261.080 1228.210 ;
    END
  END LANE_D[76]
  PIN LANE_D[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1227.110 1261.080 1227.370 ;
    END
  END LANE_D[75]
  PIN LANE_D[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1226.270 1261.080 1226.530 ;
    END
  END LANE_D[74]
  PIN LANE_D[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1225.430 1261.080 1225.690 ;
    END
  END LANE_D[73]
  PIN LANE_D[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1224.590 1261.080 1224.850 ;
    END
  END LANE_D[72]
  PIN LANE_D[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1223.750 1261.080 1224.010 ;
    END
  END LANE_D[71]
  PIN LANE_D[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1222.910 1261.080 1223.170 ;
    END
  END LANE_D[70]
  PIN LANE_D[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1222.070 1261.080 1222.330 ;
    END
  END LANE_D[69]
  PIN LANE_D[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1221.230 1261.080 1221.490 ;
    END
  END LANE_D[68]
  PIN LANE_D[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1220.390 1261.080 1220.650 ;
    END
  END LANE_D[67]
  PIN LANE_D[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1219.550 1261.080 1219.810 ;
    END
  END LANE_D[66]
  PIN LANE_D[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1218.710 1261.080 1218.970 ;
    END
  END LANE_D[65]
  PIN LANE_D[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1217.870 1261.080 1218.130 ;
    END
  END LANE_D[64]
  PIN LANE_D[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1217.030 1261.080 1217.290 ;
    END
  END LANE_D[63]
  PIN LANE_D[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1216.190 1261.080 1216.450 ;
    END
  END LANE_D[62]
  PIN LANE_D[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1215.350 1261.080 1215.610 ;
    END
  END LANE_D[61]
  PIN LANE_D[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1214.510 1261.080 1214.770 ;
    END
  END LANE_D[60]
  PIN LANE_D[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1213.670 1261.080 1213.930 ;
    END
  END LANE_D[59]
  PIN LANE_D[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1212.830 1261.080 1213.090 ;
    END
  END LANE_D[58]
  PIN LANE_D[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1211.990 1261.080 1212.250 ;
    END
  END LANE_D[57]
  PIN LANE_D[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1211.150 1261.080 1211.410 ;
    END
  END LANE_D[56]
  PIN LANE_D[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1210.310 1261.080 1210.570 ;
    END
  END LANE_D[55]
  PIN LANE_D[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1209.470 1261.080 1209.730 ;
    END
  END LANE_D[54]
  PIN LANE_D[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1208.630 1261.080 1208.890 ;
    END
  END LANE_D[53]
  PIN LANE_D[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1207.790 1261.080 1208.050 ;
    END
  END LANE_D[52]
  PIN LANE_D[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1206.950 1261.080 1207.210 ;
    END
  END LANE_D[51]
  PIN LANE_D[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1206.110 1261.080 1206.370 ;
    END
  END LANE_D[50]
  PIN LANE_D[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1205.270 1261.080 1205.530 ;
    END
  END LANE_D[49]
  PIN LANE_D[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1204.430 1261.080 1204.690 ;
    END
  END LANE_D[48]
  PIN LANE_D[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1203.590 1261.080 1203.850 ;
    END
  END LANE_D[47]
  PIN LANE_D[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1202.750 1261.080 1203.010 ;
    END
  END LANE_D[46]
  PIN LANE_D[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1201.910 1261.080 1202.170 ;
    END
  END LANE_D[45]
  PIN LANE_D[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1201.070 1261.080 1201.330 ;
    END
  END LANE_D[44]
  PIN LANE_D[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1200.230 1261.080 1200.490 ;
    END
  END LANE_D[43]
  PIN LANE_D[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1199.390 1261.080 1199.650 ;
    END
  END LANE_D[42]
  PIN LANE_D[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1198.550 1261.080 1198.810 ;
    END
  END LANE_D[41]
  PIN LANE_D[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1197.710 1261.080 1197.970 ;
    END
  END LANE_D[40]
  PIN LINK_CLK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1196.870 1261.080 1197.130 ;
    END
  END LINK_CLK
  PIN LANE_D[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1196.030 1261.080 1196.290 ;
    END
  END LANE_D[39]
  PIN LANE_D[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1195.190 1261.080 1195.450 ;
    END
  END LANE_D[38]
  PIN LANE_D[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1194.350 1261.080 1194.610 ;
    END
  END LANE_D[37]
  PIN LANE_D[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1193.510 1261.080 1193.770 ;
    END
  END LANE_D[36]
  PIN LANE_D[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1192.670 1261.080 1192.930 ;
    END
  END LANE_D[35]
  PIN LANE_D[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1191.830 1261.080 1192.090 ;
    END
  END LANE_D[34]
  PIN LANE_D[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1190.990 1261.080 1191.250 ;
    END
  END LANE_D[33]
  PIN LANE_D[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1190.150 1261.080 1190.410 ;
    END
  END LANE_D[32]
  PIN LANE_D[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1189.310 1261.080 1189.570 ;
    END
  END LANE_D[31]
  PIN LANE_D[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1188.470 1261.080 1188.730 ;
    END
  END LANE_D[30]
  PIN LANE_D[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1187.630 1261.080 1187.890 ;
    END
  END LANE_D[29]
  PIN LANE_D[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1186.790 1261.080 1187.050 ;
    END
  END LANE_D[28]
  PIN LANE_D[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1185.950 1261.080 1186.210 ;
    END
  END LANE_D[27]
  PIN LANE_D[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1185.110 1261.080 1185.370 ;
    END
  END LANE_D[26]
  PIN LANE_D[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1184.270 1261.080 1184.530 ;
    END
  END LANE_D[25]
  PIN LANE_D[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1183.430 1261.080 1183.690 ;
    END
  END LANE_D[24]
  PIN LANE_D[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1182.590 1261.080 1182.850 ;
    END
  END LANE_D[23]
  PIN LANE_D[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1181.750 1261.080 1182.010 ;
    END
  END LANE_D[22]
  PIN LANE_D[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1180.910 1261.080 1181.170 ;
    END
  END LANE_D[21]
  PIN LANE_D[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1180.070 1261.080 1180.330 ;
    END
  END LANE_D[20]
  PIN LANE_D[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1179.230 1261.080 1179.490 ;
    END
  END LANE_D[19]
  PIN LANE_D[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1178.390 1261.080 1178.650 ;
    END
  END LANE_D[18]
  PIN LANE_D[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1177.550 1261.080 1177.810 ;
    END
  END LANE_D[17]
  PIN LANE_D[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1176.710 1261.080 1176.970 ;
    END
  END LANE_D[16]
  PIN LANE_D[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1175.870 1261.080 1176.130 ;
    END
  END LANE_D[15]
  PIN LANE_D[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1175.030 1261.080 1175.290 ;
    END
  END LANE_D[14]
  PIN LANE_D[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1174.190 1261.080 1174.450 ;
    END
  END LANE_D[13]
  PIN LANE_D[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1173.350 1261.080 1173.610 ;
    END
  END LANE_D[12]
  PIN LANE_D[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1172.510 1261.080 1172.770 ;
    END
  END LANE_D[11]
  PIN LANE_D[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1171.670 1261.080 1171.930 ;
    END
  END LANE_D[10]
  PIN LANE_D[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1170.830 1261.080 1171.090 ;
    END
  END LANE_D[9]
  PIN LANE_D[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1169.990 1261.080 1170.250 ;
    END
  END LANE_D[8]
  PIN LANE_D[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1169.150 1261.080 1169.410 ;
    END
  END LANE_D[7]
  PIN LANE_D[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1168.310 1261.080 1168.570 ;
    END
  END LANE_D[6]
  PIN LANE_D[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1167.470 1261.080 1167.730 ;
    END
  END LANE_D[5]
  PIN LANE_D[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1166.630 1261.080 1166.890 ;
    END
  END LANE_D[4]
  PIN LANE_D[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1165.790 1261.080 1166.050 ;
    END
  END LANE_D[3]
  PIN LANE_D[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1164.950 1261.080 1165.210 ;
    END
  END LANE_D[2]
  PIN LANE_D[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1164.110 1261.080 1164.370 ;
    END
  END LANE_D[1]
  PIN LANE_D[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1163.270 1261.080 1163.530 ;
    END
  END LANE_D[0]
  PIN LANE_EIDLE[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1162.430 1261.080 1162.690 ;
    END
  END LANE_EIDLE[3]
  PIN LANE_EIDLE[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1161.590 1261.080 1161.850 ;
    END
  END LANE_EIDLE[2]
  PIN LANE_EIDLE[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1160.750 1261.080 1161.010 ;
    END
  END LANE_EIDLE[1]
  PIN LANE_EIDLE[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1159.910 1261.080 1160.170 ;
    END
  END LANE_EIDLE[0]
  PIN TX_LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1260.080 1159.070 1261.080 1159.330 ;
    END
  END TX_LOCK
  PIN HDMI_D2_N
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 0.000 367.955 3.000 377.955 ;
    END
  END HDMI_D2_N
  PIN HDMI_D2_P
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 0.000 452.540 3.000 462.540 ;
    END
  END HDMI_D2_P
  PIN HDMI_D1_N
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 0.000 621.705 3.000 631.705 ;
    END
  END HDMI_D1_N
  PIN HDMI_D1_P
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 0.000 706.290 3.000 716.290 ;
    END
  END HDMI_D1_P
  PIN HDMI_D0_N
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 0.000 875.455 3.000 885.455 ;
    END
  END HDMI_D0_N
  PIN HDMI_D0_P
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 0.000 960.040 3.000 970.040 ;
    END
  END HDMI_D0_P
  PIN HDMI_CLK_N
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 0.000 1129.205 3.000 1139.205 ;
    END
  END HDMI_CLK_N
  PIN HDMI_CLK_P
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal5 ;
    PORT
      LAYER Metal5 ;
        RECT 0.000 1213.790 3.000 1223.790 ;
    END
  END HDMI_CLK_P
  PIN EDP_L3_N
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 367.955 0.000 377.955 3.000 ;
    END
  END EDP_L3_N
  PIN EDP_L3_P
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 452.540 0.000 462.540 3.000 ;
    END
  END EDP_L3_P
  PIN EDP_L2_N
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 537.120 0.000 547.120 3.000 ;
    END
  END EDP_L2_N
  PIN EDP_L2_P
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 621.705 0.000 631.705 3.000 ;
    END
  END EDP_L2_P
  PIN EDP_L1_N
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 790.870 0.000 800.870 3.000 ;
    END
  END EDP_L1_N
  PIN EDP_L1_P
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 875.455 0.000 885.455 3.000 ;
    END
  END EDP_L1_P
  PIN EDP_L0_N
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 960.040 0.000 970.040 3.000 ;
    END
  END EDP_L0_N
  PIN EDP_L0_P
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 1044.620 0.000 1054.620 3.000 ;
    END
  END EDP_L0_P
  PIN REXT
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 1129.205 0.000 1139.205 3.000 ;
    END
  END REXT
  PIN REFCLK
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal5 ;
    PORT
      LAYER Metal5 ;
        RECT 1213.790 0.000 1223.790 3.000 ;
    END
  END REFCLK
  PIN VDD
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 246.080 1256.080 1246.080 1261.080 ;
      LAYER TopMetal1 ;
        RECT 1256.080 246.080 1261.080 1246.080 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
      RECT 0 0 1261.080 1261.080 ;
    LAYER Metal4 ;
      RECT 0 0 1261.080 1261.080 ;
    LAYER TopMetal1 ;
      RECT 0 0 1246.080 1246.080 ;
      RECT 0 1246.080 246.080 1261.080 ;
      RECT 1246.080 0 1261.080 246.080 ;
      RECT 1246.080 1246.080 1261.080 1261.080 ;
    LAYER TopMetal2 ;
      RECT 0 0 1246.080 1246.080 ;
      RECT 0 1246.080 246.080 1261.080 ;
      RECT 1246.080 0 1261.080 246.080 ;
      RECT 1246.080 1246.080 1261.080 1261.080 ;
    LAYER Metal2 ;
      RECT 0 0 1261.080 1259.080 ;
      RECT 0 1259.080 1171.160 1261.080 ;
      RECT 1231.720 1259.080 1261.080 1261.080 ;
    LAYER Metal3 ;
      RECT 0 0 1259.080 1261.080 ;
      RECT 1259.080 0 1261.080 1158.200 ;
      RECT 1259.080 1231.600 1261.080 1261.080 ;
    LAYER Metal5 ;
      RECT 6.000 6.000 1261.080 1261.080 ;
  END
END edpb_phy

END LIBRARY
