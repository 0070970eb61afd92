source flow/scripts/stage.tcl
source flow/scripts/corners.tcl

read_corner_views {SS FF}
read_db $out/4_place.odb
apply_placement_padding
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

# leaves of the register tree
# on the tall switch the tree builder left registers up to 115 um from their leaf buffer, and leaves
# up to 90 ps after the registers' mean, fed across 100 um or more through a long-wire repeater, so a
# level that sets clock_leaf_reach regroups the leaves. a register farther than the reach from its
# leaf buffer moves to the nearest leaf within reach that has room, or else to a new leaf buffer
# beside it, and every leaf buffer then joins the nearest net that feeds leaves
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
  set new_leaves 0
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
      if {$best eq ""} {
        set best clkbuf_leaf_[expr {10000 + [incr new_leaves]}]_$tree
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_leaf_buffer] $best]
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
        set leaf_net [odb::dbNet_create $block ${best}_net]
        $leaf_net setSigType CLOCK
        [$buffer findITerm A] connect [[[[$net getFirstOutput] getInst] findITerm A] getNet]
        [$buffer findITerm Y] connect $leaf_net
        dict set leaf_buffers $best [list $tree [$pin_box xMin] [$pin_box yMin] $leaf_net 0]
      }
      $iterm disconnect
      $iterm connect [lindex [dict get $leaf_buffers $best] 3]
      dict set leaf_buffers $best [lreplace [dict get $leaf_buffers $best] 4 4 [expr {[lindex [dict get $leaf_buffers $best] 4] + 1}]]
      incr moved
    }
  }
  utl::info FLW 61 "$moved registers moved to a nearer clock leaf, $new_leaves new leaves"
  estimate_parasitics -placement

  # leaf buffers to the nearest feeding net
  # the nets that feed leaf buffers end at one level of the tree and so share one latency, so each leaf
  # buffer joins the nearest of their drivers that has room; a long-wire repeater of the tree builder
  # that is left without loads goes
  set feeds {}
  set feed_levels {}
  dict for {name leaf} $leaf_buffers {
    set input [[[$block findInst $name] findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^clkbuf_(\d+)_} [[$driver getInst] getName] -> feed_level]} continue
    dict incr feed_levels $feed_level
    set box [[$driver getInst] getBBox]
    dict set feeds [$input getName] [list $input [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 0 $feed_level]
  }
  # only the level that feeds most leaves, so that every leaf hangs at the same depth
  set leaf_level [lindex [lsort -stride 2 -index 1 -integer -decreasing $feed_levels] 0]
  dict for {feed_name feed} $feeds {
    if {[lindex $feed 4] != $leaf_level} {
      dict unset feeds $feed_name
    }
  }
  # leaves are taken in order of distance over all pairs, so that no leaf is left to a far feed because
  # a nearer one filled first, and each feed buffer then moves to the median of its leaves; two rounds
  # of both, then a last assignment
  set leaf_pins {}
  dict for {name leaf} $leaf_buffers {
    set pin_box [[[$block findInst $name] findITerm A] getBBox]
    dict set leaf_pins $name [list [$pin_box xMin] [$pin_box yMin]]
  }
  for {set round 0} {$round < 3} {incr round} {
    set pairs {}
    dict for {name pin} $leaf_pins {
      lassign $pin px py
      dict for {feed_name feed} $feeds {
        lassign $feed net x y
        lappend pairs [list [expr {abs($x - $px) + abs($y - $py)}] $name $feed_name]
      }
    }
    set choice {}
    set loads {}
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance name feed_name
      if {[dict exists $choice $name] || ([dict exists $loads $feed_name] && [dict get $loads $feed_name] >= $clock_feed_limit)} continue
      dict set choice $name $feed_name
      dict incr loads $feed_name
    }
    if {$round == 2} break
    dict for {feed_name feed} $feeds {
      if {![dict exists $loads $feed_name]} continue
      set xs {}
      set ys {}
      dict for {name picked} $choice {
        if {$picked ne $feed_name} continue
        lappend xs [lindex [dict get $leaf_pins $name] 0]
        lappend ys [lindex [dict get $leaf_pins $name] 1]
      }
      set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
      set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
      set driver [[lindex $feed 0] getFirstOutput]
      [$driver getInst] setLocation $x $y
      dict set feeds $feed_name [lreplace $feed 1 2 $x $y]
    }
  }
  set rehomed 0
  set previous_feeds {}
  dict for {name picked} $choice {
    set buffer [$block findInst $name]
    set input [[$buffer findITerm A] getNet]
    if {$picked eq [$input getName]} continue
    lappend previous_feeds $input
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex [dict get $feeds $picked] 0]
    incr rehomed
  }
  set removed 0
  foreach net $previous_feeds {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      set driver [lindex [$net getITerms] 0]
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || ![string match wire* [$inst getName]]} break
      set upstream [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $upstream
    }
  }
  estimate_parasitics -placement
  utl::info FLW 62 "$rehomed leaf buffers joined a nearer feeding net, $removed repeaters removed"
}

# srams on the register tree
# each sram takes the nearest net that feeds leaf buffers, one buffer stage ahead of the registers around
# it, which buys its inputs hold margin and its read path setup; aiming at a latency instead, by tap and
# measured miss, swung the srams between 88 and 370 ps on the switch
read_tree_constraints $level
estimate_parasitics -placement
set register_latency [mean_clock_arrival core_clk SS]

# clock gates on the register tree
# the tree builder feeds the clock gates from a tree of their own, a chain of delay buffers with little
# wire, which matched the registers on placement estimates but came out 60 to 80 ps early once routed
# (hold misses from the gated registers into the others). a level that sets clock_gate_tap_weight
# hangs each gate on the register tree net whose latency plus the gated branch's own delay comes
# nearest to the register mean, so that both share the routed wires, and the feed buffers left
# without loads go
proc gated_nets {block gate_cell} {
  set nets {}
  set pending {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $gate_cell} {
      lappend pending [[$inst findITerm GCLK] getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

if {[info exists clock_gate_tap_weight]} {
  set gated [gated_nets $block $clock_gate_cell]

  # register tree nets, from every free register up through buffers to the clock port
  set register_nets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getName] eq $clock_gate_cell} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set net [$clock_pin getNet]
    while {$net ne "NULL" && ![dict exists $gated [$net getName]] && ![dict exists $register_nets [$net getName]]} {
      dict set register_nets [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  set gate_taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ![dict exists $register_nets [$output getName]]} continue
    set box [$inst getBBox]
    lappend gate_taps [list $output [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [clock_pin_latency [get_pins [$inst getName]/Y]]]
  }

  # mean latency of the registers below each gate, through its buffers
  proc gated_mean {gate} {
    set sum 0.0
    set count 0
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          set sum [expr {$sum + [clock_pin_latency [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]}]
          incr count
        } elseif {[[$inst findITerm Y] getNet] ne "NULL"} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    return [expr {$count ? $sum / $count : 0.0}]
  }

  # two passes, the second with the branch delay that the first pick showed
  set old_feeds {}
  foreach pass {1 2} {
    set picks {}
    foreach gate [$block getInsts] {
      if {[[$gate getMaster] getName] ne $clock_gate_cell} continue
      set clock_pin [$gate findITerm CLK]
      set branch_delay [expr {[gated_mean $gate] - [clock_pin_latency [get_pins [$gate getName]/CLK]]}]
      set pin_box [$clock_pin getBBox]
      set best ""
      set best_cost 1e30
      foreach tap $gate_taps {
        lassign $tap net x y latency
        set distance [expr {(abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])) / double([$block getDbUnitsPerMicron])}]
        set cost [expr {abs($latency + $branch_delay - $register_latency) + $clock_gate_tap_weight * $distance}]
        if {$cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
      lappend picks $clock_pin $best
    }
    foreach {clock_pin best} $picks {
      set current [$clock_pin getNet]
      if {$current eq $best} continue
      if {$pass == 1} {
        lappend old_feeds $current
      }
      $clock_pin disconnect
      $clock_pin connect $best
    }
    estimate_parasitics -placement
  }

  # feed buffers left without loads, up to the first shared net; the tree builder's dummy loads
  # (inverters with a free output) count as none and go with them
  set removed 0
  foreach net $old_feeds {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} break
      set dummies {}
      set loaded 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match clkload* [$load getName]] && [[$load findITerm Y] getNet] eq "NULL"} {
          lappend dummies $load
        } else {
          set loaded 1
        }
      }
      if {$loaded} break
      foreach load $dummies {
        odb::dbInst_destroy $load
      }
      set inst [$driver getInst]
      set upstream [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $upstream
    }
  }
  estimate_parasitics -placement
  set mean [mean_clock_arrival core_clk SS]
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $clock_gate_cell} continue
    utl::info FLW 63 [format "%s on %s, its registers at %.1f ps against the mean %.1f" [$gate getName] \
      [[[$gate findITerm CLK] getNet] getName] [gated_mean $gate] $mean]
  }
  utl::info FLW 64 "$removed feed buffers of the clock gates removed"
}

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
  # a buffer below a clock gate is no tap, since its clock stops with the gate's enable
  set gated [gated_nets $block $clock_gate_cell]
  set tree_taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers || ![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || [dict exists $gated [[$output getNet] getName]]} continue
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
