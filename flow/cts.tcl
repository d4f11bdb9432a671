source [file dirname [info script]]/load.tcl

load_corners $flow/3_place.odb
read_constraints 0
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# memory clock pins off the tree
# The tree builder would give the memories their own balanced branch. They are hung on the
# register tree after it is built instead, at a tap that clocks them early.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm A_CLK]
    lappend memory_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# both trees, clusters and buffers within the fanout limit of 8
# No non-default rule on the trunks, since repair after the tree can stop on them (ODB-0445).
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -repair_clock_nets -apply_ndr none
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_cts -out_file $flow/reports/cts_builder.txt

# taps of the clk tree: buffer outputs with room under the fanout limit, and their slow arrival
proc mean_arrival {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [dict get $means $corner]
}

proc rise_arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $arrivals clk $corner]
}

# the earlier tree delayed at its root until the two meet at the registers
# The delay chain scales differently from the trees between corners, so the mean of the
# slow and fast offsets is brought within 40 ps. A buffer adds about 0.08 ns to that mean,
# and each round inserts half of the count still missing.
set inserted 0
for {set round 0} {$round < 10} {incr round} {
  set apart [expr {([mean_arrival clk slow] - [mean_arrival axi_aclk slow] + [mean_arrival clk fast] \
    - [mean_arrival axi_aclk fast]) / 2.0}]
  puts [format "trees apart by %.3f ns, mean of slow and fast" [expr {$apart * 1e9}]]
  if {abs($apart) < 0.04e-9} {
    break
  }
  set root [expr {$apart > 0 ? "axi_aclk" : "clk"}]
  if {$round > 0 && $root ne $delayed} {
    break
  }
  set delayed $root
  set port [$block findBTerm $root]
  set location [list [expr {[[$port getBBox] xMin] / double($dbu)}] [expr {[[$port getBBox] yMin] / double($dbu)}]]
  for {set count [expr {max(1, int(abs($apart) / 0.16e-9))}]} {$count > 0} {incr count -1} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [[$port getNet] getName] -location $location \
      -buffer_name ${root}_delay_$inserted -net_name ${root}_delay_$inserted
    incr inserted
  }
  detailed_placement
  estimate_parasitics -placement
}

# a tap must lie on the free part of the clk tree, never behind a clock gate
proc ungated {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

set memory_offset 0.7e-9
set register_arrival [mean_arrival clk slow]
set target [expr {$register_arrival - $memory_offset}]
set taps {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getITermCount] > 8} {
    continue
  }
  if {[$net getSigType] ne "CLOCK" && ![string match clkbuf* [$inst getName]]} {
    continue
  }
  if {![ungated $inst]} {
    continue
  }
  set pin [sta::find_pin [$inst getName]/X]
  if {[catch {rise_arrival $pin slow} arrival]} {
    continue
  }
  lappend taps [list $net $arrival {*}[$inst getLocation]]
}

# each memory on the tap that best matches its target and lies nearest
# The wire to the memory adds about 0.1 ns, and 0.1 ns off the target weighs as much as 200 um.
set memory_report {}
foreach {iterm net} $memory_clocks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_score 1e12
  foreach tap $taps {
    lassign $tap tap_net arrival tap_x tap_y
    if {[$tap_net getITermCount] > 8} {
      continue
    }
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set score [expr {abs($arrival + 0.1e-9 - $target) / 0.1e-9 + $distance / 200.0}]
    if {$score < $best_score} {
      set best $tap_net
      set best_score $score
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clk tap with room for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  lappend memory_report [[$iterm getInst] getName] [$best getName] $best_distance
}
estimate_parasitics -placement

# port budgets against the built tree, then repair at both corners
set ::clock_tree_built 1
read_constraints 0
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -skip_buffer_removal -setup_margin 0.1 -hold_margin 0.05 -repair_tns 100 -verbose

# hold delay cells on the memory inputs can miss the memories' slew limit
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow/reports/power_grid_cts_$net.rpt
}

# reports by corner
estimate_parasitics -placement
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $flow/reports/cts_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $flow/reports/cts_hold_$corner.txt
  report_slack $flow/reports/cts_slack_setup_$corner.txt max $corner
  report_slack $flow/reports/cts_slack_hold_$corner.txt min $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow/reports/cts_electrical.txt
report_clock_skew -setup > $flow/reports/cts_skew.txt
report_clock_skew -hold >> $flow/reports/cts_skew.txt

# insertion delay of both trees at the registers, and each memory's clock against its tree
set out [open $flow/reports/cts_clocks.txt w]
foreach corner {slow fast} {
  foreach clock {clk axi_aclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $corner]
    }
    puts $out [format "%-5s %-9s registers %5d  mean %6.3f ns  earliest %6.3f ns  latest %6.3f ns" $corner $clock \
      [llength $times] [expr {[dict get $means $corner] * 1e9}] [expr {[tcl::mathfunc::min {*}$times] * 1e9}] \
      [expr {[tcl::mathfunc::max {*}$times] * 1e9}]]
  }
  puts $out [format "%-5s trees apart by %.3f ns at the registers" $corner \
    [expr {([mean_arrival axi_aclk $corner] - [mean_arrival clk $corner]) * 1e9}]]
}
puts $out ""
foreach {memory net distance} $memory_report {
  set pin [sta::find_pin $memory/A_CLK]
  set offsets {}
  foreach corner {slow fast} {
    lappend offsets [expr {([rise_arrival $pin $corner] - [mean_arrival clk $corner]) * 1e9}]
  }
  puts $out [format "%-34s on %-28s %6.0f um  offset slow %6.3f ns  fast %6.3f ns" $memory $net $distance {*}$offsets]
}
close $out

report_area $flow/reports/cts_summary.txt
set summary [open $flow/reports/cts_summary.txt a]
foreach corner {slow fast} {
  puts $summary [format "setup WNS, %-4s       %.3f ns" $corner [sta::worst_slack -max -scene $corner]]
  puts $summary [format "setup TNS, %-4s       %.3f ns" $corner [sta::total_negative_slack -max -scene $corner]]
  puts $summary [format "hold WNS, %-4s        %.3f ns" $corner [sta::worst_slack -min -scene $corner]]
  puts $summary [format "hold TNS, %-4s        %.3f ns" $corner [sta::total_negative_slack -min -scene $corner]]
}
close $summary
puts [exec cat $flow/reports/cts_summary.txt $flow/reports/cts_clocks.txt]

write_shapes $flow/4_cts.shapes
write_db $flow/4_cts.odb
