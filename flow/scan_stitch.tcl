source [file join [file dirname [info script]] load.tcl]

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that feeds it.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inputs {}
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs [[$pin getMTerm] getName] $pin
      }
    }
    if {[dict exists $inputs CLK]} {
      set net [[dict get $inputs CLK] getNet]
    } elseif {[llength $inputs] == 2} {
      set net [[lindex $inputs 1] getNet]
    } else {
      error "scan stitch: clock of [[$iterm getInst] getName] passes [[$driver getInst] getName]"
    }
  }
  return ""
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS BY CLOCK
set twins [dict values $scan_twins]
set domains [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $twins [[$inst getMaster] getName]] < 0} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock == ""} {
    error "scan stitch: no clock port reaches [$inst getName]"
  }
  dict lappend domains $clock $inst
}
set chain_clocks {}
foreach chain $scan_chains {
  lappend chain_clocks [lindex $chain 0]
}
dict for {clock insts} $domains {
  if {[lsearch -exact $chain_clocks $clock] < 0} {
    error "scan stitch: [llength $insts] flops on $clock, which has no chain"
  }
}

# ORDER BY PLACE
# Each domain is walked as a snake over horizontal bands, west to east and
# back, and cut into its chains in equal parts, so each chain holds one area.
set band [microns $scan_band]
set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set ports {}
  foreach chain $scan_chains {
    if {[lindex $chain 0] == $clock} {
      lappend ports [lrange $chain 1 2]
    }
  }
  set keyed {}
  foreach inst [dict get $domains $clock] {
    lassign [$inst getLocation] x y
    set band_index [expr {$y / $band}]
    lappend keyed [list $band_index [expr {$band_index % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  set count [llength $ports]
  set total [llength $order]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend chains [list $clock {*}[lindex $ports $index] [lrange $order $first $last]]
  }
}

# CHAIN ENDS
# A chain must not end on the first stage of a synchronizer, so such a flop
# changes place with the nearest flop before it that is not one.
proc is_sync_first_stage {inst} {
  global scan_sync_first_stages
  foreach pattern $scan_sync_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
set fixed_chains {}
foreach chain $chains {
  lassign $chain clock scan_in scan_out cells
  set last [expr {[llength $cells] - 1}]
  if {[is_sync_first_stage [lindex $cells $last]]} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      if {![is_sync_first_stage [lindex $cells $index]]} {
        set swap [lindex $cells $index]
        lset cells $index [lindex $cells $last]
        lset cells $last $swap
        break
      }
    }
  }
  if {[is_sync_first_stage [lindex $cells end]]} {
    error "scan stitch: chain $scan_out can only end on a synchronizer"
  }
  lappend fixed_chains [list $clock $scan_in $scan_out $cells]
}
set chains $fixed_chains

# STITCH
foreach chain $chains {
  lassign $chain clock scan_in scan_out cells
  set in_port [$block findBTerm $scan_in]
  set out_port [$block findBTerm $scan_out]
  if {$in_port == "NULL" || $out_port == "NULL"} {
    error "scan stitch: no port $scan_in or $scan_out"
  }
  set net [$in_port getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $scan_in]
    $in_port connect $net
  }
  foreach inst $cells {
    [$inst findITerm SCD] connect $net
    set net [net_of [$inst findITerm Q]]
  }

  # The RTL ties the scan output low, and the tie cell goes with the old net.
  set old_net [$out_port getNet]
  $out_port disconnect
  if {$old_net != "NULL" && [$old_net getBTermCount] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  $out_port connect $net
  puts "scan stitch: $scan_in -> [llength $cells] flops on $clock -> $scan_out"
}

# CHAIN ORDER
# Written as JSON for the shift simulation, one chain after the other from
# scan input to scan output.
proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set file [open $layout_dir/scan_chains.json w]
puts $file "\{\"design\": [quoted $design], \"chains\": \["
set separator ""
foreach chain $chains {
  lassign $chain clock scan_in scan_out cells
  puts $file "$separator  \{\"clock\": [quoted $clock], \"scan_in\": [quoted $scan_in], \"scan_out\": [quoted $scan_out], \"length\": [llength $cells], \"cells\": \["
  set names {}
  foreach inst $cells {
    lappend names "    [quoted [$inst getName]]"
  }
  puts $file "[join $names ",\n"]\n  \]\}"
  set separator ","
}
puts $file "\]\}"
close $file

write_verilog $layout_dir/5_stitch.v
write_stage 5_stitch
