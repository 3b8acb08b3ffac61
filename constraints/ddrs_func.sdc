# scan shift is held off in functional operation; the flow's own constraints
# leave scan_en free so that shift paths behind the clock gates get hold repair
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ddrs_flow.sdc]
