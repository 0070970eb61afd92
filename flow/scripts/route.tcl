source flow/scripts/stage.tcl
source flow/scripts/corners.tcl

read_corner_views {SS FF}
read_db $out/5_cts.odb
apply_placement_padding

# constraints
# the port budgets take the register nearest the mean clock arrival, which needs the wires, so the
# constraints are read once for the wire models, the tree's parasitics estimated, and then read again
read_flow_constraints $level
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_tree_constraints $level
set block [ord::get_db_block]
file mkdir $out/reports

# clock wiring rules
# the tree builder gives the clock nets double spacing, and on the switch the router then spent
# rounds of 30 iterations dropping that rule from one net at a time, so the nets keep the default rule
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# global route
# overflow that 15 extra rounds leave is passed on to detailed routing, which clears small amounts;
# the switch still had some after 100 rounds at an adjustment of 0.2, and each round of the slice
# took about 100 s
set_route_adjustment

# the global router counts a hardened block's whole outline as blocked up to its own layers, and it
# takes most of the highest routing layer over the block as well; a guard layer above it at no capacity
# gives the top its m7 tracks over the partitions back, and no guide uses the guard layer
if {[info exists guard_layer]} {
  set_routing_layers -signal M2-$guard_layer -clock M4-$guard_layer
  set_global_routing_layer_adjustment $guard_layer 1.0
}
pin_access
global_route -congestion_report_file $out/reports/route_congestion.rpt -congestion_iterations 15 -allow_congestion -verbose

# repair on global-route parasitics, for levels that set groute_repair
# the resizer routes the nets it changes again by itself, and the incremental routes here take only the
# nets that detailed placement moves; they allow the congestion that the full route left, since without
# it the first one stopped with GRT-0232 and the setup repair after it ran for three hours (r37); their
# congestion goes into the full route's report, route_congestion.rpt
# a level may give this repair a slew margin, a setup margin and a hold margin of its own, for what
# the detailed route adds to the global route's estimates
if {[info exists groute_repair]} {
  set design_options {}
  if {[info exists groute_slew_margin]} {
    set design_options [list -slew_margin $groute_slew_margin]
  }
  set setup_options {}
  if {[info exists groute_setup_margin]} {
    set setup_options [list -setup_margin $groute_setup_margin]
  }
  set hold_options {}
  if {[info exists groute_hold_margin]} {
    set hold_options [list -hold_margin $groute_hold_margin]
  }
  estimate_parasitics -global_routing
  repair_design {*}$design_options
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 0 -max_passes 50 {*}$setup_options
  repair_timing -hold -max_buffer_percent 10 {*}$hold_options
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
}

# levels without that repair
# they repair hold on placement parasitics after the tree, and this stage only reports for them
check_placement -verbose

# fill before detailed routing, so the router sees the fill's own shapes
place_fill

set_case_analysis 0 [get_ports $free_test_controls]
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 30 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 > $out/reports/groute_setup.txt
report_checks -path_delay min -group_path_count 30 -digits 1 > $out/reports/groute_hold.txt
report_worst_slack -max -digits 1 > $out/reports/groute_summary.txt
report_tns -digits 1 >> $out/reports/groute_summary.txt
report_worst_slack -min -digits 1 >> $out/reports/groute_summary.txt
unset_case_analysis [get_ports $free_test_controls]
write_db $out/5_1_groute.odb
