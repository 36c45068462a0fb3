# Layout estimates from the kit's extraction rules

# Wire estimates foretell the extraction at maximum RC, as the slow corner is signed off
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Bound the clock tree's skew, which the tree builder would otherwise trade for slack
set ::clock_tree_options {-max_skew 0.1}
