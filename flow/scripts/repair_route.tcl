source flow/scripts/stage.tcl
source flow/scripts/corners.tcl
source flow/scripts/repair_figures.tcl
if {[file exists flow/${level}_repair.tcl]} {
  source flow/${level}_repair.tcl
}

read_corner_views {SS FF}
read_db $out/5_2_repair.odb
set block [ord::get_db_block]

# a level that the repair skipped passes its route on unchanged
set before_file $out/reports/repair_setup_before.txt
if {![file exists $before_file]} {
  write_db $out/5_3_repair.odb
  exit
}
set handle [open $before_file]
set setup_before [string trim [read $handle]]
close $handle

# fill before the detailed route, as in the route stage
place_fill

# detailed route
# a session of its own, as after the route stage; a level may give this route a round limit of its own
# (repair_droute_end_iter), and a run's DROUTE_END_ITER overrides both
if {[info exists repair_droute_end_iter]} {
  set droute_end_iter $repair_droute_end_iter
}
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  set droute_end_iter $::env(DROUTE_END_ITER)
}
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
detailed_route -output_drc $out/reports/repair_drc.rpt -drc_report_iter_step 5 -verbose 1 -droute_end_iter $droute_end_iter

note "detailed route: [detailed_route_num_drvs] violations left"
check_antennas -report_file $out/reports/repair_antennas.txt
if {![design_is_routed]} {
  utl::error FLW 72 "$level has unrouted nets after the route repair"
}

# the route is written before extraction, which drops the router's minimum-area and corner patches
# from the database: written after it, the switch's route of 0 violations failed sign-off's routing
# check on 6,513 M2 minimum-area and 2,041 corner-spacing faults (r45, and r38 before)
set routed $out/5_3_repair_routed.odb
write_db $routed

# figures on the new route
read_flow_constraints $level
set_propagated_clock [all_clocks]
read_tree_constraints $level
read_extracted $out/repair_after.spef
set setup_after [report_repair_figures after]

set_case_analysis 0 [get_ports $free_test_controls]
report_checks -path_delay max -group_path_count 30 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 > $out/reports/repair_setup.txt
unset_case_analysis [get_ports $free_test_controls]
report_checks -path_delay min -group_path_count 30 -corner FF -digits 1 > $out/reports/repair_hold.txt

# the round must not cost setup, so a new route that misses setup by more than the route it started
# from is kept aside for its reports, and the stage stops
if {$setup_after < 0 && $setup_after < $setup_before} {
  file rename -force $routed $out/repair_rejected.odb
  utl::error FLW 76 [format "the route repair made setup worse: %.1f ps after, %.1f ps before" $setup_after $setup_before]
}
file rename -force $routed $out/5_3_repair.odb
