# extracted parasitics, one set for both corners since the kit has one extraction corner
proc read_extracted {file} {
  global platform
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $file
  foreach corner {SS FF} {
    read_spef -corner $corner $file
  }
}

# the figures that the stage repairs, in the kit's time unit (ps): setup in the functional view, hold
# with the scan enable free, so that shift paths count too
proc report_repair_figures {label} {
  global out free_test_controls
  set hold_ss [sta::worst_slack -min -corner SS]
  set hold_ff [sta::worst_slack -min -corner FF]
  set_case_analysis 0 [get_ports $free_test_controls]
  set setup [sta::worst_slack -max -corner SS]
  set handle [open $out/reports/repair_summary.txt a]
  puts $handle [format "%-8s setup SS %7.1f ps (%d endpoints)  hold SS %7.1f ps  hold FF %7.1f ps  slew violations %d  capacitance violations %d" \
    $label $setup [llength [find_timing_paths -path_delay max -corner SS -group_path_count 100000 -slack_max 0]] \
    $hold_ss $hold_ff [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $handle
  unset_case_analysis [get_ports $free_test_controls]
  return $setup
}

proc note {text} {
  global out
  set handle [open $out/reports/repair_summary.txt a]
  puts $handle $text
  close $handle
}
