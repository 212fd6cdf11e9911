run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
001-llc_bank-before,synthesis,-0.068,-2.306,,,,16807.5,19012
001-llc_bank,synthesis,-0.026,-0.254,,,,16791.5,18671
001-llc_slice,synthesis,-0.021,-0.121,,,,5691.4,37879
002-llc_bank-lb1,synthesis,-0.024,-0.051,,,,16253.2,15407
002-llc_slice-lb1,synthesis,-0.037,-0.073,,,,5470.8,36120
002-llc_bank-lb2,synthesis,-0.011,-0.019,,,,16806.7,18416
002-llc_slice-lb2,synthesis,-0.031,-1.884,,,,5749.3,37875
002-llc_bank-lb3,synthesis,0.022,0.000,,,,17351.2,21245
002-llc_slice-lb3,synthesis,-0.413,-102.562,,,,6091.3,41003
002-llc_slice-flat,synthesis,-0.238,-144.404,,,,140414.7,180277
004-llc_bank,placement,-0.330,-177.125,,,,,
004-llc_bank-repair,placement,-0.122,-25.987,,,,,
005-llc_bank-east,placement,-0.132,-7.415,,,,,
005-llc_bank-middle,placement,-0.087,-1.383,,,,,
005-llc_bank,placement,-0.098,-2.298,,,,18358.1,32187
006-llc_slice-free,placement,-0.846,-2277.770,,,,,
006-llc_slice,placement,-1.014,-2646.164,,,,14864.0,118136
006-llc_slice-spine,placement,-2.354,-5685.481,,,,,
004-llc_bank-wide,placement,0.003,0.000,,,,19210.7,37613
004-llc_bank-dense,placement,0.004,0.000,,,,19248.7,
007-llc_bank,placement,-0.020,-0.862,,,,19274.6,38497
007-llc_slice,placement,-1.083,-2214.720,,,,15069.9,108221
008-llc_bank-cts,clock tree,-0.079,-6.577,-0.0002,,,20078.6,42644
008-llc_bank-grt,global route,,,,214689,,,
007-llc_slice-0904,placement,-1.048,-2109.331,,,,,
009-llc_bank-A,placement,-0.003,-0.019,,,,,
009-llc_bank-A-grt,global route,,,,127579,,,
009-llc_bank-E,placement,-0.030,-1.569,,,,,
009-llc_bank-E-grt,global route,,,,155367,,,
009-llc_bank-F,placement,-0.034,-1.855,,,,,
009-llc_bank-F-grt,global route,,,,131429,,,
009-llc_bank-B,placement,0.022,0.000,,,,,
009-llc_bank-B-grt,global route,,,,86227,,,
009-llc_bank-C,placement,0.025,0.000,,,,,
009-llc_bank-C-grt,global route,,,,70803,,,
009-llc_bank-D,placement,-0.003,-0.006,,,,,
009-llc_bank-D-grt,global route,,,,64299,,,
010-llc_slice-E,placement,-4.047,-11417.211,,,,,82895
010-llc_slice-G,placement,-3.669,-8832.688,,,,,94252
010-llc_slice-I,placement,-1.474,-3793.676,,,,,126769
010-llc_slice-J,placement,-2.222,-5589.184,,,,,110246
010-llc_slice-K,placement,-2.111,-6288.619,,,,,120463
010-llc_slice-L,placement,-1.491,-3912.328,,,,,113542
010-llc_slice,placement,-1.048,-2109.331,,,,,114410
011-llc_slice,placement,-0.820,-859.300,,,,,44364
012-llc_bank-A,placement,0.032,0.000,,,,5020.0,
012-llc_bank-A-grt,global route,-0.099,-3.481,,143629,,,
012-llc_bank-F1,placement,0.017,0.000,,,,,
012-llc_bank-F1-grt,global route,-0.049,-0.142,,18815,,,
012-llc_bank-F1L,placement,-0.006,-0.032,,,,,
012-llc_bank-F1L-grt,global route,,,,7963,,,
012-llc_bank-S,placement,-0.001,-0.001,,,,4632.0,32489
012-llc_bank-S-grt,global route,-0.158,-2.151,,7007,,,
012-llc_bank-S-cts,clock tree,-0.045,-2.486,0.0000,,,4891.2,32527
012-llc_bank-S-cts-grt,global route,-0.156,-20.627,,7751,,,
012-llc_bank,placement,0.021,0.000,,,,4544.3,31540
012-llc_bank-grt,global route,-0.019,-0.057,,3140,,,
012-llc_bank-cts,clock tree,-0.014,-0.397,0.0000,,,4948.2,32101
012-llc_bank-cts-grt,global route,-0.051,-1.229,,3513,,,
013-llc_slice-base,placement,-0.937,-901.315,,,,16610.2,44364
013-llc_slice-1,placement,-0.664,-215.497,,,,14390.7,44401
013-llc_slice-2,placement,-0.354,-201.782,,,,14417.3,
013-llc_slice-2-ports,placement,-0.574,-185.321,,,,,
013-llc_slice-3,placement,-0.379,-248.946,,,,14731.8,
013-llc_slice-4,placement,-0.555,-238.116,,,,14837.5,
013-llc_slice-4-ports,placement,-0.859,-626.129,,,,,
013-llc_slice-5,placement,-0.228,-44.005,,,,12684.7,
013-llc_slice-6,placement,-0.147,-5.401,,,,12673.4,44147
013-llc_slice-6-fill,placement,-0.508,-21.305,,,,,
013-llc_slice-6-pins,placement,-0.166,-9.345,,,,,
013-llc_slice-8,placement,-0.106,-4.989,,,,12561.0,44019
013-llc_slice-9,placement,-0.152,-2.291,,,,,
013-llc_slice-10,placement,-0.070,-0.990,,,,12944.9,44620
013-llc_slice-copies,placement,-0.112,-1.838,,,,,44464
013-llc_slice-split,placement,-0.153,-3.540,,,,,
013-llc_slice-split-late,placement,-0.113,-1.821,,,,,
013-llc_slice,placement,-0.066,-0.658,,,,12919.9,44620
013-llc_slice-checks-copies,placement,-0.130,-9.137,,,,,
014-llc_slice,placement,-0.442,-79.198,,,,12617.0,44620
014-llc_slice-A,placement,-0.359,-31.046,,,,,
014-llc_bank-B,placement,0.034,0.000,,,,,
014-llc_bank-B-grt,global route,,,,6725,,,
014-llc_slice-B,placement,-0.158,-7.073,,,,,
015-llc_bank-A,placement,0.025,0.000,,,,,
015-llc_bank-A-grt,global route,-0.007,-0.013,,1241,,,
015-llc_bank-B,placement,0.024,0.000,,,,,
015-llc_bank-B-grt,global route,0.012,0.000,,1353,,,
015-llc_bank-C,placement,0.022,0.000,,,,,
015-llc_bank-C-grt,global route,0.012,0.000,,3273,,,
015-llc_bank-D,placement,0.008,0.000,,,,,
015-llc_bank-D-grt,global route,-0.098,-2.601,,21882,,,
015-llc_bank-E,placement,0.040,0.000,,,,,
015-llc_bank-E-grt,global route,-0.141,-0.561,,2987,,,
015-llc_bank-F-grt,global route,0.012,0.000,,1353,,,
015-llc_bank-G,placement,0.017,0.000,,,,,
015-llc_bank-G-grt,global route,-0.012,-0.021,,150,,,
015-llc_bank-H,placement,0.014,0.000,,,,,
015-llc_bank-H-grt,global route,0.011,0.000,,7,,,
015-llc_bank,placement,0.020,0.000,,,,4609.4,
015-llc_bank-grt,global route,0.004,0.000,,8,,,
016-llc_slice-1,placement,-0.337,-13.974,,,,12909.6,44836
016-llc_slice-2,placement,-0.198,-22.512,,,,13449.9,44889
016-llc_slice-free,placement,-0.370,-113.860,,,,,
016-llc_slice,placement,-0.350,-143.669,,,,14194.2,44889
017-llc_slice-A,placement,-0.329,-85.554,,,,,
017-llc_slice-A-cts,clock tree,-0.417,-168.392,0.0059,,,15884.9,106550
017-llc_slice-A-grt,global route,,,,1333113,,,
017-llc_slice-A-grt-congested,global route,-1.062,-1623.822,-0.2494,1348813,,,
017-llc_slice-B,placement,-0.487,-217.188,,,,,
017-llc_slice-B-cts,clock tree,-0.725,-624.222,0.0039,,,16140.9,121305
017-llc_slice-B-grt,global route,,,,1364348,,,
018-llc_slice-1,placement,-0.986,-962.703,,,,17434.3,45065
018-llc_slice-2,placement,-0.296,-52.244,,,,14129.5,45065
018-llc_slice-3,placement,-0.468,-126.979,,,,14938.0,45033
018-llc_slice-4,placement,-0.986,-670.281,,,,16194.8,45033
018-llc_slice-5,placement,-0.332,-116.709,,,,14845.2,45033
018-llc_slice-6,placement,-0.687,-250.232,,,,14508.9,45033
018-llc_slice-7,placement,-0.578,-105.778,,,,14970.9,45033
018-llc_slice-8,placement,-0.511,-66.178,,,,13341.3,45033
018-llc_slice-9,placement,-0.538,-98.232,,,,14235.9,45033
018-llc_slice-10,placement,-0.970,-70.988,,,,14012.5,45033
018-llc_slice,placement,-0.332,-116.709,,,,14845.2,45033
019-llc_bank-A-cts,clock tree,-0.014,-0.370,0.0011,,,5210.0,34671
019-llc_bank-A-grt,global route,-0.026,-0.856,-0.0051,10,,5363.5,36328
019-llc_bank-A,route,-0.011,-0.026,0.0001,,2,5363.5,36328
019-llc_bank-B-cts,clock tree,-0.112,-4.075,0.0022,,,5044.5,34338
019-llc_bank-C-cts,clock tree,-0.046,-1.981,0.0055,,,4860.9,32999
019-llc_bank-C-grt,global route,-0.045,-2.649,0.0059,,,4973.4,34450
019-llc_bank-D-cts,clock tree,-0.016,-0.610,0.0055,,,4830.5,32777
019-llc_bank-D-grt,global route,-0.020,-1.138,0.0021,,,4936.7,34154
019-llc_bank-D,route,-0.003,-0.005,-0.0025,,0,4936.7,34154
019-llc_bank-E-cts,clock tree,-0.013,-0.417,0.0001,,,4888.5,33351
019-llc_bank-E-grt,global route,-0.025,-1.100,0.0009,,,4981.7,34576
019-llc_bank-E,route,-0.000,-0.000,-0.0073,,0,4981.7,34576
019-llc_bank-F-cts,clock tree,0.015,0.000,0.0019,,,4810.6,32448
019-llc_bank-F-grt,global route,0.010,0.000,0.0005,,,4984.1,34665
019-llc_bank,route,0.007,0.000,-0.0037,,0,5007.4,35116
020-llc_slice-1,placement,-0.872,-275.204,,,,15675.1,43333
020-llc_slice-2,placement,-0.771,-763.390,,,,15061.2,43333
020-llc_slice-3,placement,-0.352,-196.342,,,,14900.0,44799
020-llc_slice-4,placement,-0.537,-373.658,,,,14880.5,44971
020-llc_slice,placement,-0.352,-196.342,,,,14900.0,44799
021-llc_slice-A,placement,-0.501,-246.101,,,,14891.3,45033
021-llc_slice-B,placement,-0.532,-271.716,,,,15579.6,45033
021-llc_slice-C,placement,-0.532,-271.716,,,,15579.6,45033
021-llc_slice-A-grt,global route,,,,1433597,,,
021-llc_slice-F-cts,clock tree,-0.785,-778.793,-0.0004,,,18790.0,45013
021-llc_slice-F,route (first pass),,,,,1649757,,
022-llc_slice-A,placement,-0.796,-254.773,,,,,
022-llc_slice-B,placement,-0.615,-293.904,,,,,
022-llc_slice-D,placement,-1.577,-1958.172,,,,,
022-llc_slice-E,placement,-3.617,-5315.194,,,,,
022-llc_slice-F,placement,-0.626,-217.530,,,,,
022-llc_slice-G,placement,-0.533,-112.696,,,,,
022-llc_slice-H,placement,-0.409,-59.002,,,,,
022-llc_slice-I,placement,-0.546,-104.309,,,,,
022-llc_slice-J,placement,-0.611,-74.122,,,,,
022-llc_slice-K,placement,-0.392,-65.967,,,,,
022-llc_slice-L,placement,-0.440,-143.113,,,,,
022-llc_slice-N,placement,-0.278,-56.447,,,,,
022-llc_slice-O,placement,-0.328,-43.550,,,,,
022-llc_slice-P,placement,-0.619,-65.464,,,,,
022-llc_slice-Q,placement,-0.430,-51.379,,,,,
022-llc_slice-R,placement,-0.371,-76.028,,,,,
022-llc_slice-S,placement,-0.544,-86.618,,,,,
022-llc_slice-T,placement,-0.717,-72.880,,,,,
022-llc_slice-U,placement,-0.441,-78.578,,,,,
022-llc_slice,placement,-0.286,-51.517,,,,13442.6,43355
022-llc_slice-cts,clock tree,-0.460,-187.050,0.0032,,,15488.9,43355
022-llc_slice-grt,global route,,,,1140416,,,
023-llc_slice-A,global route,-0.286,-51.517,,1327826,,,
023-llc_slice-B,global route,-0.578,-111.464,,724082,,,
024-llc_slice-A,global route,-0.286,-51.517,,1327826,,,
024-llc_slice-B,placement,-0.003,-0.004,,855425,,,
024-llc_slice-C,placement,-0.376,-75.040,,,,,
024-llc_slice-D,placement,-0.371,-90.650,,,,,
024-llc_slice,placement,-0.089,-5.470,,,,,
024-llc_slice-grt,global route,-0.822,-1497.992,,1344952,,,
024-llc_slice-F,placement,-0.207,-26.415,,,,,
024-llc_slice-G,placement,-0.111,-11.173,,,,,
024-llc_slice-H,placement,-0.176,-18.518,,,,,
024-llc_slice-I,placement,-0.092,-8.523,,,,,
024-llc_slice-cts,clock tree,-0.159,-35.099,0.0133,,,14985.0,43355
024-llc_slice-cts-grt,global route,,,,1201689,,,
024-llc_slice-J,placement,-0.195,-25.135,,,,,
024-llc_slice-K,placement,-0.251,-37.099,,,,,
025-llc_slice-B,placement,-0.277,-51.604,,1111891,,,
025-llc_slice-C,placement,-0.502,-268.935,,1264808,,,
025-llc_slice-D,placement,-0.280,-135.931,,476310,,,
025-llc_slice-D2,placement,-0.223,-81.396,,413453,,,
025-llc_slice-E,placement,-0.210,-105.544,,915826,,,
025-llc_slice-F,placement,-0.314,-46.041,,567538,,,
025-llc_slice-F2,placement,-0.066,-4.324,,579496,,,
025-llc_slice-F3,placement,-0.103,-5.602,,351701,,,
025-llc_slice-G,placement,-0.141,-22.490,,844572,,,
025-llc_slice-G2,placement,-0.163,-25.846,,844408,,,
025-llc_slice-rowF-cts,clock tree,-0.425,-104.908,0.0079,,,14688.4,43166
025-llc_slice-rowF-cts-grt,global route,,,,723087,,,
025-llc_slice-H,placement,-0.317,-151.806,,843472,,,
025-llc_slice-I,placement,-0.331,-238.482,,836223,,,
025-llc_slice-I2,placement,-0.394,-296.774,,,,,
025-llc_slice,placement,-0.052,-1.517,,558296,,,
025-llc_slice-J2,placement,-0.058,-4.472,,631400,,,
025-llc_slice-J3,placement,-0.038,-1.468,,562327,,,
025-llc_slice-K,placement,-0.040,-0.351,,532383,,,
025-llc_slice-K2,placement,-0.120,-15.808,,505071,,,
025-llc_slice-K3,placement,-0.091,-7.278,,557272,,,
025-llc_slice-L,placement,-0.131,-10.875,,,,,
025-llc_slice-L2,placement,-0.034,-1.497,,,,,
025-llc_slice-L3,placement,-0.004,-0.013,,,,,
025-llc_slice-cts,clock tree,-0.125,-23.610,0.0186,,,13743.1,42321
025-llc_slice-cts-grt,global route,,,,519715,,,
025-llc_slice-M,placement,-0.015,-0.078,,,,,
025-llc_slice-M2,placement,-0.034,-0.364,,,,,
025-llc_slice-M3,placement,-0.086,-13.131,,,,,
026-llc_slice-A,placement,-0.051,-2.187,,541346,,,
026-llc_slice-A2,placement,-0.029,-0.195,,,,,
026-llc_slice-A3,placement,-0.025,-0.293,,,,,
026-llc_slice,placement,0.0035,0.000,,351882,,,
026-llc_slice-B2,placement,-0.003,-0.003,,534651,,,
026-llc_slice-B3,placement,-0.002,-0.002,,540518,,,
026-llc_slice-cts-icgx1,clock tree,-0.170,-9.293,0.0203,,,14722.8,43562
026-llc_slice-cts-icgx1-grt,global route,,,,409348,,,
026-llc_slice-cts-icgx4,clock tree,-0.141,-14.040,0.0084,,,14634.5,43562
026-llc_slice-cts-icgx4-grt,global route,,,,380867,,,
026-llc_slice-cts,clock tree,-0.099,-16.574,0.0192,,,14006.8,43562
026-llc_slice-cts-grt,global route,,,,396181,,,
026-llc_slice-C,placement,-0.153,-38.987,,696999,,,
026-llc_slice-E,placement,-0.105,-1.069,,403730,,,
027-llc_slice-H,placement,-0.046,-2.916,,628574,,,
027-llc_slice-H2,placement,-0.024,-0.027,,509800,,,
027-llc_slice-H2-2,placement,-0.054,-2.235,,499938,,,
027-llc_slice-H2-3,placement,-0.011,-0.074,,576304,,,
027-llc_slice-L,placement,-0.307,-102.677,,1191382,,,
027-llc_slice-D,placement,-0.273,-112.642,,616498,,,
027-llc_slice-R,placement,0.0035,0.000,,169862,,,
027-llc_slice-R0,placement,0.0035,0.000,,111611,,,
027-llc_slice-TR-grt,global route,-0.880,-1172.509,-0.2040,214071,,17245.4,111088
027-llc_slice-TR,route (full),,,,,1357383,,
027-llc_slice-W-cts,clock tree,-0.317,-366.601,0.0142,,,,
027-llc_slice-W-grt,global route,,,,472693,,,
027-llc_slice-S-cts,clock tree,-0.376,-231.088,0.0049,,,18531.2,127911
027-llc_slice-S-grt,global route,,,,320976,,,
027-llc_slice-T-grt,global route,-0.766,-1237.230,-0.1550,396181,,16880.3,111501
027-llc_slice-T,route (first pass),,,,,1312425,,
027-llc_slice-T,sign-off,-0.634,-778.9,-0.0657,,,16880.4,111501
027-llc_slice-T-flat,flat timing,-0.268,-83.653,-0.0376,,,,
028-llc_slice,synthesis,,,,,,7640.9,45328
028-llc_slice,placement,-0.0481,-1.968,,,,,
028-llc_slice-cts,clock tree,-0.203,-34.582,0.0185,,,14493.8,102373
028-llc_slice-grt,global route,-1.208,-3715.936,-0.2153,656240,,16836.4,128323
028-llc_slice,route (first pass),,,,,1872831,,
028-llc_slice-flat,flat timing,-0.556,-526.105,-0.0354,,,,
028-llc_slice,sign-off,-1.122,-2682.0,-0.1016,,,16836.6,128327
029-llc_slice,placement,-0.0454,-1.723,,,,,
029-llc_slice-cts,clock tree,-0.113,-15.274,0.0231,,,15144.8,102402
029-llc_slice-grt,global route,-0.954,-2249.077,-0.2628,639273,,18123.0,121435
029-llc_slice,route (first pass),,,,,1786782,,
029-llc_slice-flat,flat timing,-0.330,-140.366,-0.032,,,,
029-llc_slice,sign-off,-0.817,-1669.0,-0.1749,,,18123.0,
030-llc_bank,synthesis,,,,,,,22386
030-llc_bank-grt,global route,0.023,0.000,0.0062,,,5243.5,38443
030-llc_bank,route,0.012,0.000,0.0026,,0,5275.9,39009
030-llc_bank,sign-off,0.019,0.000,0.0032,,,5276.4,
030-llc_slice,synthesis,,,,,,7661.1,45545
030-llc_slice,placement,-0.0069,-0.030,,,,,
030-llc_slice-cts,clock tree,-0.098,-17.789,0.0206,,,14719.4,100550
030-llc_slice-grt,global route,-1.000,-1604.522,-0.3979,607671,,18303.2,117497
030-llc_slice,route (first pass),,,,,1865436,,
030-llc_slice-flat,flat timing,-0.462,-112.212,-0.0814,,,,
030-llc_slice,sign-off,-0.775,-800.2,-0.1513,,,18303.0,
031-llc_bank,sign-off,0.019,,0.0032,,,5276.4,
031-llc_slice-grt,global route,-1.000,-1604.522,-0.3979,607671,,18303.2,117497
031-llc_slice,route (first pass),,,,,1865436,,
031-llc_slice,sign-off,-0.775,,-0.1513,,,18303.4,
