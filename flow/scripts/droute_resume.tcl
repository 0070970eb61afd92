source flow/scripts/stage.tcl

# resumed rounds of detailed routing
# a level that sets DROUTE_RESUME_ITER gives the router that many more rounds on its own route while
# violations are left, in a session of its own on the first session's database. the slice's violations
# fell slowly for three rounds and then fast (98,490, 38,861, 34,938, 7,228 and 3,592 in rounds 0 to
# 4, r46), and a round costs little by then
set count_file $out/reports/route_violations.txt
set handle [open $count_file]
set violations [string trim [read $handle]]
close $handle
if {![string is integer -strict $violations]} {
  utl::error FLW 77 "unreadable violation count in $count_file: $violations"
}
if {$violations == 0} {
  exit
}

read_views SS
read_db $out/5_route.odb
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
detailed_route -output_drc $out/reports/route_drc_resumed.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $::env(DROUTE_RESUME_ITER)
set handle [open $count_file w]
puts $handle [detailed_route_num_drvs]
close $handle
check_antennas -report_file $out/reports/route_antennas.txt
if {![design_is_routed]} {
  utl::error FLW 70 "$level has unrouted nets"
}
write_db $out/5_route.odb
