source [file join [file dirname [info script]] load.tcl]

# CONSTANT NETS
# Synthesis leaves one tie cell for each constant, so the tie-high that holds
# the clears of every register without a reset drives thousands of pins
# across the level, and global placement and repair then build a tree of
# buffers on it. A buffer on a constant net serves no function. Before
# global placement, each tie net with more loads than the fan-out limit is
# split here into nets of at most TIE_FANOUT loads, each with a tie cell of
# its own. The loads are taken in the order of their instance names, so that
# each group holds bits of one word, which placement keeps together; the
# placer then puts each tie cell among its loads.
proc split_tie_nets {block tie_fanout} {
  set split_nets 0
  set new_ties 0
  set ties {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend ties $inst
    }
  }
  foreach inst $ties {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set loads {}
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          lappend loads [list "[[$load getInst] getName]/[[$load getMTerm] getName]" $load]
        }
      }
      if {[llength $loads] <= $tie_fanout} {
        continue
      }
      set loads [lsort -dictionary -index 0 $loads]
      set pin [[$iterm getMTerm] getName]
      # The first group stays on the old tie cell.
      for {set start $tie_fanout} {$start < [llength $loads]} {incr start $tie_fanout} {
        set name "tie_split_${new_ties}"
        set tie [odb::dbInst_create $block $master $name]
        set tie_net [odb::dbNet_create $block "${name}_net"]
        [$tie findITerm $pin] connect $tie_net
        set groups {}
        foreach load [lrange $loads $start [expr {$start + $tie_fanout - 1}]] {
          set load_iterm [lindex $load 1]
          $load_iterm disconnect
          $load_iterm connect $tie_net
          lappend groups [[$load_iterm getInst] getGroup]
        }
        # A tie cell whose loads all stand in one placement region joins it.
        set groups [lsort -unique $groups]
        if {[llength $groups] == 1 && [lindex $groups 0] != "NULL"} {
          [lindex $groups 0] addInst $tie
        }
        incr new_ties
      }
      incr split_nets
    }
  }
  puts "ties: $split_nets constant nets split, $new_ties tie cells added"
}

split_tie_nets $block $::env(TIE_FANOUT)
write_stage 3_ties
