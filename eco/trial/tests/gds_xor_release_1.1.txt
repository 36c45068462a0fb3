# XOR report of release 1.1 against 1.0, written by scripts/gds_xor.py (make eco-compare), with the box lists left out
XOR of build/flow/kasama_gmt_eco/layout/final.gds against build/flow/kasama_gmt/layout/final.gds, per layer and datatype, without the contents of iso_partition, sky130_sram_1kbyte_1rw1r_32x256_8
24 of 54 layers differ
15/0: same
16/0: same
22/21: same
22/22: same
33/42: same
33/43: same
64/5: same
64/16: differs in 1220 shapes, 27.72 um2, bounding box (336.405,8.075;2170.995,1390.005)
64/18: same
64/20: differs in 13 shapes, 3.80 um2, bounding box (847.45,305.945;1944.685,1331.495)
64/59: same
65/5: same
65/20: differs in 1670 shapes, 1052.53 um2, bounding box (336.395,5.675;2171.065,1392.405)
65/44: same
66/5: same
66/15: same
66/20: differs in 1586 shapes, 3372.36 um2, bounding box (336.655,5.545;2170.945,1392.535)
66/44: differs in 20729 shapes, 586.63 um2, bounding box (336.435,5.735;2171.025,1392.345)
66/83: same
67/5: same
67/16: differs in 2823 shapes, 81.49 um2, bounding box (336.87,6.205;2156.795,1392.725)
67/20: differs in 974 shapes, 2504.65 um2, bounding box (336.345,5.525;2171.115,1392.555)
67/44: differs in 3213 shapes, 87.43 um2, bounding box (336.865,5.865;2156.795,1632.935)
68/5: same
68/16: differs in 2488 shapes, 62.61 um2, bounding box (336.37,5.355;2171.03,1392.725)
68/20: differs in 13115 shapes, 9044.85 um2, bounding box (56.65,5.835;2161.01,1706.08)
68/44: differs in 21365 shapes, 480.47 um2, bounding box (56.735,6.895;2160.925,1706.025)
69/5: same
69/16: same
69/20: differs in 19988 shapes, 13652.62 um2, bounding box (54.83,6.84;2161.01,1812.93)
69/44: differs in 13670 shapes, 546.58 um2, bounding box (54.87,8.85;2157.27,1812.845)
70/5: same
70/16: same
70/20: differs in 11313 shapes, 12667.30 um2, bounding box (54.805,8.785;2157.335,1812.91)
70/44: differs in 9359 shapes, 373.46 um2, bounding box (58.32,8.85;2156.75,1677.545)
71/5: same
71/16: same
71/20: differs in 3977 shapes, 17842.76 um2, bounding box (58.255,8.785;2156.815,1677.61)
71/44: differs in 1071 shapes, 655.13 um2, bounding box (58.485,314.1;2151.515,1616.52)
72/5: same
72/16: same
72/20: differs in 527 shapes, 10408.10 um2, bounding box (58.085,313.7;2151.915,1616.92)
78/44: same
81/2: same
81/4: same
81/23: differs in 3 shapes, 1.30 um2, bounding box (1038.835,1327.555;1521.545,1376.125)
83/44: same
93/44: differs in 13 shapes, 4.21 um2, bounding box (846.91,305.655;1944.025,1331.785)
94/20: differs in 436 shapes, 241.27 um2, bounding box (336.26,6.795;2171.2,1391.285)
95/20: differs in 1181 shapes, 415.04 um2, bounding box (336.26,6.365;2171.2,1391.715)
122/16: differs in 1237 shapes, 28.15 um2, bounding box (336.4,5.355;2171,1392.725)
235/0: same
235/4: same
236/0: differs in 274 shapes, 434.17 um2, bounding box (336.26,5.44;2171.2,1392.64)
