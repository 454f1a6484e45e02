set scan_en_net [$block findNet scan_en]
if {$scan_en_net eq "NULL"} {
  error "no scan_en net in the netlist"
}
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
    if {[regexp {^DFF} $master]} {
      lappend unswapped "[$inst getName] $master"
    }
    continue
  }
  set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for $master"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}
puts "scan flops: $swapped swapped"
foreach entry $unswapped {
  puts "no scan twin, left out of the chains: $entry"
}
