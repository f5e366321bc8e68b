# Flat timing across the levels

# Each mode and corner is timed in a session of its own, because a second
# SDC would add to the first. Without FLAT_MODE this session starts one
# for each and reads their results.
set modes {func scan_shift}
set corners {SS FF}
set partitions {pcm_slice {u_slice0 u_slice1 u_slice2 u_slice3} pcm_missbuf {u_missbuf}}
set levels [concat pcm_top [dict keys $partitions]]
set signoff_dir build/signoff
if {[info exists ::env(FLAT_SIGNOFF_DIR)]} { set signoff_dir $::env(FLAT_SIGNOFF_DIR) }
set netlist_source signoff
if {[info exists ::env(FLAT_SOURCE)]} { set netlist_source $::env(FLAT_SOURCE) }
set work_dir build/checks/flat_timing

# Mean clk insertion delay of each copy's registers against the top's: 5%
# of the period, the window that sign-off gives registers on port paths
set clock_offset_limit 0.050
file mkdir $work_dir

proc verdict {passed text} {
  puts "[expr {$passed ? {PASS} : {FAIL}}] flat timing: $text"
  exit [expr {$passed ? 0 : 1}]
}

# Return the netlist of a level and its parasitics for a corner: the sign-off
# run's routed netlist and SPEF, or with FLAT_SOURCE=latest the most advanced
# netlist that exists, which before routing has no parasitics. FLAT_SOURCE=final
# takes the flow's final netlist and its one extraction for every corner, which
# needs no sign-off run.
proc level_inputs {level corner} {
  global signoff_dir netlist_source
  if {$netlist_source eq "final"} {
    return [list build/$level/final/$level.v build/$level/final/$level.spef routed]
  }
  set final $signoff_dir/full-$level/layout/final.v
  set spef $signoff_dir/full-$level/parasitics/$corner.spef
  if {[file exists $final] || $netlist_source eq "signoff"} {
    return [list $final $spef routed]
  }
  foreach {netlist stage} [list build/$level/layout/detail_place.v placed build/$level/synth/$level.v synthesized] {
    if {[file exists $netlist]} {
      return [list $netlist {} $stage]
    }
  }
  return [list build/$level/synth/$level.v {} synthesized]
}

if {$netlist_source ni {signoff latest final}} {
  verdict 0 "FLAT_SOURCE is $netlist_source, not signoff, latest or final"
}

# Start a session for each mode and corner, and collect their result lines
if {![info exists ::env(FLAT_MODE)]} {
  set failures {}
  set estimate 0
  set missing {}
  foreach level $levels {
    lassign [level_inputs $level SS] netlist spef stage
    puts "flat timing: $level from its $stage netlist $netlist"
    if {$stage ne "routed"} { set estimate 1 }
    foreach corner $corners {
      lassign [level_inputs $level $corner] netlist spef stage
      foreach file [concat $netlist $spef] {
        if {![file exists $file] && $file ni $missing} { lappend missing $file }
      }
    }
  }
  if {[llength $missing] > 0} {
    verdict 0 "cannot run, missing [join $missing {, }]"
  }
  set figures {}
  foreach mode $modes {
    foreach corner $corners {
      set log $work_dir/${mode}_$corner.log
      puts "flat timing: $mode at $corner, log in $log"
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set status [catch {exec [info nameofexecutable] -no_splash -exit [info script] > $log 2>@1} message]
      set result {}
      set offset {}
      set file [open $log]
      foreach line [split [read $file] \n] {
        if {[string match "*flat timing*" $line]} {
          puts "  $line"
        }
        if {[regexp {^flat timing result (\S+) (\S+) setup (\S+) ns tns (\S+) ns hold (\S+) ns$} $line \
               -> line_mode line_corner setup tns hold]} {
          set result [list $setup $tns $hold]
        }
        regexp {^flat timing clocks \S+ \S+ offset (\S+) ns$} $line -> offset
      }
      close $file
      if {$status != 0 || [llength $result] == 0} {
        lappend failures "$mode $corner did not finish"
        continue
      }
      lassign $result setup tns hold
      lappend figures [format "%s %s setup %.3f hold %.3f" $mode $corner $setup $hold]
      if {$setup < 0 || $hold < 0} {
        lappend failures [format "%s %s setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]
      }
      if {!$estimate && $offset eq ""} {
        lappend failures "$mode $corner gave no clock insertion delays"
      } elseif {$offset ne "" && $offset > $clock_offset_limit} {
        lappend failures [format "%s %s clk insertion differs by %.3f ns between levels, over %.3f" \
                            $mode $corner $offset $clock_offset_limit]
      }
    }
  }
  unset ::env(FLAT_MODE)
  if {[llength $failures] > 0} {
    verdict 0 "[join $failures {; }][expr {$estimate ? { (without routed parasitics, an estimate)} : {}}]"
  }
  if {$estimate} {
    verdict 0 "[join $figures {, }] ns, but without routed parasitics of every level (an estimate, not a sign-off figure)"
  }
  if {$netlist_source eq "final"} {
    verdict 1 "[join $figures {, }] ns, routed with the flow's own extraction at every corner, not the sign-off's (an estimate)"
  }
  verdict 1 "[join $figures {, }] ns, routed with extracted parasitics (SRAM views typical only, an estimate)"
}

# Time one mode at one corner, on at most four threads unless told otherwise
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {[info commands set_thread_count] ne ""} {
  set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 4}]
}
set ::env(LEVEL) pcm_top
set ::env(CORNER) $corner
source flow/settings.tcl

# Read the views of the corner. OpenROAD links only cells that it has
# read a LEF for; sta needs none.
if {[info commands read_lef] ne ""} {
  read_lef $tech_lef
  foreach flavor $flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $kit_macros {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_lef $sensor_lef
}
foreach lib $cell_libs {
  read_liberty $lib
}
foreach macro $kit_macros {
  read_liberty $lib_dir/$macro.lib
}
read_liberty $sensor_lib

# Read every level's netlist, link the top and read each copy's parasitics
set routed 1
set missing {}
foreach level $levels {
  lassign [level_inputs $level $corner] netlist spef stage
  if {![file exists $netlist]} {
    lappend missing $netlist
    continue
  }
  if {$stage ne "routed"} { set routed 0 }
  if {$stage eq "routed" && ![file exists $spef]} { lappend missing $spef }
}
if {[llength $missing] > 0} {
  verdict 0 "missing [join $missing {, }]"
}
foreach level $levels {
  read_verilog [lindex [level_inputs $level $corner] 0]
}
link_design -hier pcm_top
foreach level $levels {
  lassign [level_inputs $level $corner] netlist spef stage
  if {$stage ne "routed"} { continue }
  if {$level eq "pcm_top"} {
    read_spef $spef
  } else {
    foreach copy [dict get $partitions $level] {
      read_spef -path $copy $spef
    }
  }
}

# Read the mode's constraints of the top. With the trees built, the port
# budgets count from the registers' mean clock arrival.
set clock_tree_built $routed
sta::redirect_string_begin
set sdc_status [catch {read_sdc constraints/pcm_top_$mode.sdc} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages
if {$sdc_status != 0} {
  verdict 0 "$mode $corner: constraints/pcm_top_$mode.sdc stops: $sdc_error"
}
set sdc_warnings [lsearch -all -inline -regexp [split $sdc_messages \n] {WARNING|ERROR|Warning|Error}]
if {[llength $sdc_warnings] > 0} {
  puts [join $sdc_warnings \n]
  verdict 0 "$mode $corner: [llength $sdc_warnings] warnings in constraints/pcm_top_$mode.sdc"
}
if {$routed} {
  set_propagated_clock [all_clocks]
}

# Derate the partitions' SRAMs by 10% like the top's, because their views
# hold only typical figures and the top's SDC names only its own macros
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x34 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Report the worst paths and the slack, in ns
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
if {abs($setup) > 1e3 || abs($hold) > 1e3} {
  verdict 0 "$mode $corner: no constrained path"
}
puts [format "flat timing result %s %s setup %.4f ns tns %.3f ns hold %.4f ns" $mode $corner $setup $tns $hold]

# Compare the insertion delay of clk at each copy's registers with the
# top's. The partition budgets count from each level's own mean arrival, so
# a difference moves time from one level to the other.
if {!$routed} {
  puts "flat timing clocks $mode $corner not measured: ideal clocks before the tree"
  exit 0
}
set arrivals {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  set group pcm_top
  foreach copy [concat {*}[dict values $partitions]] {
    if {[string match "$copy/*" [get_full_name $pin]]} { set group $copy }
  }
  dict lappend arrivals $group [expr {[sta::time_ui_sta [get_property $pin arrival_max_rise]] * 1e9}]
}
if {![dict exists $arrivals pcm_top] || [dict size $arrivals] != 6} {
  verdict 0 "$mode $corner: clk reaches the registers of [dict size $arrivals] of 6 levels and copies"
}
set top_mean [expr {[tcl::mathop::+ {*}[dict get $arrivals pcm_top]] / [llength [dict get $arrivals pcm_top]]}]
set offset 0.0
dict for {group values} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "flat timing clocks %s: %d registers, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
          $group [llength $values] $low $high $mean [expr {$high - $low}]]
  set offset [expr {max($offset, abs($mean - $top_mean))}]
}
puts [format "flat timing clocks %s %s offset %.4f ns" $mode $corner $offset]

# Write each clock's insertion delay at the flops and at the macros of
# each level and copy, for the target script. A register that drives a
# generated clock's source, through buffers and inverters (a scan flop has
# only QN), is written apart, since its early clock is part of that
# clock's insertion.
set register_names [lmap cell [all_registers -cells] {get_full_name $cell}]
set source_cells {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source direction] ne "output"} { continue }
    set cells [list [get_cells -of_objects $source]]
    for {set depth 0} {$depth < 4 && [llength $cells] > 0} {incr depth} {
      set next {}
      foreach cell $cells {
        if {[get_full_name $cell] in $register_names} {
          lappend source_cells [get_full_name $cell]
          continue
        }
        if {$depth > 0} {
          set master [get_lib_cells -of_objects $cell]
          if {![get_property $master is_buffer] && ![get_property $master is_inverter]} { continue }
        }
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
          set net [get_nets -quiet -of_objects $input]
          if {$net eq ""} { continue }
          foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend next [get_cells -of_objects $driver]
          }
        }
      }
      set cells $next
    }
  }
}
set tree_path $work_dir/tree_${mode}_$corner.txt
set tree_file [open $tree_path w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set groups {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set cell [get_cells -of_objects $pin]
    set group pcm_top
    foreach copy [concat {*}[dict values $partitions]] {
      if {[string match "$copy/*" [get_full_name $pin]]} { set group $copy }
    }
    if {[get_full_name $cell] in $source_cells} {
      set kind source
    } elseif {[get_property [get_lib_cells -of_objects $cell] is_memory] \
                || [string match fake* [get_property $cell ref_name]]} {
      set kind macro
    } else {
      set kind flop
    }
    set arrival [expr {[sta::time_ui_sta [get_property $pin arrival_max_rise]] * 1e9}]
    dict lappend groups [list $group $kind] [list $arrival [get_full_name $pin]]
  }
  foreach key [lsort [dict keys $groups]] {
    lassign $key group kind
    set sorted [lsort -real -index 0 [dict get $groups $key]]
    set values [lmap entry $sorted {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%s %s %s %d %.4f %.4f %.4f" $clock_name $group $kind [llength $values] \
                [lindex $values 0] [lindex $values end] $mean]
    puts $tree_file $line
    puts "flat timing tree $line"
    foreach entry [lsort -unique [concat [lrange $sorted 0 1] [lrange $sorted end-1 end]]] {
      puts [format "flat timing tree %s %s %s register %.4f %s" $clock_name $group $kind {*}$entry]
    }
  }
}
close $tree_file
puts "flat timing clocks written to $tree_path"
