source [file dirname [info script]]/load.tcl

# a first round starts from the detailed route, a second from the first round
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_drt"}]
load_corners $flow/$input.odb

# The kit's extraction rules are nominal. Capacitance is scaled 12% up for the slow corner and
# 12% down for the fast one, as sign-off scales it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $flow/eco_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $flow/eco_fast.spef
