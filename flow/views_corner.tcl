source [file dirname [info script]]/load.tcl

set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$flow/6_final.odb"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$flow/views"}]
set corner $::env(VIEWS_CORNER)
set library [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
file mkdir $views

# one corner alone, since with several loaded the fast view takes the slow clock latency
read_liberty $kit/platform/sg13g2_stdcell_$library.lib
foreach lib [glob $kit/sram/lib/RM_IHPSG13_1P_*_$library.lib] {
  read_liberty $lib
}
read_db $database
source $kit/platform/setRC.tcl

# parasitics
# The kit's extraction rules are nominal only. Capacitance is scaled by 12% up at the slow
# corner and down at the fast one, as sign-off does.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $views/murre_tfp_$corner.spef
  read_spef $views/murre_tfp_$corner.spef
} else {
  puts "views: [file tail $database] is not routed, so no SPEF is written and the model rests on placement estimates"
  estimate_parasitics -placement
}

# functional constraints without the input driving cell
# write_timing_model would count the driving cell of the clock ports into every arc, and
# the chip brings its own drivers.
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
set work $views/model_sdc/$corner
file mkdir $work
foreach name {murre_tfp.common.sdc murre_tfp.func.sdc} {
  set in [open $constraints/$name]
  set text [read $in]
  close $in
  set out [open $work/$name w]
  puts -nonewline $out [regsub -all -line {^\s*set_driving_cell\M.*$} $text {}]
  close $out
}
set ::clock_tree_built 1
read_sdc $work/murre_tfp.func.sdc

# timing model
set model $views/murre_tfp_$corner.lib
write_timing_model -library_name murre_tfp_$corner -cell_name murre_tfp $model
report_worst_slack -max
report_worst_slack -min

# supplies as pg_pins, which the model lists as plain inputs
set in [open $model]
set text [read $in]
close $in
regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage
regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1  voltage_map(VDD, $voltage);\n  voltage_map(VSS, 0.0);\n" text
foreach {name type} {VDD primary_power VSS primary_ground} {
  set pin "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
  if {![regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $pin text]} {
    error "no pin $name in $model"
  }
}
set out [open $model w]
puts -nonewline $out $text
close $out
