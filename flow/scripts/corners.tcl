# views of several corners in one session, for repair once the clock tree is built
proc read_corner_views {corners} {
  global platform tech_lef cell_lefs sram_lefs sram_libs kit_libs block_views
  source $platform/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
  }
  foreach block [dict keys $block_views] {
    read_lef [dict get $block_views $block lef]
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $kit_libs($corner) $sram_libs] {
      read_liberty -corner $corner $lib
    }
    foreach block [dict keys $block_views] {
      read_liberty -corner $corner [dict get $block_views $block $corner]
    }
  }
}

# the latency of a clock pin at the slow corner, midway between early and late, in ps
proc clock_pin_latency {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set latency [dict get [::clock_arrival::at_vertex $vertex rise] core_clk SS]
  return [expr {$latency * 1e12}]
}

# the constraints once the tree is built
# every sign-off mode holds the test controls constant, so the flow, which leaves them free to time the
# shift paths, takes no hold check from them
proc read_tree_constraints {level} {
  global free_test_controls
  set ::clock_tree_built 1
  read_flow_constraints $level
  set_false_path -hold -from [get_ports $free_test_controls]
}
