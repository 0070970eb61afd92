set level $::env(LEVEL)
set mode $::env(MODE)
set root $::env(HANDOFF_OUT)
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source flow/scripts/kit.tcl
source flow/outlines.tcl
source flow/$level.tcl
set folder $root/$level
set checks $folder/sdc_check
file mkdir $checks
set corners {SS TT FF}

# hand-off files of the level
# the session reads the level as the chip does, from the hand-off folders and the kit alone
set netlist $folder/$level.v
set block_libs {}
foreach corner $corners {
  set parasitics($corner) $folder/${level}_$corner.spef
  foreach block $hardened_blocks {
    dict lappend block_libs $corner $root/$block/${block}_$corner.lib
  }
}
foreach file [concat $netlist [lmap corner $corners {set parasitics($corner)}] {*}[dict values $block_libs]] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}

# every corner in one session, so one register is the reference at all of them
suppress_msg 1212
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $kit_libs($corner) $sram_libs [expr {[dict exists $block_libs $corner] ? [dict get $block_libs $corner] : {}}]] {
    read_liberty -corner $corner $lib
  }
}
read_verilog $netlist
link_design $level

# extraction may write the divider as |, and the reader must be told
proc read_parasitics {} {
  global corners parasitics
  foreach corner $corners {
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $parasitics($corner)] 1]
    read_spef -corner $corner $parasitics($corner)
    sta::set_path_divider /
  }
}
read_parasitics

# worst and total slack of each corner, and the worst slack through every port
proc timing_figures {} {
  global corners
  set lines {}
  foreach corner $corners {
    foreach side {max min} {
      lappend lines [format "worst %s %s %.4f" $side $corner [worst_slack -corner $corner -$side]]
      lappend lines [format "total %s %s %.4f" $side $corner [total_negative_slack -corner $corner -$side]]
    }
  }
  foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    foreach side {max min} {
      set slack [get_property [get_ports $port] slack_$side]
      lappend lines "port $side $port [expr {[string is double -strict $slack] ? [format %.4f $slack] : $slack}]"
    }
  }
  return $lines
}

proc write_lines {file lines} {
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
}
