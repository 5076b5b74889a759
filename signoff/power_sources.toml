# written by flow/power_sources.tcl from 3_place.odb
[power]
sources.VDD = [
  ["met5", 10.92, 1833.28],
  ["met5", 1239.60, 1833.28],
  ["met5", 10.92, 1806.08],
  ["met5", 1239.60, 1806.08],
  ["met5", 10.92, 1778.88],
  ["met5", 1239.60, 1778.88],
  ["met5", 10.92, 1751.68],
  ["met5", 1239.60, 1751.68],
  ["met5", 10.92, 1724.48],
  ["met5", 1239.60, 1724.48],
  ["met5", 10.92, 1697.28],
  ["met5", 1239.60, 1697.28],
  ["met5", 10.92, 1670.08],
  ["met5", 1239.60, 1670.08],
  ["met5", 10.92, 1642.88],
  ["met5", 1239.60, 1642.88],
  ["met5", 10.92, 1615.68],
  ["met5", 1239.60, 1615.68],
  ["met5", 10.92, 1588.48],
  ["met5", 1239.60, 1588.48],
  ["met5", 10.92, 1561.28],
  ["met5", 1239.60, 1561.28],
  ["met5", 10.92, 1534.08],
  ["met5", 1239.60, 1534.08],
  ["met5", 10.92, 1506.88],
  ["met5", 1239.60, 1506.88],
  ["met5", 10.92, 1479.68],
  ["met5", 1239.60, 1479.68],
  ["met5", 10.92, 1452.48],
  ["met5", 1239.60, 1452.48],
  ["met5", 10.92, 1425.28],
  ["met5", 1239.60, 1425.28],
  ["met5", 10.92, 1398.08],
  ["met5", 1239.60, 1398.08],
  ["met5", 10.92, 1370.88],
  ["met5", 1239.60, 1370.88],
  ["met5", 10.92, 1343.68],
  ["met5", 1239.60, 1343.68],
  ["met5", 10.92, 1316.48],
  ["met5", 1239.60, 1316.48],
  ["met5", 10.92, 1289.28],
  ["met5", 1239.60, 1289.28],
  ["met5", 10.92, 1262.08],
  ["met5", 1239.60, 1262.08],
  ["met5", 10.92, 1234.88],
  ["met5", 1852.08, 1234.88],
  ["met5", 10.92, 1207.68],
  ["met5", 1852.08, 1207.68],
  ["met5", 10.92, 1180.48],
  ["met5", 1852.08, 1180.48],
  ["met5", 10.92, 1153.28],
  ["met5", 1852.08, 1153.28],
  ["met5", 10.92, 1126.08],
  ["met5", 1852.08, 1126.08],
  ["met5", 10.92, 1098.88],
  ["met5", 1852.08, 1098.88],
  ["met5", 10.92, 1071.68],
  ["met5", 1852.08, 1071.68],
  ["met5", 10.92, 1044.48],
  ["met5", 1852.08, 1044.48],
  ["met5", 10.92, 1017.28],
  ["met5", 1852.08, 1017.28],
  ["met5", 10.92, 990.08],
  ["met5", 1852.08, 990.08],
  ["met5", 10.92, 962.88],
  ["met5", 1852.08, 962.88],
  ["met5", 10.92, 935.68],
  ["met5", 1852.08, 935.68],
  ["met5", 10.92, 908.48],
  ["met5", 1852.08, 908.48],
  ["met5", 10.92, 881.28],
  ["met5", 1852.08, 881.28],
  ["met5", 10.92, 854.08],
  ["met5", 1852.08, 854.08],
  ["met5", 10.92, 826.88],
  ["met5", 1852.08, 826.88],
  ["met5", 10.92, 799.68],
  ["met5", 1852.08, 799.68],
  ["met5", 10.92, 772.48],
  ["met5", 1852.08, 772.48],
  ["met5", 10.92, 745.28],
  ["met5", 1852.08, 745.28],
  ["met5", 10.92, 718.08],
  ["met5", 1852.08, 718.08],
  ["met5", 10.92, 690.88],
  ["met5", 1852.08, 690.88],
  ["met5", 10.92, 663.68],
  ["met5", 1852.08, 663.68],
  ["met5", 10.92, 636.48],
  ["met5", 1852.08, 636.48],
  ["met5", 10.92, 609.28],
  ["met5", 1852.08, 609.28],
  ["met5", 10.92, 582.08],
  ["met5", 1852.08, 582.08],
  ["met5", 10.92, 554.88],
  ["met5", 1852.08, 554.88],
  ["met5", 10.92, 527.68],
  ["met5", 1852.08, 527.68],
  ["met5", 10.92, 500.48],
  ["met5", 1852.08, 500.48],
  ["met5", 10.92, 473.28],
  ["met5", 1852.08, 473.28],
  ["met5", 10.92, 446.08],
  ["met5", 1852.08, 446.08],
  ["met5", 10.92, 418.88],
  ["met5", 1852.08, 418.88],
  ["met5", 10.92, 391.68],
  ["met5", 1852.08, 391.68],
  ["met5", 10.92, 364.48],
  ["met5", 1852.08, 364.48],
  ["met5", 10.92, 337.28],
  ["met5", 1852.08, 337.28],
  ["met5", 10.92, 310.08],
  ["met5", 1852.08, 310.08],
  ["met5", 10.92, 282.88],
  ["met5", 1852.08, 282.88],
  ["met5", 10.92, 255.68],
  ["met5", 1852.08, 255.68],
  ["met5", 10.92, 228.48],
  ["met5", 1852.08, 228.48],
  ["met5", 10.92, 201.28],
  ["met5", 1852.08, 201.28],
  ["met5", 10.92, 174.08],
  ["met5", 1852.08, 174.08],
  ["met5", 10.92, 146.88],
  ["met5", 1852.08, 146.88],
  ["met5", 10.92, 119.68],
  ["met5", 1852.08, 119.68],
  ["met5", 10.92, 92.48],
  ["met5", 1852.08, 92.48],
  ["met5", 10.92, 65.28],
  ["met5", 1852.08, 65.28],
  ["met5", 10.92, 38.08],
  ["met5", 1852.08, 38.08]
]
sources.VSS = [
  ["met5", 10.92, 1846.88],
  ["met5", 1239.60, 1846.88],
  ["met5", 10.92, 1819.68],
  ["met5", 1239.60, 1819.68],
  ["met5", 10.92, 1792.48],
  ["met5", 1239.60, 1792.48],
  ["met5", 10.92, 1765.28],
  ["met5", 1239.60, 1765.28],
  ["met5", 10.92, 1738.08],
  ["met5", 1239.60, 1738.08],
  ["met5", 10.92, 1710.88],
  ["met5", 1239.60, 1710.88],
  ["met5", 10.92, 1683.68],
  ["met5", 1239.60, 1683.68],
  ["met5", 10.92, 1656.48],
  ["met5", 1239.60, 1656.48],
  ["met5", 10.92, 1629.28],
  ["met5", 1239.60, 1629.28],
  ["met5", 10.92, 1602.08],
  ["met5", 1239.60, 1602.08],
  ["met5", 10.92, 1574.88],
  ["met5", 1239.60, 1574.88],
  ["met5", 10.92, 1547.68],
  ["met5", 1239.60, 1547.68],
  ["met5", 10.92, 1520.48],
  ["met5", 1239.60, 1520.48],
  ["met5", 10.92, 1493.28],
  ["met5", 1239.60, 1493.28],
  ["met5", 10.92, 1466.08],
  ["met5", 1239.60, 1466.08],
  ["met5", 10.92, 1438.88],
  ["met5", 1239.60, 1438.88],
  ["met5", 10.92, 1411.68],
  ["met5", 1239.60, 1411.68],
  ["met5", 10.92, 1384.48],
  ["met5", 1239.60, 1384.48],
  ["met5", 10.92, 1357.28],
  ["met5", 1239.60, 1357.28],
  ["met5", 10.92, 1330.08],
  ["met5", 1239.60, 1330.08],
  ["met5", 10.92, 1302.88],
  ["met5", 1239.60, 1302.88],
  ["met5", 10.92, 1275.68],
  ["met5", 1239.60, 1275.68],
  ["met5", 10.92, 1248.48],
  ["met5", 1239.60, 1248.48],
  ["met5", 10.92, 1221.28],
  ["met5", 1852.08, 1221.28],
  ["met5", 10.92, 1194.08],
  ["met5", 1852.08, 1194.08],
  ["met5", 10.92, 1166.88],
  ["met5", 1852.08, 1166.88],
  ["met5", 10.92, 1139.68],
  ["met5", 1852.08, 1139.68],
  ["met5", 10.92, 1112.48],
  ["met5", 1852.08, 1112.48],
  ["met5", 10.92, 1085.28],
  ["met5", 1852.08, 1085.28],
  ["met5", 10.92, 1058.08],
  ["met5", 1852.08, 1058.08],
  ["met5", 10.92, 1030.88],
  ["met5", 1852.08, 1030.88],
  ["met5", 10.92, 1003.68],
  ["met5", 1852.08, 1003.68],
  ["met5", 10.92, 976.48],
  ["met5", 1852.08, 976.48],
  ["met5", 10.92, 949.28],
  ["met5", 1852.08, 949.28],
  ["met5", 10.92, 922.08],
  ["met5", 1852.08, 922.08],
  ["met5", 10.92, 894.88],
  ["met5", 1852.08, 894.88],
  ["met5", 10.92, 867.68],
  ["met5", 1852.08, 867.68],
  ["met5", 10.92, 840.48],
  ["met5", 1852.08, 840.48],
  ["met5", 10.92, 813.28],
  ["met5", 1852.08, 813.28],
  ["met5", 10.92, 786.08],
  ["met5", 1852.08, 786.08],
  ["met5", 10.92, 758.88],
  ["met5", 1852.08, 758.88],
  ["met5", 10.92, 731.68],
  ["met5", 1852.08, 731.68],
  ["met5", 10.92, 704.48],
  ["met5", 1852.08, 704.48],
  ["met5", 10.92, 677.28],
  ["met5", 1852.08, 677.28],
  ["met5", 10.92, 650.08],
  ["met5", 1852.08, 650.08],
  ["met5", 10.92, 622.88],
  ["met5", 1852.08, 622.88],
  ["met5", 10.92, 595.68],
  ["met5", 1852.08, 595.68],
  ["met5", 10.92, 568.48],
  ["met5", 1852.08, 568.48],
  ["met5", 10.92, 541.28],
  ["met5", 1852.08, 541.28],
  ["met5", 10.92, 514.08],
  ["met5", 1852.08, 514.08],
  ["met5", 10.92, 486.88],
  ["met5", 1852.08, 486.88],
  ["met5", 10.92, 459.68],
  ["met5", 1852.08, 459.68],
  ["met5", 10.92, 432.48],
  ["met5", 1852.08, 432.48],
  ["met5", 10.92, 405.28],
  ["met5", 1852.08, 405.28],
  ["met5", 10.92, 378.08],
  ["met5", 1852.08, 378.08],
  ["met5", 10.92, 350.88],
  ["met5", 1852.08, 350.88],
  ["met5", 10.92, 323.68],
  ["met5", 1852.08, 323.68],
  ["met5", 10.92, 296.48],
  ["met5", 1852.08, 296.48],
  ["met5", 10.92, 269.28],
  ["met5", 1852.08, 269.28],
  ["met5", 10.92, 242.08],
  ["met5", 1852.08, 242.08],
  ["met5", 10.92, 214.88],
  ["met5", 1852.08, 214.88],
  ["met5", 10.92, 187.68],
  ["met5", 1852.08, 187.68],
  ["met5", 10.92, 160.48],
  ["met5", 1852.08, 160.48],
  ["met5", 10.92, 133.28],
  ["met5", 1852.08, 133.28],
  ["met5", 10.92, 106.08],
  ["met5", 1852.08, 106.08],
  ["met5", 10.92, 78.88],
  ["met5", 1852.08, 78.88],
  ["met5", 10.92, 51.68],
  ["met5", 1852.08, 51.68],
  ["met5", 10.92, 24.48],
  ["met5", 1852.08, 24.48]
]
