# Trial of the top's clock tree stage with copies of its large clock gates
#
# Not part of the flow. It repeats run cts-4 (runs/2026-12-22-clock-gate-copies.rst):
# run in a checkout whose build/ holds the placed top (detail_place.odb) and
# the partitions' views, since the stage writes build/pcm_top/layout:
#
#   LEVEL=pcm_top CLOCK_GATE_SINKS=144 CTS_ARGS="-max_skew 30" \
#     <place and route tool> scripts/clock_gate_copies.tcl
#
# Each clock gate that drives 2 x CLOCK_GATE_SINKS registers or more gets
# its registers split into groups of about CLOCK_GATE_SINKS, by halving the
# longer side of their bounding box at the median. Each group but the first
# gets a copy of the gate, with the same clock, enable and test enable, and
# each gate stands at its group's centre. The stage then builds the tree as
# flow/clock_tree.tcl does.

set clock_gate_sinks $::env(CLOCK_GATE_SINKS)

proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} { return [list $sinks] }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink iterm x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_sinks [lrange $sorted $half end] $size]]
}

proc copy_clock_gates {size} {
  set block [ord::get_db_block]
  set copies 0
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match {ICG*} [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} { continue }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 2 * $size} { continue }
    incr gates
    set number 0
    foreach group [split_sinks $sinks $size] {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      if {$number == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$number"]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
          [$gate findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
        set gate_net [odb::dbNet_create $block "[$net getName]_copy$number"]
        [$gate findITerm GCLK] connect $gate_net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $gate_net
        }
        incr copies
      }
      $gate setLocation [expr {round($sum_x / double([llength $group]))}] \
        [expr {round($sum_y / double([llength $group]))}]
      $gate setPlacementStatus PLACED
      incr number
    }
  }
  puts "clock tree: $gates clock gates of [expr {2 * $size}] registers or more split into [expr {$gates + $copies}] gates"
}

# Copy the gates just ahead of the tree builder, then build the tree
rename clock_tree_synthesis clock_tree_synthesis_alone
proc clock_tree_synthesis {args} {
  copy_clock_gates $::clock_gate_sinks
  detailed_placement
  clock_tree_synthesis_alone {*}$args
}
source flow/clock_tree.tcl
