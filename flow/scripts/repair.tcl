source flow/scripts/stage.tcl
source flow/scripts/corners.tcl
source flow/scripts/repair_figures.tcl
# a level may keep its repair settings in a file of their own, which only this stage reads
if {[file exists flow/${level}_repair.tcl]} {
  source flow/${level}_repair.tcl
}

# repair on the routed database
# an engineering change round on the detailed route. timing is read on extracted parasitics, and every
# edit is local, so that the extracted wires around it still describe the design until the round
# routes again: an early clock leaf of port registers gets a buffer ahead of it, setup takes the
# fastest threshold flavour on its failing paths (same footprint, no new wire), a net over its slew
# limit gets a stronger driver or a buffer beside its driver, and an input that misses hold gets delay
# cells beside it. only new and resized cells move, and repair_route.tcl routes the level again.
read_corner_views {SS FF}
read_db $out/5_route.odb
apply_placement_padding
set block [ord::get_db_block]
file mkdir $out/reports
file delete -force $out/reports/repair_setup_before.txt

# a level that the Makefile's ROUTE_REPAIR_LEVELS does not name passes its route on unchanged
if {![info exists ::env(ROUTE_REPAIR)] || $::env(ROUTE_REPAIR) ni {0 1}} {
  utl::error FLW 75 "ROUTE_REPAIR is not set to 0 or 1"
}
if {!$::env(ROUTE_REPAIR)} {
  set handle [open $out/reports/repair_summary.txt w]
  puts $handle "skipped: $level is not named in ROUTE_REPAIR_LEVELS"
  close $handle
  write_db $out/5_2_repair.odb
  exit
}

# the violations that the detailed route left are counted into the summary; the round removes every
# signal wire and routes the level again, so they do not stay, and the route of the repair is judged on
# its own count (until r49 such a route was passed on unrepaired)
set count_file $out/reports/route_violations.txt
if {![file exists $count_file]} {
  utl::error FLW 73 "no violation count $count_file from the detailed route"
}
set handle [open $count_file]
set route_violations [string trim [read $handle]]
close $handle
if {![string is integer -strict $route_violations]} {
  utl::error FLW 74 "unreadable violation count in $count_file: $route_violations"
}

# constraints as after the tree, on the extracted wires; the parasitics are read once more after the
# second reading of the constraints, whose port loads are otherwise timed without them
read_flow_constraints $level
set_propagated_clock [all_clocks]
read_extracted $out/repair_before.spef
read_tree_constraints $level
foreach corner {SS FF} {
  read_spef -corner $corner $out/repair_before.spef
}
file delete -force $out/reports/repair_summary.txt
note "route: $route_violations violations left by the detailed route"
set setup_before [report_repair_figures before]
set handle [open $out/reports/repair_setup_before.txt w]
puts $handle $setup_before
close $handle

# the routed state, and an incremental global route that records it
# pin access comes first, as in the route stage: in a run without it, which also kept the old wires,
# the guides missed pins of 2,828 nets in the detailed route (r38)
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
remove_fillers
set_route_adjustment
pin_access
global_route -start_incremental

# the clock network, from the clock port through buffers, inverters and gates down to the registers
set clock_cells [dict create]
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $clock_cells [$inst getName]]} continue
    if {![regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]]} continue
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# cells that an edit may change: logic and buffers, never flops, macros, taps, ties or the clock network
proc editable {inst} {
  global clock_cells
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} {
    return 0
  }
  return [expr {![dict exists $clock_cells [$inst getName]]}]
}

proc barred {name} {
  global dont_use
  foreach pattern $dont_use {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the same cell in another threshold flavour
proc flavour_master {master_name flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> stem]} {
    return ""
  }
  return $stem$flavour
}

# the next stronger cell of the same function and flavour, or none
proc stronger_master {master_name} {
  if {![regexp {^([A-Za-z0-9]+?)x(\w+)_ASAP7_75t_(L|R|SL)$} $master_name -> family - flavour]} {
    return ""
  }
  set current [lindex [get_lib_cells */$master_name] 0]
  set area [get_property $current area]
  set best ""
  set best_area 1e30
  foreach candidate [get_lib_cells */${family}x*_ASAP7_75t_$flavour] {
    set name [get_name $candidate]
    set candidate_area [get_property $candidate area]
    if {[barred $name] || $candidate_area <= $area || $candidate_area >= $best_area} continue
    if {![sta::equiv_cells $current $candidate]} continue
    set best $name
    set best_area $candidate_area
  }
  return $best
}

proc swap_master {inst master_name} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master_name] 0]
}

proc micron_of {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# a new cell between a net and some of its input pins, at a place given in microns
proc insert_cell {master_name name net pins x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [micron $x] [micron $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $inst
}

# port register skew
# a clock leaf whose port registers arrive earlier than the window around the register mean, less a
# margin, gets a clock buffer ahead of its leaf buffer, pass after pass; a late leaf is only reported,
# since the tree above it is shared. the window is sign-off's, 5% of the period, less 5 ps, and a
# BUFx4 adds about 15 ps at the slow corner
set skew_margin 5.0
set skew_buffer BUFx4_ASAP7_75t_L
set window [expr {0.05 * $clock_period_ps - $skew_margin}]
set port_clock_pins {}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni $free_test_controls} {
    lappend data_inputs $port
  }
}
foreach pin [get_fanout -from $data_inputs -flat -endpoints_only] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isSequential]} {
    lappend port_clock_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"]
  }
}
# get_fanin from the outputs crashed the timer here, so each output's worst path names its register
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -corner SS -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $path_end startpoint]
  if {![$start is_top_level_port]} {
    lappend port_clock_pins {*}[get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock"]
  }
}
set skew_buffers 0
for {set pass 0} {$pass < 4} {incr pass} {
  set mean [mean_clock_arrival core_clk SS]
  set early_leaves [dict create]
  set late 0
  foreach pin $port_clock_pins {
    set arrival [clock_pin_latency $pin]
    set leaf_driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$arrival < $mean - $window && $leaf_driver ne "NULL"} {
      dict set early_leaves [[$leaf_driver getInst] getName] $leaf_driver
    } elseif {$arrival > $mean + $window} {
      incr late
    }
  }
  if {![dict size $early_leaves]} break
  dict for {name leaf_driver} $early_leaves {
    set leaf [$leaf_driver getInst]
    set input [$leaf findITerm A]
    if {$input eq "NULL"} continue
    set box [$leaf getBBox]
    set buffer [insert_cell $skew_buffer repair_skew_[incr skew_buffers] [$input getNet] [list $input] \
      [micron_of [$box xMin]] [micron_of [$box yMin]]]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    dict set clock_cells [$buffer getName] 1
  }
}
note [format "port skew: %d clock buffers ahead of early leaves, %d port registers late, window %.1f ps around %.1f ps" \
  $skew_buffers $late $window [mean_clock_arrival core_clk SS]]

# late port leaves
# a late leaf of port registers whose feed net also clocks srams leaves that feed for the net that
# drives the feed. The srams' clock pins, about 25 fF each against a leaf buffer's 1 fF or so, make
# such a feed slow: on the slice the egress data registers' leaves at the east edge arrived 60 ps after
# their feed's output and up to 114 ps after the register mean (r49, r50). The new arrival is taken as
# the feed's input arrival plus the leaf's own delay and, for the longer wire, the wire delay that the
# feed's other, sram-free leaves show per micron; the move is made only where that lands inside the
# window, and the figure is written down, since the extracted wires of the old route no longer hold
set mean [mean_clock_arrival core_clk SS]
set moved_leaves {}
set edited_feed_nets {}
set late_leaves [dict create]
foreach pin $port_clock_pins {
  if {[clock_pin_latency $pin] <= $mean + $window} continue
  set leaf_driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$leaf_driver ne "NULL"} {
    dict set late_leaves [[$leaf_driver getInst] getName] [$leaf_driver getInst]
  }
}
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc point_distance {a b} {
  return [micron_of [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}
dict for {name leaf} $late_leaves {
  set leaf_input [$leaf findITerm A]
  if {$leaf_input eq "NULL"} continue
  set feed_net [$leaf_input getNet]
  set feed_output [$feed_net getFirstOutput]
  if {$feed_output eq "NULL"} continue
  set feed [$feed_output getInst]
  set feed_input [$feed findITerm A]
  if {$feed_input eq "NULL" || ![dict exists $clock_cells [$feed getName]]} continue
  set srams 0
  foreach iterm [$feed_net getITerms] {
    if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] getName] in $sram_names} {
      incr srams
    }
  }
  if {!$srams} continue
  set upper_net [$feed_input getNet]
  set upper_output [$upper_net getFirstOutput]
  if {$upper_output eq "NULL"} continue
  set leaf_name [$leaf getName]
  set leaf_output [lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set leaf_out_pin [get_pins $leaf_name/[[$leaf_output getMTerm] getName]]
  set leaf_in_pin [get_pins $leaf_name/A]
  set leaf_delay [expr {[clock_pin_latency $leaf_out_pin] - [clock_pin_latency $leaf_in_pin]}]
  set latest 0.0
  foreach iterm [[$leaf_output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set arrival [clock_pin_latency [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      set latest [expr {max($latest, $arrival)}]
    }
  }
  set leaf_wire [expr {$latest - [clock_pin_latency $leaf_out_pin]}]
  # wire delay per micron from the upper driver, from the upper net's own loads
  set upper_out_pin [get_pins [[$upper_output getInst] getName]/[[$upper_output getMTerm] getName]]
  set upper_arrival [clock_pin_latency $upper_out_pin]
  set rate 0.0
  foreach iterm [$upper_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set distance [point_distance [pin_point $upper_output] [pin_point $iterm]]
    if {$distance < 1.0} continue
    set delay [expr {[clock_pin_latency [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] - $upper_arrival}]
    set rate [expr {max($rate, $delay / $distance)}]
  }
  set distance [point_distance [pin_point $upper_output] [pin_point $leaf_input]]
  set predicted [expr {$upper_arrival + $rate * $distance + $leaf_delay + $leaf_wire}]
  set verdict kept
  if {$predicted >= $mean - $window && $predicted <= $mean + $window} {
    $leaf_input disconnect
    $leaf_input connect $upper_net
    lappend moved_leaves $leaf_name
    lappend edited_feed_nets $feed_net
    set verdict moved
  }
  note [format "  late leaf %s: latest register %.1f ps, feed %s with %d srams; on %s: %.1f + %.2f ps/um x %.1f um + %.1f + %.1f = %.1f ps, %s" \
    $leaf_name $latest [$feed getName] $srams [$upper_net getName] $upper_arrival $rate $distance $leaf_delay $leaf_wire $predicted $verdict]
}
note "late port leaves: [llength $moved_leaves] moved to the net ahead of their sram-loaded feed"

# clock pin slew
# a leaf buffer whose register clock pins reach the level's clock slew limit at the slow corner
# (route_repair_clock_slew_limit, in ps, set below the sign-off limit at the typical corner by the
# slow corner's longer transitions) takes the tree's stronger buffer
set clock_strong BUFx12f_ASAP7_75t_L
set strengthened 0
set strengthened_leaves {}
set worst_clock_slew 0.0
if {[info exists route_repair_clock_slew_limit]} {
  foreach name [dict keys $clock_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "BUFx8_ASAP7_75t_L"} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set worst 0.0
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew eq ""} continue
      set worst [expr {max($worst, $slew)}]
    }
    set worst_clock_slew [expr {max($worst_clock_slew, $worst)}]
    if {$worst >= $route_repair_clock_slew_limit} {
      swap_master $inst $clock_strong
      lappend strengthened_leaves $name
      lappend edited_feed_nets [[$inst findITerm A] getNet]
      incr strengthened
    }
  }
}
note [format "clock slew: %d leaf buffers to %s, worst register clock pin slew %.1f ps at SS before" $strengthened $clock_strong $worst_clock_slew]
report_repair_figures skew

# setup by threshold flavour
# the cells on the worst path of every endpoint below the margin take the fastest flavour, pass after
# pass, until no endpoint is left below it, no candidate is left, or the flavour reaches its share
set_case_analysis 0 [get_ports $free_test_controls]
set cell_count 0
set fast_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
  incr cell_count
  if {[string match *_SL $master_name]} {
    incr fast_count
  }
}
set fast_limit [expr {int($route_repair_fast_share * $cell_count)}]
set swapped 0
for {set pass 0} {$pass < 20} {incr pass} {
  set changed 0
  foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $route_repair_setup_margin] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![editable $inst] || $fast_count >= $fast_limit} continue
      set master_name [[$inst getMaster] getName]
      set fast [flavour_master $master_name SL]
      if {$fast eq "" || $fast eq $master_name} continue
      swap_master $inst $fast
      incr changed
      incr fast_count
    }
  }
  incr swapped $changed
  if {$changed == 0} break
}
unset_case_analysis [get_ports $free_test_controls]
note "flavour: $swapped cells to SLVT, $fast_count of $cell_count cells SLVT"
report_repair_figures flavour

# slew
# the driver of every net whose slew at the slow corner is over the limit, less a margin, takes the
# next stronger cell of its kind, pass after pass, since its extracted wire stays and shows the gain;
# a driver that has none, a flop among them, gets a buffer beside it that takes over all of its loads
set_case_analysis 0 [get_ports $free_test_controls]
set slew_limit [expr {$route_repair_slew_limit * (1.0 - $route_repair_slew_margin / 100.0)}]
set resized 0
set buffered 0
set buffered_nets {}
for {set pass 0} {$pass < 4} {incr pass} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [dict exists $buffered_nets [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $clock_cells [[$driver getInst] getName]]} continue
    dict set drivers [$net getName] $driver
  }
  set changed 0
  dict for {name driver} $drivers {
    set inst [$driver getInst]
    set stronger ""
    if {[editable $inst]} {
      set stronger [stronger_master [[$inst getMaster] getName]]
    }
    if {$stronger ne ""} {
      swap_master $inst $stronger
      incr resized
      incr changed
      continue
    }
    set net [$driver getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength [$net getBTerms]] || ![llength $loads]} continue
    set box [$driver getBBox]
    set buffer [insert_cell $route_repair_slew_buffer repair_slew_[incr buffered] $net $loads [micron_of [$box xMin]] [micron_of [$box yMin]]]
    dict set buffered_nets [[[$buffer findITerm Y] getNet] getName] 1
    dict set buffered_nets $name 1
    incr changed
  }
  if {$changed == 0} break
}

unset_case_analysis [get_ports $free_test_controls]
note "slew: $resized drivers resized, $buffered buffers beside drivers"
report_repair_figures slew

# hold by delay cells at the failing inputs
# every input that misses hold at either corner, in either mode, gets a delay cell in front of it,
# beside its pin, pass after pass, while its setup slack can pay for the cell; the cell is picked by
# the miss, or is the largest that the setup slack can pay for by the cost table, or the smallest,
# and the setup check after the pass decides, stepping down to a plain buffer for the last few ps,
# so that later passes add to it. the
# loads that a cell takes off a routed net are not taken off its extracted wire, so the passes see the
# net's own delay a little pessimistically. a cell's input is not a node of the extracted wire, so the
# timer would give it the driver's slew: the first cell on a wired net takes the slews that the pin had
# at the wire's end, and a cell that leaves its input below the setup margin gives way to a smaller one
# or is taken out again (r38: a first cell at 130 ps took 146 ps where the table says 45)
# a path end's slack comes in seconds, and is turned into the kit's picoseconds, since the miss picks
# the delay cell
proc hold_endpoints {margin} {
  set found {}
  foreach corner {SS FF} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin] {
      set pin [[$path_end path] pin]
      set slack [sta::time_sta_ui [$path_end slack]]
      set name [get_full_name $pin]
      if {![dict exists $found $name] || [lindex [dict get $found $name] 1] > $slack} {
        dict set found $name [list $pin $slack]
      }
    }
  }
  return $found
}

proc remove_cell {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# registers below a leaf that the round moved or made stronger, on the feed net that a moved leaf left
# or a stronger leaf loads, or below that net's other leaves, have a clock wire or a drive that the
# timer cannot see until the new route, so a level may give their inputs a hold margin of their own
# (route_repair_edited_hold_margin, in ps); a uniform margin of 20 ps on the slice asked for 12,312
# delay cells where 5 ps had asked for 219, and the route of r51 missed hold by 43.4 ps at FF below a
# leaf that stayed on a moved leaf's old feed
set edited_registers {}
set edited_margin $route_repair_hold_margin
if {[info exists route_repair_edited_hold_margin]} {
  set edited_margin [expr {max($route_repair_hold_margin, $route_repair_edited_hold_margin)}]
  set edited_leaves [concat $moved_leaves $strengthened_leaves]
  foreach net $edited_feed_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $clock_cells [$inst getName]]} {
        lappend edited_leaves [$inst getName]
      } elseif {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        dict set edited_registers [$inst getName] 1
      }
    }
  }
  foreach name [lsort -unique $edited_leaves] {
    set output [[$block findInst $name] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        dict set edited_registers [[$iterm getInst] getName] 1
      }
    }
  }
  note "hold: [dict size $edited_registers] registers below moved or stronger leaves and their feeds' other leaves, held to $edited_margin ps"
}
proc endpoint_hold_margin {pin} {
  global edited_registers edited_margin route_repair_hold_margin
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin ne "NULL" && [dict exists $edited_registers [[$db_pin getInst] getName]]} {
    return $edited_margin
  }
  return $route_repair_hold_margin
}

set delay_cells 0
set delay_cells_removed 0
set delay_cells_smaller 0
set short_endpoints {}
set refused {}
for {set pass 0} {$pass < $route_repair_hold_passes} {incr pass} {
  set endpoints {}
  dict for {name entry} [hold_endpoints $edited_margin] {
    lassign $entry pin slack
    if {[$pin is_top_level_port] || $slack <= [endpoint_hold_margin $pin]} {
      dict set endpoints $name $entry
    }
  }
  set setup_slacks {}
  set_case_analysis 0 [get_ports $free_test_controls]
  dict for {name entry} $endpoints {
    dict set setup_slacks $name [get_property [lindex $entry 0] slack_max]
  }
  unset_case_analysis [get_ports $free_test_controls]
  set inserted 0
  set placed_cells {}
  dict for {name entry} $endpoints {
    lassign $entry pin slack
    if {[$pin is_top_level_port] || [dict exists $refused $name]} continue
    set miss [expr {[endpoint_hold_margin $pin] - $slack}]
    set wanted [expr {$miss > 24 ? 2 : ($miss > 12 ? 1 : 0)}]
    set cell ""
    foreach candidate [lreverse [lrange {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L} 0 $wanted]] {
      if {[dict get $setup_slacks $name] >= [dict get $route_repair_hold_cost $candidate] + $route_repair_setup_margin} {
        set cell $candidate
        break
      }
    }
    if {$cell eq ""} {
      set cell HB1xp67_ASAP7_75t_L
    }
    set db_pin [sta::sta_to_db_pin $pin]
    set inst [$db_pin getInst]
    set box [$db_pin getBBox]
    set x [micron_of [$box xMin]]
    if {[[$inst getMaster] isBlock]} {
      set x [expr {[micron_of [[$inst getBBox] xMin]] - 1.5}]
    }
    set wired [expr {[[$db_pin getNet] getWire] ne "NULL"}]
    set slew_max [get_property $pin slew_max]
    set slew_min [get_property $pin slew_min]
    set new_cell [insert_cell $cell repair_hold_[incr delay_cells] [$db_pin getNet] [list $db_pin] $x [micron_of [$box yMin]]]
    if {$wired} {
      set input [get_pins [$new_cell getName]/A]
      set_assigned_transition -scene SS $slew_max $input
      set_assigned_transition -scene FF $slew_min $input
    }
    dict set placed_cells $name $new_cell
    incr inserted
  }
  if {$inserted == 0} break

  # setup after the pass, with the cells' real input slews
  set_case_analysis 0 [get_ports $free_test_controls]
  dict for {name inst} $placed_cells {
    lassign [dict get $endpoints $name] pin hold_slack
    while {[get_property $pin slack_max] < $route_repair_setup_margin} {
      set smaller [dict get {HB4xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L \
        HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L {}} [[$inst getMaster] getName]]
      if {$smaller eq ""} {
        remove_cell $inst
        incr delay_cells_removed
        dict set refused $name 1
        dict set short_endpoints $name [list $hold_slack [get_property $pin slack_max]]
        break
      }
      swap_master $inst $smaller
      incr delay_cells_smaller
    }
  }
  unset_case_analysis [get_ports $free_test_controls]
}
note "hold: [expr {$delay_cells - $delay_cells_removed}] delay cells ($delay_cells_smaller made smaller and $delay_cells_removed taken out for setup), [dict size $short_endpoints] inputs left short for lack of setup slack"
set handle [open $out/reports/repair_hold_short.txt w]
dict for {name slacks} $short_endpoints {
  puts $handle [format "%-60s hold %7.1f ps  setup %7.1f ps" $name {*}$slacks]
}
close $handle
report_repair_figures hold

# legalization
# cells whose footprint is unchanged are locked, so only new and resized cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[[[ord::get_db] findMaster [dict get $masters $name]] getWidth] == [[$inst getMaster] getWidth]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets that the edits change: every net on a new cell, or on one that moved or took another master
set touched [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]} {
    if {[dict get $places $name] eq [list [$inst getLocation] [$inst getOrient]] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
note "changes: $moved cells new, moved or of another master, [dict size $touched] nets touched"

# guides for the changed nets, and no wires
# the untouched nets keep their guides, so the detailed route follows the old one; every signal wire
# is removed, since with the old wires kept the router's first pass counted 485,000 to 783,000
# violations and then crashed (r34, r38), and a fresh global route moved slack by about 30 ps (r38)
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/reports/repair_congestion.rpt -allow_congestion
write_db $out/5_2_repair.odb
