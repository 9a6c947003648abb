# The top after the tree: far clock pins behind buffers of their own first, then the
# strip registers balanced to the tiles' registers, so that the constraints read
# again in post_cts.tcl count from the balanced mean.
source $::env(FLOW_SCRIPTS)/clock_far_sinks.tcl
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
source $::env(FLOW_SCRIPTS)/post_cts.tcl
