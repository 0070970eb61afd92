# procs shared by the openroad stages

proc read_views {corner} {
  global platform tech_lef cell_lefs sram_lefs sram_libs kit_libs block_views
  source $platform/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
  }
  foreach lib $kit_libs($corner) {
    read_liberty $lib
  }
  foreach lib $sram_libs {
    read_liberty $lib
  }
  foreach block [dict keys $block_views] {
    read_lef [dict get $block_views $block lef]
    read_liberty [dict get $block_views $block $corner]
  }
}

# a warning while the constraints are read means that a name matched nothing, so the stage stops
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {uplevel #0 [list source $sdc]} result options]
  set messages [utl::teeStringEnd]
  puts -nonewline $messages
  if {$failed} {
    return -options $options $result
  }
  if {[regexp -line {^\[WARNING (STA|ORD)-\d+\].*$} $messages found]} {
    utl::error FLW 1 "constraints in $sdc: $found"
  }
}

# the functional constraints as the flow times them
# the test controls are left free, so shift paths get hold repair and the controls get port buffers, and
# since every sign-off mode holds them constant their delay here only keeps them timed
proc read_flow_constraints {level} {
  global platform free_test_controls top_routing_layer dont_use
  read_constraints constraints/${level}_func.sdc
  unset_case_analysis [get_ports $free_test_controls]
  set_input_delay -clock core_clk -max 0 [get_ports $free_test_controls]
  set_input_delay -clock core_clk -min 0 [get_ports $free_test_controls]
  # a fanout limit makes repair build trees, where slew repair alone strings the scan enable into a chain
  set_max_fanout 24 [current_design]
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
  set_dont_use $dont_use
}

proc fail_on_unconstrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} {
    utl::error FLW 2 "timing setup is incomplete:\n$messages"
  }
}

proc fail_on_unconnected_supply {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::error FLW 30 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}

# global-route capacity adjustment on every routing layer, 0.15 unless the level sets route_adjustment
proc set_route_adjustment {} {
  global route_adjustment top_routing_layer
  if {![info exists route_adjustment]} {
    set route_adjustment 0.15
  }
  set_global_routing_layer_adjustment M2-$top_routing_layer $route_adjustment
}

# fill and decap of every flavour, with the supplies joined again
proc place_fill {} {
  global flavour_tags
  set fill_cells {}
  foreach tag $flavour_tags {
    lappend fill_cells FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag DECAPx1_ASAP7_75t_$tag DECAPx2_ASAP7_75t_$tag \
      DECAPx4_ASAP7_75t_$tag DECAPx6_ASAP7_75t_$tag DECAPx10_ASAP7_75t_$tag
  }
  filler_placement $fill_cells
  global_connect
  fail_on_unconnected_supply
}

# ports in the given order, spread evenly over an edge span, north to south or west to east
proc place_pin_row {ports edge from to} {
  global die_width die_height
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    if {$edge in {west east}} {
      set along [expr {$to - ($index + 0.5) * $step}]
    } else {
      set along [expr {$from + ($index + 0.5) * $step}]
    }
    switch $edge {
      west  { place_pin -pin_name $port -layer M4 -location [list 0 $along] -pin_size {0.240 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $port -layer M4 -location [list $die_width $along] -pin_size {0.240 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $port -layer M5 -location [list $along $die_height] -pin_size {0.024 0.240} -force_to_die_boundary }
      south { place_pin -pin_name $port -layer M5 -location [list $along 0] -pin_size {0.024 0.240} -force_to_die_boundary }
    }
    incr index
  }
}

# port names of a bus or of single ports, most significant bit first
proc ports_in_order {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : -1}]
      lappend matched [list $name $bit]
    }
    if {![llength $matched]} {
      utl::error FLW 3 "no port matches $pattern"
    }
    foreach entry [lsort -integer -decreasing -index 1 $matched] {
      lappend names [lindex $entry 0]
    }
  }
  return $names
}

proc micron {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc place_fixed {inst x y} {
  $inst setOrient R0
  $inst setLocation [micron $x] [micron $y]
  $inst setPlacementStatus FIRM
}

# macros lie inside the core, on the site grid and the m4 tracks, apart from each other, and fixed
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [micron 0.054]
  set track_pitch [micron 0.048]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      utl::error FLW 4 "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 5 "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || [$box yMin] % $track_pitch} {
      utl::error FLW 6 "macro $name is off the placement grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        utl::error FLW 7 "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# masters that a level names in placement_padding (a dict of name pattern and sites) keep that many free
# sites on each side in every detailed placement of the stage, for pin access
proc apply_placement_padding {} {
  global placement_padding
  if {![info exists placement_padding]} {
    return
  }
  dict for {pattern sites} $placement_padding {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[string match $pattern [$master getName]]} {
          lappend masters [$master getName]
        }
      }
    }
    if {![llength $masters]} {
      utl::error FLW 95 "placement padding: no master matches $pattern"
    }
    set_placement_padding -masters $masters -left $sites -right $sites
  }
}
