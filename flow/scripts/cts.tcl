source flow/scripts/stage.tcl
source flow/scripts/corners.tcl

read_corner_views {SS FF}
read_db $out/4_place.odb
read_flow_constraints $level
set block [ord::get_db_block]

# sram and partition clock pins
# the tree builder would put the srams on a tree of their own, clocked far from the registers that feed
# them, so their clock pins leave the net here and join the register tree once it is built; it also
# balanced the top's registers against the partitions' insertion delay and overshot to a mean of 942 ps,
# so hardened partitions leave the net as well
set macro_clock_pin clk
set macro_clocks {}
set block_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $sram_names} {
    set clock_pin [$inst findITerm $macro_clock_pin]
    lappend macro_clocks [list $inst [$clock_pin getNet]]
    $clock_pin disconnect
  } elseif {$master in $hardened_blocks} {
    set clock_pin [$inst findITerm $macro_clock_pin]
    lappend block_clocks [list $inst [$clock_pin getNet]]
    $clock_pin disconnect
  }
}

# register tree
# small clusters, buffers at least every 40 um and balanced levels, with the wires estimated on m5, the
# layer the tree is routed on; the tall switch came out at 228 ps of skew this way against 373 with the
# tool's clusters of 20 within 50 um
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 25 \
  -distance_between_buffers 40 -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# far sinks to a nearer leaf
# the tree builder leaves a few leaves with one register up to 115 um from the rest (switch), whose
# wire made that leaf late and its slew too high; a level that sets clock_leaf_reach moves every
# register farther than that from its leaf buffer to the nearest leaf of the same tree within reach
if {[info exists clock_leaf_reach]} {
  set reach [micron $clock_leaf_reach]
  set leaf_buffers {}
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_\d+_(.*)$} [$inst getName] -> tree]} continue
    set box [$inst getBBox]
    set net [[$inst findITerm Y] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    dict set leaf_buffers [$inst getName] [list $tree [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net $sinks]
  }
  set moved 0
  dict for {name leaf} $leaf_buffers {
    lassign $leaf tree x y net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential] || [[$inst getMaster] getName] eq $clock_gate_cell} continue
      set pin_box [$iterm getBBox]
      set distance [expr {abs([$pin_box xMin] - $x) + abs([$pin_box yMin] - $y)}]
      if {$distance <= $reach} continue
      set best ""
      set best_distance $reach
      dict for {other entry} $leaf_buffers {
        lassign $entry other_tree other_x other_y other_net other_sinks
        if {$other_tree ne $tree || $other_sinks >= $clock_leaf_limit} continue
        set other_distance [expr {abs([$pin_box xMin] - $other_x) + abs([$pin_box yMin] - $other_y)}]
        if {$other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best eq ""} continue
      $iterm disconnect
      $iterm connect [lindex [dict get $leaf_buffers $best] 3]
      dict set leaf_buffers $best [lreplace [dict get $leaf_buffers $best] 4 4 [expr {[lindex [dict get $leaf_buffers $best] 4] + 1}]]
      incr moved
    }
  }
  utl::info FLW 61 "$moved registers moved to a nearer clock leaf"
  estimate_parasitics -placement
}

# srams on the register tree
# each sram takes the nearest net that feeds leaf buffers, one buffer stage ahead of the registers around
# it, which buys its inputs hold margin and its read path setup; aiming at a latency instead, by tap and
# measured miss, swung the srams between 88 and 370 ps on the switch
read_tree_constraints $level
estimate_parasitics -placement
set register_latency [mean_clock_arrival core_clk SS]

# nets below a clock net, through buffers only, so a sram never changes branch
proc leaf_feeds {root_net} {
  set feeds {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set feeds_leaf 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      if {[string match clkbuf_leaf* [$inst getName]]} {
        set feeds_leaf 1
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$feeds_leaf && $driver ne "NULL"} {
      set box [[$driver getInst] getBBox]
      lappend feeds [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {![llength $feeds]} {
    utl::error FLW 60 "no leaf buffer below [$root_net getName]"
  }
  return $feeds
}

# a level that names sram_clock_buffer gives each sram clock pin a buffer of its own, so that the
# pin's 25 fF no longer loads a branch of the register tree (on the switch it made the leaves below
# that branch up to 100 ps late); the buffer joins the tree net whose latency plus the buffer's own
# delay comes nearest to the lead on the registers' mean, and a second pass corrects each pick by the
# delay that its buffer showed
if {[info exists sram_clock_buffer]} {
  set tree_taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers || ![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    set box [$inst getBBox]
    lappend tree_taps [list [$output getNet] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [clock_pin_latency [get_pins [$inst getName]/Y]]]
  }
  set sram_target [expr {$register_latency - $sram_clock_lead}]
  set buffer_delays {}
  foreach entry $macro_clocks {
    dict set buffer_delays [[lindex $entry 0] getName] $sram_buffer_delay
  }
  foreach pass {1 2} {
    foreach entry $macro_clocks {
      set inst [lindex $entry 0]
      set name [$inst getName]
      set clock_pin [$inst findITerm $macro_clock_pin]
      set pin_box [$clock_pin getBBox]
      set best ""
      set best_cost 1e30
      foreach tap $tree_taps {
        lassign $tap net x y latency
        set distance [expr {(abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])) / double([$block getDbUnitsPerMicron])}]
        set cost [expr {abs($latency + [dict get $buffer_delays $name] - $sram_target) + $sram_tap_weight * $distance}]
        if {$cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
      if {$pass == 2} {
        set buffer [[[$clock_pin getNet] getFirstOutput] getInst]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $best
      } else {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] ${name}_clock_buffer]
        $buffer setLocation [expr {[$pin_box xMin] - [micron 2.0]}] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
        set clock_net [odb::dbNet_create $block ${name}_clock]
        $clock_net setSigType CLOCK
        [$buffer findITerm A] connect $best
        [$buffer findITerm Y] connect $clock_net
        $clock_pin connect $clock_net
      }
    }
    estimate_parasitics -placement
    foreach entry $macro_clocks {
      set inst [lindex $entry 0]
      set name [$inst getName]
      set buffer [[[[$inst findITerm $macro_clock_pin] getNet] getFirstOutput] getInst]
      dict set buffer_delays $name [expr {[clock_pin_latency [get_pins $name/$macro_clock_pin]] - \
        [clock_pin_latency [get_pins [$buffer getName]/A]]}]
    }
  }
} else {
  set feeds_by_root {}
  foreach entry $macro_clocks {
    lassign $entry inst root_net
    if {![dict exists $feeds_by_root [$root_net getName]]} {
      dict set feeds_by_root [$root_net getName] [leaf_feeds $root_net]
    }
    set pin_box [[$inst findITerm $macro_clock_pin] getBBox]
    set best ""
    set best_distance 1e30
    foreach feed [dict get $feeds_by_root [$root_net getName]] {
      lassign $feed net x y
      set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    [$inst findITerm $macro_clock_pin] connect $best
  }
}
estimate_parasitics -placement

# partitions on trunks of their own, at the top
set block_report {}
if {[llength $block_clocks]} {
  source flow/scripts/cts_partitions.tcl
}

# tree report
file mkdir $out/reports
set handle [open $out/reports/cts_macros.txt w]
puts $handle [format "register mean latency %.1f ps at SS" [mean_clock_arrival core_clk SS]]
foreach entry $macro_clocks {
  set inst [lindex $entry 0]
  puts $handle [format "%-60s %.1f ps" [$inst getName] [clock_pin_latency [get_pins [$inst getName]/$macro_clock_pin]]]
}
foreach line $block_report {
  puts $handle $line
}
foreach entry $block_clocks {
  set inst [lindex $entry 0]
  puts $handle [format "%-20s pin %.1f ps, own insertion delay %.1f ps" [$inst getName] \
    [clock_pin_latency [get_pins [$inst getName]/$macro_clock_pin]] [view_insertion_delay [[$inst getMaster] getName]]]
}
close $handle
report_clock_skew -digits 1 > $out/reports/cts_skew.txt
report_clock_latency -digits 1 >> $out/reports/cts_skew.txt

source flow/scripts/scan_order.tcl
estimate_parasitics -placement
write_db $out/5_1_tree.odb

# setup repair with the tree
# bounded, since unbounded repair on the slice had not finished its first pass after 30 minutes: the
# worst fifth of the violating endpoints, at most 100 passes each and about 1,000 moves in all
# a level may repair with a setup margin, for the delay that routing adds
set setup_options {}
if {[info exists tree_setup_margin]} {
  set setup_options [list -setup_margin $tree_setup_margin]
}
repair_timing -setup -repair_tns 20 -max_passes 100 -max_iterations 1000 {*}$setup_options

# hold repair with the tree
# hold at both corners; the hold buffers are freed here, since the platform's usual exclusion bars them
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
set design_options {}
if {[info exists repair_slew_margin]} {
  set design_options [list -slew_margin $repair_slew_margin]
}
repair_design {*}$design_options
set hold_margin 10
# a level may set its own cap on hold buffers
set hold_options {}
if {[info exists hold_buffer_percent]} {
  set hold_options [list -max_buffer_percent $hold_buffer_percent]
}
repair_timing -hold -hold_margin $hold_margin -repair_tns 100 {*}$hold_options
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
fail_on_unconnected_supply

# reports in the functional view
set_case_analysis 0 [get_ports $free_test_controls]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 > $out/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 30 -corner FF -digits 1 > $out/reports/cts_hold.txt
report_design_area
report_worst_slack -max -digits 1 > $out/reports/cts_summary.txt
report_tns -digits 1 >> $out/reports/cts_summary.txt
report_worst_slack -min -digits 1 >> $out/reports/cts_summary.txt
write_db $out/5_cts.odb
