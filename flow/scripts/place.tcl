source flow/scripts/stage.tcl

read_views SS
read_db $out/4_1_global.odb
apply_placement_padding
read_flow_constraints $level
set block [ord::get_db_block]
set db [ord::get_db]

# ports and electrical repair
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]
estimate_parasitics -placement
# a level may keep slew below its limit by a margin, for the detours that routing adds
set design_options {}
if {[info exists repair_slew_margin]} {
  set design_options [list -slew_margin $repair_slew_margin]
}
repair_design {*}$design_options

# legal placement
detailed_placement
check_placement -verbose
write_db $out/4_2_detail.odb

# setup repair before the clock tree
# CI leaves it out with the reports below (PLACE_OPTIMIZE 0), since it judges no timing; under load they
# took 8 of the stage's 12 minutes (r36)
if {$::env(PLACE_OPTIMIZE)} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 20
  detailed_placement
}
optimize_mirroring
check_placement -verbose
global_connect
fail_on_unconnected_supply

# reports in the functional view, with the test controls held off as sign-off holds them
if {$::env(PLACE_OPTIMIZE)} {
  set_case_analysis 0 [get_ports $free_test_controls]
  estimate_parasitics -placement
  file mkdir $out/reports
  report_checks -path_delay max -group_path_count 30 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 > $out/reports/place_setup.txt
  report_checks -path_delay max -group_path_count 500 -format end -digits 1 > $out/reports/place_endpoints.txt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $out/reports/place_hold.txt
  report_design_area
  report_worst_slack -max -digits 1 > $out/reports/place_summary.txt
  report_tns -digits 1 >> $out/reports/place_summary.txt
  report_worst_slack -min -digits 1 >> $out/reports/place_summary.txt
}
write_db $out/4_place.odb

