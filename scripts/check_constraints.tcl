# ============================================================================
# check_constraints.tcl : one mode's SDC against a netlist at SS
# ============================================================================

set libraries [split [string trim [read [open $::env(LIBRARIES)]]] \n]
if {[info exists ::env(EXTRA_LIBERTY)]} {
    lappend libraries {*}$::env(EXTRA_LIBERTY)
}
foreach library $libraries {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

read_sdc $::env(SDC)

# ---------------------------------------------------------------- setup checks
# check_setup counts an endpoint that only a set_max_delay from an
# asynchronous input reaches as unconstrained, and such an input as missing
# its input delay. Both are let pass only where a bounded path is found.
with_output_to_variable report { check_setup -verbose }
puts "=== check_setup"
puts -nonewline $report

set faults 0
set section ""
foreach line [split $report \n] {
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb what]} {
        set section $what
        if {![regexp {unconstrained endpoint|input ports? missing set_input_delay} $section]} {
            incr faults
        }
        continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    if {[string match "*unconstrained endpoint*" $section]} {
        set ends [find_timing_paths -to [get_pins $name] -path_delay max]
    } elseif {[string match "*missing set_input_delay*" $section]} {
        set readers [get_fanout -from [get_ports $name] -only_cells -levels 1]
        if {![llength [lsearch -all -inline -not [lmap cell $readers { get_full_name $cell }] ""]]} {
            puts "unread: $name"
            continue
        }
        set ends [find_timing_paths -from [get_ports $name] -path_delay max]
    } else {
        continue
    }
    if {![llength $ends] || [[lindex $ends 0] is_unconstrained]} {
        puts "unbounded: $name"
        incr faults
    }
}
puts "=== faults $faults"

# ---------------------------------------------------------------- slack by clock
# Worst setup and hold slack of the paths that each clock captures, with
# ideal clocks and no wires.
puts "=== worst slack by clock"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set slacks {}
    foreach delay {max min} {
        set paths [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1]
        lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
    }
    puts [format "%-10s setup %10s hold %10s" $name {*}$slacks]
}
