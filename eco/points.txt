# Points where release 1.1 differs from 1.0

# Each line holds a register as the netlists name it, a partition pin or an output port, and then the reason.
# PORT_MISSES is not listed, because its logic is unchanged. It counts less only because the collection window
# no longer waits for a disabled port.

# PORT_ENABLE at 0x018, set to 0xF by a core reset
u_top_regs.port_enable[0]$_DFFE_PP1P_           new register, enable of port 0
u_top_regs.port_enable[1]$_DFFE_PP1P_           new register, enable of port 1
u_top_regs.port_enable[2]$_DFFE_PP1P_           new register, enable of port 2
u_top_regs.port_enable[3]$_DFFE_PP1P_           new register, enable of port 3

# Read data and response of the core side
u_ahb_bridge.core_read_data[0]$_DFFE_PP_        a read of 0x018 returns PORT_ENABLE bit 0, where 1.0 returned 0
u_ahb_bridge.core_read_data[1]$_DFFE_PP_        a read of 0x018 returns PORT_ENABLE bit 1, where 1.0 returned 0
u_ahb_bridge.core_read_data[2]$_DFFE_PP_        a read of 0x018 returns PORT_ENABLE bit 2, where 1.0 returned 0
u_ahb_bridge.core_read_data[3]$_DFFE_PP_        a read of 0x018 returns PORT_ENABLE bit 3, where 1.0 returned 0
u_ahb_bridge.core_error$_DFFE_PP_               0x018 is now mapped and answers OKAY, where 1.0 answered ERROR

# Port gates
u_port_gate.active[0]$_DFF_PP1_                 new register, enable of port 0 in use since the last switch point
u_port_gate.active[1]$_DFF_PP1_                 new register, enable of port 1 in use since the last switch point
u_port_gate.active[2]$_DFF_PP1_                 new register, enable of port 2 in use since the last switch point
u_port_gate.active[3]$_DFF_PP1_                 new register, enable of port 3 in use since the last switch point
u_port_gate.open[0]$_DFF_PP1_                   new register, open flag of port 0
u_port_gate.open[1]$_DFF_PP1_                   new register, open flag of port 1
u_port_gate.open[2]$_DFF_PP1_                   new register, open flag of port 2
u_port_gate.open[3]$_DFF_PP1_                   new register, open flag of port 3
u_part0/mu_valid                                muon valid of port 0, which passes only while the port is open
u_part1/mu_valid                                muon valid of port 1, which passes only while the port is open
u_part2/mu_valid                                muon valid of port 2, which passes only while the port is open
u_part3/mu_valid                                muon valid of port 3, which passes only while the port is open

# Quiet and age counters of the switch point
u_port_gate.quiet_count[0]$_DFFE_PP0P_          new register, quiet run on the link of port 0, bit 0
u_port_gate.quiet_count[1]$_DFFE_PP0P_          new register, quiet run on the link of port 0, bit 1
u_port_gate.quiet_count[2]$_DFFE_PP0P_          new register, quiet run on the link of port 1, bit 0
u_port_gate.quiet_count[3]$_DFFE_PP0P_          new register, quiet run on the link of port 1, bit 1
u_port_gate.quiet_count[4]$_DFFE_PP0P_          new register, quiet run on the link of port 2, bit 0
u_port_gate.quiet_count[5]$_DFFE_PP0P_          new register, quiet run on the link of port 2, bit 1
u_port_gate.quiet_count[6]$_DFFE_PP0P_          new register, quiet run on the link of port 3, bit 0
u_port_gate.quiet_count[7]$_DFFE_PP0P_          new register, quiet run on the link of port 3, bit 1
u_port_gate.pending_age[0]$_DFF_PP0_             new register, age of a new PORT_ENABLE value, bit 0
u_port_gate.pending_age[1]$_DFF_PP0_             new register, age of a new PORT_ENABLE value, bit 1
u_port_gate.pending_age[2]$_DFF_PP0_             new register, age of a new PORT_ENABLE value, bit 2
u_port_gate.pending_age[3]$_DFF_PP0_             new register, age of a new PORT_ENABLE value, bit 3
u_port_gate.pending_age[4]$_DFF_PP0_             new register, age of a new PORT_ENABLE value, bit 4

# Scheduler's wait, three cycles behind the port gates
u_read_scheduler.active_delay[0]$_DFF_PP1_      new register, port 0 in use, one cycle late
u_read_scheduler.active_delay[1]$_DFF_PP1_      new register, port 1 in use, one cycle late
u_read_scheduler.active_delay[2]$_DFF_PP1_      new register, port 2 in use, one cycle late
u_read_scheduler.active_delay[3]$_DFF_PP1_      new register, port 3 in use, one cycle late
u_read_scheduler.active_delay[4]$_DFF_PP1_      new register, port 0 in use, two cycles late
u_read_scheduler.active_delay[5]$_DFF_PP1_      new register, port 1 in use, two cycles late
u_read_scheduler.active_delay[6]$_DFF_PP1_      new register, port 2 in use, two cycles late
u_read_scheduler.active_delay[7]$_DFF_PP1_      new register, port 3 in use, two cycles late
u_read_scheduler.active_delay[8]$_DFF_PP1_      new register, wait enable of port 0, three cycles late
u_read_scheduler.active_delay[9]$_DFF_PP1_      new register, wait enable of port 1, three cycles late
u_read_scheduler.active_delay[10]$_DFF_PP1_     new register, wait enable of port 2, three cycles late
u_read_scheduler.active_delay[11]$_DFF_PP1_     new register, wait enable of port 3, three cycles late
u_read_scheduler.arrived[0]$_DFF_PP0_           port 0 counts as arrived in the collection window while its wait is off
u_read_scheduler.arrived[1]$_DFF_PP0_           port 1 counts as arrived in the collection window while its wait is off
u_read_scheduler.arrived[2]$_DFF_PP0_           port 2 counts as arrived in the collection window while its wait is off
u_read_scheduler.arrived[3]$_DFF_PP0_           port 3 counts as arrived in the collection window while its wait is off
