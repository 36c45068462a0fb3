# Kasama-GMT top sign-off, release 1.1: the port enable ECO on the routed top of 1.0
include = "signoff/kasama_gmt.limits.toml"
name = "kasama_gmt-eco"
design = "designs/kasama_gmt_eco.json"

# The routed layout, which -D layout=FOLDER can point at a saved copy
[vars]
layout = "build/flow/kasama_gmt_eco/layout"

[files]
synth = "build/flow/kasama_gmt_eco/synth/kasama_gmt.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The SRAM's abstract gives every input pin a gate area, so that antenna repair protects the nets into it
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "iso_partition"
lef = "build/flow/iso_partition/views/iso_partition.lef"
gds = "build/flow/iso_partition/layout/final.gds"
lib = { slow = "build/flow/iso_partition/views/iso_partition.slow.lib", typical = "build/flow/iso_partition/views/iso_partition.typical.lib", fast = "build/flow/iso_partition/views/iso_partition.fast.lib" }

# Port budgets of the test ports, and of the functional ports during scan shift
# The scan ports are idle in the functional mode, so their budget there only keeps the paths timed.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "calo_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "mu*"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# In shift mode the tester drives the resets as static pins in step with its 40 ns shift clocks
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "hresetn"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[mode]]
name = "func"
sdc = ["constraints/kasama_gmt.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kasama_gmt.shift.sdc"]

# The SRAM's address and mask pins have a 0.04 ns slew limit in its only view, which no cell of the kit meets
[[timing.macro_pin]]
name = ["u_bank*/addr0*", "u_bank*/addr1*", "u_bank*/wmask0*"]
reason = "the kit's SRAM view limits these pins to 0.04 ns, below any driver's slew; sign-off holds them to the constraints' 1.5 ns, and the layout's repairs to 0.5 ns, the view's own default limit, where its tables end, through a run-time copy of the view"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops and the top's own chains 16 to 20 are put in by the layout flow, after the floorplan and after global placement"

# Inputs that nothing reads, by the interface
[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "bit 1 of HTRANS alone tells a transfer (NONSEQ, SEQ) from an idle or busy cycle, so bit 0 is not read"

# Crossings between the core and the fabric clock
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.acknowledge", "u_ahb_bridge.request"]
reason = "four-phase request and acknowledge, each held until the other side answers, through two-flip-flop synchronisers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_fabric_reset.first_stage", "u_fabric_reset.second_stage"]
reason = "asynchronous assertion, release through the fabric reset's two stages"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
reason = "asynchronous assertion, release through the core reset's two stages"

[[crossing]]
scheme = "reset"
from = ["u_ahb_bridge.core_up", "u_reset_bridge.stage"]
reason = "the core side's up flag reaches the fabric side through the core-up synchroniser, whose stages the bridge's core reset stage clears at once; at its release the flag is still 0"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.held_write", "u_ahb_bridge.held_wdata", "u_ahb_bridge.held_address"]
reason = "held by the fabric side from the request until the acknowledge returns, and taken by the core side on the synchronised request"

[[crossing]]
scheme = "static"
from = ["u_part*.sort_data[63]", "u_part*.sort_data[127]", "u_part*.sort_data[191]", "u_part*.sort_data[255]", "u_part*.sort_data[319]", "u_part*.cfg_rdata[16]", "u_part*.cfg_rdata[17]", "u_part*.cfg_rdata[18]", "u_part*.cfg_rdata[19]", "u_part*.cfg_rdata[20]", "u_part*.cfg_rdata[21]", "u_part*.cfg_rdata[22]", "u_part*.cfg_rdata[23]", "u_part*.cfg_rdata[24]", "u_part*.cfg_rdata[25]", "u_part*.cfg_rdata[26]", "u_part*.cfg_rdata[27]", "u_part*.cfg_rdata[28]", "u_part*.cfg_rdata[29]", "u_part*.cfg_rdata[30]", "u_part*.cfg_rdata[31]"]
reason = "partition outputs that are 0 by design, the top bit of each sorted word and the upper half of the register read data; the partition drives them from a tie cell, so its timing views give them no clock"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.core_error", "u_ahb_bridge.core_read_data"]
reason = "held by the core side until the request drops, and taken by the fabric side on the synchronised acknowledge"

# The ECO starts from the routed top of 1.0: its outline, pins, placement and clock tree stay
# The new flip-flops join leaves of the tree, and the 63 gates that the ECO stage sweeps are the old cones of the
# changed points (its report eco_swept.txt lists them in the order of the sweep).
[frozen]
start = "build/flow/kasama_gmt/layout/final.def"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree"]
except = [
    "u_port_gate.*", "u_top_regs.port_enable*", "u_read_scheduler.active_delay*",
    "_09630_", "_09653_", "_09675_", "_09681_", "_15137_", "remap14309", "_14473_", "_14414_", "_14415_",
    "remap14464", "remap14466", "_09629_", "_09651_", "rebuffer14118", "_09652_", "rebuffer5541", "remap14465",
    "_09674_", "_09680_", "remap14338", "rebuffer24817", "_15136_", "rebuffer500", "_09548_", "_09610_",
    "_09619_", "remap14282", "_09643_", "rebuffer16902", "rebuffer17007", "remap14283", "_09672_",
    "rebuffer701", "load_slew10119", "load_slew24244", "_09678_", "_13063_", "_09551_", "_09609_",
    "rebuffer17005", "remap14281", "rebuffer16783", "_09642_", "rebuffer16901", "rebuffer17006",
    "rebuffer24294", "load_slew10117", "_09654_", "_09670_", "_09671_", "load_slew10118", "load_slew24143",
    "rebuffer274", "_09677_", "rebuffer17004", "load_slew10115", "antbuf26460", "_09641_", "rebuffer535",
    "max_length22920", "_09676_", "rebuffer534", "rebuffer19286"
]
reason = "a functional ECO on the routed top of 1.0: the new flip-flops of PORT_ENABLE, the port gates and the scheduler's late copy are sinks that the clock tree gains, and the swept gates drove only the changed points' old inputs; no cell is resized"

# Fixed goals of the ECO, derived in the run record of release 1.1
# The patch brings 179 cells; each of its 179 new nets may need one repeater, buffer or diode on top.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 63

[[goal]]
figure = "cells_added"
max = 358
