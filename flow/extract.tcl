# Open extraction of a routed DEF

# Read the views and the layout
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# Extract with one corner's rules
# The technology LEF carries the same cut resistances that sign-off gives its extraction.
define_process_corner -ext_model_index 0 extraction
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
