source [file dirname [info script]]/load.tcl

read_views
read_verilog $flow/1_synth.v
link_design murre_tfp

# mapping buffers go, and repair_design buffers the nets again after placement
remove_buffers
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# outline from the committed corners, with the utilization of the L reported
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set polygon [exec python3 [file dirname [info script]]/outline.py [file dirname [info script]]/murre_tfp.outline \
  $cell_area $macro_area $flow/reports/outline.txt]
puts [exec cat $flow/reports/outline.txt]
initialize_floorplan -die_area $polygon -core_area $polygon -site CoreSite

# rows of the L drawn again, and the notch blocked to its full height: the polygon mode carried
# the top row of the lower arm into the notch and stopped every row short of the right-hand edges
# Rows keep one row off the top and bottom edges and one site off the side edges. A rail on an
# edge lies half beyond it, with its via stack, and a cell's well reaches 0.24 um past its side,
# while a hard block keeps every shape inside its outline.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $polygon {expr {round($value * $dbu)}}] - - notch_x - - notch_y width - - height
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
for {set index 1} {($index + 2) * $row_height <= $height} {incr index} {
  set y [expr {$index * $row_height}]
  set right [expr {$y <= $notch_y ? $notch_x : $width}]
  set orient [expr {$index % 2 ? "MX" : "R0"}]
  set sites [expr {$right / $site_width - 2}]
  odb::dbRow_create $block ROW_$index $site $site_width $y $orient HORIZONTAL $sites $site_width
}
odb::dbBlockage_create $block $notch_x 0 $width $notch_y

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

report_design_area
write_db $flow/2_1_floorplan.odb
