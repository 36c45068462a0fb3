# Equivalence of the routed partition with the RTL

EQUIV_PART_NETLIST := build/flow/iso_partition/layout/final.v
EQUIV_PART_WORK := build/flow/iso_partition/equiv
EQUIV_PART_BUDGET ?= 1800

.PHONY: equiv-part

# Hold scan off and leave the scan outputs out, since the RTL has no chains
equiv-part: $(EQUIV_PART_NETLIST)
	python3 tools/equivalence.py --top iso_partition --netlist $< --work $(EQUIV_PART_WORK) \
		--lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
		--clock clk --hold scan_en=0 --scan-output scan_out --threads 4 --budget $(EQUIV_PART_BUDGET) $(RTL_FILES)
