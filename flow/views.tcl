source [file dirname [info script]]/load.tcl

set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$flow/6_final.odb"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$flow/views"}]
file mkdir $views
load_stage $database

# abstract: pins as drawn, every layer of the block obstructed
write_abstract_lef -bloat_occupied_layers $views/murre_tfp.lef

# obstructions over the L alone
# The tool obstructs the bounding box on every layer, TopMetal2 too. They are redrawn as the
# outline polygon, and an OVERLAP shape declares the L, so that the notch stays free for the
# receiver and TopMetal2 for the chip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend corners [list [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]]
}
if {[lindex $corners 0] eq [lindex $corners end]} {
  set corners [lrange $corners 0 end-1]
}
set outline "POLYGON [concat {*}$corners]"
set in [open $views/murre_tfp.lef]
set text [read $in]
close $in
if {![regexp {^(.*\n)  OBS\n(.*?)\n  END\n(END murre_tfp\n.*)$} $text -> head obstructions tail]} {
  error "no obstructions in the abstract"
}
set out [open $views/murre_tfp.lef w]
puts -nonewline $out $head
puts $out "  OBS"
puts $out "    LAYER OVERLAP ;"
puts $out "      $outline ;"
foreach {- layer} [regexp -all -inline -line {^\s*LAYER (\S+) ;} $obstructions] {
  if {$layer ne "TopMetal2"} {
    puts $out "    LAYER $layer ;"
    puts $out "      $outline ;"
  }
}
puts $out "  END"
puts -nonewline $out $tail
close $out

# netlists, with and without supplies
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $views/murre_tfp.v
write_verilog -include_pwr_gnd $views/murre_tfp.pg.v

# constraints of each mode, with a note
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
foreach name {murre_tfp.common.sdc murre_tfp.func.sdc murre_tfp.shift.sdc} {
  set in [open $constraints/$name]
  set text [read $in]
  close $in
  set out [open $views/$name w]
  puts $out "# constraints/$name, as the layout was timed. The mode files source murre_tfp.common.sdc"
  puts $out "# beside them and /opt/signoff/sdc.tcl, whose at_mean_arrival counts the port budgets from"
  puts $out "# the mean clock arrival at the block's registers. Set clock_tree_built to 1 before reading."
  puts -nonewline $out $text
  close $out
}
