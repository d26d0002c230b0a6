# ============================================================================
# netlist_query.tcl : find units and port registers in the flat netlist
# ============================================================================

proc is_sequential {inst} {
  return [expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" \
    || [$inst findITerm GCLK] ne "NULL"}]
}

proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

proc buffer_output {inst} {
  set inputs 0
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$inputs == 1 && [regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
    return $output
  }
  return NULL
}

# Cells grouped by the first level of their hierarchical names
proc cells_by_unit {} {
  set units {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^([^./]+)[./]} [$inst getName] -> unit]} {
      dict lappend units $unit $inst
    }
  }
  return $units
}

proc unit_of {inst} {
  regexp {^([^./]+)[./]} [$inst getName] -> unit
  return $unit
}

# Flops whose D is the port's signal, through buffers
proc input_flops {port} {
  set flops {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
      } elseif {[buffer_output $inst] ne "NULL"} {
        lappend nets [[buffer_output $inst] getNet]
      }
    }
  }
  return $flops
}

# First flops reached from the port through any logic
proc nearest_flops {port} {
  set visited {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  for {set depth 0} {$depth < 12 && [llength $nets] > 0} {incr depth} {
    set flops {}
    set next  {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $visited $inst]} {
          continue
        }
        dict set visited $inst 1
        if {[is_flop $inst]} {
          lappend flops $inst
        } elseif {![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    if {[llength $flops] > 0} {
      return $flops
    }
    set nets $next
  }
  return {}
}

# Flop that drives the port, through buffers
proc output_flop {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[is_flop $driver]} {
      return $driver
    }
    if {[buffer_output $driver] eq "NULL"} {
      return NULL
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}

# The netlist is flat and keeps the hierarchy only in the names of
# registers, clock gates and macros. A unit's logic is taken as the fan-in
# cones of its named cells, up to the next register, leaving out clock,
# reset and scan pins. A gate in the cones of two units belongs to neither.
# Returns the cells of each label.
proc label_cones {seeds} {
  set skipped {CLK RESET_B SET_B SCD SCE clk0 clk1}
  array set labels {}
  array set driver {}
  set queue {}
  dict for {label insts} $seeds {
    foreach inst $insts {
      set labels($inst) [list $label]
      lappend queue [list $inst $label]
    }
  }
  while {[llength $queue] > 0} {
    set next {}
    foreach item $queue {
      lassign $item inst label
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $skipped} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {![info exists driver($net)]} {
          set driver($net) NULL
          foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] && ![is_sequential [$pin getInst]]} {
              set driver($net) [$pin getInst]
            }
          }
        }
        set source $driver($net)
        if {$source eq "NULL"} {
          continue
        }
        if {![info exists labels($source)]} {
          set labels($source) [list $label]
          lappend next [list $source $label]
        } elseif {[llength $labels($source)] < 2 && $label ni $labels($source)} {
          lappend labels($source) $label
          lappend next [list $source $label]
        }
      }
    }
    set queue $next
  }
  set members {}
  foreach inst [array names labels] {
    if {[llength $labels($inst)] == 1 && ![[$inst getMaster] isBlock]} {
      dict lappend members [lindex $labels($inst) 0] $inst
    }
  }
  return $members
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}
