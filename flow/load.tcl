# ============================================================================
# load.tcl : libraries, design and constraints for one stage
# ============================================================================

# ---------------------------------------------------------------- design
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}

if {$::env(STAGE_INPUT) eq "netlist"} {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(LAYOUT_NETLIST)
  link_design $::env(LAYOUT_LEVEL)
} else {
  read_db $::env(STAGE_INPUT)
}

read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)

proc set_layers {} {
  set_routing_layers -signal $::env(LAYOUT_SIGNAL_LAYERS) -clock $::env(LAYOUT_CLOCK_LAYERS)
}
if {$::env(STAGE_INPUT) ne "netlist"} {
  set_layers
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- helpers
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Scan twin of a flop master, or "" for a cell that is no plain flop.
# DFFHQNx1_ASAP7_75t_R becomes SDFHx1_ASAP7_75t_R; the Vt suffix is kept.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_(.*)$} $master_name -> edge size suffix]} {
    return "SDF${edge}x${size}_${suffix}"
  }
  if {[regexp {^DFF([HL])Qx4_(.*)$} $master_name -> edge suffix]} {
    return "SDF${edge}x4_${suffix}"
  }
  return ""
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "master $name is not in the libraries"
  }
  return $master
}

# Partition instances by lane, found from the lane port that each drives.
proc partition_lanes {cell} {
  set lanes [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $cell} {
      continue
    }
    set net [[$inst findITerm {lane_tx_data[0]}] getNet]
    set lane ""
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        regexp {^lane(\d+)_tx_data} [$bterm getName] -> lane
      }
    }
    if {$lane eq ""} {
      error "partition [$inst getName] drives no lane<n>_tx_data port"
    }
    dict set lanes $lane $inst
  }
  return $lanes
}

# Signal ports whose net reaches anything but one buffer, leaving out the
# ports named in PLACE_PORTS_UNBUFFERED.
proc unbuffered_ports {} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    set skip 0
    foreach pattern $::env(PLACE_PORTS_UNBUFFERED) {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set iterms [$net getITerms]
    set master ""
    if {[llength $iterms] == 1} {
      set master [[[[lindex $iterms 0] getInst] getMaster] getName]
    }
    set buffered 0
    foreach pattern $::env(PLACE_PORT_BUFFERS) {
      if {[llength [$net getBTerms]] == 1 && [string match $pattern $master]} {
        set buffered 1
      }
    }
    if {!$buffered} {
      lappend ports $bterm
    }
  }
  return $ports
}

# Taps carry no logic and stay out of the netlist that equivalence reads.
proc write_stage {} {
  write_db $::env(STAGE_OUTPUT).odb
  write_def $::env(STAGE_OUTPUT).def
  write_verilog -remove_cells $::env(MACROS_TAP_CELL) $::env(STAGE_OUTPUT).v
}
