source [file dirname [info script]]/load.tcl

load_stage $flow/3_2_scan_stitch.odb

read_constraints 0
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# electrical repair and legal placement
estimate_parasitics -placement
repair_design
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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set l_area 0.0
set points [[$block getDieAreaPolygon] getPoints]
set count [$points size]
for {set i 0} {$i < $count} {incr i} {
  set a [$points get $i]
  set b [$points get [expr {($i + 1) % $count}]]
  set l_area [expr {$l_area + (double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]) / 2.0}]
}
set l_area [expr {abs($l_area) / $dbu / $dbu}]

set summary [open $flow/reports/place_summary.txt w]
puts $summary [format "cells placed          %d" $cells]
puts $summary [format "cell area             %.0f um2" $cell_area]
puts $summary [format "macro area            %.0f um2" $macro_area]
puts $summary [format "area of the L         %.0f um2" $l_area]
puts $summary [format "utilization of the L  %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]
puts $summary [format "setup WNS, slow       %.3f ns" [sta::worst_slack -max]]
puts $summary [format "setup TNS, slow       %.3f ns" [sta::total_negative_slack -max]]
close $summary
puts [exec cat $flow/reports/place_summary.txt]

write_shapes $flow/3_place.shapes
write_db $flow/3_place.odb
