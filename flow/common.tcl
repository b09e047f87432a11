# ==============================================================================
#  common.tcl                      libraries and stage databases of the layout
# ==============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

source flow/settings.tcl

set_thread_count $thread_count
file mkdir $result_dir

# ------------------------------------------------------------------------------
#  Libraries
# ------------------------------------------------------------------------------
proc read_libraries {} {
  read_lefs
  read_timing_libraries
}

proc lef_files {} {
  global tech_lef cell_lef sram_dir sram_masters
  set files [list $tech_lef $cell_lef]
  foreach master $sram_masters {
    lappend files $sram_dir/lef/$master.lef
  }
  return $files
}

proc read_lefs {} {
  foreach file [lef_files] {
    read_lef $file
  }
}

# Standard cells come first, since the first Liberty file sets the units.
proc read_timing_libraries {} {
  global cell_liberty sram_dir sram_masters sram_corner
  read_liberty $cell_liberty
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_${sram_corner}.lib
  }
}

# ------------------------------------------------------------------------------
#  Stage databases
# ------------------------------------------------------------------------------
proc open_stage {stage} {
  global result_dir
  set path $result_dir/$stage.odb
  if {![file exists $path]} {
    error "no database of stage $stage at $path"
  }
  read_db $path
  read_timing_libraries
}

proc save_stage {stage} {
  global result_dir
  write_db $result_dir/$stage.odb
  write_def $result_dir/$stage.def
}

# ------------------------------------------------------------------------------
#  Queries
# ------------------------------------------------------------------------------
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc box_of {master pattern} {
  return [[pick [instances_of $master] $pattern] getBBox]
}

# Pin stretches follow the placed macros: upper is the chain 0 band, centre
# the central channel, lower the chain 1 band, gap the space between the
# chain 1 LUTs (all in um).
proc pin_stretches {} {
  global lut_master delay_master
  set lut0     [box_of $lut_master   *u_chain0*u_lut_even*]
  set lut1     [box_of $lut_master   *u_chain1*u_lut_even*]
  set lut1_odd [box_of $lut_master   *u_chain1*u_lut_odd*]
  set delay0   [box_of $delay_master *u_chain0*u_delay_ram*]
  set delay1   [box_of $delay_master *u_chain1*u_delay_ram*]
  return [dict create \
    upper  [list [um [$delay0 yMax]] [um [$lut0 yMin]]] \
    centre [list [um [$delay1 yMax]] [um [$delay0 yMin]]] \
    lower  [list [um [$lut1 yMax]]   [um [$delay1 yMin]]] \
    gap    [list [um [$lut1 xMax]]   [um [$lut1_odd xMin]]]]
}

proc pick {insts pattern} {
  set found {}
  foreach inst $insts {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# ------------------------------------------------------------------------------
#  Netlist tracing
# ------------------------------------------------------------------------------
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# A register's domain is the block port that its clock pin traces back to,
# through buffers, inverters and the clock input of each clock gate.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[$inst findITerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Through buffers and inverters to the cell that really drives a net.
proc source_of {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inputs [signal_inputs [$driver getInst]]
    if {[llength $inputs] != 1} {
      return $driver
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

proc from_port {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inputs [signal_inputs [$driver getInst]]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

proc scan_flops {} {
  global scan_flop_pattern
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc clock_domain {flop} {
  global clock_domain_of
  if {![info exists clock_domain_of($flop)]} {
    set clock_domain_of($flop) [clock_root [$flop findITerm CLK]]
  }
  return $clock_domain_of($flop)
}

# A chain must not end on a synchronizer's first stage: a flop whose data
# comes from a register of another domain or straight from a block port, or a
# reset synchronizer's first stage (constant data, reset from a block port). A
# flop that drives a block port does not end a chain either, so the scan output
# keeps its own buffer.
proc may_end_chain {flop} {
  global scan_flop_pattern
  if {[from_port [[$flop findITerm D] getNet]]} {
    return 0
  }
  set source [source_of [[$flop findITerm D] getNet]]
  if {$source ne "NULL"} {
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $scan_flop_pattern $master] && [clock_domain $inst] ne [clock_domain $flop]} {
      return 0
    }
    if {$master in {sg13g2_tiehi sg13g2_tielo} && [from_port [[$flop findITerm RESET_B] getNet]]} {
      return 0
    }
  }
  set q [[$flop findITerm Q] getNet]
  if {$q ne "NULL" && [llength [$q getBTerms]] > 0} {
    return 0
  }
  return 1
}

# The registers behind an SRAM's outputs are those that each output reaches
# through the fewest gates, at most dout_levels; buffers do not count.
proc output_registers {macro {pin ""}} {
  global scan_flop_pattern dout_levels
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"
        || ($pin ne "" && [[$iterm getMTerm] getName] ne $pin)} {
      continue
    }
    set nets [list [$iterm getNet]]
    set found {}
    for {set level 0} {$level <= $dout_levels && $found eq "" && $nets ne ""} {incr level} {
      set next {}
      while {$nets ne ""} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set inst [$load getInst]
          set master [$inst getMaster]
          if {[regexp $scan_flop_pattern [$master getName]]} {
            if {[[$load getMTerm] getName] eq "D"} {
              lappend found $inst
            }
            continue
          }
          if {[$master isBlock]} {
            continue
          }
          foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
              continue
            }
            if {[regexp {^sg13g2_buf_[0-9]+$} [$master getName]]} {
              lappend nets [$output getNet]
            } else {
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets $next
    }
    foreach inst $found {
      if {$inst ni $registers} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# ------------------------------------------------------------------------------
#  Timing set-up
# ------------------------------------------------------------------------------
proc read_constraints {} {
  global sdc_file signal_layers clock_layers layer_rc signal_rc_layers clock_rc_layers
  set ::clock_tree_built 0
  foreach file $sdc_file { read_sdc $file }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -layers $signal_rc_layers
  set_wire_rc -clock -layers $clock_rc_layers
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
