# Read-back of the top's LEF abstract and Liberty model at one corner (HANDOFF_CORNER, HANDOFF_LEF,
# HANDOFF_LIB): the block alone in a context whose ports are its own, under the hand-off SDC
# (HANDOFF_SDC), writing the worst slack at each port to HANDOFF_PORTS

set corner $::env(HANDOFF_CORNER)
set macro_names {fakeram7_256x256 fakeram_256x64}
source flow/common/platform.tcl
source flow/handoff/ports.tcl
read_lef $::env(HANDOFF_LEF)
read_liberty $::env(HANDOFF_LIB)
set work [file dirname $::env(HANDOFF_PORTS)]/model_[string tolower $corner]

# context
# The ports are declared as in the routed netlist (HANDOFF_NETLIST), buses included.
set file [open $::env(HANDOFF_NETLIST)]
set ports {}
set declarations {}
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend declarations "  $direction $range$name;"
        lappend ports $name
    } elseif {[llength $ports] && [regexp {^\s*(wire|endmodule|[A-Za-z_]\w* [\\\w])} $line]} {
        break
    }
}
close $file
set file [open $work.v w]
puts $file "module meq_top_context ([join $ports {, }]);"
puts $file [join $declarations \n]
puts $file "  meq_top u_block ([join [lmap port $ports { string cat .$port ($port) }] {, }]);"
puts $file endmodule
close $file
read_verilog $work.v
link_design meq_top_context

# The hand-off SDC names its design, which here is the context around it.
set file [open $::env(HANDOFF_SDC)]
set lines [lsearch -all -inline -not -glob [split [read $file] \n] current_design*]
close $file
set file [open $work.sdc w]
puts $file [join $lines \n]
close $file
read_sdc $work.sdc

set file [open $::env(HANDOFF_PORTS) w]
dict for {port sides} [port_paths {{path} { get_property $path slack }}] {
    dict for {side slack} $sides { puts $file [format "%s %s %.3f" $port $side $slack] }
}
close $file
puts "HANDOFF model $corner [llength [get_ports *]] ports, [llength [get_pins u_block/*]] block pins"
