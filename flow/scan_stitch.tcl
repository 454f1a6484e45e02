proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follows a clock pin back through buffers, inverters and clock gates to its port.
proc clock_root {net} {
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return [list [$bterm getName] $inverted]
      }
      return [list "" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      if {[string match INV* $master]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [$inst getName] $inverted]
    }
  }
}

proc data_source {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc remove_dead_drivers {net} {
  global block
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [driver_of $net]
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set upstream "NULL"
    set input [$inst findITerm A]
    if {$input ne "NULL"} {
      set upstream [$input getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# FLOPS AND DOMAINS
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
    continue
  }
  lassign [clock_root [[$inst findITerm CLK] getNet]] root inverted
  if {$root eq ""} {
    error "scan flop [$inst getName] has no clock"
  }
  set falling [expr {($edge eq "L") != $inverted}]
  set domain($inst) [expr {$falling ? "$root/fall" : $root}]
  lappend flops $inst
}
set domains [lsort -unique [lmap inst $flops {set domain($inst)}]]
puts "scan flops [llength $flops] in domains: $domains"
foreach known {clk clk_reg} {
  if {[lsearch $domains $known] < 0} {
    error "no scan flop clocked by $known"
  }
}
if {[llength $domains] != 2} {
  error "scan domains other than clk and clk_reg: $domains"
}

# The register-port flops shift first, so each chain crosses from clk_reg to clk at most once.
proc domain_rank {inst} {
  global domain
  return [expr {$domain($inst) eq "clk_reg" ? 0 : 1}]
}

# Synthesis folds a synchronizer's reset into its data input, so the wrapper's first flop is
# also known by its name.
proc first_stage {inst} {
  global domain
  if {[string match {*.first_stage*} [$inst getName]]} {
    return 1
  }
  set source [data_source [[$inst findITerm D] getNet]]
  if {$source eq "" || ![info exists domain($source)]} {
    return 0
  }
  return [expr {$domain($source) ne $domain($inst)}]
}

proc x_of {inst} {
  return [lindex [$inst getLocation] 0]
}
proc y_of {inst} {
  return [lindex [$inst getLocation] 1]
}

# CHAINS BY LOCATION
# Rows of flops are cut into bands of equal count. Each chain runs east along the upper half of its
# band and back west along the lower half, so both ends lie near the scan pins on the west edge.
set by_y [lsort -command {apply {{a b} {expr {[y_of $b] - [y_of $a]}}}} $flops]
set total [llength $by_y]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
  set band [lrange $by_y $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set upper [lsort -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} [lrange $band 0 [expr {$half - 1}]]]
  set lower [lsort -command {apply {{a b} {expr {[x_of $b] - [x_of $a]}}}} [lrange $band $half end]]
  set order [lsort -command {apply {{a b} {expr {[domain_rank $a] - [domain_rank $b]}}}} [concat $upper $lower]]
  if {[first_stage [lindex $order end]]} {
    for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
      if {![first_stage [lindex $order $k]] && [domain_rank [lindex $order $k]] == 1} {
        set last [lindex $order end]
        lset order end [lindex $order $k]
        lset order $k $last
        break
      }
    }
  }
  set chain_order($chain) $order
}

# STITCH
set lockup [[ord::get_db] findMaster $lockup_master]
set stitch_report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "missing scan port of chain $chain"
  }
  set previous [$scan_in getNet]
  set previous_domain ""
  set lockups 0
  foreach inst $chain_order($chain) {
    if {$previous_domain ne "" && $previous_domain ne $domain($inst)} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      set previous $latch_net
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
    set previous_inst $inst
    set previous_domain $domain($inst)
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL"} {
    remove_dead_drivers $old
  }
  set length [llength $chain_order($chain)]
  lappend chain_lengths $length
  puts $stitch_report [format "chain %d length %d lockups %d first %s last %s" $chain $length $lockups \
    [[lindex $chain_order($chain) 0] getName] [[lindex $chain_order($chain) end] getName]]
}
close $stitch_report
puts "scan chain lengths: $chain_lengths"
