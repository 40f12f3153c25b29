# Scan chains reordered by clock leaf, once the clock tree stands.
#
# The chains are stitched by location before the tree exists, so about a
# third of their hops joined flops on different leaves of the tree. A hop
# from QN straight to SI has only the flop's clock to output against the
# SI pin's hold, and across leaves it also carries their skew and the OCV of
# the branches below their common buffer, which took one hold buffer on
# about a thousand hops in each level. Within a leaf the two clock paths
# are common up to the leaf net, so the timer removes their pessimism.
#
# Each run of flops joined QN to SI is reordered so that the flops of one
# leaf net follow each other: leaves in the order of their members' mean
# place in the run, flops within a leaf in their old order. The first and
# last flops of a run stay, so the run's entry and exit keep their nets,
# and every chain keeps its flops, its length and its polarity.
#
# reorder_scan_by_leaf returns {runs hops cross_leaf_before cross_leaf_after}.

proc scan_si_load {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc scan_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc cross_leaf_hops {run} {
  set count 0
  for {set i 1} {$i < [llength $run]} {incr i} {
    if {[scan_leaf [lindex $run $i]] ne [scan_leaf [lindex $run [expr {$i - 1}]]]} {
      incr count
    }
  }
  return $count
}

proc reorder_scan_by_leaf {} {
  set block [ord::get_db_block]

  # runs: a flop starts one when its SI net is not driven by a scan flop's QN
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set runs {}
  foreach flop $flops {
    set si_net [[$flop findITerm SI] getNet]
    if {$si_net eq "NULL"} {
      continue
    }
    set from_flop 0
    foreach iterm [$si_net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN" &&
          [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set from_flop 1
      }
    }
    if {$from_flop} {
      continue
    }
    set run [list $flop]
    set seen [dict create $flop 1]
    while {1} {
      set next [scan_si_load [[[lindex $run end] findITerm QN] getNet]]
      if {$next eq "" || [dict exists $seen $next]} {
        break
      }
      dict set seen $next 1
      lappend run $next
    }
    lappend runs $run
  }

  set hops 0
  set before 0
  set after 0
  foreach run $runs {
    set length [llength $run]
    incr hops [expr {$length - 1}]
    incr before [cross_leaf_hops $run]
    if {$length < 4} {
      incr after [cross_leaf_hops $run]
      continue
    }
    # the inner flops by leaf
    set inner [lrange $run 1 end-1]
    set members [dict create]
    set index 0
    foreach flop $inner {
      dict lappend members [scan_leaf $flop] [list $index $flop]
      incr index
    }
    set leaves {}
    dict for {leaf list} $members {
      set sum 0
      foreach member $list {
        incr sum [lindex $member 0]
      }
      lappend leaves [list [expr {double($sum) / [llength $list]}] $leaf]
    }
    set order [list [lindex $run 0]]
    foreach entry [lsort -real -index 0 $leaves] {
      foreach member [dict get $members [lindex $entry 1]] {
        lappend order [lindex $member 1]
      }
    }
    lappend order [lindex $run end]
    if {[llength $order] != $length} {
      error "reorder.tcl: a run of $length flops came out as [llength $order]"
    }
    # restitch: each SI from the QN of the flop before it
    for {set i 1} {$i < $length} {incr i} {
      [[lindex $order $i] findITerm SI] disconnect
    }
    for {set i 1} {$i < $length} {incr i} {
      set qn_net [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
      [[lindex $order $i] findITerm SI] connect $qn_net
    }
    incr after [cross_leaf_hops $order]
  }
  return [list [llength $runs] $hops $before $after]
}
