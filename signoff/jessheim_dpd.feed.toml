# ==============================================================================
# jessheim_dpd.feed.toml : chip supply feed points of the IR check
# ==============================================================================
# Written by scripts/feed_points.py (make feed-points) from final.def; do not edit.
# Chip TopMetal2 straps run horizontally, 2.2 um wide, 75.6 um
# apart on each net. VDD lies 13.6 um above the core's lower edge
# (y = 11.34 um) and VSS half a pitch above VDD. Each point is one
# crossing with a TopMetal1 strap of the same net, in microns.

[power]
sources.VDD = [
    ["TopMetal1",    62.880,    24.940],
    ["TopMetal1",    62.880,   100.540],
    ["TopMetal1",    62.880,   176.140],
    ["TopMetal1",    62.880,   251.740],
    ["TopMetal1",    62.880,   327.340],
    ["TopMetal1",    62.880,   402.940],
    ["TopMetal1",    62.880,   478.540],
    ["TopMetal1",    62.880,   554.140],
    ["TopMetal1",    62.880,   629.740],
    ["TopMetal1",    62.880,   705.340],
    ["TopMetal1",    62.880,   780.940],
    ["TopMetal1",    62.880,   856.540],
    ["TopMetal1",    62.880,   932.140],
    ["TopMetal1",    62.880,  1007.740],
    ["TopMetal1",    62.880,  1083.340],
    ["TopMetal1",    62.880,  1158.940],
    ["TopMetal1",    62.880,  1234.540],
    ["TopMetal1",    62.880,  1310.140],
    ["TopMetal1",    62.880,  1385.740],
    ["TopMetal1",    62.880,  1461.340],
    ["TopMetal1",    62.880,  1536.940],
    ["TopMetal1",   138.480,    24.940],
    ["TopMetal1",   138.480,   100.540],
    ["TopMetal1",   138.480,   176.140],
    ["TopMetal1",   138.480,   251.740],
    ["TopMetal1",   138.480,   327.340],
    ["TopMetal1",   138.480,   402.940],
    ["TopMetal1",   138.480,   478.540],
    ["TopMetal1",   138.480,   554.140],
    ["TopMetal1",   138.480,   629.740],
    ["TopMetal1",   138.480,   705.340],
    ["TopMetal1",   138.480,   780.940],
    ["TopMetal1",   138.480,   856.540],
    ["TopMetal1",   138.480,   932.140],
    ["TopMetal1",   138.480,  1007.740],
    ["TopMetal1",   138.480,  1083.340],
    ["TopMetal1",   138.480,  1158.940],
    ["TopMetal1",   138.480,  1234.540],
    ["TopMetal1",   138.480,  1310.140],
    ["TopMetal1",   138.480,  1385.740],
    ["TopMetal1",   138.480,  1461.340],
    ["TopMetal1",   138.480,  1536.940],
    ["TopMetal1",   214.080,    24.940],
    ["TopMetal1",   214.080,   100.540],
    ["TopMetal1",   214.080,   176.140],
    ["TopMetal1",   214.080,   251.740],
    ["TopMetal1",   214.080,   327.340],
    ["TopMetal1",   214.080,   402.940],
    ["TopMetal1",   214.080,   478.540],
    ["TopMetal1",   214.080,   554.140],
    ["TopMetal1",   214.080,   629.740],
    ["TopMetal1",   214.080,   705.340],
    ["TopMetal1",   214.080,   780.940],
    ["TopMetal1",   214.080,   856.540],
    ["TopMetal1",   214.080,   932.140],
    ["TopMetal1",   214.080,  1007.740],
    ["TopMetal1",   214.080,  1083.340],
    ["TopMetal1",   214.080,  1158.940],
    ["TopMetal1",   214.080,  1234.540],
    ["TopMetal1",   214.080,  1310.140],
    ["TopMetal1",   214.080,  1385.740],
    ["TopMetal1",   214.080,  1461.340],
    ["TopMetal1",   214.080,  1536.940],
    ["TopMetal1",   289.680,    24.940],
    ["TopMetal1",   289.680,   100.540],
    ["TopMetal1",   289.680,   176.140],
    ["TopMetal1",   289.680,   251.740],
    ["TopMetal1",   289.680,   327.340],
    ["TopMetal1",   289.680,   402.940],
    ["TopMetal1",   289.680,   478.540],
    ["TopMetal1",   289.680,   554.140],
    ["TopMetal1",   289.680,   629.740],
    ["TopMetal1",   289.680,   705.340],
    ["TopMetal1",   289.680,   780.940],
    ["TopMetal1",   289.680,   856.540],
    ["TopMetal1",   289.680,   932.140],
    ["TopMetal1",   289.680,  1007.740],
    ["TopMetal1",   289.680,  1083.340],
    ["TopMetal1",   289.680,  1158.940],
    ["TopMetal1",   289.680,  1234.540],
    ["TopMetal1",   289.680,  1310.140],
    ["TopMetal1",   289.680,  1385.740],
    ["TopMetal1",   289.680,  1461.340],
    ["TopMetal1",   289.680,  1536.940],
    ["TopMetal1",   365.280,    24.940],
    ["TopMetal1",   365.280,   100.540],
    ["TopMetal1",   365.280,   176.140],
    ["TopMetal1",   365.280,   251.740],
    ["TopMetal1",   365.280,   327.340],
    ["TopMetal1",   365.280,   402.940],
    ["TopMetal1",   365.280,   478.540],
    ["TopMetal1",   365.280,   554.140],
    ["TopMetal1",   365.280,   629.740],
    ["TopMetal1",   365.280,   705.340],
    ["TopMetal1",   365.280,   780.940],
    ["TopMetal1",   365.280,   856.540],
    ["TopMetal1",   365.280,   932.140],
    ["TopMetal1",   365.280,  1007.740],
    ["TopMetal1",   365.280,  1083.340],
    ["TopMetal1",   365.280,  1158.940],
    ["TopMetal1",   365.280,  1234.540],
    ["TopMetal1",   365.280,  1310.140],
    ["TopMetal1",   365.280,  1385.740],
    ["TopMetal1",   365.280,  1461.340],
    ["TopMetal1",   365.280,  1536.940],
    ["TopMetal1",   440.880,    24.940],
    ["TopMetal1",   440.880,   100.540],
    ["TopMetal1",   440.880,   176.140],
    ["TopMetal1",   440.880,   251.740],
    ["TopMetal1",   440.880,   327.340],
    ["TopMetal1",   440.880,   402.940],
    ["TopMetal1",   440.880,   478.540],
    ["TopMetal1",   440.880,   554.140],
    ["TopMetal1",   440.880,   629.740],
    ["TopMetal1",   440.880,   705.340],
    ["TopMetal1",   440.880,   780.940],
    ["TopMetal1",   440.880,   856.540],
    ["TopMetal1",   440.880,   932.140],
    ["TopMetal1",   440.880,  1007.740],
    ["TopMetal1",   440.880,  1083.340],
    ["TopMetal1",   440.880,  1158.940],
    ["TopMetal1",   440.880,  1234.540],
    ["TopMetal1",   440.880,  1310.140],
    ["TopMetal1",   440.880,  1385.740],
    ["TopMetal1",   440.880,  1461.340],
    ["TopMetal1",   440.880,  1536.940],
    ["TopMetal1",   516.480,    24.940],
    ["TopMetal1",   516.480,   100.540],
    ["TopMetal1",   516.480,   176.140],
    ["TopMetal1",   516.480,   251.740],
    ["TopMetal1",   516.480,   327.340],
    ["TopMetal1",   516.480,   402.940],
    ["TopMetal1",   516.480,   478.540],
    ["TopMetal1",   516.480,   554.140],
    ["TopMetal1",   516.480,   629.740],
    ["TopMetal1",   516.480,   705.340],
    ["TopMetal1",   516.480,   780.940],
    ["TopMetal1",   516.480,   856.540],
    ["TopMetal1",   516.480,   932.140],
    ["TopMetal1",   516.480,  1007.740],
    ["TopMetal1",   516.480,  1083.340],
    ["TopMetal1",   516.480,  1158.940],
    ["TopMetal1",   516.480,  1234.540],
    ["TopMetal1",   516.480,  1310.140],
    ["TopMetal1",   516.480,  1385.740],
    ["TopMetal1",   516.480,  1461.340],
    ["TopMetal1",   516.480,  1536.940],
    ["TopMetal1",   592.080,    24.940],
    ["TopMetal1",   592.080,   100.540],
    ["TopMetal1",   592.080,   176.140],
    ["TopMetal1",   592.080,   251.740],
    ["TopMetal1",   592.080,   327.340],
    ["TopMetal1",   592.080,   402.940],
    ["TopMetal1",   592.080,   478.540],
    ["TopMetal1",   592.080,   554.140],
    ["TopMetal1",   592.080,   629.740],
    ["TopMetal1",   592.080,   705.340],
    ["TopMetal1",   592.080,   780.940],
    ["TopMetal1",   592.080,   856.540],
    ["TopMetal1",   592.080,   932.140],
    ["TopMetal1",   592.080,  1007.740],
    ["TopMetal1",   592.080,  1083.340],
    ["TopMetal1",   592.080,  1158.940],
    ["TopMetal1",   592.080,  1234.540],
    ["TopMetal1",   592.080,  1310.140],
    ["TopMetal1",   592.080,  1385.740],
    ["TopMetal1",   592.080,  1461.340],
    ["TopMetal1",   592.080,  1536.940],
    ["TopMetal1",   667.680,    24.940],
    ["TopMetal1",   667.680,   100.540],
    ["TopMetal1",   667.680,   176.140],
    ["TopMetal1",   667.680,   251.740],
    ["TopMetal1",   667.680,   327.340],
    ["TopMetal1",   667.680,   402.940],
    ["TopMetal1",   667.680,   478.540],
    ["TopMetal1",   667.680,   554.140],
    ["TopMetal1",   667.680,   629.740],
    ["TopMetal1",   667.680,   705.340],
    ["TopMetal1",   667.680,   780.940],
    ["TopMetal1",   667.680,   856.540],
    ["TopMetal1",   667.680,   932.140],
    ["TopMetal1",   667.680,  1007.740],
    ["TopMetal1",   667.680,  1083.340],
    ["TopMetal1",   667.680,  1158.940],
    ["TopMetal1",   667.680,  1234.540],
    ["TopMetal1",   667.680,  1310.140],
    ["TopMetal1",   667.680,  1385.740],
    ["TopMetal1",   667.680,  1461.340],
    ["TopMetal1",   667.680,  1536.940],
    ["TopMetal1",   743.280,    24.940],
    ["TopMetal1",   743.280,   100.540],
    ["TopMetal1",   743.280,   176.140],
    ["TopMetal1",   743.280,   251.740],
    ["TopMetal1",   743.280,   327.340],
    ["TopMetal1",   743.280,   402.940],
    ["TopMetal1",   743.280,   478.540],
    ["TopMetal1",   743.280,   554.140],
    ["TopMetal1",   743.280,   629.740],
    ["TopMetal1",   743.280,   705.340],
    ["TopMetal1",   743.280,   780.940],
    ["TopMetal1",   743.280,   856.540],
    ["TopMetal1",   743.280,   932.140],
    ["TopMetal1",   743.280,  1007.740],
    ["TopMetal1",   743.280,  1083.340],
    ["TopMetal1",   743.280,  1158.940],
    ["TopMetal1",   743.280,  1234.540],
    ["TopMetal1",   743.280,  1310.140],
    ["TopMetal1",   743.280,  1385.740],
    ["TopMetal1",   743.280,  1461.340],
    ["TopMetal1",   743.280,  1536.940],
    ["TopMetal1",   818.880,    24.940],
    ["TopMetal1",   818.880,   100.540],
    ["TopMetal1",   818.880,   176.140],
    ["TopMetal1",   818.880,   251.740],
    ["TopMetal1",   818.880,   327.340],
    ["TopMetal1",   818.880,   402.940],
    ["TopMetal1",   818.880,   478.540],
    ["TopMetal1",   818.880,   554.140],
    ["TopMetal1",   818.880,   629.740],
    ["TopMetal1",   818.880,   705.340],
    ["TopMetal1",   818.880,   780.940],
    ["TopMetal1",   818.880,   856.540],
    ["TopMetal1",   818.880,   932.140],
    ["TopMetal1",   818.880,  1007.740],
    ["TopMetal1",   818.880,  1083.340],
    ["TopMetal1",   818.880,  1158.940],
    ["TopMetal1",   818.880,  1234.540],
    ["TopMetal1",   818.880,  1310.140],
    ["TopMetal1",   818.880,  1385.740],
    ["TopMetal1",   818.880,  1461.340],
    ["TopMetal1",   818.880,  1536.940],
    ["TopMetal1",   894.480,    24.940],
    ["TopMetal1",   894.480,   100.540],
    ["TopMetal1",   894.480,   176.140],
    ["TopMetal1",   894.480,   251.740],
    ["TopMetal1",   894.480,   327.340],
    ["TopMetal1",   894.480,   402.940],
    ["TopMetal1",   894.480,   478.540],
    ["TopMetal1",   894.480,   554.140],
    ["TopMetal1",   894.480,   629.740],
    ["TopMetal1",   894.480,   705.340],
    ["TopMetal1",   894.480,   780.940],
    ["TopMetal1",   894.480,   856.540],
    ["TopMetal1",   894.480,   932.140],
    ["TopMetal1",   894.480,  1007.740],
    ["TopMetal1",   894.480,  1083.340],
    ["TopMetal1",   894.480,  1158.940],
    ["TopMetal1",   894.480,  1234.540],
    ["TopMetal1",   894.480,  1310.140],
    ["TopMetal1",   894.480,  1385.740],
    ["TopMetal1",   894.480,  1461.340],
    ["TopMetal1",   894.480,  1536.940],
    ["TopMetal1",   970.080,    24.940],
    ["TopMetal1",   970.080,   100.540],
    ["TopMetal1",   970.080,   176.140],
    ["TopMetal1",   970.080,   251.740],
    ["TopMetal1",   970.080,   327.340],
    ["TopMetal1",   970.080,   402.940],
    ["TopMetal1",   970.080,   478.540],
    ["TopMetal1",   970.080,   554.140],
    ["TopMetal1",   970.080,   629.740],
    ["TopMetal1",   970.080,   705.340],
    ["TopMetal1",   970.080,   780.940],
    ["TopMetal1",   970.080,   856.540],
    ["TopMetal1",   970.080,   932.140],
    ["TopMetal1",   970.080,  1007.740],
    ["TopMetal1",   970.080,  1083.340],
    ["TopMetal1",   970.080,  1158.940],
    ["TopMetal1",   970.080,  1234.540],
    ["TopMetal1",   970.080,  1310.140],
    ["TopMetal1",   970.080,  1385.740],
    ["TopMetal1",   970.080,  1461.340],
    ["TopMetal1",   970.080,  1536.940],
    ["TopMetal1",  1045.680,    24.940],
    ["TopMetal1",  1045.680,   100.540],
    ["TopMetal1",  1045.680,   176.140],
    ["TopMetal1",  1045.680,   251.740],
    ["TopMetal1",  1045.680,   327.340],
    ["TopMetal1",  1045.680,   402.940],
    ["TopMetal1",  1045.680,   478.540],
    ["TopMetal1",  1045.680,   554.140],
    ["TopMetal1",  1045.680,   629.740],
    ["TopMetal1",  1045.680,   705.340],
    ["TopMetal1",  1045.680,   780.940],
    ["TopMetal1",  1045.680,   856.540],
    ["TopMetal1",  1045.680,   932.140],
    ["TopMetal1",  1045.680,  1007.740],
    ["TopMetal1",  1045.680,  1083.340],
    ["TopMetal1",  1045.680,  1158.940],
    ["TopMetal1",  1045.680,  1234.540],
    ["TopMetal1",  1045.680,  1310.140],
    ["TopMetal1",  1045.680,  1385.740],
    ["TopMetal1",  1045.680,  1461.340],
    ["TopMetal1",  1045.680,  1536.940],
    ["TopMetal1",  1121.280,    24.940],
    ["TopMetal1",  1121.280,   100.540],
    ["TopMetal1",  1121.280,   176.140],
    ["TopMetal1",  1121.280,   251.740],
    ["TopMetal1",  1121.280,   327.340],
    ["TopMetal1",  1121.280,   402.940],
    ["TopMetal1",  1121.280,   478.540],
    ["TopMetal1",  1121.280,   554.140],
    ["TopMetal1",  1121.280,   629.740],
    ["TopMetal1",  1121.280,   705.340],
    ["TopMetal1",  1121.280,   780.940],
    ["TopMetal1",  1121.280,   856.540],
    ["TopMetal1",  1121.280,   932.140],
    ["TopMetal1",  1121.280,  1007.740],
    ["TopMetal1",  1121.280,  1083.340],
    ["TopMetal1",  1121.280,  1158.940],
    ["TopMetal1",  1121.280,  1234.540],
    ["TopMetal1",  1121.280,  1310.140],
    ["TopMetal1",  1121.280,  1385.740],
    ["TopMetal1",  1121.280,  1461.340],
    ["TopMetal1",  1121.280,  1536.940],
    ["TopMetal1",  1196.880,    24.940],
    ["TopMetal1",  1196.880,   100.540],
    ["TopMetal1",  1196.880,   176.140],
    ["TopMetal1",  1196.880,   251.740],
    ["TopMetal1",  1196.880,   327.340],
    ["TopMetal1",  1196.880,   402.940],
    ["TopMetal1",  1196.880,   478.540],
    ["TopMetal1",  1196.880,   554.140],
    ["TopMetal1",  1196.880,   629.740],
    ["TopMetal1",  1196.880,   705.340],
    ["TopMetal1",  1196.880,   780.940],
    ["TopMetal1",  1196.880,   856.540],
    ["TopMetal1",  1196.880,   932.140],
    ["TopMetal1",  1196.880,  1007.740],
    ["TopMetal1",  1196.880,  1083.340],
    ["TopMetal1",  1196.880,  1158.940],
    ["TopMetal1",  1196.880,  1234.540],
    ["TopMetal1",  1196.880,  1310.140],
    ["TopMetal1",  1196.880,  1385.740],
    ["TopMetal1",  1196.880,  1461.340],
    ["TopMetal1",  1196.880,  1536.940],
    ["TopMetal1",  1272.480,    24.940],
    ["TopMetal1",  1272.480,   100.540],
    ["TopMetal1",  1272.480,   176.140],
    ["TopMetal1",  1272.480,   251.740],
    ["TopMetal1",  1272.480,   327.340],
    ["TopMetal1",  1272.480,   402.940],
    ["TopMetal1",  1272.480,   478.540],
    ["TopMetal1",  1272.480,   554.140],
    ["TopMetal1",  1272.480,   629.740],
    ["TopMetal1",  1272.480,   705.340],
    ["TopMetal1",  1272.480,   780.940],
    ["TopMetal1",  1272.480,   856.540],
    ["TopMetal1",  1272.480,   932.140],
    ["TopMetal1",  1272.480,  1007.740],
    ["TopMetal1",  1272.480,  1083.340],
    ["TopMetal1",  1272.480,  1158.940],
    ["TopMetal1",  1272.480,  1234.540],
    ["TopMetal1",  1272.480,  1310.140],
    ["TopMetal1",  1272.480,  1385.740],
    ["TopMetal1",  1272.480,  1461.340],
    ["TopMetal1",  1272.480,  1536.940],
    ["TopMetal1",  1348.080,    24.940],
    ["TopMetal1",  1348.080,   100.540],
    ["TopMetal1",  1348.080,   176.140],
    ["TopMetal1",  1348.080,   251.740],
    ["TopMetal1",  1348.080,   327.340],
    ["TopMetal1",  1348.080,   402.940],
    ["TopMetal1",  1348.080,   478.540],
    ["TopMetal1",  1348.080,   554.140],
    ["TopMetal1",  1348.080,   629.740],
    ["TopMetal1",  1348.080,   705.340],
    ["TopMetal1",  1348.080,   780.940],
    ["TopMetal1",  1348.080,   856.540],
    ["TopMetal1",  1348.080,   932.140],
    ["TopMetal1",  1348.080,  1007.740],
    ["TopMetal1",  1348.080,  1083.340],
    ["TopMetal1",  1348.080,  1158.940],
    ["TopMetal1",  1348.080,  1234.540],
    ["TopMetal1",  1348.080,  1310.140],
    ["TopMetal1",  1348.080,  1385.740],
    ["TopMetal1",  1348.080,  1461.340],
    ["TopMetal1",  1348.080,  1536.940],
    ["TopMetal1",  1423.680,    24.940],
    ["TopMetal1",  1423.680,   100.540],
    ["TopMetal1",  1423.680,   176.140],
    ["TopMetal1",  1423.680,   251.740],
    ["TopMetal1",  1423.680,   327.340],
    ["TopMetal1",  1423.680,   402.940],
    ["TopMetal1",  1423.680,   478.540],
    ["TopMetal1",  1423.680,   554.140],
    ["TopMetal1",  1423.680,   629.740],
    ["TopMetal1",  1423.680,   705.340],
    ["TopMetal1",  1423.680,   780.940],
    ["TopMetal1",  1423.680,   856.540],
    ["TopMetal1",  1423.680,   932.140],
    ["TopMetal1",  1423.680,  1007.740],
    ["TopMetal1",  1423.680,  1083.340],
    ["TopMetal1",  1423.680,  1158.940],
    ["TopMetal1",  1423.680,  1234.540],
    ["TopMetal1",  1423.680,  1310.140],
    ["TopMetal1",  1423.680,  1385.740],
    ["TopMetal1",  1423.680,  1461.340],
    ["TopMetal1",  1423.680,  1536.940],
    ["TopMetal1",  1499.280,    24.940],
    ["TopMetal1",  1499.280,   100.540],
    ["TopMetal1",  1499.280,   176.140],
    ["TopMetal1",  1499.280,   251.740],
    ["TopMetal1",  1499.280,   327.340],
    ["TopMetal1",  1499.280,   402.940],
    ["TopMetal1",  1499.280,   478.540],
    ["TopMetal1",  1499.280,   554.140],
    ["TopMetal1",  1499.280,   629.740],
    ["TopMetal1",  1499.280,   705.340],
    ["TopMetal1",  1499.280,   780.940],
    ["TopMetal1",  1499.280,   856.540],
    ["TopMetal1",  1499.280,   932.140],
    ["TopMetal1",  1499.280,  1007.740],
    ["TopMetal1",  1499.280,  1083.340],
    ["TopMetal1",  1499.280,  1158.940],
    ["TopMetal1",  1499.280,  1234.540],
    ["TopMetal1",  1499.280,  1310.140],
    ["TopMetal1",  1499.280,  1385.740],
    ["TopMetal1",  1499.280,  1461.340],
    ["TopMetal1",  1499.280,  1536.940],
    ["TopMetal1",  1574.880,    24.940],
    ["TopMetal1",  1574.880,   100.540],
    ["TopMetal1",  1574.880,   176.140],
    ["TopMetal1",  1574.880,   251.740],
    ["TopMetal1",  1574.880,   327.340],
    ["TopMetal1",  1574.880,   402.940],
    ["TopMetal1",  1574.880,   478.540],
    ["TopMetal1",  1574.880,   554.140],
    ["TopMetal1",  1574.880,   629.740],
    ["TopMetal1",  1574.880,   705.340],
    ["TopMetal1",  1574.880,   780.940],
    ["TopMetal1",  1574.880,   856.540],
    ["TopMetal1",  1574.880,   932.140],
    ["TopMetal1",  1574.880,  1007.740],
    ["TopMetal1",  1574.880,  1083.340],
    ["TopMetal1",  1574.880,  1158.940],
    ["TopMetal1",  1574.880,  1234.540],
    ["TopMetal1",  1574.880,  1310.140],
    ["TopMetal1",  1574.880,  1385.740],
    ["TopMetal1",  1574.880,  1461.340],
    ["TopMetal1",  1574.880,  1536.940],
    ["TopMetal1",  1650.480,    24.940],
    ["TopMetal1",  1650.480,   100.540],
    ["TopMetal1",  1650.480,   176.140],
    ["TopMetal1",  1650.480,   251.740],
    ["TopMetal1",  1650.480,   327.340],
    ["TopMetal1",  1650.480,   402.940],
    ["TopMetal1",  1650.480,   478.540],
    ["TopMetal1",  1650.480,   554.140],
    ["TopMetal1",  1650.480,   629.740],
    ["TopMetal1",  1650.480,   705.340],
    ["TopMetal1",  1650.480,   780.940],
    ["TopMetal1",  1650.480,   856.540],
    ["TopMetal1",  1650.480,   932.140],
    ["TopMetal1",  1650.480,  1007.740],
    ["TopMetal1",  1650.480,  1083.340],
    ["TopMetal1",  1650.480,  1158.940],
    ["TopMetal1",  1650.480,  1234.540],
    ["TopMetal1",  1650.480,  1310.140],
    ["TopMetal1",  1650.480,  1385.740],
    ["TopMetal1",  1650.480,  1461.340],
    ["TopMetal1",  1650.480,  1536.940],
    ["TopMetal1",  1726.080,    24.940],
    ["TopMetal1",  1726.080,   100.540],
    ["TopMetal1",  1726.080,   176.140],
    ["TopMetal1",  1726.080,   251.740],
    ["TopMetal1",  1726.080,   327.340],
    ["TopMetal1",  1726.080,   402.940],
    ["TopMetal1",  1726.080,   478.540],
    ["TopMetal1",  1726.080,   554.140],
    ["TopMetal1",  1726.080,   629.740],
    ["TopMetal1",  1726.080,   705.340],
    ["TopMetal1",  1726.080,   780.940],
    ["TopMetal1",  1726.080,   856.540],
    ["TopMetal1",  1726.080,   932.140],
    ["TopMetal1",  1726.080,  1007.740],
    ["TopMetal1",  1726.080,  1083.340],
    ["TopMetal1",  1726.080,  1158.940],
    ["TopMetal1",  1726.080,  1234.540],
    ["TopMetal1",  1726.080,  1310.140],
    ["TopMetal1",  1726.080,  1385.740],
    ["TopMetal1",  1726.080,  1461.340],
    ["TopMetal1",  1726.080,  1536.940],
    ["TopMetal1",  1801.680,    24.940],
    ["TopMetal1",  1801.680,   100.540],
    ["TopMetal1",  1801.680,   176.140],
    ["TopMetal1",  1801.680,   251.740],
    ["TopMetal1",  1801.680,   327.340],
    ["TopMetal1",  1801.680,   402.940],
    ["TopMetal1",  1801.680,   478.540],
    ["TopMetal1",  1801.680,   554.140],
    ["TopMetal1",  1801.680,   629.740],
    ["TopMetal1",  1801.680,   705.340],
    ["TopMetal1",  1801.680,   780.940],
    ["TopMetal1",  1801.680,   856.540],
    ["TopMetal1",  1801.680,   932.140],
    ["TopMetal1",  1801.680,  1007.740],
    ["TopMetal1",  1801.680,  1083.340],
    ["TopMetal1",  1801.680,  1158.940],
    ["TopMetal1",  1801.680,  1234.540],
    ["TopMetal1",  1801.680,  1310.140],
    ["TopMetal1",  1801.680,  1385.740],
    ["TopMetal1",  1801.680,  1461.340],
    ["TopMetal1",  1801.680,  1536.940],
    ["TopMetal1",  1877.280,    24.940],
    ["TopMetal1",  1877.280,   100.540],
    ["TopMetal1",  1877.280,   176.140],
    ["TopMetal1",  1877.280,   251.740],
    ["TopMetal1",  1877.280,   327.340],
    ["TopMetal1",  1877.280,   402.940],
    ["TopMetal1",  1877.280,   478.540],
    ["TopMetal1",  1877.280,   554.140],
    ["TopMetal1",  1877.280,   629.740],
    ["TopMetal1",  1877.280,   705.340],
    ["TopMetal1",  1877.280,   780.940],
    ["TopMetal1",  1877.280,   856.540],
    ["TopMetal1",  1877.280,   932.140],
    ["TopMetal1",  1877.280,  1007.740],
    ["TopMetal1",  1877.280,  1083.340],
    ["TopMetal1",  1877.280,  1158.940],
    ["TopMetal1",  1877.280,  1234.540],
    ["TopMetal1",  1877.280,  1310.140],
    ["TopMetal1",  1877.280,  1385.740],
    ["TopMetal1",  1877.280,  1461.340],
    ["TopMetal1",  1877.280,  1536.940],
    ["TopMetal1",  1952.880,    24.940],
    ["TopMetal1",  1952.880,   100.540],
    ["TopMetal1",  1952.880,   176.140],
    ["TopMetal1",  1952.880,   251.740],
    ["TopMetal1",  1952.880,   327.340],
    ["TopMetal1",  1952.880,   402.940],
    ["TopMetal1",  1952.880,   478.540],
    ["TopMetal1",  1952.880,   554.140],
    ["TopMetal1",  1952.880,   629.740],
    ["TopMetal1",  1952.880,   705.340],
    ["TopMetal1",  1952.880,   780.940],
    ["TopMetal1",  1952.880,   856.540],
    ["TopMetal1",  1952.880,   932.140],
    ["TopMetal1",  1952.880,  1007.740],
    ["TopMetal1",  1952.880,  1083.340],
    ["TopMetal1",  1952.880,  1158.940],
    ["TopMetal1",  1952.880,  1234.540],
    ["TopMetal1",  1952.880,  1310.140],
    ["TopMetal1",  1952.880,  1385.740],
    ["TopMetal1",  1952.880,  1461.340],
    ["TopMetal1",  1952.880,  1536.940],
]
sources.VSS = [
    ["TopMetal1",    25.080,    62.740],
    ["TopMetal1",    25.080,   138.340],
    ["TopMetal1",    25.080,   213.940],
    ["TopMetal1",    25.080,   289.540],
    ["TopMetal1",    25.080,   365.140],
    ["TopMetal1",    25.080,   440.740],
    ["TopMetal1",    25.080,   516.340],
    ["TopMetal1",    25.080,   591.940],
    ["TopMetal1",    25.080,   667.540],
    ["TopMetal1",    25.080,   743.140],
    ["TopMetal1",    25.080,   818.740],
    ["TopMetal1",    25.080,   894.340],
    ["TopMetal1",    25.080,   969.940],
    ["TopMetal1",    25.080,  1045.540],
    ["TopMetal1",    25.080,  1121.140],
    ["TopMetal1",    25.080,  1196.740],
    ["TopMetal1",    25.080,  1272.340],
    ["TopMetal1",    25.080,  1347.940],
    ["TopMetal1",    25.080,  1423.540],
    ["TopMetal1",    25.080,  1499.140],
    ["TopMetal1",    25.080,  1574.740],
    ["TopMetal1",   100.680,    62.740],
    ["TopMetal1",   100.680,   138.340],
    ["TopMetal1",   100.680,   213.940],
    ["TopMetal1",   100.680,   289.540],
    ["TopMetal1",   100.680,   365.140],
    ["TopMetal1",   100.680,   440.740],
    ["TopMetal1",   100.680,   516.340],
    ["TopMetal1",   100.680,   591.940],
    ["TopMetal1",   100.680,   667.540],
    ["TopMetal1",   100.680,   743.140],
    ["TopMetal1",   100.680,   818.740],
    ["TopMetal1",   100.680,   894.340],
    ["TopMetal1",   100.680,   969.940],
    ["TopMetal1",   100.680,  1045.540],
    ["TopMetal1",   100.680,  1121.140],
    ["TopMetal1",   100.680,  1196.740],
    ["TopMetal1",   100.680,  1272.340],
    ["TopMetal1",   100.680,  1347.940],
    ["TopMetal1",   100.680,  1423.540],
    ["TopMetal1",   100.680,  1499.140],
    ["TopMetal1",   100.680,  1574.740],
    ["TopMetal1",   176.280,    62.740],
    ["TopMetal1",   176.280,   138.340],
    ["TopMetal1",   176.280,   213.940],
    ["TopMetal1",   176.280,   289.540],
    ["TopMetal1",   176.280,   365.140],
    ["TopMetal1",   176.280,   440.740],
    ["TopMetal1",   176.280,   516.340],
    ["TopMetal1",   176.280,   591.940],
    ["TopMetal1",   176.280,   667.540],
    ["TopMetal1",   176.280,   743.140],
    ["TopMetal1",   176.280,   818.740],
    ["TopMetal1",   176.280,   894.340],
    ["TopMetal1",   176.280,   969.940],
    ["TopMetal1",   176.280,  1045.540],
    ["TopMetal1",   176.280,  1121.140],
    ["TopMetal1",   176.280,  1196.740],
    ["TopMetal1",   176.280,  1272.340],
    ["TopMetal1",   176.280,  1347.940],
    ["TopMetal1",   176.280,  1423.540],
    ["TopMetal1",   176.280,  1499.140],
    ["TopMetal1",   176.280,  1574.740],
    ["TopMetal1",   251.880,    62.740],
    ["TopMetal1",   251.880,   138.340],
    ["TopMetal1",   251.880,   213.940],
    ["TopMetal1",   251.880,   289.540],
    ["TopMetal1",   251.880,   365.140],
    ["TopMetal1",   251.880,   440.740],
    ["TopMetal1",   251.880,   516.340],
    ["TopMetal1",   251.880,   591.940],
    ["TopMetal1",   251.880,   667.540],
    ["TopMetal1",   251.880,   743.140],
    ["TopMetal1",   251.880,   818.740],
    ["TopMetal1",   251.880,   894.340],
    ["TopMetal1",   251.880,   969.940],
    ["TopMetal1",   251.880,  1045.540],
    ["TopMetal1",   251.880,  1121.140],
    ["TopMetal1",   251.880,  1196.740],
    ["TopMetal1",   251.880,  1272.340],
    ["TopMetal1",   251.880,  1347.940],
    ["TopMetal1",   251.880,  1423.540],
    ["TopMetal1",   251.880,  1499.140],
    ["TopMetal1",   251.880,  1574.740],
    ["TopMetal1",   327.480,    62.740],
    ["TopMetal1",   327.480,   138.340],
    ["TopMetal1",   327.480,   213.940],
    ["TopMetal1",   327.480,   289.540],
    ["TopMetal1",   327.480,   365.140],
    ["TopMetal1",   327.480,   440.740],
    ["TopMetal1",   327.480,   516.340],
    ["TopMetal1",   327.480,   591.940],
    ["TopMetal1",   327.480,   667.540],
    ["TopMetal1",   327.480,   743.140],
    ["TopMetal1",   327.480,   818.740],
    ["TopMetal1",   327.480,   894.340],
    ["TopMetal1",   327.480,   969.940],
    ["TopMetal1",   327.480,  1045.540],
    ["TopMetal1",   327.480,  1121.140],
    ["TopMetal1",   327.480,  1196.740],
    ["TopMetal1",   327.480,  1272.340],
    ["TopMetal1",   327.480,  1347.940],
    ["TopMetal1",   327.480,  1423.540],
    ["TopMetal1",   327.480,  1499.140],
    ["TopMetal1",   327.480,  1574.740],
    ["TopMetal1",   403.080,    62.740],
    ["TopMetal1",   403.080,   138.340],
    ["TopMetal1",   403.080,   213.940],
    ["TopMetal1",   403.080,   289.540],
    ["TopMetal1",   403.080,   365.140],
    ["TopMetal1",   403.080,   440.740],
    ["TopMetal1",   403.080,   516.340],
    ["TopMetal1",   403.080,   591.940],
    ["TopMetal1",   403.080,   667.540],
    ["TopMetal1",   403.080,   743.140],
    ["TopMetal1",   403.080,   818.740],
    ["TopMetal1",   403.080,   894.340],
    ["TopMetal1",   403.080,   969.940],
    ["TopMetal1",   403.080,  1045.540],
    ["TopMetal1",   403.080,  1121.140],
    ["TopMetal1",   403.080,  1196.740],
    ["TopMetal1",   403.080,  1272.340],
    ["TopMetal1",   403.080,  1347.940],
    ["TopMetal1",   403.080,  1423.540],
    ["TopMetal1",   403.080,  1499.140],
    ["TopMetal1",   403.080,  1574.740],
    ["TopMetal1",   478.680,    62.740],
    ["TopMetal1",   478.680,   138.340],
    ["TopMetal1",   478.680,   213.940],
    ["TopMetal1",   478.680,   289.540],
    ["TopMetal1",   478.680,   365.140],
    ["TopMetal1",   478.680,   440.740],
    ["TopMetal1",   478.680,   516.340],
    ["TopMetal1",   478.680,   591.940],
    ["TopMetal1",   478.680,   667.540],
    ["TopMetal1",   478.680,   743.140],
    ["TopMetal1",   478.680,   818.740],
    ["TopMetal1",   478.680,   894.340],
    ["TopMetal1",   478.680,   969.940],
    ["TopMetal1",   478.680,  1045.540],
    ["TopMetal1",   478.680,  1121.140],
    ["TopMetal1",   478.680,  1196.740],
    ["TopMetal1",   478.680,  1272.340],
    ["TopMetal1",   478.680,  1347.940],
    ["TopMetal1",   478.680,  1423.540],
    ["TopMetal1",   478.680,  1499.140],
    ["TopMetal1",   478.680,  1574.740],
    ["TopMetal1",   554.280,    62.740],
    ["TopMetal1",   554.280,   138.340],
    ["TopMetal1",   554.280,   213.940],
    ["TopMetal1",   554.280,   289.540],
    ["TopMetal1",   554.280,   365.140],
    ["TopMetal1",   554.280,   440.740],
    ["TopMetal1",   554.280,   516.340],
    ["TopMetal1",   554.280,   591.940],
    ["TopMetal1",   554.280,   667.540],
    ["TopMetal1",   554.280,   743.140],
    ["TopMetal1",   554.280,   818.740],
    ["TopMetal1",   554.280,   894.340],
    ["TopMetal1",   554.280,   969.940],
    ["TopMetal1",   554.280,  1045.540],
    ["TopMetal1",   554.280,  1121.140],
    ["TopMetal1",   554.280,  1196.740],
    ["TopMetal1",   554.280,  1272.340],
    ["TopMetal1",   554.280,  1347.940],
    ["TopMetal1",   554.280,  1423.540],
    ["TopMetal1",   554.280,  1499.140],
    ["TopMetal1",   554.280,  1574.740],
    ["TopMetal1",   629.880,    62.740],
    ["TopMetal1",   629.880,   138.340],
    ["TopMetal1",   629.880,   213.940],
    ["TopMetal1",   629.880,   289.540],
    ["TopMetal1",   629.880,   365.140],
    ["TopMetal1",   629.880,   440.740],
    ["TopMetal1",   629.880,   516.340],
    ["TopMetal1",   629.880,   591.940],
    ["TopMetal1",   629.880,   667.540],
    ["TopMetal1",   629.880,   743.140],
    ["TopMetal1",   629.880,   818.740],
    ["TopMetal1",   629.880,   894.340],
    ["TopMetal1",   629.880,   969.940],
    ["TopMetal1",   629.880,  1045.540],
    ["TopMetal1",   629.880,  1121.140],
    ["TopMetal1",   629.880,  1196.740],
    ["TopMetal1",   629.880,  1272.340],
    ["TopMetal1",   629.880,  1347.940],
    ["TopMetal1",   629.880,  1423.540],
    ["TopMetal1",   629.880,  1499.140],
    ["TopMetal1",   629.880,  1574.740],
    ["TopMetal1",   705.480,    62.740],
    ["TopMetal1",   705.480,   138.340],
    ["TopMetal1",   705.480,   213.940],
    ["TopMetal1",   705.480,   289.540],
    ["TopMetal1",   705.480,   365.140],
    ["TopMetal1",   705.480,   440.740],
    ["TopMetal1",   705.480,   516.340],
    ["TopMetal1",   705.480,   591.940],
    ["TopMetal1",   705.480,   667.540],
    ["TopMetal1",   705.480,   743.140],
    ["TopMetal1",   705.480,   818.740],
    ["TopMetal1",   705.480,   894.340],
    ["TopMetal1",   705.480,   969.940],
    ["TopMetal1",   705.480,  1045.540],
    ["TopMetal1",   705.480,  1121.140],
    ["TopMetal1",   705.480,  1196.740],
    ["TopMetal1",   705.480,  1272.340],
    ["TopMetal1",   705.480,  1347.940],
    ["TopMetal1",   705.480,  1423.540],
    ["TopMetal1",   705.480,  1499.140],
    ["TopMetal1",   705.480,  1574.740],
    ["TopMetal1",   781.080,    62.740],
    ["TopMetal1",   781.080,   138.340],
    ["TopMetal1",   781.080,   213.940],
    ["TopMetal1",   781.080,   289.540],
    ["TopMetal1",   781.080,   365.140],
    ["TopMetal1",   781.080,   440.740],
    ["TopMetal1",   781.080,   516.340],
    ["TopMetal1",   781.080,   591.940],
    ["TopMetal1",   781.080,   667.540],
    ["TopMetal1",   781.080,   743.140],
    ["TopMetal1",   781.080,   818.740],
    ["TopMetal1",   781.080,   894.340],
    ["TopMetal1",   781.080,   969.940],
    ["TopMetal1",   781.080,  1045.540],
    ["TopMetal1",   781.080,  1121.140],
    ["TopMetal1",   781.080,  1196.740],
    ["TopMetal1",   781.080,  1272.340],
    ["TopMetal1",   781.080,  1347.940],
    ["TopMetal1",   781.080,  1423.540],
    ["TopMetal1",   781.080,  1499.140],
    ["TopMetal1",   781.080,  1574.740],
    ["TopMetal1",   856.680,    62.740],
    ["TopMetal1",   856.680,   138.340],
    ["TopMetal1",   856.680,   213.940],
    ["TopMetal1",   856.680,   289.540],
    ["TopMetal1",   856.680,   365.140],
    ["TopMetal1",   856.680,   440.740],
    ["TopMetal1",   856.680,   516.340],
    ["TopMetal1",   856.680,   591.940],
    ["TopMetal1",   856.680,   667.540],
    ["TopMetal1",   856.680,   743.140],
    ["TopMetal1",   856.680,   818.740],
    ["TopMetal1",   856.680,   894.340],
    ["TopMetal1",   856.680,   969.940],
    ["TopMetal1",   856.680,  1045.540],
    ["TopMetal1",   856.680,  1121.140],
    ["TopMetal1",   856.680,  1196.740],
    ["TopMetal1",   856.680,  1272.340],
    ["TopMetal1",   856.680,  1347.940],
    ["TopMetal1",   856.680,  1423.540],
    ["TopMetal1",   856.680,  1499.140],
    ["TopMetal1",   856.680,  1574.740],
    ["TopMetal1",   932.280,    62.740],
    ["TopMetal1",   932.280,   138.340],
    ["TopMetal1",   932.280,   213.940],
    ["TopMetal1",   932.280,   289.540],
    ["TopMetal1",   932.280,   365.140],
    ["TopMetal1",   932.280,   440.740],
    ["TopMetal1",   932.280,   516.340],
    ["TopMetal1",   932.280,   591.940],
    ["TopMetal1",   932.280,   667.540],
    ["TopMetal1",   932.280,   743.140],
    ["TopMetal1",   932.280,   818.740],
    ["TopMetal1",   932.280,   894.340],
    ["TopMetal1",   932.280,   969.940],
    ["TopMetal1",   932.280,  1045.540],
    ["TopMetal1",   932.280,  1121.140],
    ["TopMetal1",   932.280,  1196.740],
    ["TopMetal1",   932.280,  1272.340],
    ["TopMetal1",   932.280,  1347.940],
    ["TopMetal1",   932.280,  1423.540],
    ["TopMetal1",   932.280,  1499.140],
    ["TopMetal1",   932.280,  1574.740],
    ["TopMetal1",  1007.880,    62.740],
    ["TopMetal1",  1007.880,   138.340],
    ["TopMetal1",  1007.880,   213.940],
    ["TopMetal1",  1007.880,   289.540],
    ["TopMetal1",  1007.880,   365.140],
    ["TopMetal1",  1007.880,   440.740],
    ["TopMetal1",  1007.880,   516.340],
    ["TopMetal1",  1007.880,   591.940],
    ["TopMetal1",  1007.880,   667.540],
    ["TopMetal1",  1007.880,   743.140],
    ["TopMetal1",  1007.880,   818.740],
    ["TopMetal1",  1007.880,   894.340],
    ["TopMetal1",  1007.880,   969.940],
    ["TopMetal1",  1007.880,  1045.540],
    ["TopMetal1",  1007.880,  1121.140],
    ["TopMetal1",  1007.880,  1196.740],
    ["TopMetal1",  1007.880,  1272.340],
    ["TopMetal1",  1007.880,  1347.940],
    ["TopMetal1",  1007.880,  1423.540],
    ["TopMetal1",  1007.880,  1499.140],
    ["TopMetal1",  1007.880,  1574.740],
    ["TopMetal1",  1083.480,    62.740],
    ["TopMetal1",  1083.480,   138.340],
    ["TopMetal1",  1083.480,   213.940],
    ["TopMetal1",  1083.480,   289.540],
    ["TopMetal1",  1083.480,   365.140],
    ["TopMetal1",  1083.480,   440.740],
    ["TopMetal1",  1083.480,   516.340],
    ["TopMetal1",  1083.480,   591.940],
    ["TopMetal1",  1083.480,   667.540],
    ["TopMetal1",  1083.480,   743.140],
    ["TopMetal1",  1083.480,   818.740],
    ["TopMetal1",  1083.480,   894.340],
    ["TopMetal1",  1083.480,   969.940],
    ["TopMetal1",  1083.480,  1045.540],
    ["TopMetal1",  1083.480,  1121.140],
    ["TopMetal1",  1083.480,  1196.740],
    ["TopMetal1",  1083.480,  1272.340],
    ["TopMetal1",  1083.480,  1347.940],
    ["TopMetal1",  1083.480,  1423.540],
    ["TopMetal1",  1083.480,  1499.140],
    ["TopMetal1",  1083.480,  1574.740],
    ["TopMetal1",  1159.080,    62.740],
    ["TopMetal1",  1159.080,   138.340],
    ["TopMetal1",  1159.080,   213.940],
    ["TopMetal1",  1159.080,   289.540],
    ["TopMetal1",  1159.080,   365.140],
    ["TopMetal1",  1159.080,   440.740],
    ["TopMetal1",  1159.080,   516.340],
    ["TopMetal1",  1159.080,   591.940],
    ["TopMetal1",  1159.080,   667.540],
    ["TopMetal1",  1159.080,   743.140],
    ["TopMetal1",  1159.080,   818.740],
    ["TopMetal1",  1159.080,   894.340],
    ["TopMetal1",  1159.080,   969.940],
    ["TopMetal1",  1159.080,  1045.540],
    ["TopMetal1",  1159.080,  1121.140],
    ["TopMetal1",  1159.080,  1196.740],
    ["TopMetal1",  1159.080,  1272.340],
    ["TopMetal1",  1159.080,  1347.940],
    ["TopMetal1",  1159.080,  1423.540],
    ["TopMetal1",  1159.080,  1499.140],
    ["TopMetal1",  1159.080,  1574.740],
    ["TopMetal1",  1234.680,    62.740],
    ["TopMetal1",  1234.680,   138.340],
    ["TopMetal1",  1234.680,   213.940],
    ["TopMetal1",  1234.680,   289.540],
    ["TopMetal1",  1234.680,   365.140],
    ["TopMetal1",  1234.680,   440.740],
    ["TopMetal1",  1234.680,   516.340],
    ["TopMetal1",  1234.680,   591.940],
    ["TopMetal1",  1234.680,   667.540],
    ["TopMetal1",  1234.680,   743.140],
    ["TopMetal1",  1234.680,   818.740],
    ["TopMetal1",  1234.680,   894.340],
    ["TopMetal1",  1234.680,   969.940],
    ["TopMetal1",  1234.680,  1045.540],
    ["TopMetal1",  1234.680,  1121.140],
    ["TopMetal1",  1234.680,  1196.740],
    ["TopMetal1",  1234.680,  1272.340],
    ["TopMetal1",  1234.680,  1347.940],
    ["TopMetal1",  1234.680,  1423.540],
    ["TopMetal1",  1234.680,  1499.140],
    ["TopMetal1",  1234.680,  1574.740],
    ["TopMetal1",  1310.280,    62.740],
    ["TopMetal1",  1310.280,   138.340],
    ["TopMetal1",  1310.280,   213.940],
    ["TopMetal1",  1310.280,   289.540],
    ["TopMetal1",  1310.280,   365.140],
    ["TopMetal1",  1310.280,   440.740],
    ["TopMetal1",  1310.280,   516.340],
    ["TopMetal1",  1310.280,   591.940],
    ["TopMetal1",  1310.280,   667.540],
    ["TopMetal1",  1310.280,   743.140],
    ["TopMetal1",  1310.280,   818.740],
    ["TopMetal1",  1310.280,   894.340],
    ["TopMetal1",  1310.280,   969.940],
    ["TopMetal1",  1310.280,  1045.540],
    ["TopMetal1",  1310.280,  1121.140],
    ["TopMetal1",  1310.280,  1196.740],
    ["TopMetal1",  1310.280,  1272.340],
    ["TopMetal1",  1310.280,  1347.940],
    ["TopMetal1",  1310.280,  1423.540],
    ["TopMetal1",  1310.280,  1499.140],
    ["TopMetal1",  1310.280,  1574.740],
    ["TopMetal1",  1385.880,    62.740],
    ["TopMetal1",  1385.880,   138.340],
    ["TopMetal1",  1385.880,   213.940],
    ["TopMetal1",  1385.880,   289.540],
    ["TopMetal1",  1385.880,   365.140],
    ["TopMetal1",  1385.880,   440.740],
    ["TopMetal1",  1385.880,   516.340],
    ["TopMetal1",  1385.880,   591.940],
    ["TopMetal1",  1385.880,   667.540],
    ["TopMetal1",  1385.880,   743.140],
    ["TopMetal1",  1385.880,   818.740],
    ["TopMetal1",  1385.880,   894.340],
    ["TopMetal1",  1385.880,   969.940],
    ["TopMetal1",  1385.880,  1045.540],
    ["TopMetal1",  1385.880,  1121.140],
    ["TopMetal1",  1385.880,  1196.740],
    ["TopMetal1",  1385.880,  1272.340],
    ["TopMetal1",  1385.880,  1347.940],
    ["TopMetal1",  1385.880,  1423.540],
    ["TopMetal1",  1385.880,  1499.140],
    ["TopMetal1",  1385.880,  1574.740],
    ["TopMetal1",  1461.480,    62.740],
    ["TopMetal1",  1461.480,   138.340],
    ["TopMetal1",  1461.480,   213.940],
    ["TopMetal1",  1461.480,   289.540],
    ["TopMetal1",  1461.480,   365.140],
    ["TopMetal1",  1461.480,   440.740],
    ["TopMetal1",  1461.480,   516.340],
    ["TopMetal1",  1461.480,   591.940],
    ["TopMetal1",  1461.480,   667.540],
    ["TopMetal1",  1461.480,   743.140],
    ["TopMetal1",  1461.480,   818.740],
    ["TopMetal1",  1461.480,   894.340],
    ["TopMetal1",  1461.480,   969.940],
    ["TopMetal1",  1461.480,  1045.540],
    ["TopMetal1",  1461.480,  1121.140],
    ["TopMetal1",  1461.480,  1196.740],
    ["TopMetal1",  1461.480,  1272.340],
    ["TopMetal1",  1461.480,  1347.940],
    ["TopMetal1",  1461.480,  1423.540],
    ["TopMetal1",  1461.480,  1499.140],
    ["TopMetal1",  1461.480,  1574.740],
    ["TopMetal1",  1537.080,    62.740],
    ["TopMetal1",  1537.080,   138.340],
    ["TopMetal1",  1537.080,   213.940],
    ["TopMetal1",  1537.080,   289.540],
    ["TopMetal1",  1537.080,   365.140],
    ["TopMetal1",  1537.080,   440.740],
    ["TopMetal1",  1537.080,   516.340],
    ["TopMetal1",  1537.080,   591.940],
    ["TopMetal1",  1537.080,   667.540],
    ["TopMetal1",  1537.080,   743.140],
    ["TopMetal1",  1537.080,   818.740],
    ["TopMetal1",  1537.080,   894.340],
    ["TopMetal1",  1537.080,   969.940],
    ["TopMetal1",  1537.080,  1045.540],
    ["TopMetal1",  1537.080,  1121.140],
    ["TopMetal1",  1537.080,  1196.740],
    ["TopMetal1",  1537.080,  1272.340],
    ["TopMetal1",  1537.080,  1347.940],
    ["TopMetal1",  1537.080,  1423.540],
    ["TopMetal1",  1537.080,  1499.140],
    ["TopMetal1",  1537.080,  1574.740],
    ["TopMetal1",  1612.680,    62.740],
    ["TopMetal1",  1612.680,   138.340],
    ["TopMetal1",  1612.680,   213.940],
    ["TopMetal1",  1612.680,   289.540],
    ["TopMetal1",  1612.680,   365.140],
    ["TopMetal1",  1612.680,   440.740],
    ["TopMetal1",  1612.680,   516.340],
    ["TopMetal1",  1612.680,   591.940],
    ["TopMetal1",  1612.680,   667.540],
    ["TopMetal1",  1612.680,   743.140],
    ["TopMetal1",  1612.680,   818.740],
    ["TopMetal1",  1612.680,   894.340],
    ["TopMetal1",  1612.680,   969.940],
    ["TopMetal1",  1612.680,  1045.540],
    ["TopMetal1",  1612.680,  1121.140],
    ["TopMetal1",  1612.680,  1196.740],
    ["TopMetal1",  1612.680,  1272.340],
    ["TopMetal1",  1612.680,  1347.940],
    ["TopMetal1",  1612.680,  1423.540],
    ["TopMetal1",  1612.680,  1499.140],
    ["TopMetal1",  1612.680,  1574.740],
    ["TopMetal1",  1688.280,    62.740],
    ["TopMetal1",  1688.280,   138.340],
    ["TopMetal1",  1688.280,   213.940],
    ["TopMetal1",  1688.280,   289.540],
    ["TopMetal1",  1688.280,   365.140],
    ["TopMetal1",  1688.280,   440.740],
    ["TopMetal1",  1688.280,   516.340],
    ["TopMetal1",  1688.280,   591.940],
    ["TopMetal1",  1688.280,   667.540],
    ["TopMetal1",  1688.280,   743.140],
    ["TopMetal1",  1688.280,   818.740],
    ["TopMetal1",  1688.280,   894.340],
    ["TopMetal1",  1688.280,   969.940],
    ["TopMetal1",  1688.280,  1045.540],
    ["TopMetal1",  1688.280,  1121.140],
    ["TopMetal1",  1688.280,  1196.740],
    ["TopMetal1",  1688.280,  1272.340],
    ["TopMetal1",  1688.280,  1347.940],
    ["TopMetal1",  1688.280,  1423.540],
    ["TopMetal1",  1688.280,  1499.140],
    ["TopMetal1",  1688.280,  1574.740],
    ["TopMetal1",  1763.880,    62.740],
    ["TopMetal1",  1763.880,   138.340],
    ["TopMetal1",  1763.880,   213.940],
    ["TopMetal1",  1763.880,   289.540],
    ["TopMetal1",  1763.880,   365.140],
    ["TopMetal1",  1763.880,   440.740],
    ["TopMetal1",  1763.880,   516.340],
    ["TopMetal1",  1763.880,   591.940],
    ["TopMetal1",  1763.880,   667.540],
    ["TopMetal1",  1763.880,   743.140],
    ["TopMetal1",  1763.880,   818.740],
    ["TopMetal1",  1763.880,   894.340],
    ["TopMetal1",  1763.880,   969.940],
    ["TopMetal1",  1763.880,  1045.540],
    ["TopMetal1",  1763.880,  1121.140],
    ["TopMetal1",  1763.880,  1196.740],
    ["TopMetal1",  1763.880,  1272.340],
    ["TopMetal1",  1763.880,  1347.940],
    ["TopMetal1",  1763.880,  1423.540],
    ["TopMetal1",  1763.880,  1499.140],
    ["TopMetal1",  1763.880,  1574.740],
    ["TopMetal1",  1839.480,    62.740],
    ["TopMetal1",  1839.480,   138.340],
    ["TopMetal1",  1839.480,   213.940],
    ["TopMetal1",  1839.480,   289.540],
    ["TopMetal1",  1839.480,   365.140],
    ["TopMetal1",  1839.480,   440.740],
    ["TopMetal1",  1839.480,   516.340],
    ["TopMetal1",  1839.480,   591.940],
    ["TopMetal1",  1839.480,   667.540],
    ["TopMetal1",  1839.480,   743.140],
    ["TopMetal1",  1839.480,   818.740],
    ["TopMetal1",  1839.480,   894.340],
    ["TopMetal1",  1839.480,   969.940],
    ["TopMetal1",  1839.480,  1045.540],
    ["TopMetal1",  1839.480,  1121.140],
    ["TopMetal1",  1839.480,  1196.740],
    ["TopMetal1",  1839.480,  1272.340],
    ["TopMetal1",  1839.480,  1347.940],
    ["TopMetal1",  1839.480,  1423.540],
    ["TopMetal1",  1839.480,  1499.140],
    ["TopMetal1",  1839.480,  1574.740],
    ["TopMetal1",  1915.080,    62.740],
    ["TopMetal1",  1915.080,   138.340],
    ["TopMetal1",  1915.080,   213.940],
    ["TopMetal1",  1915.080,   289.540],
    ["TopMetal1",  1915.080,   365.140],
    ["TopMetal1",  1915.080,   440.740],
    ["TopMetal1",  1915.080,   516.340],
    ["TopMetal1",  1915.080,   591.940],
    ["TopMetal1",  1915.080,   667.540],
    ["TopMetal1",  1915.080,   743.140],
    ["TopMetal1",  1915.080,   818.740],
    ["TopMetal1",  1915.080,   894.340],
    ["TopMetal1",  1915.080,   969.940],
    ["TopMetal1",  1915.080,  1045.540],
    ["TopMetal1",  1915.080,  1121.140],
    ["TopMetal1",  1915.080,  1196.740],
    ["TopMetal1",  1915.080,  1272.340],
    ["TopMetal1",  1915.080,  1347.940],
    ["TopMetal1",  1915.080,  1423.540],
    ["TopMetal1",  1915.080,  1499.140],
    ["TopMetal1",  1915.080,  1574.740],
    ["TopMetal1",  1990.680,    62.740],
    ["TopMetal1",  1990.680,   138.340],
    ["TopMetal1",  1990.680,   213.940],
    ["TopMetal1",  1990.680,   289.540],
    ["TopMetal1",  1990.680,   365.140],
    ["TopMetal1",  1990.680,   440.740],
    ["TopMetal1",  1990.680,   516.340],
    ["TopMetal1",  1990.680,   591.940],
    ["TopMetal1",  1990.680,   667.540],
    ["TopMetal1",  1990.680,   743.140],
    ["TopMetal1",  1990.680,   818.740],
    ["TopMetal1",  1990.680,   894.340],
    ["TopMetal1",  1990.680,   969.940],
    ["TopMetal1",  1990.680,  1045.540],
    ["TopMetal1",  1990.680,  1121.140],
    ["TopMetal1",  1990.680,  1196.740],
    ["TopMetal1",  1990.680,  1272.340],
    ["TopMetal1",  1990.680,  1347.940],
    ["TopMetal1",  1990.680,  1423.540],
    ["TopMetal1",  1990.680,  1499.140],
    ["TopMetal1",  1990.680,  1574.740],
]
