source [file dirname [info script]]/load.tcl

load_corners $flow/5_5_eco.odb
set ::clock_tree_built 1
read_constraints 0

# plain fill, no decap, whose Metal1 breaks M1.b here
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow/reports/power_grid_final_$net.rpt
}

# database, DEF and netlist before extraction, which drops the router's patches
write_db $flow/6_final.odb
write_def $flow/6_final.def
write_verilog $flow/6_final.v

# reports by corner on extracted parasitics
# The kit's extraction rules are nominal. Capacitance is scaled 12% up for the slow corner and
# 12% down for the fast one, as sign-off scales it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $flow/6_final.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $flow/6_final_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $flow/6_final_fast.spef
read_spef -corner slow $flow/6_final_slow.spef
read_spef -corner fast $flow/6_final_fast.spef
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $flow/reports/final_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 > $flow/reports/final_hold_$corner.txt
  report_slack $flow/reports/final_slack_setup_$corner.txt max $corner
  report_slack $flow/reports/final_slack_hold_$corner.txt min $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow/reports/final_electrical.txt
report_clock_skew -setup > $flow/reports/final_skew.txt

report_area $flow/reports/final_summary.txt
set summary [open $flow/reports/final_summary.txt a]
foreach corner {slow fast} {
  puts $summary [format "setup WNS, %-4s       %.3f ns" $corner [sta::worst_slack -max -scene $corner]]
  puts $summary [format "setup TNS, %-4s       %.3f ns" $corner [sta::total_negative_slack -max -scene $corner]]
  puts $summary [format "hold WNS, %-4s        %.3f ns" $corner [sta::worst_slack -min -scene $corner]]
  puts $summary [format "hold TNS, %-4s        %.3f ns" $corner [sta::total_negative_slack -min -scene $corner]]
}
close $summary
puts [exec cat $flow/reports/final_summary.txt]
