include = "signoff/compounder.limits.toml"
name = "compounder_background"
design = "build/background/src/design.json"
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/background/synth/compounder.v"
def = "build/background/eco/compounder.def"
gds = "build/background/final/compounder.gds"

[[mode]]
name = "func"
sdc = ["flow/compounder.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/compounder.sdc"]

# Sign-off reads the technology set-up's copy of the SRAM view, as the flow does. The kit's view limits
# the address and mask pins to 0.04 ns, which no cell drives. The copy holds every input, the clocks included,
# to 0.15 ns instead (flow/tech/setup.py, SRAM_PIN_SLEW), and otherwise matches the kit's view line for line.
# No pin is then left with a limit that no cell meets, so no [[timing.macro_pin]] entry stands. Such an
# entry would hold its pins to the design's 0.75 ns limit in place of the copy's 0.15 ns.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
model = ["build/background/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; the scan ports stand in the RTL with outputs tied low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "outside pins, asserted and released at any time; each reaches only the first stage of a two-stage synchronizer without reset in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in scan test each domain takes its reset straight from its pin, which the tester holds inactive while the chains shift"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers sit at word addresses, so the two byte-offset address bits are never read, and no register has a writable bit 30 or 31"

# The change is judged against release 1.3's final DEF, which the frozen scripts rebuild. The gates that the
# cut data pins left dead are swept, and the new BACKGROUND flops are the clock tree's only new sinks. The list
# is the ECO stage's own, from build/background/eco/change.txt, and stands until the change is made again.
[frozen]
start = "build/eco/compounder.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "swept cells of the old cones of the changed registers, and the new BACKGROUND flops on existing leaves"
except = [
  "g_normalizer[0].u_normalizer._0909_", "g_normalizer[0].u_normalizer._0910_", "g_normalizer[0].u_normalizer._0911_",
  "g_normalizer[0].u_normalizer._0912_", "g_normalizer[0].u_normalizer._0913_", "g_normalizer[0].u_normalizer._0914_",
  "g_normalizer[0].u_normalizer._0915_", "g_normalizer[0].u_normalizer._0916_", "g_normalizer[0].u_normalizer._0917_",
  "g_normalizer[0].u_normalizer._0918_", "g_normalizer[0].u_normalizer._0919_", "g_normalizer[0].u_normalizer._0920_",
  "g_normalizer[0].u_normalizer._0921_", "g_normalizer[0].u_normalizer._0922_", "g_normalizer[0].u_normalizer._0923_",
  "g_normalizer[0].u_normalizer._0924_", "g_normalizer[0].u_normalizer._0925_", "g_normalizer[0].u_normalizer._0926_",
  "g_normalizer[0].u_normalizer._0927_", "g_normalizer[0].u_normalizer._0928_", "g_normalizer[0].u_normalizer._0929_",
  "g_normalizer[0].u_normalizer._1034_", "g_normalizer[0].u_normalizer._1035_", "g_normalizer[0].u_normalizer._1036_",
  "g_normalizer[0].u_normalizer._1037_", "g_normalizer[0].u_normalizer._1038_", "g_normalizer[0].u_normalizer._1039_",
  "g_normalizer[0].u_normalizer._1040_", "g_normalizer[0].u_normalizer._1041_", "g_normalizer[0].u_normalizer._1042_",
  "g_normalizer[0].u_normalizer._1043_", "g_normalizer[0].u_normalizer._1044_", "g_normalizer[0].u_normalizer._1045_",
  "g_normalizer[0].u_normalizer._1046_", "g_normalizer[0].u_normalizer._1047_", "g_normalizer[0].u_normalizer._1048_",
  "g_normalizer[0].u_normalizer._1049_", "g_normalizer[0].u_normalizer._1050_", "g_normalizer[0].u_normalizer._1051_",
  "g_normalizer[0].u_normalizer._1052_", "g_normalizer[0].u_normalizer._1053_", "g_normalizer[0].u_normalizer._1054_",
  "g_normalizer[0].u_normalizer._1055_", "g_normalizer[0].u_normalizer._1056_", "g_normalizer[0].u_normalizer._1057_",
  "g_normalizer[0].u_normalizer._1058_", "g_normalizer[0].u_normalizer._1059_", "g_normalizer[0].u_normalizer._1060_",
  "g_normalizer[0].u_normalizer._1061_", "g_normalizer[0].u_normalizer._1062_", "g_normalizer[0].u_normalizer._1063_",
  "g_normalizer[0].u_normalizer._1064_", "g_normalizer[0].u_normalizer._1065_", "g_normalizer[0].u_normalizer._1066_",
  "g_normalizer[0].u_normalizer._1067_", "g_normalizer[0].u_normalizer._1068_", "g_normalizer[0].u_normalizer._1069_",
  "g_normalizer[0].u_normalizer._1070_", "g_normalizer[0].u_normalizer._1071_", "g_normalizer[0].u_normalizer._1072_",
  "g_normalizer[0].u_normalizer._1073_", "g_normalizer[0].u_normalizer._1074_", "g_normalizer[0].u_normalizer._1075_",
  "g_normalizer[0].u_normalizer._1076_", "g_normalizer[0].u_normalizer._1077_", "g_normalizer[0].u_normalizer._1078_",
  "g_normalizer[0].u_normalizer._1080_", "g_normalizer[0].u_normalizer._1081_", "g_normalizer[0].u_normalizer._1082_",
  "g_normalizer[0].u_normalizer._1083_", "g_normalizer[0].u_normalizer._1084_", "g_normalizer[0].u_normalizer._1085_",
  "g_normalizer[0].u_normalizer._1086_", "g_normalizer[0].u_normalizer._1087_", "g_normalizer[0].u_normalizer._1088_",
  "g_normalizer[0].u_normalizer._1089_", "g_normalizer[0].u_normalizer._1090_", "g_normalizer[0].u_normalizer._1091_",
  "g_normalizer[0].u_normalizer._1092_", "g_normalizer[0].u_normalizer._1093_", "g_normalizer[0].u_normalizer._1094_",
  "g_normalizer[0].u_normalizer._1095_", "g_normalizer[0].u_normalizer._1096_", "g_normalizer[0].u_normalizer._1097_",
  "g_normalizer[0].u_normalizer._1098_", "g_normalizer[0].u_normalizer._1099_", "g_normalizer[0].u_normalizer._1100_",
  "g_normalizer[0].u_normalizer._1101_", "g_normalizer[0].u_normalizer._1102_", "g_normalizer[0].u_normalizer._1103_",
  "g_normalizer[0].u_normalizer._1104_", "g_normalizer[0].u_normalizer._1105_", "g_normalizer[0].u_normalizer._1106_",
  "g_normalizer[0].u_normalizer._1107_", "g_normalizer[0].u_normalizer._1108_", "g_normalizer[0].u_normalizer._1109_",
  "g_normalizer[0].u_normalizer._1110_", "g_normalizer[0].u_normalizer._1111_", "g_normalizer[0].u_normalizer._1112_",
  "g_normalizer[0].u_normalizer._1113_", "g_normalizer[0].u_normalizer._1114_", "g_normalizer[0].u_normalizer._1115_",
  "g_normalizer[0].u_normalizer._1116_", "g_normalizer[0].u_normalizer._1117_", "g_normalizer[0].u_normalizer._1118_",
  "g_normalizer[0].u_normalizer._1119_", "g_normalizer[0].u_normalizer._1120_", "g_normalizer[0].u_normalizer._1121_",
  "g_normalizer[0].u_normalizer._1122_", "g_normalizer[0].u_normalizer._1123_", "g_normalizer[0].u_normalizer._1125_",
  "g_normalizer[0].u_normalizer._1126_", "g_normalizer[0].u_normalizer._1127_", "g_normalizer[0].u_normalizer._1128_",
  "g_normalizer[0].u_normalizer._1129_", "g_normalizer[0].u_normalizer._1130_", "g_normalizer[0].u_normalizer._1131_",
  "g_normalizer[0].u_normalizer._1132_", "g_normalizer[0].u_normalizer._1133_", "g_normalizer[0].u_normalizer._1134_",
  "g_normalizer[0].u_normalizer._1135_", "g_normalizer[0].u_normalizer._1136_", "g_normalizer[0].u_normalizer._1137_",
  "g_normalizer[0].u_normalizer._1138_", "g_normalizer[0].u_normalizer._1139_", "g_normalizer[0].u_normalizer._1140_",
  "g_normalizer[0].u_normalizer._1141_", "g_normalizer[0].u_normalizer._1142_", "g_normalizer[0].u_normalizer._1143_",
  "g_normalizer[0].u_normalizer._1144_", "g_normalizer[0].u_normalizer._1145_", "g_normalizer[0].u_normalizer._1146_",
  "g_normalizer[0].u_normalizer._1147_", "g_normalizer[0].u_normalizer._1148_", "g_normalizer[0].u_normalizer._1149_",
  "g_normalizer[0].u_normalizer._1150_", "g_normalizer[0].u_normalizer._1151_", "g_normalizer[0].u_normalizer._1152_",
  "g_normalizer[0].u_normalizer._1153_", "g_normalizer[0].u_normalizer._1154_", "g_normalizer[0].u_normalizer._1155_",
  "g_normalizer[0].u_normalizer._1156_", "g_normalizer[0].u_normalizer._1157_", "g_normalizer[0].u_normalizer._1158_",
  "g_normalizer[0].u_normalizer._1159_", "g_normalizer[0].u_normalizer._1160_", "g_normalizer[0].u_normalizer._1161_",
  "g_normalizer[0].u_normalizer._1162_", "g_normalizer[0].u_normalizer._1165_", "g_normalizer[0].u_normalizer._1167_",
  "g_normalizer[0].u_normalizer._1168_", "g_normalizer[0].u_normalizer._1169_", "g_normalizer[0].u_normalizer._1170_",
  "g_normalizer[0].u_normalizer._1171_", "g_normalizer[0].u_normalizer._1172_", "g_normalizer[0].u_normalizer._1174_",
  "g_normalizer[0].u_normalizer._1179_", "g_normalizer[0].u_normalizer._1180_", "g_normalizer[0].u_normalizer._1181_",
  "g_normalizer[0].u_normalizer._1182_", "g_normalizer[0].u_normalizer._1183_", "g_normalizer[0].u_normalizer._1184_",
  "g_normalizer[0].u_normalizer._1185_", "g_normalizer[0].u_normalizer._1186_", "g_normalizer[0].u_normalizer._1187_",
  "g_normalizer[0].u_normalizer._1188_", "g_normalizer[0].u_normalizer._1189_", "g_normalizer[0].u_normalizer._1190_",
  "g_normalizer[0].u_normalizer._1191_", "g_normalizer[1].u_normalizer._1182_", "g_normalizer[1].u_normalizer._1184_",
  "g_normalizer[1].u_normalizer._1185_", "g_normalizer[1].u_normalizer._1186_", "g_normalizer[1].u_normalizer._1187_",
  "g_normalizer[1].u_normalizer._1188_", "g_normalizer[1].u_normalizer._1189_", "g_normalizer[1].u_normalizer._1190_",
  "g_normalizer[1].u_normalizer._1191_", "g_normalizer[1].u_normalizer._1193_", "g_normalizer[1].u_normalizer._1194_",
  "g_normalizer[1].u_normalizer._1195_", "g_normalizer[1].u_normalizer._1196_", "g_normalizer[1].u_normalizer._1197_",
  "g_normalizer[1].u_normalizer._1198_", "g_normalizer[1].u_normalizer._1199_", "g_normalizer[1].u_normalizer._1200_",
  "g_normalizer[1].u_normalizer._1201_", "g_normalizer[1].u_normalizer._1202_", "g_normalizer[1].u_normalizer._1203_",
  "g_normalizer[1].u_normalizer._1204_", "g_normalizer[1].u_normalizer._1205_", "g_normalizer[1].u_normalizer._1206_",
  "g_normalizer[1].u_normalizer._1207_", "g_normalizer[1].u_normalizer._1208_", "g_normalizer[1].u_normalizer._1210_",
  "g_normalizer[1].u_normalizer._1211_", "g_normalizer[1].u_normalizer._1212_", "g_normalizer[1].u_normalizer._1213_",
  "g_normalizer[1].u_normalizer._1214_", "g_normalizer[1].u_normalizer._1215_", "g_normalizer[1].u_normalizer._1216_",
  "g_normalizer[1].u_normalizer._1217_", "g_normalizer[1].u_normalizer._1218_", "g_normalizer[1].u_normalizer._1219_",
  "g_normalizer[1].u_normalizer._1220_", "g_normalizer[1].u_normalizer._1221_", "g_normalizer[1].u_normalizer._1222_",
  "g_normalizer[1].u_normalizer._1223_", "g_normalizer[1].u_normalizer._1224_", "g_normalizer[1].u_normalizer._1225_",
  "g_normalizer[1].u_normalizer._1226_", "g_normalizer[1].u_normalizer._1227_", "g_normalizer[1].u_normalizer._1228_",
  "g_normalizer[1].u_normalizer._1231_", "g_normalizer[1].u_normalizer._1232_", "g_normalizer[1].u_normalizer._1233_",
  "g_normalizer[1].u_normalizer._1234_", "g_normalizer[1].u_normalizer._1235_", "g_normalizer[1].u_normalizer._1236_",
  "g_normalizer[1].u_normalizer._1237_", "g_normalizer[1].u_normalizer._1238_", "g_normalizer[1].u_normalizer._1239_",
  "g_normalizer[1].u_normalizer._1240_", "g_normalizer[1].u_normalizer._1241_", "g_normalizer[1].u_normalizer._1242_",
  "g_normalizer[1].u_normalizer._1243_", "g_normalizer[1].u_normalizer._1244_", "g_normalizer[1].u_normalizer._1245_",
  "g_normalizer[1].u_normalizer._1246_", "g_normalizer[1].u_normalizer._1247_", "g_normalizer[1].u_normalizer._1248_",
  "g_normalizer[1].u_normalizer._1249_", "g_normalizer[1].u_normalizer._1250_", "g_normalizer[1].u_normalizer._1251_",
  "g_normalizer[1].u_normalizer._1252_", "g_normalizer[1].u_normalizer._1253_", "g_normalizer[1].u_normalizer._1254_",
  "g_normalizer[1].u_normalizer._1255_", "g_normalizer[1].u_normalizer._1256_", "g_normalizer[1].u_normalizer._1257_",
  "g_normalizer[1].u_normalizer._1258_", "g_normalizer[1].u_normalizer._1259_", "g_normalizer[1].u_normalizer._1260_",
  "g_normalizer[1].u_normalizer._1261_", "g_normalizer[1].u_normalizer._1262_", "g_normalizer[1].u_normalizer._1263_",
  "g_normalizer[1].u_normalizer._1264_", "g_normalizer[1].u_normalizer._1265_", "g_normalizer[1].u_normalizer._1266_",
  "g_normalizer[1].u_normalizer._1267_", "g_normalizer[1].u_normalizer._1268_", "g_normalizer[1].u_normalizer._1269_",
  "g_normalizer[1].u_normalizer._1270_", "g_normalizer[1].u_normalizer._1271_", "g_normalizer[1].u_normalizer._1272_",
  "g_normalizer[1].u_normalizer._1273_", "g_normalizer[1].u_normalizer._1274_", "g_normalizer[1].u_normalizer._1275_",
  "g_normalizer[1].u_normalizer._1276_", "g_normalizer[1].u_normalizer._1277_", "g_normalizer[1].u_normalizer._1278_",
  "g_normalizer[1].u_normalizer._1279_", "g_normalizer[1].u_normalizer._1280_", "g_normalizer[1].u_normalizer._1281_",
  "g_normalizer[1].u_normalizer._1282_", "g_normalizer[1].u_normalizer._1283_", "g_normalizer[1].u_normalizer._1284_",
  "g_normalizer[1].u_normalizer._1285_", "g_normalizer[1].u_normalizer._1286_", "g_normalizer[1].u_normalizer._1287_",
  "g_normalizer[1].u_normalizer._1288_", "g_normalizer[1].u_normalizer._1289_", "g_normalizer[1].u_normalizer._1290_",
  "g_normalizer[1].u_normalizer._1291_", "g_normalizer[1].u_normalizer._1292_", "g_normalizer[1].u_normalizer._1293_",
  "g_normalizer[1].u_normalizer._1294_", "g_normalizer[1].u_normalizer._1295_", "g_normalizer[1].u_normalizer._1296_",
  "g_normalizer[1].u_normalizer._1297_", "g_normalizer[1].u_normalizer._1298_", "g_normalizer[1].u_normalizer._1299_",
  "g_normalizer[1].u_normalizer._1300_", "g_normalizer[1].u_normalizer._1301_", "g_normalizer[1].u_normalizer._1302_",
  "g_normalizer[1].u_normalizer._1303_", "g_normalizer[1].u_normalizer._1304_", "g_normalizer[1].u_normalizer._1305_",
  "g_normalizer[1].u_normalizer._1306_", "g_normalizer[1].u_normalizer._1307_", "g_normalizer[1].u_normalizer._1308_",
  "g_normalizer[1].u_normalizer._1309_", "g_normalizer[1].u_normalizer._1311_", "g_normalizer[1].u_normalizer._1312_",
  "g_normalizer[1].u_normalizer._1313_", "g_normalizer[1].u_normalizer._1314_", "g_normalizer[1].u_normalizer._1315_",
  "g_normalizer[1].u_normalizer._1316_", "g_normalizer[1].u_normalizer._1317_", "g_normalizer[1].u_normalizer._1318_",
  "g_normalizer[1].u_normalizer._1319_", "g_normalizer[1].u_normalizer._1320_", "g_normalizer[1].u_normalizer._1321_",
  "g_normalizer[1].u_normalizer._1322_", "g_normalizer[1].u_normalizer._1323_", "g_normalizer[1].u_normalizer._1325_",
  "g_normalizer[1].u_normalizer._1326_", "g_normalizer[1].u_normalizer._1327_", "g_normalizer[1].u_normalizer._1328_",
  "g_normalizer[1].u_normalizer._1329_", "g_normalizer[1].u_normalizer._1330_", "g_normalizer[1].u_normalizer._1331_",
  "g_normalizer[1].u_normalizer._1332_", "g_normalizer[1].u_normalizer._1333_", "g_normalizer[1].u_normalizer._1334_",
  "g_normalizer[1].u_normalizer._1335_", "g_normalizer[1].u_normalizer._1336_", "g_normalizer[1].u_normalizer._1337_",
  "g_normalizer[1].u_normalizer._1338_", "g_normalizer[1].u_normalizer._1339_", "g_normalizer[1].u_normalizer._1340_",
  "g_normalizer[1].u_normalizer._1341_", "g_normalizer[1].u_normalizer._1342_", "g_normalizer[1].u_normalizer._1343_",
  "g_normalizer[1].u_normalizer._1344_", "g_normalizer[1].u_normalizer._1345_", "g_normalizer[1].u_normalizer._1346_",
  "g_normalizer[1].u_normalizer._1347_", "g_normalizer[1].u_normalizer._1348_", "g_normalizer[1].u_normalizer._1349_",
  "g_normalizer[1].u_normalizer._1350_", "g_normalizer[1].u_normalizer._1351_", "g_normalizer[1].u_normalizer._1352_",
  "g_normalizer[1].u_normalizer._1353_", "g_normalizer[1].u_normalizer._1354_", "g_normalizer[1].u_normalizer._1355_",
  "g_normalizer[1].u_normalizer._1356_", "load_slew18279", "load_slew18280", "load_slew18311", "load_slew18312",
  "load_slew18313", "load_slew18314", "rebuffer10981", "rebuffer10985", "rebuffer11687", "rebuffer11688",
  "rebuffer12393", "rebuffer12394", "rebuffer12395", "rebuffer12691", "rebuffer12694", "rebuffer12725", "rebuffer12884",
  "rebuffer13010", "rebuffer13095", "rebuffer13116", "rebuffer13181", "rebuffer13224", "rebuffer14829", "rebuffer15498",
  "rebuffer15499", "rebuffer15508", "rebuffer15562", "rebuffer16448", "rebuffer16675", "rebuffer16676", "rebuffer16778",
  "rebuffer19116", "rebuffer5049", "rebuffer5051", "rebuffer5055", "rebuffer5056", "rebuffer5057", "rebuffer5071",
  "rebuffer5084", "remap20185", "remap20189", "remap20322", "remap20381", "remap20616", "remap20622", "remap20623",
  "remap20627", "u_reg_table._07352_", "u_reg_table._07415_", "u_reg_table._07430_", "u_reg_table._07431_",
  "u_reg_table._07432_", "u_reg_table._07433_", "u_reg_table._07434_", "u_reg_table._07435_", "u_reg_table._07436_",
  "u_reg_table._07437_", "u_reg_table._07438_", "u_reg_table._07439_", "u_reg_table._07450_", "u_reg_table._07451_",
  "u_reg_table._07452_", "u_reg_table._07454_", "u_reg_table._07455_", "u_reg_table._07456_", "u_reg_table._07457_",
  "u_reg_table._07458_", "u_reg_table._07459_", "u_reg_table._07460_", "u_reg_table._07461_", "u_reg_table._07462_",
  "u_reg_table._07469_", "u_reg_table._07470_", "u_reg_table._07471_", "u_reg_table._07473_", "u_reg_table._07474_",
  "u_reg_table._07475_", "u_reg_table._07476_", "u_reg_table._07478_", "u_reg_table._07479_", "u_reg_table._07480_",
  "u_reg_table._07482_", "u_reg_table._07483_", "u_reg_table._07484_", "u_reg_table._07485_", "u_reg_table._07511_",
  "u_reg_table._07512_", "u_reg_table._09607_", "u_reg_table._09608_", "u_reg_table._09609_", "u_reg_table._14662_",
  "u_reg_table._14667_", "u_reg_table._14669_", "u_reg_table.background[0]$_DFFE_PN0P_", "u_reg_table.background[1]$_DFFE_PN0P_",
  "u_reg_table.background[2]$_DFFE_PN0P_", "u_reg_table.background[3]$_DFFE_PN0P_", "u_reg_table.background[4]$_DFFE_PN0P_",
  "u_reg_table.background[5]$_DFFE_PN0P_", "u_reg_table.background[6]$_DFFE_PN0P_", "u_reg_table.background[7]$_DFFE_PN0P_",
]

# bounds of the change, from Specification, section Engineering changes
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 950

[[goal]]
figure = "nets_rerouted"
max = 4000
