# partitions on trunks of their own
# each partition's clock pin gets a chain of its own from a buffer at the clock port: down the west
# strip of the core to a few um above the pin, then along that channel to the pin, with a repeater every
# 60 um; the tree builder would balance them by their views' insertion delay and overshot (a register
# mean of 942 ps). Then delay buffers go ahead of the chains that are early, or of the register tree
# if a partition is late, until each partition's pin latency plus its own insertion delay (midway
# between its view's min and max clock tree paths) is within 15 ps of the top's register mean
proc view_insertion_delay {master} {
  global block_views view_delays
  if {[info exists view_delays($master)]} {
    return $view_delays($master)
  }
  set handle [open [dict get $block_views $master SS]]
  set text [read $handle]
  close $handle
  set paths {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \x7b\\s*values\\(\"(\[-0-9.\]+)\"\\)" $text -> value]} {
      utl::error FLW 61 "the SS view of $master has no ${kind}_clock_tree_path"
    }
    lappend paths $value
  }
  set view_delays($master) [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
  return $view_delays($master)
}

# a clock buffer at x, y in um, from a net to a new net
proc clock_buffer {master_name name x y net} {
  set block [ord::get_db_block]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation [micron $x] [micron $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  return $buffer
}

# a buffer ahead of input pins on one net, at the first pin's instance; the legalizer moves it later
proc buffer_ahead {iterms master_name name} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[[lindex $iterms 0] getInst] getBBox]
  set net [[lindex $iterms 0] getNet]
  foreach iterm $iterms {
    $iterm disconnect
  }
  set buffer [clock_buffer $master_name $name [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] $net]
  foreach iterm $iterms {
    $iterm connect [[$buffer findITerm Y] getNet]
  }
  return [$buffer findITerm A]
}

proc block_latency {inst} {
  global macro_clock_pin
  return [expr {[clock_pin_latency [get_pins [$inst getName]/$macro_clock_pin]] + [view_insertion_delay [[$inst getMaster] getName]]}]
}

# the top's register tree, balanced by subtree
# the top's registers sit in strips beside the partitions, up to 300 um from the tree's root, and the
# tree builder reaches the far ones through long-wire repeaters: the leaves of its port registers
# spread from 546 to 747 ps at SS on global-route parasitics, and 281 of the 1,181 clock pins of port
# registers and partitions lay outside the window of 5% of the period around the mean (r50 trial on
# the partitions' r49 views). Each node of the tree (a clock buffer, repeater or gate) whose latest
# register comes more than balance_tolerance ps before the latest register of its parent's subtree
# gets delay buffers ahead of it for the difference, top down, so that the whole subtree moves and one
# chain serves many leaves; the target is the latest register at the start, and each round counts a
# BUFx4 as 25 ps, about its delay at SS, so that the rounds approach the target from below. In the
# trial 304 buffers in four rounds left the registers between 646 and 773 ps on placement parasitics,
# 3 port registers and the 5 partition pins outside the window, and the route stage's repair met setup
# (+13.5 ps) and hold on global-route parasitics. A first version, which took each round's latest
# register as its target at 15 ps a buffer, overshot and climbed to 1,061 ps with 769 buffers
proc clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getName] ne $::clock_gate_cell && ([$master isSequential] || ![string match BUF* [$master getName]])} continue
    lappend children $inst
  }
  return $children
}
proc node_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc node_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}
# the latest register clock pin below each node, in ps
proc subtree_latest {inst} {
  global latest_below
  set name [$inst getName]
  if {[info exists latest_below($name)]} {
    return $latest_below($name)
  }
  set latest 0.0
  set net [node_output $inst]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[[$sink getMaster] isSequential] && ![[$sink getMaster] isBlock] && [[$sink getMaster] getName] ne $::clock_gate_cell} {
        set latest [expr {max($latest, [clock_pin_latency [get_pins [$sink getName]/[[$iterm getMTerm] getName]]])}]
      }
    }
    foreach child [clock_children $net] {
      set latest [expr {max($latest, [subtree_latest $child])}]
    }
  }
  set latest_below($name) $latest
  return $latest
}
set balance_tolerance 10.0
set balance_buffer BUFx4_ASAP7_75t_L
set balance_step 25.0
set balance_added 0
set register_root [lindex $block_clocks 0 1]
set top_latest 0.0
foreach child [clock_children $register_root] {
  set top_latest [expr {max($top_latest, [subtree_latest $child])}]
}
for {set round 0} {$round < 4} {incr round} {
  array unset latest_below
  set pending {}
  foreach child [clock_children $register_root] {
    lappend pending [list $child $top_latest]
  }
  set inserted 0
  set worst_deficit 0.0
  while {[llength $pending]} {
    lassign [lindex $pending 0] inst parent_latest
    set pending [lrange $pending 1 end]
    set latest [subtree_latest $inst]
    if {$latest <= 0.0} continue
    set deficit [expr {$parent_latest - $latest}]
    set worst_deficit [expr {max($worst_deficit, $deficit)}]
    if {$deficit > $balance_tolerance} {
      set input [node_input $inst]
      for {set k 0} {$k < int(round($deficit / $balance_step))} {incr k} {
        set input [buffer_ahead [list $input] $balance_buffer clkbalance_[incr balance_added]]
        incr inserted
      }
    }
    set net [node_output $inst]
    if {$net eq "NULL"} continue
    foreach child [clock_children $net] {
      lappend pending [list $child $latest]
    }
  }
  estimate_parasitics -placement
  lappend block_report [format "register tree balance round %d: target %.1f ps, worst deficit %.1f ps, %d delay buffers" $round $top_latest $worst_deficit $inserted]
  if {$inserted == 0} break
}
array unset latest_below
set spread_low 1e30
set spread_high 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $clock_gate_cell} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set latency [clock_pin_latency [get_pins [$inst getName]/CLK]]
  set spread_low [expr {min($spread_low, $latency)}]
  set spread_high [expr {max($spread_high, $latency)}]
}
lappend block_report [format "register tree: %d balance buffers, registers from %.1f to %.1f ps" $balance_added $spread_low $spread_high]

set unit [$block getDbUnitsPerMicron]
set root_net [lindex $block_clocks 0 1]
# every load of the clock port's net so far belongs to the register tree
set register_roots [$root_net getITerms]
set core [$block getCoreArea]
set strip_x [expr {[$core xMin] / double($unit) + 2.0}]
set top_y [expr {[$core yMax] / double($unit) - 2.0}]
set repeater_pitch 60.0
set chain_heads {}
foreach entry $block_clocks {
  set inst [lindex $entry 0]
  set pin [$inst findITerm $macro_clock_pin]
  set box [$pin getBBox]
  set pin_x [expr {[$box xMin] / double($unit)}]
  set pin_y [expr {[$box yMin] / double($unit)}]
  set turn_y [expr {min($pin_y + 3.0, $top_y)}]
  # points every repeater pitch along the path, and one at the pin
  set points {}
  for {set y [expr {$top_y - $repeater_pitch}]} {$y > $turn_y} {set y [expr {$y - $repeater_pitch}]} {
    lappend points [list $strip_x $y]
  }
  for {set x [expr {$strip_x + $repeater_pitch}]} {$x < $pin_x - 5.0} {set x [expr {$x + $repeater_pitch}]} {
    lappend points [list $x $turn_y]
  }
  lappend points [list $pin_x $turn_y]
  set net $root_net
  set name clktrunk_[$inst getName]
  set head [clock_buffer $clock_root_buffer ${name}_0 $strip_x $top_y $net]
  set net [[$head findITerm Y] getNet]
  set index 1
  foreach point $points {
    lassign $point x y
    set repeater [clock_buffer BUFx8_ASAP7_75t_L ${name}_$index $x $y $net]
    set net [[$repeater findITerm Y] getNet]
    incr index
  }
  $pin connect $net
  lappend chain_heads [list $inst [$head findITerm A]]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# delay ahead of the register tree while any partition is late, then ahead of each early chain
set delay_buffer BUFx4_ASAP7_75t_L
set added 0
for {set round 0} {$round < 200} {incr round} {
  set register_latency [mean_clock_arrival core_clk SS]
  set latest 0.0
  foreach entry $chain_heads {
    set latest [expr {max($latest, [block_latency [lindex $entry 0]])}]
  }
  if {$latest <= $register_latency + 15.0} break
  set register_roots [list [buffer_ahead $register_roots $delay_buffer clkdelay_registers_$added]]
  incr added
  estimate_parasitics -placement
}
foreach entry $chain_heads {
  lassign $entry inst head_input
  for {set round 0} {$round < 200} {incr round} {
    set register_latency [mean_clock_arrival core_clk SS]
    if {[block_latency $inst] >= $register_latency - 15.0} break
    set head_input [buffer_ahead [list $head_input] $delay_buffer clkdelay_[$inst getName]_$round]
    estimate_parasitics -placement
  }
  lappend block_report [format "%-12s %3d delay buffers, pin and own insertion delay %.1f ps" [$inst getName] $round [block_latency $inst]]
}
lappend block_report [format "register tree: %d delay buffers" $added]

# hold repair after the tree may use as many buffers as the top has instances, since the interfaces to
# the partitions took more than the default cap (RSZ-0060 after 3,943 buffers)
set hold_buffer_percent 100
