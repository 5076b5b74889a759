# written by flow/power_sources.tcl from 3_place.odb
[power]
sources.VDD = [
  ["met5", 10.92, 1806.08],
  ["met5", 1214.76, 1806.08],
  ["met5", 10.92, 1778.88],
  ["met5", 1214.76, 1778.88],
  ["met5", 10.92, 1751.68],
  ["met5", 1214.76, 1751.68],
  ["met5", 10.92, 1724.48],
  ["met5", 1214.76, 1724.48],
  ["met5", 10.92, 1697.28],
  ["met5", 1214.76, 1697.28],
  ["met5", 10.92, 1670.08],
  ["met5", 1214.76, 1670.08],
  ["met5", 10.92, 1642.88],
  ["met5", 1214.76, 1642.88],
  ["met5", 10.92, 1615.68],
  ["met5", 1214.76, 1615.68],
  ["met5", 10.92, 1588.48],
  ["met5", 1214.76, 1588.48],
  ["met5", 10.92, 1561.28],
  ["met5", 1214.76, 1561.28],
  ["met5", 10.92, 1534.08],
  ["met5", 1214.76, 1534.08],
  ["met5", 10.92, 1506.88],
  ["met5", 1214.76, 1506.88],
  ["met5", 10.92, 1479.68],
  ["met5", 1214.76, 1479.68],
  ["met5", 10.92, 1452.48],
  ["met5", 1214.76, 1452.48],
  ["met5", 10.92, 1425.28],
  ["met5", 1214.76, 1425.28],
  ["met5", 10.92, 1398.08],
  ["met5", 1214.76, 1398.08],
  ["met5", 10.92, 1370.88],
  ["met5", 1214.76, 1370.88],
  ["met5", 10.92, 1343.68],
  ["met5", 1214.76, 1343.68],
  ["met5", 10.92, 1316.48],
  ["met5", 1214.76, 1316.48],
  ["met5", 10.92, 1289.28],
  ["met5", 1214.76, 1289.28],
  ["met5", 10.92, 1262.08],
  ["met5", 1214.76, 1262.08],
  ["met5", 10.92, 1234.88],
  ["met5", 1214.76, 1234.88],
  ["met5", 10.92, 1207.68],
  ["met5", 1814.82, 1207.68],
  ["met5", 10.92, 1180.48],
  ["met5", 1814.82, 1180.48],
  ["met5", 10.92, 1153.28],
  ["met5", 1814.82, 1153.28],
  ["met5", 10.92, 1126.08],
  ["met5", 1814.82, 1126.08],
  ["met5", 10.92, 1098.88],
  ["met5", 1814.82, 1098.88],
  ["met5", 10.92, 1071.68],
  ["met5", 1814.82, 1071.68],
  ["met5", 10.92, 1044.48],
  ["met5", 1814.82, 1044.48],
  ["met5", 10.92, 1017.28],
  ["met5", 1814.82, 1017.28],
  ["met5", 10.92, 990.08],
  ["met5", 1814.82, 990.08],
  ["met5", 10.92, 962.88],
  ["met5", 1814.82, 962.88],
  ["met5", 10.92, 935.68],
  ["met5", 1814.82, 935.68],
  ["met5", 10.92, 908.48],
  ["met5", 1814.82, 908.48],
  ["met5", 10.92, 881.28],
  ["met5", 1814.82, 881.28],
  ["met5", 10.92, 854.08],
  ["met5", 1814.82, 854.08],
  ["met5", 10.92, 826.88],
  ["met5", 1814.82, 826.88],
  ["met5", 10.92, 799.68],
  ["met5", 1814.82, 799.68],
  ["met5", 10.92, 772.48],
  ["met5", 1814.82, 772.48],
  ["met5", 10.92, 745.28],
  ["met5", 1814.82, 745.28],
  ["met5", 10.92, 718.08],
  ["met5", 1814.82, 718.08],
  ["met5", 10.92, 690.88],
  ["met5", 1814.82, 690.88],
  ["met5", 10.92, 663.68],
  ["met5", 1814.82, 663.68],
  ["met5", 10.92, 636.48],
  ["met5", 1814.82, 636.48],
  ["met5", 10.92, 609.28],
  ["met5", 1814.82, 609.28],
  ["met5", 10.92, 582.08],
  ["met5", 1814.82, 582.08],
  ["met5", 10.92, 554.88],
  ["met5", 1814.82, 554.88],
  ["met5", 10.92, 527.68],
  ["met5", 1814.82, 527.68],
  ["met5", 10.92, 500.48],
  ["met5", 1814.82, 500.48],
  ["met5", 10.92, 473.28],
  ["met5", 1814.82, 473.28],
  ["met5", 10.92, 446.08],
  ["met5", 1814.82, 446.08],
  ["met5", 10.92, 418.88],
  ["met5", 1814.82, 418.88],
  ["met5", 10.92, 391.68],
  ["met5", 1814.82, 391.68],
  ["met5", 10.92, 364.48],
  ["met5", 1814.82, 364.48],
  ["met5", 10.92, 337.28],
  ["met5", 1814.82, 337.28],
  ["met5", 10.92, 310.08],
  ["met5", 1814.82, 310.08],
  ["met5", 10.92, 282.88],
  ["met5", 1814.82, 282.88],
  ["met5", 10.92, 255.68],
  ["met5", 1814.82, 255.68],
  ["met5", 10.92, 228.48],
  ["met5", 1814.82, 228.48],
  ["met5", 10.92, 201.28],
  ["met5", 1814.82, 201.28],
  ["met5", 10.92, 174.08],
  ["met5", 1814.82, 174.08],
  ["met5", 10.92, 146.88],
  ["met5", 1814.82, 146.88],
  ["met5", 10.92, 119.68],
  ["met5", 1814.82, 119.68],
  ["met5", 10.92, 92.48],
  ["met5", 1814.82, 92.48],
  ["met5", 10.92, 65.28],
  ["met5", 1814.82, 65.28],
  ["met5", 10.92, 38.08],
  ["met5", 1814.82, 38.08]
]
sources.VSS = [
  ["met5", 10.92, 1792.48],
  ["met5", 1214.76, 1792.48],
  ["met5", 10.92, 1765.28],
  ["met5", 1214.76, 1765.28],
  ["met5", 10.92, 1738.08],
  ["met5", 1214.76, 1738.08],
  ["met5", 10.92, 1710.88],
  ["met5", 1214.76, 1710.88],
  ["met5", 10.92, 1683.68],
  ["met5", 1214.76, 1683.68],
  ["met5", 10.92, 1656.48],
  ["met5", 1214.76, 1656.48],
  ["met5", 10.92, 1629.28],
  ["met5", 1214.76, 1629.28],
  ["met5", 10.92, 1602.08],
  ["met5", 1214.76, 1602.08],
  ["met5", 10.92, 1574.88],
  ["met5", 1214.76, 1574.88],
  ["met5", 10.92, 1547.68],
  ["met5", 1214.76, 1547.68],
  ["met5", 10.92, 1520.48],
  ["met5", 1214.76, 1520.48],
  ["met5", 10.92, 1493.28],
  ["met5", 1214.76, 1493.28],
  ["met5", 10.92, 1466.08],
  ["met5", 1214.76, 1466.08],
  ["met5", 10.92, 1438.88],
  ["met5", 1214.76, 1438.88],
  ["met5", 10.92, 1411.68],
  ["met5", 1214.76, 1411.68],
  ["met5", 10.92, 1384.48],
  ["met5", 1214.76, 1384.48],
  ["met5", 10.92, 1357.28],
  ["met5", 1214.76, 1357.28],
  ["met5", 10.92, 1330.08],
  ["met5", 1214.76, 1330.08],
  ["met5", 10.92, 1302.88],
  ["met5", 1214.76, 1302.88],
  ["met5", 10.92, 1275.68],
  ["met5", 1214.76, 1275.68],
  ["met5", 10.92, 1248.48],
  ["met5", 1214.76, 1248.48],
  ["met5", 10.92, 1221.28],
  ["met5", 1214.76, 1221.28],
  ["met5", 10.92, 1194.08],
  ["met5", 1814.93, 1194.08],
  ["met5", 10.92, 1166.88],
  ["met5", 1814.93, 1166.88],
  ["met5", 10.92, 1139.68],
  ["met5", 1814.93, 1139.68],
  ["met5", 10.92, 1112.48],
  ["met5", 1814.82, 1112.48],
  ["met5", 10.92, 1085.28],
  ["met5", 1814.82, 1085.28],
  ["met5", 10.92, 1058.08],
  ["met5", 1814.82, 1058.08],
  ["met5", 10.92, 1030.88],
  ["met5", 1814.82, 1030.88],
  ["met5", 10.92, 1003.68],
  ["met5", 1814.82, 1003.68],
  ["met5", 10.92, 976.48],
  ["met5", 1814.82, 976.48],
  ["met5", 10.92, 949.28],
  ["met5", 1814.82, 949.28],
  ["met5", 10.92, 922.08],
  ["met5", 1814.82, 922.08],
  ["met5", 10.92, 894.88],
  ["met5", 1814.82, 894.88],
  ["met5", 10.92, 867.68],
  ["met5", 1814.82, 867.68],
  ["met5", 10.92, 840.48],
  ["met5", 1814.82, 840.48],
  ["met5", 10.92, 813.28],
  ["met5", 1814.82, 813.28],
  ["met5", 10.92, 786.08],
  ["met5", 1814.82, 786.08],
  ["met5", 10.92, 758.88],
  ["met5", 1814.82, 758.88],
  ["met5", 10.92, 731.68],
  ["met5", 1814.82, 731.68],
  ["met5", 10.92, 704.48],
  ["met5", 1814.93, 704.48],
  ["met5", 10.92, 677.28],
  ["met5", 1814.93, 677.28],
  ["met5", 10.92, 650.08],
  ["met5", 1814.93, 650.08],
  ["met5", 10.92, 622.88],
  ["met5", 1814.93, 622.88],
  ["met5", 10.92, 595.68],
  ["met5", 1814.93, 595.68],
  ["met5", 10.92, 568.48],
  ["met5", 1814.93, 568.48],
  ["met5", 10.92, 541.28],
  ["met5", 1814.93, 541.28],
  ["met5", 10.92, 514.08],
  ["met5", 1814.82, 514.08],
  ["met5", 10.92, 486.88],
  ["met5", 1814.82, 486.88],
  ["met5", 10.92, 459.68],
  ["met5", 1814.82, 459.68],
  ["met5", 10.92, 432.48],
  ["met5", 1814.82, 432.48],
  ["met5", 10.92, 405.28],
  ["met5", 1814.82, 405.28],
  ["met5", 10.92, 378.08],
  ["met5", 1814.82, 378.08],
  ["met5", 10.92, 350.88],
  ["met5", 1814.82, 350.88],
  ["met5", 10.92, 323.68],
  ["met5", 1814.82, 323.68],
  ["met5", 10.92, 296.48],
  ["met5", 1814.82, 296.48],
  ["met5", 10.92, 269.28],
  ["met5", 1814.82, 269.28],
  ["met5", 10.92, 242.08],
  ["met5", 1814.82, 242.08],
  ["met5", 10.92, 214.88],
  ["met5", 1814.82, 214.88],
  ["met5", 10.92, 187.68],
  ["met5", 1814.82, 187.68],
  ["met5", 10.92, 160.48],
  ["met5", 1814.82, 160.48],
  ["met5", 10.92, 133.28],
  ["met5", 1814.82, 133.28],
  ["met5", 10.92, 106.08],
  ["met5", 1814.93, 106.08],
  ["met5", 10.92, 78.88],
  ["met5", 1814.93, 78.88],
  ["met5", 10.92, 51.68],
  ["met5", 1814.93, 51.68],
  ["met5", 10.92, 24.48],
  ["met5", 1814.93, 24.48]
]
