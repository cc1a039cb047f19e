source [file join [file dirname [info script]] load.tcl]

# SCAN ENABLE NET
set enable_port [$block findBTerm $scan_enable]
if {$enable_port == "NULL"} {
  error "scan swap: no port $scan_enable"
}
set enable_net [$enable_port getNet]
if {$enable_net == "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable]
  $enable_port connect $enable_net
}

# FLOPS TO SCAN TWINS
# The instance keeps its name, place, placement group and nets. SCD stays
# open until the chains are stitched after global placement.
set swapped [dict create]
foreach inst [$block getInsts] {
  set flop [[$inst getMaster] getName]
  if {![dict exists $scan_twins $flop]} {
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_twins $flop]]
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  if {$group != "NULL"} {
    $group addInst $inst
  }
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $enable_net
  dict incr swapped "$flop [$twin getName]"
}
dict for {pair count} $swapped {
  puts "scan swap: $count x [join $pair { -> }]"
}

# CLOCK GATES OPEN IN TEST
# Synthesis ties the test enable of the gates that it infers low, so every
# gate is opened here by test_mode, as in the wrapper's own gates.
set gate_master sg13g2_slgcp_1
set test_port [$block findBTerm test_mode]
if {$test_port == "NULL" || [$test_port getNet] == "NULL"} {
  error "scan swap: no net on port test_mode"
}
set test_net [$test_port getNet]
set opened 0
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $gate_master} {
    continue
  }
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  if {$net == $test_net} {
    continue
  }
  if {$net != "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        lappend ties [$driver getInst]
      }
    }
    $pin disconnect
  }
  $pin connect $test_net
  incr opened
}
foreach tie [lsort -unique $ties] {
  set loads 0
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$loads == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $tie
  }
}
puts "scan swap: $opened clock gates opened by test_mode"

# FLOPS LEFT WITHOUT SCAN
set missed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master] || [regexp {^sg13g2_dl[lh]} $master]} {
    puts "scan swap: [$inst getName] ($master) has no scan twin"
    incr missed
  }
}
if {$missed > 0} {
  error "scan swap: $missed sequential cells without a scan twin"
}

write_stage 2_scan_swap
