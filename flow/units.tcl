proc unit_of_name {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(g_lane\[[0-9]+\])\.} $name -> lane]} {
    return $lane
  }
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

proc lane_of_unit {unit} {
  if {[regexp {^g_lane\[([0-9]+)\]$} $unit -> index]} {
    return $index
  }
  return -1
}

# Synthesis names only registers, macros and clock gates after their RTL path. Every other
# cell takes the unit of the nearest named cell that it feeds, found backwards from the named ones.
proc assign_units {block} {
  global cell_unit
  array unset cell_unit
  set frontier {}
  foreach inst [$block getInsts] {
    set unit [unit_of_name [$inst getName]]
    if {$unit ne ""} {
      set cell_unit([$inst getName]) $unit
      lappend frontier $inst
    }
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      set unit $cell_unit([$inst getName])
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          if {![info exists cell_unit([$source getName])]} {
            set cell_unit([$source getName]) $unit
            lappend next $source
          }
        }
      }
    }
    set frontier $next
  }
}

proc inst_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
