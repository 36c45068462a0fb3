# Equivalence of the netlists with the RTL

# The design of the build names the levels (flow/design.mk)
EQUIV_PART_NETLIST := build/flow/$(PART_CELL)/layout/final.v
EQUIV_PART_WORK := build/flow/$(PART_CELL)/equiv
EQUIV_PART_BUDGET ?= 1800

.PHONY: equiv-part

# Hold scan off and leave the scan outputs out, since the RTL has no chains
equiv-part: $(EQUIV_PART_NETLIST) $(DESIGN_SOURCES)
	python3 tools/equivalence.py --top $(PART_CELL) --netlist $< --work $(EQUIV_PART_WORK) \
		--lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
		--clock clk --hold scan_en=0 --scan-output scan_out --threads 4 --budget $(EQUIV_PART_BUDGET) $(RTL_FILES)

# Equivalence of the top's netlist (TOP_NETLIST) with the RTL, the partitions and SRAMs compared at their pins
EQUIV_TOP_BUDGET ?= 1800

# The SRAM's view is named in full, because the flow's variables are read after this file
EQUIV_SRAM_LIB := build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib

.PHONY: equiv-top

# Both clocks are listed, which turns off the guard against pulses, so the crossings are left to sign-off
equiv-top: $(TOP_NETLIST) $(EQUIV_SRAM_LIB) $(DESIGN_SOURCES)
	python3 tools/equivalence.py --top $(TOP_CELL) --netlist $< --work $(TOP_CHECKS)/equiv \
		--lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib --lib $(EQUIV_SRAM_LIB) \
		--blackbox $(PART_CELL) --clock clk --clock hclk --hold scan_en=0 --scan-output scan_out \
		--threads 4 --budget $(EQUIV_TOP_BUDGET) $(RTL_FILES)
