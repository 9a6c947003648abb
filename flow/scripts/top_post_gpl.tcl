# The top after global placement: halo input buffers to the edge rows, then scan chains stitched
source $::env(FLOW_SCRIPTS)/halo_buffers.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
