# Layout estimates from the kit's extraction rules

# Wire estimates foretell the extraction at maximum RC, as the slow corner is signed off
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Bound the clock tree's skew, which the tree builder would otherwise trade for slack
set ::clock_tree_options {-max_skew 0.1}

# Router limits and antenna handling of the top's route, its retries and the ECO stages
set ::route_first {-droute_time_limit 2400 -skip_antennas}
set ::route_retry {-droute_time_limit 900 -skip_antennas}
set ::route_again {-skip_antennas -droute_time_limit 900}
set ::route_bridges {-bridge_antennas -droute_time_limit 900}
set ::route_limit {-droute_time_limit 900}
set ::route_repair {-skip_antennas -droute_time_limit 2400}

# Extraction of a routed top whose route may still hold shorts, and the quick form that the repairs read
set ::extract_faults {-allow_connection_faults}
set ::extract_for_repair {-allow_connection_faults -for_timing}

# Repair timing and limits on extracted wires, route the changes and extract again, in up to three rounds
proc routed_timing_repair {setup_margin hold_margin rules route_options} {
    repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules -allow_connection_faults] \
        -design_args {-slew_margin 10 -cap_margin 10} \
        -route_args [list -or_seed 0 {*}$route_options]
}

# Router violations left after a detailed route
proc route_markers {} { finish_route }

# Timing view of one corner
proc write_corner_model {corner library file} { write_timing_model -corner $corner -library_name $library $file }
