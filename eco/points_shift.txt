# Points where release 1.1 differs from 1.0 in shift mode, beyond those of points.txt

# With scan_en free, a register's scan input counts too. Each new flip-flop went into its leaf's chain ahead of a
# register of 1.0, so that register now shifts in the new flip-flop's value. Where several new flip-flops follow
# one another on a chain, only the register of 1.0 after the last of them changed. Each line names the register,
# and the register of 1.0 that fed its scan input before. The chains' ends and scan outputs are unchanged.

u_ahb_bridge.cfg_addr[3]$_DFFE_PP_              scan input from u_port_gate.pending_age[3], in 1.0 from u_read_scheduler.bc_valid
u_merge_sort.high_valid$_DFF_PP0_               scan input from u_port_gate.pending_age[2], in 1.0 from g_part_reset[0].u_reset_part.stage
u_merge_sort.out_valid$_DFF_PP0_                scan input from u_port_gate.quiet_count[7], in 1.0 from u_merge_sort.place_select[12]
u_read_scheduler.slot_store[34]$_DFF_PP0_       scan input from u_read_scheduler.active_delay[5], in 1.0 from u_ahb_bridge.cfg_addr[8]
u_read_scheduler.slot_store[7]$_DFF_PP0_        scan input from u_read_scheduler.active_delay[8], in 1.0 from u_read_scheduler.slot_store[2]
u_read_scheduler.stream_entry[0]$_DFF_PP0_      scan input from u_port_gate.quiet_count[3], in 1.0 from u_read_scheduler.slot_store[34]
u_top_regs.calo_errors[10]$_DFFE_PP0P_          scan input from u_top_regs.port_enable[0], in 1.0 from u_read_scheduler.stream_entry[7]
u_top_regs.calo_errors[9]$_DFFE_PP0P_           scan input from u_read_scheduler.active_delay[10], in 1.0 from u_ahb_bridge.cfg_addr[6]
u_top_regs.port_misses[3]$_DFFE_PP0P_           scan input from u_top_regs.port_enable[2], in 1.0 from u_read_scheduler.g_bank[4].broadcast_word[15]
u_top_regs.port_misses[6]$_DFFE_PP0P_           scan input from u_top_regs.port_enable[3], in 1.0 from u_top_regs.port_misses[3]
u_top_regs.port_misses[9]$_DFFE_PP0P_           scan input from u_read_scheduler.active_delay[11], in 1.0 from u_read_scheduler.g_bank[7].broadcast_word[4]
