# Scan flop replacement and chain stitching on the database

# Swaps every plain flop for its scan twin under the same name. ASAP7's SDFHx* has only QN, with the
# same polarity as DFFHQNx*, so the function is kept and each chain inverts at every stage. No scan flop
# has an asynchronous reset, so the reset synchronizer flops (DFFASRHQNx1) are never swapped and stay
# off the chains. SI loops back from the flop's own QN until the chains are stitched after global
# placement.
proc scan_replace {} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $::scan(enable)] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $::scan(flop_pairs) $plain]} continue
    set master [[ord::get_db] findMaster [dict get $::scan(flop_pairs) $plain]]
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block "${name}_qn"]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {term net} $nets {
      [$flop findITerm $term] connect $net
    }
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  puts "scan_replace: $swapped flops swapped to scan flops"
  return $swapped
}

# The clock port that a flop's clock pin traces back to, through clock gates and buffers
proc scan_clock_root {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    return ""
  }
  set net [$clock getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set term [$cell findITerm $input]
    if {$term eq "NULL"} break
    set net [$term getNet]
  }
  return ""
}

# Whether a clock gate stands between a flop and its clock port
proc scan_gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# The instance that drives a net, skipping buffers; empty for a port or a constant
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      return $cell
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# A synchronizer's first stage: a scan flop whose data comes straight from a flop of another domain
proc scan_first_stage {inst clock} {
  set source [scan_source [[$inst findITerm D] getNet]]
  if {$source eq "" || ![string match SDFH* [[$source getMaster] getName]]} {
    return 0
  }
  return [expr {[scan_clock_root $source] ne $clock}]
}

# Removes a net that drives nothing, with the buffers and ties that fed only it
proc scan_prune {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0} return
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![string match BUF* $master] && ![string match TIE* $master]} return
    set input [$cell findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Orders flops by location: cut into columns of equal count by x, each column up its left half and
# down its right half, so that every chain starts and ends at the south edge near the scan pins.
proc scan_columns {flops count} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set columns {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set column [lrange $located $first $last]
    set half [expr {[llength $column] / 2}]
    set up [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $column $half end]]
    set order {}
    foreach entry [concat $up $down] {
      lappend order [lindex $entry 0]
    }
    lappend columns $order
  }
  return $columns
}

# Stitches the chains of each clock domain by location and writes the chain list
proc scan_stitch {report} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend domains [scan_clock_root $inst] $inst
  }

  set file [open $report w]
  puts $file "# chain domain length first last"
  set chain 0
  foreach {clock count} $::scan(chains) {
    if {![dict exists $domains $clock]} {
      error "scan_stitch: no scan flop is clocked from $clock"
    }
    set flops [dict get $domains $clock]
    dict unset domains $clock
    foreach order [scan_columns $flops $count] {
      # The flops next to the scan ports are port registers, so no clock gate may stand ahead of
      # either, and a chain must not end on a synchronizer's first stage: the nearest flop that
      # qualifies goes first and last
      for {set index 0} {$index < [llength $order]} {incr index} {
        if {![scan_gated [lindex $order $index]]} break
      }
      if {$index == [llength $order]} {
        error "scan_stitch: chain $chain holds only gated flops"
      }
      set order [concat [list [lindex $order $index]] [lreplace $order $index $index]]
      for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
        set inst [lindex $order $index]
        if {![scan_first_stage $inst $clock] && ![scan_gated $inst]} break
      }
      if {$index == 0} {
        error "scan_stitch: chain $chain has no ungated flop to end on"
      }
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

      set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $net
      }
      foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
      }

      set port [$block findBTerm "scan_out\[$chain\]"]
      set old [$port getNet]
      $port disconnect
      scan_prune $old
      $port connect $net

      puts $file [format "%d %s %d %s %s" $chain $clock [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
      incr chain
    }
  }
  close $file
  if {[dict size $domains]} {
    error "scan_stitch: scan flops on clocks outside the plan: [dict keys $domains]"
  }
  puts "scan_stitch: $chain chains"
}
