source [file dirname [info script]]/load.tcl

load_stage $flow/5_1_grt.odb
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global routes"
}

# signals stay on Metal1 to Metal5, with Metal1 for pin access only
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set drc_report $flow/reports/drt_drc.rpt
detailed_route -output_drc $drc_report \
  -output_maze $flow/drt_maze.log -drc_report_iter_step 10 -verbose 1

# a round of diodes where the routed wires still break the antenna rules
if {[check_antennas -report_file $flow/reports/drt_antennas_first.txt] > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route -output_drc $drc_report \
    -output_maze $flow/drt_maze.log -verbose 1
}
set antenna_nets [check_antennas -report_file $flow/reports/drt_antennas.txt]

set report [open $drc_report]
set violations [llength [regexp -all -inline {violation type} [read $report]]]
close $report

set summary [open $flow/reports/drt_summary.txt w]
puts $summary [format "router violations     %d" $violations]
puts $summary [format "antenna nets          %d" $antenna_nets]
close $summary
puts [exec cat $flow/reports/drt_summary.txt]

write_db $flow/5_2_drt.odb
