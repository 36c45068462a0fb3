# Isolation partition sign-off, two-lane derivative
include = "signoff/iso_partition_l2.limits.toml"
design = "designs/iso_partition_l2.json"

[files]
synth = "build/flow/iso_partition_l2/synth/iso_partition_l2.v"
def = "build/flow/iso_partition_l2/layout/final.def"
gds = "build/flow/iso_partition_l2/layout/final.gds"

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

# Inputs that nothing reads, by the interface
[[allow]]
what = "unread_input"
names = [
  "bc_data[30]", "bc_data[31]", "bc_data[62]", "bc_data[63]", "bc_data[94]", "bc_data[95]", "bc_data[126]", "bc_data[127]",
  "bc_data[158]", "bc_data[159]", "bc_data[190]", "bc_data[191]", "bc_data[222]", "bc_data[223]", "bc_data[254]", "bc_data[255]",
  "bc_data[286]", "bc_data[287]", "bc_data[318]", "bc_data[319]", "bc_data[350]", "bc_data[351]", "bc_data[382]", "bc_data[383]",
]
reason = "bits 31:30 of every map word are written as 0 and never read"

[[allow]]
what = "unread_input"
names = [
  "mu_data[34]", "mu_data[35]", "mu_data[36]", "mu_data[37]", "mu_data[38]", "mu_data[39]", "mu_data[40]", "mu_data[41]",
  "mu_data[42]", "mu_data[43]", "mu_data[44]", "mu_data[45]", "mu_data[46]", "mu_data[47]", "mu_data[48]", "mu_data[49]",
  "mu_data[50]", "mu_data[51]", "mu_data[52]", "mu_data[53]", "mu_data[54]", "mu_data[55]", "mu_data[56]", "mu_data[57]",
  "mu_data[58]", "mu_data[59]", "mu_data[60]", "mu_data[61]", "mu_data[62]", "mu_data[63]",
]
reason = "bits 63:34 of the muon word hold the track-finder address, which the output word has no room for"

[[allow]]
what = "unread_input"
names = [
  "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]",
  "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
]
reason = "no partition register is wider than 16 bits"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer of its own; the top's bypasses it in test mode"

# Outputs that the interface holds at 0
[[allow]]
what = "constant_output"
names = [
  "cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]",
  "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]",
]
reason = "no partition register is wider than 16 bits, so the upper half of the read data is 0"

[[allow]]
what = "constant_output"
names = ["sort_data[63]", "sort_data[127]"]
reason = "bit 63 of every output word is 0"
