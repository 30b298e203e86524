# ============================================================================
# cts.tcl : clock trees, macro clocks and post-tree setup repair
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

# ---------------------------------------------------------------- direct ports
# Ports that face a partition pin 1.1 um away get no buffer. One placed by
# an earlier repair can stand only in a channel row, and its nets then cross
# the strip east of the partition, which has too few tracks for a lane's
# worth of them. Such buffers are removed, and the nets are kept as they are.
proc direct_port_nets {} {
  set nets {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $::env(CTS_DIRECT_PORTS) {
      set pattern [string map {\[ \\\[ \] \\\]} $pattern]
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  return $nets
}

set direct_buffers {}
foreach net [direct_port_nets] {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match $::env(CTS_DIRECT_BUFFERS) [$master getName]]} {
      lappend direct_buffers [[$iterm getInst] getName]
    }
  }
}
if {[llength $direct_buffers] > 0} {
  remove_buffers {*}$direct_buffers
}
set direct_nets [lmap net [direct_port_nets] {$net getName}]
if {[llength $direct_nets] > 0} {
  set_dont_touch [get_nets $direct_nets]
}
puts "cts: [llength $direct_buffers] buffers removed, [llength $direct_nets] port nets kept"

# ---------------------------------------------------------------- clock wires
# Clock wires are estimated on M5, whose resistance is a third of the
# platform's clock value.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# ---------------------------------------------------------------- macro clocks off
# The tree builder would put the deskew macros on a tree of their own,
# clocked well ahead of the registers that write them. Their clock pins are
# taken off the net here and hung on the register tree below.
set macro_cell $::env(CTS_MACRO_CELL)
set macro_pins {}
if {$macro_cell ne ""} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_cell} {
      continue
    }
    foreach pin_name $::env(CTS_MACRO_CLOCK_PINS) {
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "macro [$inst getName] has no net on $pin_name"
      }
      lappend macro_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "cts: [llength $macro_pins] macro clock pins taken off the tree"
}

# ---------------------------------------------------------------- trees
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr $::env(CTS_NDR) \
  -no_inverters

# ---------------------------------------------------------------- macro clocks on
# Each macro joins the tree net that clocks the register driving its write
# data, or the net up to CTS_MACRO_LEVEL buffers above it, and lies above
# every clock gate, so that its clock pins and its write registers share
# one branch.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc register_driving {iterm depth} {
  set frontier [list $iterm]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach sink $frontier {
      set net [$sink getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL" && [[$inst getMaster] isSequential]} {
        return $inst
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  return ""
}

# Nets from the register's clock pin up to the root. A clock gate on the way
# drops the nets below it, which carry the gated clock.
proc branch_nets {register} {
  set chain {}
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      lappend chain $net
      break
    }
    set inst [$driver getInst]
    if {[string match $::env(SCAN_CLOCK_GATE) [[$inst getMaster] getName]]} {
      set chain {}
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    lappend chain $net
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $chain
}

set joined 0
set macro_joins {}
foreach inst [$block getInsts] {
  if {$macro_cell eq "" || [[$inst getMaster] getName] ne $macro_cell} {
    continue
  }
  set register [register_driving [$inst findITerm $::env(CTS_MACRO_DATA_PIN)] $::env(CTS_MACRO_TRACE_DEPTH)]
  if {$register eq ""} {
    error "macro [$inst getName]: no register within $::env(CTS_MACRO_TRACE_DEPTH) cells of $::env(CTS_MACRO_DATA_PIN)"
  }
  set chain [branch_nets $register]
  if {[llength $chain] == 0} {
    error "macro [$inst getName]: [$register getName] has no ungated clock branch"
  }
  set level [expr {min($::env(CTS_MACRO_LEVEL), [llength $chain] - 1)}]
  set leaf [lindex $chain $level]
  foreach pin_name $::env(CTS_MACRO_CLOCK_PINS) {
    [$inst findITerm $pin_name] connect $leaf
  }
  incr joined
  puts "cts: [$inst getName] on [$leaf getName] with [$register getName]"
  lappend macro_joins [list $inst $leaf]
}

# Each macro's two clock pins load 50 fF, several times a leaf buffer's
# input, and hung straight on the branch they made it the latest of the
# tree (run K: 384.6 ps at SS against a mean of 315.4 ps on placement
# estimates). Each macro gets a buffer of its own, placed at its clock pins,
# so that the branch sees one buffer input and the macro is clocked one
# buffer below the branch, about where the leaf registers are.
set macro_buffers 0
foreach entry $macro_joins {
  lassign $entry inst leaf
  set loads {}
  set xs {}
  set ys {}
  foreach pin_name $::env(CTS_MACRO_CLOCK_PINS) {
    set iterm [$inst findITerm $pin_name]
    lappend loads [get_pins [$inst getName]/$pin_name]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "macro [$inst getName] pin $pin_name has no shape"
    }
    lappend xs $x
    lappend ys $y
  }
  set x [microns [expr {[tcl::mathfunc::min {*}$xs] - [dbu $::env(CTS_MACRO_BUFFER_OFFSET)]}]]
  set y [microns [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
  set buffer [insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) -load_pins $loads \
                -location [list $x $y] -buffer_name macro_clkbuf -net_name macro_clknet]
  set buffer_inst [sta::sta_to_db_inst $buffer]
  foreach iterm [$buffer_inst getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setSigType CLOCK
    }
  }
  incr macro_buffers
}
puts "cts: $macro_buffers macro clock buffers inserted"
if {$macro_buffers != $joined} {
  error "$joined macros joined the tree but $macro_buffers got a clock buffer"
}
foreach entry $macro_pins {
  if {[[lindex $entry 0] getNet] eq "NULL"} {
    error "macro clock pin [[[lindex $entry 0] getInst] getName] left off the tree"
  }
}

# ---------------------------------------------------------------- branches the routes move
# The tree is balanced on estimated wires. Routed, some branches come out
# early by an amount that the layout's runs measured, and those get delay
# here: a cell behind the output of every clock gate, and cells in front of
# named partition clock pins.
proc mark_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setSigType CLOCK
    }
  }
}

set gated_delays 0
if {$::env(CTS_GATED_DELAY_CELL) ne ""} {
  foreach inst [$block getInsts] {
    if {![string match $::env(SCAN_CLOCK_GATE) [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm $::env(CTS_GATE_OUTPUT)] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set cell [insert_buffer -buffer_cell $::env(CTS_GATED_DELAY_CELL) -net [sta::db_net_to_sta $net] \
                -buffer_name gated_clk_delay -net_name gated_clk_delay]
    mark_clock_net [sta::sta_to_db_inst $cell]
    incr gated_delays
  }
}
puts "cts: $gated_delays clock gate outputs delayed"

set partition_delays 0
foreach inst [$block getInsts] {
  if {$::env(FLOORPLAN_STACK_CELL) eq "" || [[$inst getMaster] getName] ne $::env(FLOORPLAN_STACK_CELL)} {
    continue
  }
  foreach pin_name $::env(CTS_PARTITION_DELAY_PINS) {
    foreach cell_name $::env(CTS_PARTITION_DELAY_CELLS) {
      set cell [insert_buffer -buffer_cell $cell_name -load_pins [get_pins [$inst getName]/$pin_name] \
                  -buffer_name partition_clk_delay -net_name partition_clk_delay]
      mark_clock_net [sta::sta_to_db_inst $cell]
      incr partition_delays
    }
  }
}
puts "cts: $partition_delays cells in front of partition clock pins"

# ---------------------------------------------------------------- constraints after the tree
# Port budgets follow the tree's mean arrival, so the constraints are read
# again now that the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- partition clock pins aligned for shift
# In shift mode the test clock enters on every clock pin, and each
# partition's own constraints take its clock pins to see it within 20 ps.
# Cells go in front of partition clock pins in the steps that the settings
# list, each measured on estimated wires of legal cells.
proc pin_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# A new cell stands in the channel beside the partition, below it where
# there is one, east to west from the pin's end, so that every partition's
# cells sit alike.
proc place_in_channel {cell pin index} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  set core [$::block getCoreArea]
  set channel [dbu $::env(FLOORPLAN_CHANNEL)]
  if {[$box yMin] - [$core yMin] > $channel / 2} {
    set y [expr {[$box yMin] - $channel / 2}]
  } else {
    set y [expr {[$box yMax] + $channel / 2}]
  }
  set x [expr {[[$iterm getBBox] xMin] - [dbu 1.0] * ($index + 1)}]
  set inst [sta::sta_to_db_inst $cell]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Adds one cell in front of each pin at a time while the mean gap to the
# targets is more than half a cell's delay, first as set and then as seen.
proc grow {pins targets} {
  set step $::env(CTS_PARTITION_ALIGN_STEP)
  set cells 0
  set gap [mean [lmap pin $pins target $targets {expr {$target - [pin_arrival $pin]}}]]
  while {$gap > $step / 2.0 && $cells < $::env(CTS_PARTITION_ALIGN_MAX)} {
    foreach pin $pins {
      set cell [insert_buffer -buffer_cell $::env(CTS_PARTITION_ALIGN_CELL) -load_pins $pin \
                  -buffer_name partition_clk_align -net_name partition_clk_align]
      mark_clock_net [sta::sta_to_db_inst $cell]
      place_in_channel $cell $pin $cells
    }
    detailed_placement
    estimate_parasitics -placement
    set later [mean [lmap pin $pins target $targets {expr {$target - [pin_arrival $pin]}}]]
    set step [expr {$gap - $later}]
    set gap $later
    incr cells
  }
  return $cells
}

# Gives the cell that drives a pin the size, of those set, that brings the
# pin's arrival closest to the target.
proc trim {pin target} {
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match partition_clk_align* [[$driver getInst] getName]]} {
    error "[get_full_name $pin] is driven by no alignment cell"
  }
  set inst [sta::db_to_sta_inst [$driver getInst]]
  set best ""
  set best_error 0.0
  foreach master $::env(CTS_PARTITION_ALIGN_TRIM_CELLS) {
    replace_cell $inst $master
    detailed_placement
    estimate_parasitics -placement
    set error [expr {abs([pin_arrival $pin] - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  replace_cell $inst $best
  detailed_placement
  estimate_parasitics -placement
  return $best
}

set partitions {}
foreach inst [$block getInsts] {
  if {$::env(FLOORPLAN_STACK_CELL) ne "" && [[$inst getMaster] getName] eq $::env(FLOORPLAN_STACK_CELL)} {
    lappend partitions [$inst getName]
  }
}

proc report_pin {name pin_name cells target} {
  puts [format "cts: %s/%s %d cells, %.1f ps against %.1f ps" $name $pin_name $cells \
    [pin_arrival [get_pins $name/$pin_name]] $target]
}

# Each step names its kind and pin: equal brings the pin of every partition
# to the latest of them, balanced gives every partition the same cells until
# the pins' mean arrival is the lag after the reference pins' mean, each
# brings every partition's pin to the lag after its own reference pin, and
# trim sizes the last cell in front of every partition's pin for the pins'
# mean arrival.
set reference $::env(CTS_PARTITION_ALIGN_TO)
foreach step $::env(CTS_PARTITION_ALIGN_STEPS) {
  lassign $step kind pin_name lag
  if {[llength $partitions] == 0} {
    break
  }
  switch $kind {
    equal {
      set latest [tcl::mathfunc::max {*}[lmap name $partitions {pin_arrival [get_pins $name/$pin_name]}]]
      foreach name $partitions {
        report_pin $name $pin_name [grow [list [get_pins $name/$pin_name]] [list $latest]] $latest
      }
    }
    balanced {
      set pins [lmap name $partitions {get_pins $name/$pin_name}]
      set targets [lmap name $partitions {expr {[pin_arrival [get_pins $name/$reference]] + $lag}}]
      set cells [grow $pins $targets]
      foreach name $partitions target $targets {
        report_pin $name $pin_name $cells $target
      }
    }
    each {
      foreach name $partitions {
        set target [expr {[pin_arrival [get_pins $name/$reference]] + $lag}]
        report_pin $name $pin_name [grow [list [get_pins $name/$pin_name]] [list $target]] $target
      }
    }
    trim {
      set target [mean [lmap name $partitions {pin_arrival [get_pins $name/$pin_name]}]]
      foreach name $partitions {
        set cell [trim [get_pins $name/$pin_name] $target]
        puts [format "cts: %s/%s driven by %s, %.1f ps against %.1f ps" $name $pin_name $cell \
          [pin_arrival [get_pins $name/$pin_name]] $target]
      }
    }
    default {
      error "alignment step $step is of no known kind"
    }
  }
}

# ---------------------------------------------------------------- repair
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_cts -out_file $::env(LAYOUT_DIR)/reports/cts.rpt
source $::env(FLOW_DIR)/reports.tcl

write_stage
