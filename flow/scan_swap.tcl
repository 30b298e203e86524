# ============================================================================
# scan_swap.tcl : scan flops in place of plain flops
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

# ---------------------------------------------------------------- scan enable
set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_port eq "NULL"} {
  error "no port $::env(SCAN_ENABLE)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $enable_port connect $enable_net
}

# ---------------------------------------------------------------- flops
# The kit's scan flops have only QN. A flop with Q alone gets an inverter
# behind its scan twin to keep the netlist's polarity.
set inverter [find_master $::env(SCAN_INVERTER)]
array set swapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [find_master $twin] "${name}_scan"]
  foreach pin {D CLK} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  set q [$inst findITerm Q]
  if {$q eq "NULL"} {
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm QN] connect $net
    }
  } else {
    set q_net [$q getNet]
    set qn_net [odb::dbNet_create $block "${name}_qn"]
    [$scan_flop findITerm QN] connect $qn_net
    set restore [odb::dbInst_create $block $inverter "${name}_q"]
    [$restore findITerm A] connect $qn_net
    $q disconnect
    [$restore findITerm Y] connect $q_net
  }
  [$scan_flop findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped($master_name)
}
foreach master_name [lsort [array names swapped]] {
  puts [format "scan_swap: %6d %s" $swapped($master_name) $master_name]
}
if {[array size swapped] == 0} {
  error "no flop has a scan twin"
}

# ---------------------------------------------------------------- clock gates
# A gate's test enable is tied off in the netlist; in shift it must pass the
# clock, so it joins the scan enable.
set gates 0
foreach inst [$block getInsts] {
  if {![string match $::env(SCAN_CLOCK_GATE) [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  set tied 1
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match $::env(SCAN_TIE_CELLS) [[[$iterm getInst] getMaster] getName]]} {
        set tied 0
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      set tied 0
    }
  }
  if {$tied} {
    if {$net ne "NULL"} {
      $test_enable disconnect
    }
    $test_enable connect $enable_net
    incr gates
  }
}
puts "scan_swap: $gates clock gates take the scan enable"

# ties left without loads
foreach inst [$block getInsts] {
  if {![string match $::env(SCAN_TIE_CELLS) [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

write_stage
