source $::env(DDRS_FLOW_DIR)/scan_stitch.tcl
source $::env(DDRS_FLOW_DIR)/check_design.tcl
