# Clock network walks on the database, shared by the layout stages

# the cell that drives a net, or "" for a net driven from a port or by nothing
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# the clock input of a clock gate or a buffer
proc clock_input {inst} {
    $inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

# the clock port that reaches a register's CLK through clock gates and buffers, or "" where the
# walk ends at an undriven net
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver [clock_driver $net]
        if {$driver eq ""} { return "" }
        set net [[clock_input $driver] getNet]
    }
    [lindex [$net getBTerms] 0] getName
}
