# Points where release 1.3 differs from 1.2
# Written by scripts/eco_points.py from eco/changes.txt and the spare mapping of the final layout; make eco-points writes it again.

# Changed points
out_data[63]           bit 63 of place 0 carries port 0's enable of the word's sweep, where 1.2 gave the sorted word's bit 63, which is 0
out_data[127]          bit 63 of place 1 carries port 1's enable of the word's sweep, where 1.2 gave 0
out_data[191]          bit 63 of place 2 carries port 2's enable of the word's sweep, where 1.2 gave 0
out_data[255]          bit 63 of place 3 carries port 3's enable of the word's sweep, where 1.2 gave 0
out_data[319]          bit 63 of place 4 carries the suspect flag, a sweep less than 16 cycles from its neighbour, where 1.2 gave 0
out_data[383]          bit 63 of place 5 carries the map miss of the word, where 1.2 gave 0
out_data[447]          bit 63 of place 6 carries the port miss of the word's sweep, where 1.2 gave 0

# Spare flip-flops that the ECO uses, whose next state is now the new register's
spare_south_10_ff_0    new register u_merge_sort.start_close$_DFFE_PP0P_
spare_south_10_ff_1    new register u_merge_sort.start_enable[0]$_DFFE_PP0P_
spare_south_11_ff_0    new register u_merge_sort.event_enable[1]$_DFF_PP0_
spare_south_11_ff_1    new register u_merge_sort.event_enable[0]$_DFF_PP0_
spare_south_12_ff_0    new register u_merge_sort.done_delay[2]$_DFF_PP0_
spare_south_12_ff_1    new register u_merge_sort.event_done$_DFF_PP0_
spare_south_13_ff_0    new register u_merge_sort.event_enable[3]$_DFF_PP0_
spare_south_13_ff_1    new register u_merge_sort.event_port_miss$_DFF_PP0_
spare_south_14_ff_0    new register u_merge_sort.done_delay[0]$_DFF_PP0_
spare_south_14_ff_1    new register u_merge_sort.event_map_good$_DFF_PP0_
spare_south_15_ff_0    new register u_merge_sort.word_suspect$_DFFE_PP0P_
spare_south_15_ff_1    new register u_merge_sort.word_port_miss$_DFFE_PP0P_
spare_south_16_ff_0    new register u_merge_sort.word_enable[1]$_DFFE_PP0P_
spare_south_16_ff_1    new register u_merge_sort.done_delay[1]$_DFF_PP0_
spare_south_17_ff_0    new register u_merge_sort.word_enable[3]$_DFFE_PP0P_
spare_south_17_ff_1    new register u_merge_sort.word_enable[2]$_DFFE_PP0P_
spare_south_18_ff_0    new register u_merge_sort.word_enable[0]$_DFFE_PP0P_
spare_south_18_ff_1    new register u_merge_sort.out_status[6]$_DFFE_PP0P_
spare_south_19_ff_0    new register u_merge_sort.out_status[1]$_DFFE_PP0P_
spare_south_19_ff_1    new register u_merge_sort.out_status[3]$_DFFE_PP0P_
spare_south_20_ff_1    new register u_merge_sort.word_map_miss$_DFFE_PP0P_
spare_south_21_ff_0    new register u_merge_sort.out_status[2]$_DFFE_PP0P_
spare_south_21_ff_1    new register u_merge_sort.out_status[4]$_DFFE_PP0P_
spare_south_22_ff_0    new register u_merge_sort.out_status[0]$_DFFE_PP0P_
spare_south_22_ff_1    new register u_merge_sort.out_status[5]$_DFFE_PP0P_
spare_south_5_ff_0     new register u_merge_sort.start_port_miss$_DFFE_PP0P_
spare_south_6_ff_0     new register u_merge_sort.word_open$_DFF_PP0_
spare_south_7_ff_0     new register u_merge_sort.start_enable[1]$_DFFE_PP0P_
spare_south_7_ff_1     new register u_merge_sort.event_enable[2]$_DFF_PP0_
spare_south_8_ff_0     new register u_merge_sort.event_begin$_DFF_PP0_
spare_south_8_ff_1     new register u_merge_sort.event_close$_DFF_PP0_
spare_south_9_ff_0     new register u_merge_sort.start_enable[2]$_DFFE_PP0P_
spare_south_9_ff_1     new register u_merge_sort.start_enable[3]$_DFFE_PP0P_
