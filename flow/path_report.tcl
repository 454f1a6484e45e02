# RTL FILES BY INSTANCE PATH
set design [read [open $::env(DESIGN_JSON)]]
set project_dir [file dirname [file normalize $::env(DESIGN_JSON)]]
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list]} {
  error "no file list in $::env(DESIGN_JSON)"
}
set module_files {}
set sources {}
foreach {all rtl} [regexp -all -inline {"([^"]+)"} $file_list] {
  if {![file readable $project_dir/$rtl]} {
    puts "WARNING: $rtl is missing, so paths through it name its parent's file"
    continue
  }
  set text [regsub -all {//[^\n]*} [read [open $project_dir/$rtl]] ""]
  set text [regsub -all {/\*.*?\*/} $text ""]
  foreach {all name} [regexp -all -inline {\mmodule\s+(\w+)} $text] {
    dict set module_files $name $rtl
  }
  lappend sources $text
}
set children {}
foreach text $sources {
  foreach body [lrange [regexp -all -inline -indices {\mmodule\s+\w+} $text] 0 end] {
    lassign $body start
    set end [string first endmodule $text $start]
    set module_text [string range $text $start $end]
    regexp {module\s+(\w+)} $module_text -> parent
    foreach {all type name} [regexp -all -inline {\m(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(} $module_text] {
      if {[dict exists $module_files $type]} {
        dict set children $parent $name $type
      }
    }
  }
}

proc rtl_file {name} {
  global module_files children
  set module driftwood_sic
  foreach part [split [string map {\\ {}} $name] .] {
    regsub {/[^/]*$} $part "" part
    if {[dict exists $children $module $part]} {
      set module [dict get $children $module $part]
    } elseif {![regexp {^\w+\[\d+\]$} $part]} {
      break
    }
  }
  return [dict get $module_files $module]
}

# WORST PATHS
set report [open $layout_dir/worst_paths.txt w]
puts $report [format "%8s %6s %6s  %-22s %-22s  %s -> %s" slack cells bufs "start file" "end file" start end]
set paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set paths [lrange [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0 19]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set cells 0
  set buffers 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    incr cells
    if {[string match BUF* [get_property [get_property $cell liberty_cell] name]]} {
      incr buffers
    }
  }
  set start_file [expr {[get_cells -quiet -of_objects [get_property $path startpoint]] eq "" ? "port" : [rtl_file $start]}]
  set end_file [expr {[get_cells -quiet -of_objects [get_property $path endpoint]] eq "" ? "port" : [rtl_file $end]}]
  puts $report [format "%8.1f %6d %6d  %-22s %-22s  %s -> %s" [get_property $path slack] $cells $buffers \
    $start_file $end_file $start $end]
}
close $report

# CLONED REGISTERS
if {[file exists $report_dir/clone_list.tcl]} {
  source $report_dir/clone_list.tcl
  set report [open $layout_dir/clone_report.txt w]
  puts $report [format "%-44s %-18s %9s %9s %9s  %s" register "file" before cloned placed "copies (lane:loads), kept group first"]
  foreach entry $clone_list {
    lassign $entry name kept before after copies
    set worst 1e9
    foreach copy_name [concat [list $name] [lmap {copy lane loads} $copies {set copy}]] {
      set cell [get_cells -quiet $copy_name]
      foreach pin [get_pins -quiet -of_objects $cell -filter "name==QN || name==D"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
          set worst $slack
        }
      }
    }
    set groups [list $kept]
    foreach {copy lane loads} $copies {
      lappend groups "lane$lane:$loads"
    }
    puts $report [format "%-44s %-18s %9.1f %9.1f %9.1f  %s" [string map {\\ {}} $name] [rtl_file $name] \
      $before $after $worst [join $groups " "]]
  }
  close $report
}
