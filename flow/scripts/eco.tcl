source flow/scripts/stage.tcl
source flow/scripts/corners.tcl
package require json

# the late change as an ECO on the frozen slice
# the change's own modules are synthesized alone by the slice's synthesis script, their cells are
# copied into the frozen database, their ports are joined to the frozen nets that carry the same
# signals, and only the new cells are placed, repaired and routed. Sign-off proves the result against
# the whole slice synthesized from the changed RTL.
read_corner_views {SS FF}
read_db $::env(ECO_START)
apply_placement_padding
set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
file mkdir $out/reports
set report [open $out/reports/eco.txt w]
fconfigure $report -buffering line

# a verilog name with brackets inside an escaped identifier is kept with its brackets escaped
proc frozen_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  utl::error FLW 80 "no net $name in the frozen database"
}

proc physical_only {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]] ||
                [string match FILLER* [$master getName]]}]
}

# a new cell on the given nets
proc eco_cell {master name pins} {
  global db block new_insts
  set inst [odb::dbInst_create $block [$db findMaster $master] eco.$name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend new_insts $inst
  return $inst
}

# inversions between a net and the output port that it reaches through buffers and inverters, or -1
# for none. Scan links are left aside, and the scan chain's own buffers hang on the same nets.
proc port_parity {net {parity 0} {depth 0}} {
  if {[llength [$net getBTerms]]} {
    return $parity
  }
  if {$depth > 8} {
    return -1
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" || ![regexp {^(BUF|INV)} $master]} continue
    set found [port_parity [[$cell findITerm Y] getNet] [expr {$parity ^ [string match INV* $master]}] [expr {$depth + 1}]]
    if {$found >= 0} {
      return $found
    }
  }
  return -1
}

proc output_parity {net} {
  set parity [port_parity $net]
  if {$parity < 0} {
    utl::error FLW 85 "[$net getName] reaches no output port through buffers and inverters"
  }
  return $parity
}

# nets whose pins changed: new nets, and frozen nets with a pin more or less, beside those whose driver
# the change replaced
proc add_changed_nets {} {
  global block frozen_pins changed_nets
  foreach net [$block getNets] {
    if {![dict exists $frozen_pins $net] || [dict get $frozen_pins $net] != [llength [$net getITerms]]} {
      lappend changed_nets $net
    }
  }
  set changed_nets [lsort -unique $changed_nets]
}

# only the new cells move: the frozen ones are locked while the legalizer runs
proc legalize {} {
  global block frozen_names
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $frozen_names [$inst getName]]} continue
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement -max_displacement {150 150}
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
}

# the frozen database as it stands
set routed 0
set frozen_names [dict create]
set frozen_pins [dict create]
set frozen_cells 0
foreach inst [$block getInsts] {
  dict set frozen_names [$inst getName] [[$inst getMaster] getName]
  if {![physical_only $inst]} {
    incr frozen_cells
  }
}
foreach net [$block getNets] {
  dict set frozen_pins $net [llength [$net getITerms]]
  if {[$net getWire] ne "NULL"} {
    set routed 1
  }
}
puts $report "start $::env(ECO_START): $frozen_cells cells beside fill, decap and taps, routed $routed"

# fill leaves the rows, so that the new cells find free sites, and the global route of a routed
# database follows the changes
remove_fillers
if {$routed} {
  global_route -start_incremental
}

# late-change room west of the bank block, over its full height, as the floorplan keeps it
set room_right {}
set room_bottom {}
set room_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set box [$inst getBBox]
  set room_right [expr {$room_right eq "" ? [$box xMin] : min($room_right, [$box xMin])}]
  set room_bottom [expr {$room_bottom eq "" ? [$box yMin] : min($room_bottom, [$box yMin])}]
  set room_top [expr {$room_top eq "" ? [$box yMax] : max($room_top, [$box yMax])}]
}
set room_left [expr {$room_right - round($late_change_room * $unit)}]
puts $report [format "room %.3f %.3f %.3f %.3f um" [expr {$room_left / double($unit)}] [expr {$room_bottom / double($unit)}] \
  [expr {$room_right / double($unit)}] [expr {$room_top / double($unit)}]]

# the frozen flop nearest to the room's middle, whose scan enable net and chain the new flops share
set middle_x [expr {($room_left + $room_right) / 2}]
set middle_y [expr {($room_bottom + $room_top) / 2}]
set neighbour {}
set best {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
  if {$best eq "" || $distance < $best} {
    set best $distance
    set neighbour $inst
  }
}
set scan_enable [[$neighbour findITerm SE] getNet]

# ports of the change's modules and the frozen nets that carry the same signals
# these are the slice's reset, the request registers, the decoded JC, the tables and the engine's
# inputs. Every ring of a ring group shares the group's phase and touch registers, whose nets keep the
# names of rings 0 and 8 once placement has taken out synthesis's buffers.
set reset [frozen_net configuration.rst_n]
proc inserter_net {port bit} {
  switch $port {
    rst_n { return $::reset }
    word_odd { return [frozen_net front.engine.word_odd] }
    multiframe_load { return [frozen_net front.engine.multiframe_load] }
    jc_valid { return [frozen_net configuration.jc_valid] }
    jc_crc8_error { return [frozen_net configuration.jc_crc8_error] }
    jc_ts { return [frozen_net "jc_ts\[$bit\]"] }
    ring_touch { return [frozen_net "front.engine.rings\[[expr {8 * ($bit / 8)}]\].gmp.touch"] }
    ring_phase { return [frozen_net "front.ring_phase\[[expr {40 * ($bit / 40) + $bit % 5}]\]"] }
    slot_kind - slot_fifo - ts_clear { return [frozen_net "$port\[$bit\]"] }
  }
  return ""
}
proc nested_inserter_net {context port bit} {
  set name "front.contexts\[$context\].nested"
  switch $port {
    rst_n { return $::reset }
    touch { return [register_output "$name.touch"] }
    quarter { return [register_output "$name.aligned_quarter\[$bit\]"] }
    multiframe_load { return [frozen_net $name.multiframe_start] }
    jc_valid { return [frozen_net $name.decoded_valid] }
    jc_slot { return [frozen_net "$name.decoded_slot\[$bit\]"] }
    jc_crc8_error { return [frozen_net $name.decoded_crc8_error] }
    nested_enable { return [frozen_net "configuration.g_nested\[[expr {8 * $context + $bit}]\].entry_enable"] }
    nested_fifo { return [frozen_net "nested_fifo\[[expr {56 * $context + $bit}]\]"] }
    nested_clear { return [frozen_net "nested_clear\[[expr {8 * $context + $bit}]\]"] }
  }
  return ""
}
proc alarm_register_net {port bit} {
  switch $port {
    rst_n { return $::reset }
    request_valid { return [frozen_net configuration.request_valid] }
    request_write { return [frozen_net configuration.request_write] }
    request_address { return [frozen_net "request_address\[$bit\]"] }
  }
  return ""
}

# a frozen register whose output has no net of its own name, since only its inverted output is used:
# a new inverter on that output gives the register's value
set register_outputs [dict create]
proc register_output {name} {
  global register_outputs
  if {![dict exists $register_outputs $name]} {
    set register {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
        lappend register $inst
      }
    }
    if {[llength $register] != 1} {
      utl::error FLW 94 "[llength $register] registers named $name in the frozen database"
    }
    set net [odb::dbNet_create [ord::get_db_block] "eco.[string map {[ _ ] _} $name]"]
    set inverter [eco_cell INVx1_ASAP7_75t_R invert_[dict size $register_outputs] \
      [dict create A [hook_net [[[lindex $register 0] findITerm QN] getNet]] Y $net]]
    dict set ::near $inverter [[lindex $register 0] getLocation]
    dict set register_outputs $name $net
  }
  return [dict get $register_outputs $name]
}

# the change's pins on a frozen net first go to a net of their own, since repair leaves the frozen nets
# alone. Once the modules are copied, a few pins join the frozen net itself, and many hang on a new
# buffer driven from it, which repair can buffer further.
set hook_nets [dict create]
proc hook_net {net} {
  global hook_nets
  if {![dict exists $hook_nets $net]} {
    dict set hook_nets $net [odb::dbNet_create [ord::get_db_block] "eco.hook_[dict size $hook_nets]"]
  }
  return [dict get $hook_nets $net]
}

# the direct lanes into the bank writer
# each lane net keeps its loads and takes the inserter's output as its driver, and its frozen driver
# moves to a net of its own, which feeds the inserter
set lane_nets [dict create]
set changed_nets {}
proc lane_net {name side} {
  global lane_nets changed_nets
  if {![dict exists $lane_nets $name]} {
    set net [frozen_net $name]
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
      utl::error FLW 81 "lane net $name has [llength $drivers] drivers"
    }
    set direct [odb::dbNet_create [ord::get_db_block] "eco.$name"]
    set driver [lindex $drivers 0]
    $driver disconnect
    $driver connect $direct
    lappend changed_nets $net
    dict set lane_nets $name [list $net $direct [[$driver getInst] getLocation]]
  }
  return [lindex [dict get $lane_nets $name] [expr {$side eq "direct"}]]
}

# the same cell with the strongest drive of its family that the flow may use
proc strongest {master} {
  global db
  if {![regexp {^(\w+?x)(\d+)f?(_ASAP7_75t_\w+)$} [$master getName] -> family drive tail]} {
    return $master
  }
  foreach size {24 16 13 12 11 10 8 6 5 4 3 2} {
    foreach suffix {f {}} {
      set candidate [$db findMaster $family$size$suffix$tail]
      if {$candidate ne "NULL"} {
        return $candidate
      }
    }
  }
  return $master
}

# cells of a module's synthesized netlist, under its instance path in the slice
# a flop keeps its name, since sign-off matches registers by name, and becomes the scan flop of the
# same drive, as at floorplan. ts_alarm, nested_alarm and alarm_data join the modules to each other and
# to the configuration block's response register. A nested inserter's lanes and alarms start at the
# given lane and alarm bit of the slice's.
set near [dict create]
set new_insts {}
set new_flops {}
set clock_pins {}
set shared_nets [dict create]
set gate_count 0
proc copy_module {file module_name prefix port_net {first_lane 0} {first_alarm 0}} {
  global db block new_insts new_flops clock_pins shared_nets scan_enable gate_count frozen_pins
  set handle [open $file]
  set netlist [json::json2dict [read $handle]]
  close $handle
  set module [dict get $netlist modules $module_name]

  # abc's buffers are left out, and each stands for the bit that it buffers, since repair buffers the
  # new nets for their placed loads
  set same [dict create]
  dict for {name cell} [dict get $module cells] {
    if {[regexp {^BUFx\d+f?_ASAP7_75t_\w+$} [dict get $cell type]]} {
      dict set same [lindex [dict get $cell connections Y] 0] [lindex [dict get $cell connections A] 0]
    }
  }
  set buffered [dict create]
  dict for {bit source} $same {
    while {[dict exists $same $source]} {
      set source [dict get $same $source]
    }
    dict set buffered $bit $source
  }

  # bit numbers of the ports that the cells use
  set used [dict create]
  dict for {name cell} [dict get $module cells] {
    dict for {pin bits} [dict get $cell connections] {
      set bit [lindex $bits 0]
      dict set used [expr {[dict exists $buffered $bit] ? [dict get $buffered $bit] : $bit}] 1
    }
  }
  set bit_net [dict create]
  set clock_bits {}
  dict for {port entry} [dict get $module ports] {
    set bits [dict get $entry bits]
    for {set index 0} {$index < [llength $bits]} {incr index} {
      set bit [lindex $bits $index]
      if {[dict exists $buffered $bit]} {
        set bit [dict get $buffered $bit]
      }
      if {[dict get $entry direction] eq "input" && ![dict exists $used $bit]} continue
      if {[dict exists $bit_net $bit]} {
        utl::error FLW 92 "port $port\[$index\] of $file is joined to another port"
      }
      set group_index [expr {4 * $first_lane + $index}]
      set byte_index [expr {8 * $first_lane + $index}]
      switch $port {
        clk { lappend clock_bits $bit }
        lane_group { dict set bit_net $bit [lane_net "lane_group\[$group_index\]" lane] }
        lane_byte { dict set bit_net $bit [lane_net "lane_byte\[$byte_index\]" lane] }
        direct_group - context_group { dict set bit_net $bit [lane_net "lane_group\[$group_index\]" direct] }
        direct_byte - context_byte { dict set bit_net $bit [lane_net "lane_byte\[$byte_index\]" direct] }
        ts_alarm - nested_alarm - alarm_data {
          set key "$port\[[expr {$port eq "nested_alarm" && $module_name ne "alarm_register" ? $first_alarm + $index : $index}]\]"
          if {![dict exists $shared_nets $key]} {
            dict set shared_nets $key [odb::dbNet_create $block "eco.$key"]
          }
          dict set bit_net $bit [dict get $shared_nets $key]
        }
        default {
          set net [{*}$port_net $port $index]
          if {$net eq ""} {
            utl::error FLW 83 "port $port of $file has no frozen net"
          }
          dict set bit_net $bit [expr {[dict exists $frozen_pins $net] ? [hook_net $net] : $net}]
        }
      }
    }
  }

  # cells
  dict for {name cell} [dict get $module cells] {
    set type [dict get $cell type]
    if {[string index $type 0] eq "\$" || [regexp {^BUFx\d+f?_ASAP7_75t_\w+$} $type]} continue
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $type -> drive flavour]} {
      set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $prefix$name]
      [$inst findITerm SE] connect [hook_net $scan_enable]
      lappend new_flops $inst
    } else {
      set master [$db findMaster $type]
      if {$master eq "NULL"} {
        utl::error FLW 84 "no master $type for cell $name of $file"
      }
      set inst [odb::dbInst_create $block $master "eco.${prefix}gate[incr gate_count]"]
    }
    lappend new_insts $inst
    dict for {pin bits} [dict get $cell connections] {
      set bit [lindex $bits 0]
      if {[dict exists $buffered $bit]} {
        set bit [dict get $buffered $bit]
      }
      if {$bit in {0 1}} {
        utl::error FLW 90 "pin $pin of cell $name of $file is tied to $bit"
      }
      if {$bit in $clock_bits} {
        lappend clock_pins [$inst findITerm $pin]
        continue
      }
      if {![dict exists $bit_net $bit]} {
        dict set bit_net $bit [odb::dbNet_create $block "eco.${prefix}net$bit"]
      }
      [$inst findITerm $pin] connect [dict get $bit_net $bit]
    }
  }
}

set nested_contexts 0
while {[$block findNet "front.contexts\\\[$nested_contexts\\\].nested.multiframe_start"] ne "NULL"} {
  incr nested_contexts
}
copy_module $out/eco/ais_inserter/1_synth.json ais_inserter front.inserter. inserter_net
for {set context 0} {$context < $nested_contexts} {incr context} {
  copy_module $out/eco/nested_ais_inserter/1_synth.json nested_ais_inserter "front.contexts\[$context\].inserter." \
    [list nested_inserter_net $context] [expr {16 + 2 * $context}] [expr {8 * $context}]
}
copy_module $out/eco/alarm_register/1_synth.json alarm_register alarms. alarm_register_net
puts $report "copied [llength $new_insts] cells, [llength $new_flops] of them flops, and split [dict size $lane_nets] lane nets"

# the cell that drives a lane net now stands where the lane's frozen driver stood, beside the bank
# writer's loads that it drives, with the strongest drive of its family, since repair leaves the frozen
# net alone
dict for {name entry} $lane_nets {
  lassign $entry net direct location
  set driver [[$net getFirstOutput] getInst]
  $driver swapMaster [strongest [$driver getMaster]]
  dict set near $driver $location
}

# the configuration block's response register takes the alarm word
# bits 0 to 16 join the frozen register's input, with the inversion that the register's output path
# needs. Bits 17 to 30, constant in the frozen design, get registers of their own, named as in the
# resynthesized slice, in place of the tie that held the port low. The tie stays where it was with
# its output open, so that every frozen cell keeps its place.
set handle [open $out/1_synth.v]
set resynthesized [read $handle]
close $handle
set open_ties {}
for {set bit 0} {$bit < 31} {incr bit} {
  set alarm [dict get $shared_nets "alarm_data\[$bit\]"]
  set register {}
  foreach inst [$block getInsts] {
    if {[string first "configuration.response_data\[$bit\]" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend register $inst
    }
  }
  if {[llength $register] > 1} {
    utl::error FLW 86 "[llength $register] registers for response bit $bit"
  }
  if {[llength $register] == 1} {
    set register [lindex $register 0]
    set input [[$register findITerm D] getNet]
    set merged [odb::dbNet_create $block "eco.response_data_$bit"]
    [$register findITerm D] connect $merged
    lappend changed_nets $input
    if {[output_parity [[$register findITerm QN] getNet]]} {
      dict set near [eco_cell OR2x2_ASAP7_75t_R response_or_$bit [dict create A $input B $alarm Y $merged]] \
        [$register getLocation]
    } else {
      set inverted [odb::dbNet_create $block "eco.alarm_data_inverted_$bit"]
      eco_cell INVx1_ASAP7_75t_R alarm_invert_$bit [dict create A $alarm Y $inverted]
      dict set near [eco_cell AND2x2_ASAP7_75t_R response_and_$bit [dict create A $input B $inverted Y $merged]] \
        [$register getLocation]
    }
    continue
  }

  # the tie behind the port's buffers, which holds this port alone
  set net [[$block findBTerm "config_response_data\[$bit\]"] getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  if {![string match TIE* [[$driver getMaster] getName]]} {
    utl::error FLW 87 "response bit $bit is driven by [$driver getName], not by a tie"
  }
  if {[llength [$net getITerms]] != 2} {
    utl::error FLW 89 "the tie of response bit $bit drives [expr {[llength [$net getITerms]] - 1}] pins"
  }
  set pattern [format {DFFHQNx(\d)_ASAP7_75t_(\w+) \\(configuration\.response_data\[%d\]\S*)} $bit]
  if {![regexp $pattern $resynthesized -> drive flavour name]} {
    utl::error FLW 88 "no register for response bit $bit in the resynthesized slice"
  }
  lappend open_ties [$driver getName]
  set tie_location [$driver getLocation]
  [$net getFirstOutput] disconnect
  set register [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  [$register findITerm SE] connect [hook_net $scan_enable]
  [$register findITerm QN] connect $net
  lappend new_insts $register
  lappend new_flops $register
  lappend clock_pins [$register findITerm CLK]
  lappend changed_nets $net
  dict set near $register $tie_location
  set data [odb::dbNet_create $block "eco.response_data_$bit"]
  [$register findITerm D] connect $data
  if {[output_parity $net]} {
    set cell [eco_cell BUFx2_ASAP7_75t_R response_buffer_$bit [dict create A $alarm Y $data]]
  } else {
    set cell [eco_cell INVx1_ASAP7_75t_R response_invert_$bit [dict create A $alarm Y $data]]
  }
  dict set near $cell $tie_location
}
puts $report "response register: ties left open [join $open_ties {, }]"

# hooks on the frozen nets
set hook_buffers 0
dict for {net hook} $hook_nets {
  set pins [$hook getITerms]
  if {[llength $pins] <= 4} {
    foreach pin $pins {
      $pin connect $net
    }
    odb::dbNet_destroy $hook
  } else {
    set buffer [eco_cell BUFx4_ASAP7_75t_R hook_buffer_[incr hook_buffers] [dict create A $net Y $hook]]
    dict set near $buffer [[[$net getFirstOutput] getInst] getLocation]
    lappend changed_nets $net
  }
}
puts $report "hooks: [dict size $hook_nets] frozen nets, [expr {[dict size $hook_nets] - $hook_buffers}] joined directly, $hook_buffers through a buffer"

# first places
# the lane drivers, the hook buffers and the response register's new cells start beside the frozen
# cells that they replace or serve. The others start in the room and then move, over rounds of
# relaxation, to the mean place of the nets they are on, where a frozen net counts at its driver and a
# net of more than 25 pins (reset, scan enable, the decoded JC) does not pull. Every cell so lands
# between the frozen signals that it reads and the lanes or registers that it drives, and the legalizer
# then takes the nearest free sites.
dict for {inst location} $near {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
set movable {}
foreach inst $new_insts {
  if {![dict exists $near $inst]} {
    lappend movable $inst
  }
}
set index 0
set count [llength $movable]
foreach inst $movable {
  $inst setLocation [expr {$room_left + ($index % 20) * ($room_right - $room_left) / 20}] \
    [expr {$room_bottom + $index * ($room_top - $room_bottom) / $count}]
  $inst setPlacementStatus PLACED
  incr index
}
set pulls [dict create]
foreach inst $movable {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 25} continue
    lappend nets $net
  }
  dict set pulls $inst $nets
}
for {set round 0} {$round < 40} {incr round} {
  set places {}
  foreach inst $movable {
    set x 0.0
    set y 0.0
    set weight 0
    foreach net [dict get $pulls $inst] {
      if {[dict exists $frozen_pins $net]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$driver getInst] eq $inst} continue
        lassign [[$driver getInst] getLocation] net_x net_y
      } else {
        set net_x 0.0
        set net_y 0.0
        set pins 0
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} continue
          lassign [[$other getInst] getLocation] other_x other_y
          set net_x [expr {$net_x + $other_x}]
          set net_y [expr {$net_y + $other_y}]
          incr pins
        }
        if {!$pins} continue
        set net_x [expr {$net_x / $pins}]
        set net_y [expr {$net_y / $pins}]
      }
      set x [expr {$x + $net_x}]
      set y [expr {$y + $net_y}]
      incr weight
    }
    lappend places [expr {$weight ? round($x / $weight) : [lindex [$inst getLocation] 0]}] \
      [expr {$weight ? round($y / $weight) : [lindex [$inst getLocation] 1]}]
  }
  foreach inst $movable {x y} $places {
    $inst setLocation $x $y
  }
}

# clock
# each new flop joins the leaf net of the frozen leaf buffer nearest to it, at most four to a leaf, so
# it sees the latency of the registers around it, with which it exchanges data. A trial gave the new
# flops leaf buffers of their own, copies of the nearest frozen ones on the same feed, and they came
# out up to 120 ps early. Before the tree is built the flops take the clock net itself.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf* [$inst getName]]} {
    lappend leaves [concat [[$inst findITerm Y] getNet] [$inst getLocation]]
  }
}
set leaf_load [dict create]
if {![llength $leaves]} {
  set clock_net [frozen_net clk]
  foreach pin $clock_pins {
    $pin connect $clock_net
  }
  lappend changed_nets $clock_net
} else {
  foreach pin $clock_pins {
    lassign [[$pin getInst] getLocation] x y
    set nearest {}
    set best {}
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      if {[dict exists $leaf_load $net] && [dict get $leaf_load $net] >= 4} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $net
      }
    }
    $pin connect $nearest
    dict incr leaf_load $nearest
    lappend changed_nets $nearest
  }
}
puts $report "clock: [llength $clock_pins] pins on [dict size $leaf_load] frozen leaf nets"

# scan
# the new flops join the chain of the frozen flop nearest to the room's middle, ahead of it, from south
# to north
set previous [[$neighbour findITerm SI] getNet]
lappend changed_nets $previous
foreach entry [lsort -integer -index 2 [lmap flop $new_flops {concat $flop [$flop getLocation]}]] {
  set flop [lindex $entry 0]
  [$flop findITerm SI] connect $previous
  set previous [[$flop findITerm QN] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "eco.[$flop getName]_scan"]
    [$flop findITerm QN] connect $previous
  }
}
[$neighbour findITerm SI] connect $previous
puts $report "scan: [llength $new_flops] flops ahead of [$neighbour getName]"

legalize
set inside 0
foreach inst $new_insts {
  set box [$inst getBBox]
  if {[$box xMin] >= $room_left && [$box xMax] <= $room_right && [$box yMin] >= $room_bottom && [$box yMax] <= $room_top} {
    incr inside
  }
}
puts $report "placed: [llength $new_insts] new cells, $inside of them in the room, [dict size $near] beside the frozen cells they serve"

add_changed_nets

# timing repair of the change
# the frozen cells and nets are left alone, so every repair is a buffer on a new net or the size of a
# new cell. The constraints are read as after the tree, when there is one.
read_flow_constraints $level
if {[llength $leaves]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  read_tree_constraints $level
}
foreach cell [get_cells *] {
  if {[dict exists $frozen_names [[sta::sta_to_db_inst $cell] getName]]} {
    set_dont_touch $cell
  }
}
foreach sta_net [get_nets *] {
  set net [sta::sta_to_db_net $sta_net]
  if {[$net getSigType] in {POWER GROUND} || ![dict exists $frozen_pins $net]} continue
  set_dont_touch $sta_net
}
estimate_parasitics -placement
set instances_before [llength [$block getInsts]]
repair_design
set buffers_design [expr {[llength [$block getInsts]] - $instances_before}]
repair_timing -setup -repair_tns 100 -max_passes 30

# hold buffers go on new nets, some of whose loads are frozen cells: the resizer will not put a buffer
# ahead of a pin of a cell that it may not touch, and hold repair resizes nothing, so the frozen cells
# are free for it. So are the frozen nets that a new cell now drives, the lanes and the response
# register's new bits, whose scan links the trial found 40.4 ps short.
foreach cell [get_cells *] {
  if {[dict exists $frozen_names [[sta::sta_to_db_inst $cell] getName]]} {
    unset_dont_touch $cell
  }
}
foreach sta_net [get_nets *] {
  set net [sta::sta_to_db_net $sta_net]
  set driver [$net getFirstOutput]
  if {[dict exists $frozen_pins $net] && $driver ne "NULL" && ![dict exists $frozen_names [[$driver getInst] getName]]} {
    unset_dont_touch $sta_net
  }
}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -setup_margin 20
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen_names $name] && [dict get $frozen_names $name] ne [[$inst getMaster] getName]} {
    utl::error FLW 93 "repair resized the frozen cell $name"
  }
}
set repair_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen_names [$inst getName]] && $inst ni $new_insts} {
    lappend repair_insts $inst
  }
}
puts $report "repair: $buffers_design buffers for slew, capacitance and fanout, [expr {[llength $repair_insts] - $buffers_design}] more for setup and hold"

# the nets that repair buffered most, each traced back through the repair's buffers to the net of a
# cell that the change copied or a frozen one
set served [dict create]
foreach inst $repair_insts {
  set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set net [$input getNet]
  set driver [[$net getFirstOutput] getInst]
  while {$driver in $repair_insts} {
    set input [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
    set driver [[$net getFirstOutput] getInst]
  }
  dict incr served [$net getName]
}
foreach {name count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $served] 0 19] {
  puts $report "  $name: $count"
}
lappend new_insts {*}$repair_insts
legalize
check_placement -verbose
set_case_analysis 0 [get_ports $free_test_controls]
report_worst_slack -max -digits 1 >> $out/reports/eco_summary.txt
report_tns -digits 1 >> $out/reports/eco_summary.txt
report_worst_slack -min -digits 1 >> $out/reports/eco_summary.txt
report_checks -path_delay max -through [get_pins eco.*/*] -group_path_count 10 -digits 1 > $out/reports/eco_setup.txt
report_checks -path_delay min -through [get_pins eco.*/*] -group_path_count 10 -digits 1 > $out/reports/eco_hold.txt
unset_case_analysis [get_ports $free_test_controls]

add_changed_nets
puts $report "changed nets: [llength $changed_nets]"

# cells against the limit of five percent of the frozen slice's
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $frozen_names [$inst getName]] && ![physical_only $inst]} {
    incr added
  }
}
puts $report [format "cells: %d added, %.2f%% of the frozen %d, none removed" $added \
  [expr {100.0 * $added / $frozen_cells}] $frozen_cells]

# routing
# the changed nets take new guides from the incremental global route, the others keep theirs, and every
# signal wire is removed, as in the route repair: a router session on a routed database computes pin
# access again among the old wires, logs DRT-1231 for pins that they leave without an access point, and
# then routes every net again from its guide all the same (r50, on the routed slice with the wires of
# two nets removed, with and without -no_pin_access). Fill goes in before detailed routing, so the
# router sees its shapes. A start that is not yet
# routed, a trial before the frozen database exists, gets a global route of the whole slice only and
# ends there.
if {!$routed} {
  set_route_adjustment
  pin_access
  global_route -congestion_report_file $out/reports/eco_congestion.rpt -congestion_iterations 15 -allow_congestion
  set_case_analysis 0 [get_ports $free_test_controls]
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1 >> $out/reports/eco_summary.txt
  report_worst_slack -min -digits 1 >> $out/reports/eco_summary.txt
  puts $report "not routed at the start: global route only, written to eco_groute.odb"
  close $report
  write_db $out/eco_groute.odb
  exit
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt -allow_congestion
place_fill
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  set droute_end_iter $::env(DROUTE_END_ITER)
}
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
detailed_route -output_drc $out/reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1 -droute_end_iter $droute_end_iter
puts $report "detailed route: [detailed_route_num_drvs] violations left"
if {![design_is_routed]} {
  utl::error FLW 76 "$level has unrouted nets after the ECO"
}

close $report

# final stage, as the flow's finish writes it, with a netlist without fill, decap and taps
check_placement -verbose
write_db $out/6_final.odb
write_def $out/6_final.def
set physical {}
foreach inst [$block getInsts] {
  if {[physical_only $inst]} {
    lappend physical [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out/6_final.v
