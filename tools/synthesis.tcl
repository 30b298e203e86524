# ============================================================================
# synthesis.tcl : gatesyn synthesis of one level at the slow corner
# ============================================================================

lassign $argv top out_dir sdc threads
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

set_thread_count $threads

# ---------------------------------------------------------------- libraries
# LVT is read first, so it sets the units and gives the flops and the clock
# gate. SLVT is offered for late paths only, at a leakage price that keeps
# its share of cells under the specification's limit.
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach flavour {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libraries [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
    }
}
lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib
foreach library $libraries {
    read_liberty $library
}

# Later steps time and prove the netlist with the same files.
set listing [open $out_dir/libraries.txt w]
puts $listing [join $libraries \n]
close $listing

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach suffix {L R SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeregfile_128x64.lef

# ---------------------------------------------------------------- cells
# Weak cells, as in the platform, and every cell that layout adds itself:
# scan flops, delay cells, latches and the strong clock gates. DFFHQx4 and
# the flops with asynchronous controls have no scan twin.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DHL* DLL* ICG*
    DFFHQx4* DFFLQx4* DFFASRHQN*
}
unset_dont_use ICGx1_ASAP7_75t_L

# ---------------------------------------------------------------- design
# The partition is built and signed off on its own, so the top keeps it as
# an instance.
if {$top eq "gaillardia_pcs"} {
    read_rtl -top $top -blackbox pcs_lane {*}$rtl_files
} else {
    read_rtl -top $top {*}$rtl_files
}

# Registers keep the names and values of the RTL, so that sign-off's rtl
# check and the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

read_sdc -read_dir /opt/signoff $sdc

# ---------------------------------------------------------------- build
# Synthesis spends every spare picosecond on area, so it builds to a late
# derate 5% beyond the SDC's, which layout then keeps as margin. At this size
# the margin cost no area.
set_layout_estimate -figures {derate 0.05}
synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/netlist.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv

# ---------------------------------------------------------------- reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 4 > $out_dir/checks.rpt

# Cells by threshold voltage flavour, with buffers and ties counted apart as
# sign-off's size check does.
array set flavour_count {L 0 R 0 SL 0}
set total 0
set logic 0
set area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    incr total
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} {
        set area [expr {$area + $cell_area}]
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
        incr flavour_count($suffix)
    }
    if {![get_property $cell is_buffer] && ![string match TIE* $name]} {
        incr logic
    }
}
set summary [open $out_dir/summary.txt w]
puts $summary [format "%-14s %10d" cells $total]
puts $summary [format "%-14s %10d" logic_cells $logic]
puts $summary [format "%-14s %10.1f" area_um2 $area]
foreach suffix {L R SL} {
    puts $summary [format "%-14s %10d %6.1f%%" "cells_$suffix" $flavour_count($suffix) [expr {100.0 * $flavour_count($suffix) / max($total, 1)}]]
}
close $summary
