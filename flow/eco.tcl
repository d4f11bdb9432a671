source [file dirname [info script]]/load.tcl

set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_drt"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_3_eco"}]
load_corners $flow/$input.odb
routed_wire_rc
set ::clock_tree_built 1
read_constraints 0
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# cells and connections before the repair
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins {}
foreach net [$block getNets] {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [$iterm getId]
  }
  dict set pins [$net getName] [lsort -integer $terms]
}

# edits and repair, then only new and resized cells are legalized
global_route -start_incremental -allow_congestion

set dbu [$block getDbUnitsPerMicron]
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set scale [expr {[llength $iterms] * double($::dbu)}]
  return [list [expr {$x / $scale}] [expr {$y / $scale}]]
}

# the flow's own delay buffers that the same extraction found ahead of registers alone behind all
# others (see eco_extract.tcl); each feeds only buffers, so no register changes its clock net
set untrim_plan $flow/${input}_clock_untrim.txt
if {![file exists $untrim_plan]} {
  error "no clock delay removal plan $untrim_plan"
}
set untrimmed 0
foreach inst_name [split [string trim [exec cat $untrim_plan]] \n] {
  if {$inst_name eq ""} {
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "clock delay removal: no instance $inst_name"
  }
  remove_buffers $inst_name
  if {[$block findInst $inst_name] ne "NULL"} {
    error "clock delay removal: $inst_name is still there"
  }
  incr untrimmed
}
puts "eco: $untrimmed clock delay buffers taken out"

# clock trim planned from the extraction of this round's input
# A last resort since the tree is built on the routed wire: each buffer here counts against the
# block's aim of at most 100 clock buffers added after detailed routing.
set trim_plan $flow/${input}_clock_trim.txt
if {![file exists $trim_plan]} {
  error "no clock trim plan $trim_plan"
}
set trimmed 0
foreach line [split [string trim [exec cat $trim_plan]] \n] {
  lassign $line net_name count
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "clock trim: no net $net_name"
  }
  set registers {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match *lgcp* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  lassign [centre_of $registers] x y
  set loads [lmap iterm $registers {sta::find_pin "[[$iterm getInst] getName]/CLK"}]
  set load [lindex $registers 0]
  for {set stage 0} {$stage < $count} {incr stage} {
    set name clk_${output}_trim_$trimmed
    insert_buffer -buffer_cell [expr {$stage == 0 ? "sg13g2_buf_4" : "sg13g2_buf_2"}] -net $net_name -load_pins $loads \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    set buffer [clock_driver [$load getNet]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    set load [$buffer findITerm A]
    set loads [list [sta::find_pin [$buffer getName]/A]]
    incr trimmed
  }
}
puts "eco: $trimmed clock trim buffers ahead of early registers"

# axi_aclk root delay planned from the same extraction
set axi_plan $flow/${input}_axi_delay.txt
if {![file exists $axi_plan]} {
  error "no axi_aclk delay plan $axi_plan"
}
set port [$block findBTerm axi_aclk]
set location [list [expr {[[$port getBBox] xMin] / double($dbu)}] [expr {[[$port getBBox] yMin] / double($dbu)}]]
for {set count 0} {$count < [string trim [exec cat $axi_plan]]} {incr count} {
  insert_buffer -buffer_cell sg13g2_buf_2 -net [[$port getNet] getName] -location $location \
    -buffer_name axi_aclk_${output}_delay_$count -net_name axi_aclk_${output}_delay_${count}_net
  foreach iterm [[$port getNet] getITerms] {
    [[[$iterm getInst] findITerm X] getNet] setSigType CLOCK
  }
}

# memory pairs on the taps planned from the same extraction
set tap_plan $flow/${input}_memory_taps.txt
if {![file exists $tap_plan]} {
  error "no memory tap plan $tap_plan"
}
set taps_moved 0
foreach line [split [string trim [exec cat $tap_plan]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line buffer_name net_name
  set buffer [$block findInst $buffer_name]
  set net [$block findNet $net_name]
  if {$buffer eq "NULL" || $net eq "NULL"} {
    error "memory taps: no buffer $buffer_name or net $net_name"
  }
  set input_pin [$buffer findITerm A]
  set old_net [$input_pin getNet]
  set old_tap [clock_driver $old_net]
  if {$old_tap ne "" && [string match clk_memory_tap_* [$old_tap getName]]} {
    set old_net [[$old_tap findITerm A] getNet]
    odb::dbInst_destroy $old_tap
    odb::dbNet_destroy [$input_pin getNet]
  }
  puts "eco: $buffer_name from [$old_net getName] to $net_name"
  $input_pin disconnect
  $input_pin connect $net
  lassign [[clock_driver $net] getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -load_pins [list [sta::find_pin $buffer_name/A]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clk_memory_tap_${output}_$taps_moved \
    -net_name clk_memory_tap_${output}_${taps_moved}_net
  incr taps_moved
  [[[clock_driver [$input_pin getNet]] findITerm X] getNet] setSigType CLOCK
}

# reset ports into their synchronizers
# In shift mode test_mode takes the resets past the synchronizers, and each port is timed as data
# into the first stage, whose clock comes late through the tree. The functional constraints of the
# flow's repair never time these paths, so each gets a delay cell for its hold margin.
foreach {port stage} {axi_aresetn u_axi_reset.stage1 rst_n u_core_reset_axi.stage1} {
  if {[$block findInst ${port}_hold] ne "NULL"} {
    continue
  }
  set first_stage [get_pins -quiet "${stage}*/D"]
  if {[llength $first_stage] != 1} {
    error "no single first stage $stage behind $port"
  }
  set net [get_full_name [get_nets -of_objects $first_stage]]
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net $net -load_pins $first_stage -buffer_name ${port}_hold \
    -net_name ${port}_hold_net
}
# parasitics extracted from the routed database in a session of its own, since extraction
# leaves wires that the router cannot read back (DRT-1010)
# Placement estimates are set first, so that nets which the repair changes are estimated again
# rather than left without parasitics. The edits above come before any parasitics are loaded,
# since insert_buffer stops on the mixed state (EST-0104).
estimate_parasitics -placement
read_spef -corner slow $flow/eco_slow.spef
read_spef -corner fast $flow/eco_fast.spef

# setup in the functional mode as sign-off times it, hold with the test controls free
# Sign-off's func holds scan_en and test_mode at 0, and its shift times scan_en with the tester's
# 40 ns to the next shift edge, which the flow's constraints give both controls against clk. Run
# R15, with a fifth of the clk period for them, lost its second ECO round to 807 scan enable
# endpoints. Case analysis sets the mode, it cuts no path.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set out [open $flow/reports/${output}_before.txt w]
foreach corner {slow fast} {
  puts $out [format "setup WNS, %-4s       %.3f ns" $corner [sta::worst_slack -max -scene $corner]]
  puts $out [format "setup TNS, %-4s       %.3f ns" $corner [sta::total_negative_slack -max -scene $corner]]
  puts $out [format "hold WNS, %-4s        %.3f ns" $corner [sta::worst_slack -min -scene $corner]]
  puts $out [format "hold TNS, %-4s        %.3f ns" $corner [sta::total_negative_slack -min -scene $corner]]
}
close $out
puts [exec cat $flow/reports/${output}_before.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow/reports/${output}_electrical_before.txt

repair_design
repair_timing -setup -skip_buffer_removal -setup_margin 0.1 -repair_tns 100 -verbose
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -skip_buffer_removal -hold_margin 0.02 -verbose
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# wires of every net whose pins changed or moved are routed again, and the whole of every net with
# the trunk rule, since a rule net that the router had changed in part came back broken in the next
# session (DRT-0206 on 16 clock_trunk nets, run R31)
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set terms {}
  set moved 0
  foreach iterm [$net getITerms] {
    lappend terms [$iterm getId]
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $placed $name] || [lindex [dict get $placed $name] 1] ne [$inst getLocation]} {
      set moved 1
    }
  }
  set name [$net getName]
  if {$moved || ![dict exists $pins $name] || [dict get $pins $name] ne [lsort -integer $terms] ||
      [$net getNonDefaultRule] ne "NULL"} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "eco: [llength $changed] cells new or resized, $rerouted nets to route again"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $flow/reports/${output}_drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $flow/reports/${output}_antennas.txt]

set report [open $flow/reports/${output}_drc.rpt]
set violations [llength [regexp -all -inline {violation type} [read $report]]]
close $report

# timing after the repair is judged on the extraction of the final stage
set out [open $flow/reports/${output}_summary.txt w]
puts $out [format "cells new or resized  %d" [llength $changed]]
puts $out [format "nets routed again     %d" $rerouted]
puts $out [format "router violations     %d" $violations]
puts $out [format "antenna nets          %d" $antenna_nets]
close $out
puts [exec cat $flow/reports/${output}_summary.txt]

write_db $flow/${output}_routed.odb
