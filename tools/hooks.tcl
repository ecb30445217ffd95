# Steps that take the layout tool's own commands, called by the stages of flow/ under these names

# Repair on the routed wires, extracted with the platform's rules. Timing is always repaired; the
# kinds named after the rules (antennas, limits) are repaired too. The tool's own limit repair
# also buffers every net into or over a hardened block, which no sign-off limit asks for: at the
# top it took 3,000 buffers and 40 ps of setup, and sign-off's electrical check passed without it.
# A hold margin, given as hold_margin=TIME, is kept on the extracted wires, at the ends that miss
# it alone.
proc repair_on_routes {rules args} {
    set options {}
    if {"antennas" ni $args} { lappend options -skip_antennas }
    if {"limits" ni $args} { lappend options -skip_design }
    set margin [lsearch -inline -glob $args hold_margin=*]
    if {$margin ne ""} { lappend options -hold_margin [lindex [split $margin =] 1] -hold_args -hold_missed_only }
    repair_routed_timing {*}$options -extract_args "-ext_model_file $rules"
}

# Wire estimates that foretell extraction with the platform's rules.
proc estimate_as_extracted {rules} {
    set_extraction_rules_file $rules
}

# Clock trees with their skew bounded: unbounded, the tool's tree builder spends skew on timing.
proc build_clock_trees {root_buffer buffers skew_limit} {
    clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $skew_limit
}

# Hold repair to the margin alone: the tool otherwise also pads ends that already meet it.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Design-rule check of a routed layout by the router's own rules, written to a report; returns the
# number of violations. With no box it covers the die.
proc check_routed_rules {report} {
    drt::check_drc -output_file $report
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
