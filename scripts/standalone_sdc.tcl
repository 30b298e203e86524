# ============================================================================
# standalone_sdc.tcl : resolved port budgets of a routed level
# ============================================================================

foreach lib $::env(STANDALONE_LIBS) {
  read_liberty $lib
}
read_db $::env(STANDALONE_DB)
read_spef $::env(STANDALONE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STANDALONE_SDC)
read_spef $::env(STANDALONE_SPEF)

# ---------------------------------------------------------------- resolved constraints
# The writer names each budget's reference pin, which the helper chose for
# this corner alone.
set resolved $::env(STANDALONE_FACTS).sdc
write_sdc -digits 6 $resolved
set channel [open $resolved]
set written [read $channel]
close $channel

set facts [open $::env(STANDALONE_FACTS) w]
puts $facts "corner $::env(STANDALONE_CORNER)"

# ---------------------------------------------------------------- reference pins
# Early and late arrival of each clock edge at every reference pin, in ps.
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $written]]
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> name
  set pin [get_pins $name]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "reference pin $name sees [llength $clocks] clocks"
  }
  puts $facts [format "reference %s %s %.6f %.6f %.6f %.6f" $name [get_name [lindex $clocks 0]] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_fall] [get_property $pin arrival_max_fall]]
}

# ---------------------------------------------------------------- ports
# The worst path of each port and check, with the clock delay at its
# capture end and the common path credit, in ps.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach direction {in out} ports [list $inputs $outputs] side {-from -to} {
  foreach port $ports {
    set name [get_full_name $port]
    puts $facts "port $name $direction"
    foreach delay {max min} {
      set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        continue
      }
      set path [lindex $paths 0]
      puts $facts [format "path %s %s %.6f %.6f %.6f" $name $delay [get_property $path slack] \
        [sta::time_sta_ui [$path target_clk_delay]] [sta::time_sta_ui [$path check_crpr]]]
    }
  }
}
close $facts
