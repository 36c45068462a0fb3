# Equivalence targets of the metal-only ECO of release 1.3

# Equivalence of an ECO's netlist with the routed netlist before it, which passes only where the ECO's point list
# names the points that differ
# The base is the ECO's own copy of the routed top that it started from.
ECO_DIFF_GOLDEN ?= build/flow/kasama_gmt_eco/start/kasama_gmt/layout/final.v
ECO_DIFF_CANDIDATE ?= build/flow/kasama_gmt_eco/layout/final.v
ECO_DIFF_WORK ?= build/flow/kasama_gmt_eco/equiv_diff
ECO_DIFF_POINTS ?= eco/points.txt
ECO_DIFF_BUDGET ?= 1800

# The box ports come from the RTL, since an ECO of the top leaves the partition alone
# The antenna diodes are dropped, because the checker refuses such cells in the golden. A register that one
# netlist lacks gets a plain flip-flop as its partner in the other.
# The fourth argument holds the mode: scan_en at 0 with the scan outputs left out, or nothing for both modes.
eco_difference = python3 tools/eco_equivalence.py --top kasama_gmt --golden $(1) --candidate $(2) --work $(3) \
	--points $(ECO_DIFF_POINTS) \
	--lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib --lib $(EQUIV_SRAM_LIB) \
	--blackbox iso_partition --clock clk --clock hclk $(if $(4),$(4),--hold scan_en=0 --scan-output scan_out) \
	--ignore-cell sky130_fd_sc_hd__diode_2 --partner-cell sky130_fd_sc_hd__dfxtp_1 \
	--threads 4 --budget $(ECO_DIFF_BUDGET) $(RTL_FILES)

# Both modes: scan_en and test_mode free and the scan outputs compared, with the scan inputs that new flip-flops
# change listed as well
ECO_DIFF_SHIFT_POINTS ?= eco/points_shift.txt

.PHONY: equiv-eco-diff equiv-eco-diff-shift

equiv-eco-diff: $(ECO_DIFF_GOLDEN) $(ECO_DIFF_CANDIDATE) $(ECO_DIFF_POINTS) $(EQUIV_SRAM_LIB)
	$(call eco_difference,$(ECO_DIFF_GOLDEN),$(ECO_DIFF_CANDIDATE),$(ECO_DIFF_WORK))

equiv-eco-diff-shift: $(ECO_DIFF_GOLDEN) $(ECO_DIFF_CANDIDATE) $(ECO_DIFF_POINTS) $(ECO_DIFF_SHIFT_POINTS) $(EQUIV_SRAM_LIB)
	$(call eco_difference,$(ECO_DIFF_GOLDEN),$(ECO_DIFF_CANDIDATE),$(ECO_DIFF_WORK)_shift,--points $(ECO_DIFF_SHIFT_POINTS))

# The check of both modes on the ECO's netlist with two scan inputs swapped, which must fail at exactly those two
ECO_SHIFT_FAULT_WORK ?= $(ECO_DIFF_WORK)_shift_fault
ECO_SHIFT_FAULT_NETLIST = $(ECO_SHIFT_FAULT_WORK).v
ECO_SHIFT_FAULT_EXPECTED := tests/eco/swapped_scan_inputs.expected
ECO_SHIFT_FAULT_REGISTERS := u_read_scheduler.bc_valid$$_DFF_PP0_ u_merge_sort.place_select[12]$$_DFF_P_

.PHONY: equiv-eco-diff-shift-fault

equiv-eco-diff-shift-fault: $(ECO_DIFF_GOLDEN) $(ECO_DIFF_CANDIDATE) $(ECO_DIFF_POINTS) $(ECO_DIFF_SHIFT_POINTS) \
		$(ECO_SHIFT_FAULT_EXPECTED) $(EQUIV_SRAM_LIB) scripts/swap_pin_nets.py
	@mkdir -p $(dir $(ECO_SHIFT_FAULT_NETLIST))
	python3 scripts/swap_pin_nets.py --netlist $(ECO_DIFF_CANDIDATE) --out $(ECO_SHIFT_FAULT_NETLIST) --pin SCD \
		$(foreach register,$(ECO_SHIFT_FAULT_REGISTERS),'$(register)')
	@if $(call eco_difference,$(ECO_DIFF_GOLDEN),$(ECO_SHIFT_FAULT_NETLIST),$(ECO_SHIFT_FAULT_WORK),--points $(ECO_DIFF_SHIFT_POINTS)); then \
		echo "eco shift fault: FAIL, the check passed on the netlist with swapped scan inputs"; exit 1; fi
	@grep -E '^(unexpected|missing|undecided)' $(ECO_SHIFT_FAULT_WORK)/verdict.txt | diff - $(ECO_SHIFT_FAULT_EXPECTED) \
		|| { echo "eco shift fault: FAIL, the check failed for another reason than the one expected"; exit 1; }
	@echo "eco shift fault: PASS, the check failed at the two swapped scan inputs only"

# Equivalence of the ECO's routed top with the patched RTL, the partitions and SRAMs compared at their pins
EQUIV_ECO_NETLIST ?= build/flow/kasama_gmt_eco/layout/final.v

.PHONY: equiv-eco

equiv-eco: $(EQUIV_ECO_NETLIST) $(EQUIV_SRAM_LIB) eco-sources
	python3 tools/equivalence.py --top kasama_gmt --netlist $< --work build/flow/kasama_gmt_eco/equiv \
		--lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib --lib $(EQUIV_SRAM_LIB) \
		--blackbox iso_partition --clock clk --clock hclk --hold scan_en=0 --scan-output scan_out \
		--threads 4 --budget $(EQUIV_TOP_BUDGET) $(ECO_RTL_FILES)
