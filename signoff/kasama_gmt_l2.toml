# Kasama-GMT top sign-off, two-lane derivative
include = "signoff/kasama_gmt_l2.limits.toml"
design = "designs/kasama_gmt_l2.json"

# The routed layout, which -D layout=FOLDER can point at a saved copy
[vars]
layout = "build/flow/kasama_gmt_l2/layout"

[files]
synth = "build/flow/kasama_gmt_l2/synth/kasama_gmt_l2.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The SRAM's abstract gives every input pin a gate area, so that antenna repair protects the nets into it
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "iso_partition_l2"
lef = "build/flow/iso_partition_l2/views/iso_partition_l2.lef"
gds = "build/flow/iso_partition_l2/layout/final.gds"
lib = { slow = "build/flow/iso_partition_l2/views/iso_partition_l2.slow.lib", typical = "build/flow/iso_partition_l2/views/iso_partition_l2.typical.lib", fast = "build/flow/iso_partition_l2/views/iso_partition_l2.fast.lib" }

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
scheme = "synchroniser"
from = ["u_ahb_bridge.reset_flag"]
reason = "the core reset flag, an hclk register that every core reset sets at once and only the fabric side clears, reaches the core side through the flag's synchroniser on clk; the fabric side reads it through a synchroniser of its own on hclk, so only the two first stages sample the flag's asynchronous set"

[[crossing]]
scheme = "other"
from = ["u_reset_bridge.stage"]
to = ["u_ahb_bridge.reset_flag"]
reason = "the bridge's core reset stage sets the core reset flag, an hclk register, at once and at any moment against hclk, and releases it on clk; no other hclk register takes the core reset, and only the first stages of the flag's two synchronisers and the flag's own hold term read the flag, which the fabric side clears on hclk only while its synchroniser shows the flag set and its request is low; neither a synchroniser nor a reset chain, since the flag holds itself, so the project's bench run crossing covers it, letting each first stage take a change one edge late and the flag stay set one edge longer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.held_write", "u_ahb_bridge.held_wdata", "u_ahb_bridge.held_address"]
reason = "held by the fabric side from the request until the acknowledge returns, and taken by the core side on the synchronised request"

[[crossing]]
scheme = "static"
from = ["u_part*.sort_data[63]", "u_part*.sort_data[127]", "u_part*.cfg_rdata[16]", "u_part*.cfg_rdata[17]", "u_part*.cfg_rdata[18]", "u_part*.cfg_rdata[19]", "u_part*.cfg_rdata[20]", "u_part*.cfg_rdata[21]", "u_part*.cfg_rdata[22]", "u_part*.cfg_rdata[23]", "u_part*.cfg_rdata[24]", "u_part*.cfg_rdata[25]", "u_part*.cfg_rdata[26]", "u_part*.cfg_rdata[27]", "u_part*.cfg_rdata[28]", "u_part*.cfg_rdata[29]", "u_part*.cfg_rdata[30]", "u_part*.cfg_rdata[31]"]
reason = "partition outputs that are 0 by design, the top bit of each sorted word and the upper half of the register read data; the partition drives them from a tie cell, so its timing views give them no clock"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.core_error", "u_ahb_bridge.core_read_data"]
reason = "held by the core side until the request drops, and taken by the fabric side on the synchronised acknowledge"
