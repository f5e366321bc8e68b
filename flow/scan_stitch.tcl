# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock gate, or clock net, that a flop's clock pin reaches back to
# through buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return [$net getName] }
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [$driver getName] }
    set net [$input getNet]
  }
}

# Position of a point along a Hilbert curve over a square grid of size
# cells (a power of two)
proc hilbert_index {x y size} {
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set die [$block getDieArea]
set grid_step 0.5
set grid_size 1
while {$grid_size * $grid_step < max([$die dx], [$die dy]) / double($dbu)} {
  set grid_size [expr {$grid_size * 2}]
}
proc curve_index {x y} {
  global grid_step grid_size
  hilbert_index [expr {int($x / $grid_step)}] [expr {int($y / $grid_step)}] $grid_size
}

# Group the scan flops by clock domain, and within it by clock root
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set clocks [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks]
    if {[llength $clocks] != 1} {
      puts "FAIL scan: [$inst getName] is reached by [llength $clocks] clocks"
      exit 1
    }
    set domain [get_name [lindex $clocks 0]]
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set root [clock_root $inst]
    dict set scan_flops $domain $root 1
    lappend root_flops($domain,$root) [list $inst $x $y [curve_index $x $y]]
  }
}

# Order a domain's flops along a Hilbert curve, one clock root's flops
# after another, roots in the order of their centres on the curve. A link
# between two roots carries the skew between their trees, which hold
# repair pads with a delay cell, so links stay under one root except where
# one root's flops end.
proc order_by_root {domain} {
  global scan_flops root_flops
  set roots {}
  foreach root [dict keys [dict get $scan_flops $domain]] {
    set flops [lsort -integer -index 3 [lsort -real -index 1 $root_flops($domain,$root)]]
    set count [llength $flops]
    set x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 2}]] / $count}]
    lappend roots [list $root [curve_index $x $y] $flops]
  }
  set order {}
  set root_count 0
  foreach root [lsort -integer -index 1 [lsort -index 0 $roots]] {
    lappend order {*}[lindex $root 2]
    incr root_count
  }
  return [list $root_count $order]
}

proc is_sync_first_stage {inst} {
  global sync_first_stages
  if {![info exists sync_first_stages]} { return 0 }
  foreach pattern $sync_first_stages {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

# Remove a net that drives nothing, with the buffers and tie cells that
# drove only it, as the constant that held a scan output before stitching
proc remove_dead_cone {net} {
  if {[llength [$net getBTerms]] > 0} { return }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} { return }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} { return }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
  }
  foreach inst $drivers { odb::dbInst_destroy $inst }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { remove_dead_cone $input }
}

# Stitch each domain's chains, west to east, onto its own ports
set port_index [expr {[info exists scan_port_offset] ? $scan_port_offset : 0}]
set chain_report {}
foreach {domain chains} $scan_domains {
  if {![dict exists $scan_flops $domain]} {
    puts "FAIL scan: no scan flop is clocked by $domain"
    exit 1
  }
  lassign [order_by_root $domain] root_count flops
  set count [llength $flops]
  if {$count > $chains * $scan_chain_limit} {
    puts "FAIL scan: $count flops of $domain need more than $chains chains of $scan_chain_limit"
    exit 1
  }
  puts "scan: $count flops of $domain under $root_count clock roots"

  # Cut the order into chains of equal length, and give the ports to the
  # chains from west to east
  set domain_chains {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    set order [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set centre [expr {[tcl::mathop::+ {*}[lmap flop $order {lindex $flop 1}]] / $length}]
    lappend domain_chains [list $centre $order]
  }
  foreach domain_chain [lsort -real -index 0 $domain_chains] {
    set order [lindex $domain_chain 1]

    # Keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![is_sync_first_stage [lindex $order $index 0]]} { break }
    }
    if {$index < 0} {
      puts "FAIL scan: chain $port_index holds only synchronizer first stages"
      exit 1
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # Wire scan_in to the first flop, each flop to the next, the last to scan_out
    set previous [[$block findBTerm "scan_in\[$port_index\]"] getNet]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_chain_[$inst getName]]
        $output connect $previous
      }
    }
    set scan_out [$block findBTerm "scan_out\[$port_index\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous

    remove_dead_cone $old_net
    lappend chain_report [list $port_index $domain [llength $order]]
    incr port_index
  }
}

# Report the chains and their balance
foreach {domain chains} $scan_domains {
  set lengths {}
  foreach entry $chain_report {
    if {[lindex $entry 1] eq $domain} { lappend lengths [lindex $entry 2] }
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  puts "scan: $domain chains of $shortest to $longest flops"
  if {$longest > $scan_chain_limit || $longest - $shortest > $scan_balance * $longest} {
    puts "FAIL scan: $domain chains break the length or balance limit"
    exit 1
  }
}

# Buffer scan_en as a tree. Each level splits its loads by location in
# halves until a group fits one buffer, and puts the buffer at its centre.
# The leaves take the flops, and the levels above take a few buffers each
# down to a single root, so that every wire of the trunk stays short and
# every flop lies the same number of levels from the port. The buffers are
# kept as built, because with the shift period's slack the repairs would
# otherwise string them into chains.
proc split_by_location {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [split_by_location [lrange $sorted $half end] $fanout]]
}

set scan_enable [$block findNet scan_en]
set loads {}
foreach iterm [$scan_enable getITerms] {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend loads [list $iterm $x $y]
}
set tree_level 0
set buffers 0
set tree_buffers {}
while {$tree_level == 0 || [llength $loads] > 1} {
  if {$tree_level == 0} {
    set buffer_master [[ord::get_db] findMaster $scan_buffer]
    set fanout $scan_enable_fanout
  } else {
    set buffer_master [[ord::get_db] findMaster $scan_trunk_buffer]
    set fanout $scan_trunk_fanout
  }
  set next_loads {}
  foreach group [split_by_location $loads $fanout] {
    set name scan_enable_buffer_${tree_level}_[llength $next_loads]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block scan_enable_${tree_level}_[llength $next_loads]]
    set x [expr ([join [lmap load $group {lindex $load 1}] +]) / [llength $group]]
    set y [expr ([join [lmap load $group {lindex $load 2}] +]) / [llength $group]]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend tree_buffers $buffer
    [$buffer findITerm Y] connect $net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $scan_enable
    lappend next_loads [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set loads $next_loads
  incr tree_level
}
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
}
puts "scan: scan_en reaches every load through $tree_level levels of $buffers buffers"
