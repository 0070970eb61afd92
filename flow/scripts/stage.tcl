# start of every openroad stage
set level $::env(LEVEL)
set out $::env(FLOW_OUT)
source flow/scripts/kit.tcl
source flow/scripts/common.tcl
source flow/outlines.tcl
source flow/$level.tcl
set_thread_count $::env(FLOW_THREADS)
