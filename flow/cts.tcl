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

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_cts -out_file $::env(LAYOUT_DIR)/reports/cts.rpt
source $::env(FLOW_DIR)/reports.tcl

write_stage
