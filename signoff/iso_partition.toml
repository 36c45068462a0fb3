# Isolation partition sign-off
include = "signoff/iso_partition.limits.toml"
design = "designs/iso_partition.json"

[files]
synth = "build/flow/iso_partition/synth/iso_partition.v"
def = "build/flow/iso_partition/layout/final.def"
gds = "build/flow/iso_partition/layout/final.gds"

# Port budgets
# Every port has a register next to it, which gets 2.6 ns of the cycle inside the partition; the top's register
# and wire, or the ring wire and the neighbour's register, get the 6.0 ns outside.
# rst_n reaches the registers without a port register, so its tree inside gets 5.6 ns.
[[timing.port]]
name = "rst_n"
input_ns = [0.2, 3.0]

# The first merge stage at the top compares the sorted words before its register.
[[timing.port]]
name = "sort_*"
output_ns = [0.0, 7.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.2, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
input_ns = [0.2, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[mode]]
name = "func"
sdc = ["constraints/iso_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iso_partition.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops and their chains are put in by the layout flow, after the floorplan and after global placement"

# The top's SRAM model, for the testbench that tests the partition where it stands
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
