source flow/scripts/stage.tcl

read_views SS
read_db $out/4_place.odb
read_flow_constraints $level

# routing estimate of the placement
# the placer's own congestion figure runs high on these blocks, so the global router's overflow is reported
set_global_routing_layer_adjustment M2-$top_routing_layer 0.1
file mkdir $out/reports
file delete -force $out/reports/place_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $out/reports/place_congestion.rpt
