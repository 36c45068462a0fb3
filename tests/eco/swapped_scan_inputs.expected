unexpected u_merge_sort.place_select[12]$_DFF_P_
unexpected u_read_scheduler.bc_valid$_DFF_PP0_
