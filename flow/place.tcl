source [file dirname [info script]]/load.tcl

load_stage $flow/3_2_scan_stitch.odb

# channel cells free again for repair and legalization
set block [ord::get_db_block]
foreach name [split [string trim [exec cat $flow/reports/channel_cells.txt]] \n] {
  [$block findInst $name] setPlacementStatus PLACED
}

read_constraints 0
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair with ideal clocks
# The margin covers part of what the tree's skew and global-route parasitics take back later.
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal -setup_margin 0.2 -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow/reports/power_grid_place_$net.rpt
}

# reports at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $flow/reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 > $flow/reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow/reports/place_electrical.txt
report_slack $flow/reports/place_slack_setup.txt max
report_slack $flow/reports/place_slack_hold.txt min

report_area $flow/reports/place_summary.txt
set summary [open $flow/reports/place_summary.txt a]
puts $summary [format "setup WNS, slow       %.3f ns" [sta::worst_slack -max]]
puts $summary [format "setup TNS, slow       %.3f ns" [sta::total_negative_slack -max]]
puts $summary [format "hold WNS, slow        %.3f ns" [sta::worst_slack -min]]
close $summary
puts [exec cat $flow/reports/place_summary.txt $flow/reports/place_slack_setup.txt]

write_shapes $flow/3_place.shapes
write_db $flow/3_place.odb
