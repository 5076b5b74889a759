# written by flow/power_sources.tcl from 3_place.odb
[power]
sources.VDD = [
  ["met5", 10.92, 1887.68],
  ["met5", 1273.64, 1887.68],
  ["met5", 10.92, 1860.48],
  ["met5", 1273.64, 1860.48],
  ["met5", 10.92, 1833.28],
  ["met5", 1273.64, 1833.28],
  ["met5", 10.92, 1806.08],
  ["met5", 1273.64, 1806.08],
  ["met5", 10.92, 1778.88],
  ["met5", 1273.64, 1778.88],
  ["met5", 10.92, 1751.68],
  ["met5", 1273.64, 1751.68],
  ["met5", 10.92, 1724.48],
  ["met5", 1273.64, 1724.48],
  ["met5", 10.92, 1697.28],
  ["met5", 1273.64, 1697.28],
  ["met5", 10.92, 1670.08],
  ["met5", 1273.64, 1670.08],
  ["met5", 10.92, 1642.88],
  ["met5", 1273.64, 1642.88],
  ["met5", 10.92, 1615.68],
  ["met5", 1273.64, 1615.68],
  ["met5", 10.92, 1588.48],
  ["met5", 1273.64, 1588.48],
  ["met5", 10.92, 1561.28],
  ["met5", 1273.64, 1561.28],
  ["met5", 10.92, 1534.08],
  ["met5", 1273.64, 1534.08],
  ["met5", 10.92, 1506.88],
  ["met5", 1273.64, 1506.88],
  ["met5", 10.92, 1479.68],
  ["met5", 1273.64, 1479.68],
  ["met5", 10.92, 1452.48],
  ["met5", 1273.64, 1452.48],
  ["met5", 10.92, 1425.28],
  ["met5", 1273.64, 1425.28],
  ["met5", 10.92, 1398.08],
  ["met5", 1273.64, 1398.08],
  ["met5", 10.92, 1370.88],
  ["met5", 1273.64, 1370.88],
  ["met5", 10.92, 1343.68],
  ["met5", 1273.64, 1343.68],
  ["met5", 10.92, 1316.48],
  ["met5", 1273.64, 1316.48],
  ["met5", 10.92, 1289.28],
  ["met5", 1273.64, 1289.28],
  ["met5", 10.92, 1262.08],
  ["met5", 1903.14, 1262.08],
  ["met5", 10.92, 1234.88],
  ["met5", 1903.14, 1234.88],
  ["met5", 10.92, 1207.68],
  ["met5", 1903.14, 1207.68],
  ["met5", 10.92, 1180.48],
  ["met5", 1903.14, 1180.48],
  ["met5", 10.92, 1153.28],
  ["met5", 1903.14, 1153.28],
  ["met5", 10.92, 1126.08],
  ["met5", 1903.14, 1126.08],
  ["met5", 10.92, 1098.88],
  ["met5", 1903.14, 1098.88],
  ["met5", 10.92, 1071.68],
  ["met5", 1903.14, 1071.68],
  ["met5", 10.92, 1044.48],
  ["met5", 1903.14, 1044.48],
  ["met5", 10.92, 1017.28],
  ["met5", 1903.14, 1017.28],
  ["met5", 10.92, 990.08],
  ["met5", 1903.14, 990.08],
  ["met5", 10.92, 962.88],
  ["met5", 1903.14, 962.88],
  ["met5", 10.92, 935.68],
  ["met5", 1903.14, 935.68],
  ["met5", 10.92, 908.48],
  ["met5", 1903.14, 908.48],
  ["met5", 10.92, 881.28],
  ["met5", 1903.14, 881.28],
  ["met5", 10.92, 854.08],
  ["met5", 1903.14, 854.08],
  ["met5", 10.92, 826.88],
  ["met5", 1903.14, 826.88],
  ["met5", 10.92, 799.68],
  ["met5", 1903.14, 799.68],
  ["met5", 10.92, 772.48],
  ["met5", 1903.14, 772.48],
  ["met5", 10.92, 745.28],
  ["met5", 1903.14, 745.28],
  ["met5", 10.92, 718.08],
  ["met5", 1903.14, 718.08],
  ["met5", 10.92, 690.88],
  ["met5", 1903.14, 690.88],
  ["met5", 10.92, 663.68],
  ["met5", 1903.14, 663.68],
  ["met5", 10.92, 636.48],
  ["met5", 1903.14, 636.48],
  ["met5", 10.92, 609.28],
  ["met5", 1903.14, 609.28],
  ["met5", 10.92, 582.08],
  ["met5", 1903.14, 582.08],
  ["met5", 10.92, 554.88],
  ["met5", 1903.14, 554.88],
  ["met5", 10.92, 527.68],
  ["met5", 1903.14, 527.68],
  ["met5", 10.92, 500.48],
  ["met5", 1903.14, 500.48],
  ["met5", 10.92, 473.28],
  ["met5", 1903.14, 473.28],
  ["met5", 10.92, 446.08],
  ["met5", 1903.14, 446.08],
  ["met5", 10.92, 418.88],
  ["met5", 1903.14, 418.88],
  ["met5", 10.92, 391.68],
  ["met5", 1903.14, 391.68],
  ["met5", 10.92, 364.48],
  ["met5", 1903.14, 364.48],
  ["met5", 10.92, 337.28],
  ["met5", 1903.14, 337.28],
  ["met5", 10.92, 310.08],
  ["met5", 1903.14, 310.08],
  ["met5", 10.92, 282.88],
  ["met5", 1903.14, 282.88],
  ["met5", 10.92, 255.68],
  ["met5", 1903.14, 255.68],
  ["met5", 10.92, 228.48],
  ["met5", 1903.14, 228.48],
  ["met5", 10.92, 201.28],
  ["met5", 1903.14, 201.28],
  ["met5", 10.92, 174.08],
  ["met5", 1903.14, 174.08],
  ["met5", 10.92, 146.88],
  ["met5", 1903.14, 146.88],
  ["met5", 10.92, 119.68],
  ["met5", 1903.14, 119.68],
  ["met5", 10.92, 92.48],
  ["met5", 1903.14, 92.48],
  ["met5", 10.92, 65.28],
  ["met5", 1903.14, 65.28],
  ["met5", 10.92, 38.08],
  ["met5", 1903.14, 38.08]
]
sources.VSS = [
  ["met5", 10.92, 1901.28],
  ["met5", 1273.64, 1901.28],
  ["met5", 10.92, 1874.08],
  ["met5", 1273.64, 1874.08],
  ["met5", 10.92, 1846.88],
  ["met5", 1273.64, 1846.88],
  ["met5", 10.92, 1819.68],
  ["met5", 1273.64, 1819.68],
  ["met5", 10.92, 1792.48],
  ["met5", 1273.64, 1792.48],
  ["met5", 10.92, 1765.28],
  ["met5", 1273.64, 1765.28],
  ["met5", 10.92, 1738.08],
  ["met5", 1273.64, 1738.08],
  ["met5", 10.92, 1710.88],
  ["met5", 1273.64, 1710.88],
  ["met5", 10.92, 1683.68],
  ["met5", 1273.64, 1683.68],
  ["met5", 10.92, 1656.48],
  ["met5", 1273.64, 1656.48],
  ["met5", 10.92, 1629.28],
  ["met5", 1273.64, 1629.28],
  ["met5", 10.92, 1602.08],
  ["met5", 1273.64, 1602.08],
  ["met5", 10.92, 1574.88],
  ["met5", 1273.64, 1574.88],
  ["met5", 10.92, 1547.68],
  ["met5", 1273.64, 1547.68],
  ["met5", 10.92, 1520.48],
  ["met5", 1273.64, 1520.48],
  ["met5", 10.92, 1493.28],
  ["met5", 1273.64, 1493.28],
  ["met5", 10.92, 1466.08],
  ["met5", 1273.64, 1466.08],
  ["met5", 10.92, 1438.88],
  ["met5", 1273.64, 1438.88],
  ["met5", 10.92, 1411.68],
  ["met5", 1273.64, 1411.68],
  ["met5", 10.92, 1384.48],
  ["met5", 1273.64, 1384.48],
  ["met5", 10.92, 1357.28],
  ["met5", 1273.64, 1357.28],
  ["met5", 10.92, 1330.08],
  ["met5", 1273.64, 1330.08],
  ["met5", 10.92, 1302.88],
  ["met5", 1273.64, 1302.88],
  ["met5", 10.92, 1275.68],
  ["met5", 1903.14, 1275.68],
  ["met5", 10.92, 1248.48],
  ["met5", 1903.14, 1248.48],
  ["met5", 10.92, 1221.28],
  ["met5", 1903.14, 1221.28],
  ["met5", 10.92, 1194.08],
  ["met5", 1903.14, 1194.08],
  ["met5", 10.92, 1166.88],
  ["met5", 1903.14, 1166.88],
  ["met5", 10.92, 1139.68],
  ["met5", 1903.14, 1139.68],
  ["met5", 10.92, 1112.48],
  ["met5", 1903.14, 1112.48],
  ["met5", 10.92, 1085.28],
  ["met5", 1903.14, 1085.28],
  ["met5", 10.92, 1058.08],
  ["met5", 1903.14, 1058.08],
  ["met5", 10.92, 1030.88],
  ["met5", 1903.14, 1030.88],
  ["met5", 10.92, 1003.68],
  ["met5", 1903.14, 1003.68],
  ["met5", 10.92, 976.48],
  ["met5", 1903.14, 976.48],
  ["met5", 10.92, 949.28],
  ["met5", 1903.14, 949.28],
  ["met5", 10.92, 922.08],
  ["met5", 1903.14, 922.08],
  ["met5", 10.92, 894.88],
  ["met5", 1903.14, 894.88],
  ["met5", 10.92, 867.68],
  ["met5", 1903.14, 867.68],
  ["met5", 10.92, 840.48],
  ["met5", 1903.14, 840.48],
  ["met5", 10.92, 813.28],
  ["met5", 1903.14, 813.28],
  ["met5", 10.92, 786.08],
  ["met5", 1903.14, 786.08],
  ["met5", 10.92, 758.88],
  ["met5", 1903.14, 758.88],
  ["met5", 10.92, 731.68],
  ["met5", 1903.14, 731.68],
  ["met5", 10.92, 704.48],
  ["met5", 1903.14, 704.48],
  ["met5", 10.92, 677.28],
  ["met5", 1903.14, 677.28],
  ["met5", 10.92, 650.08],
  ["met5", 1903.14, 650.08],
  ["met5", 10.92, 622.88],
  ["met5", 1903.14, 622.88],
  ["met5", 10.92, 595.68],
  ["met5", 1903.14, 595.68],
  ["met5", 10.92, 568.48],
  ["met5", 1903.14, 568.48],
  ["met5", 10.92, 541.28],
  ["met5", 1903.14, 541.28],
  ["met5", 10.92, 514.08],
  ["met5", 1903.14, 514.08],
  ["met5", 10.92, 486.88],
  ["met5", 1903.14, 486.88],
  ["met5", 10.92, 459.68],
  ["met5", 1903.14, 459.68],
  ["met5", 10.92, 432.48],
  ["met5", 1903.14, 432.48],
  ["met5", 10.92, 405.28],
  ["met5", 1903.14, 405.28],
  ["met5", 10.92, 378.08],
  ["met5", 1903.14, 378.08],
  ["met5", 10.92, 350.88],
  ["met5", 1903.14, 350.88],
  ["met5", 10.92, 323.68],
  ["met5", 1903.14, 323.68],
  ["met5", 10.92, 296.48],
  ["met5", 1903.14, 296.48],
  ["met5", 10.92, 269.28],
  ["met5", 1903.14, 269.28],
  ["met5", 10.92, 242.08],
  ["met5", 1903.14, 242.08],
  ["met5", 10.92, 214.88],
  ["met5", 1903.14, 214.88],
  ["met5", 10.92, 187.68],
  ["met5", 1903.14, 187.68],
  ["met5", 10.92, 160.48],
  ["met5", 1903.14, 160.48],
  ["met5", 10.92, 133.28],
  ["met5", 1903.14, 133.28],
  ["met5", 10.92, 106.08],
  ["met5", 1903.14, 106.08],
  ["met5", 10.92, 78.88],
  ["met5", 1903.14, 78.88],
  ["met5", 10.92, 51.68],
  ["met5", 1903.14, 51.68],
  ["met5", 10.92, 24.48],
  ["met5", 1903.14, 24.48]
]
