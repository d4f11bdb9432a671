yosys -import

set kit $::env(KIT)
set out $::env(FLOW_DIR)
set top murre_tfp
set slow_lib $kit/platform/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# cells and memories as black boxes
read_liberty -lib $slow_lib
foreach lib [lsort [glob $kit/sram/lib/*_slow_1p08V_125C.lib]] {
  read_liberty -lib $lib
}

# sources from the design description
set design [open $::env(DESIGN_JSON)]
set files [exec python3 -c {import json, sys; print(" ".join(json.load(sys.stdin)["files"]))} <@ $design]
close $design
set parameters {}
if { $::env(PAIR_WIDTH) ne "" } {
  lappend parameters -G PAIR_WIDTH=$::env(PAIR_WIDTH)
}
read_slang --keep-hierarchy --top $top {*}$parameters {*}$files
hierarchy -check -top $top

# register arrays become one flop word per element before synthesis, so that a flop keeps the
# name of its element (match_scatter[3][4]); synth's memory passes would first widen the array
# into fewer, wider words and name its bits across elements
yosys proc -norom
memory_collect
memory_map
opt_clean

# generic synthesis, hierarchy kept for the count by unit
synth -top $top -noabc
opt_clean -purge

# flops keep the names of their registers
splitnets
yosys rename -wire t:*DFF*

# mapping at the slow corner
set lib_dont_use {}
foreach cell $dont_use {
  lappend lib_dont_use -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$lib_dont_use
opt

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file

# delay-oriented mapping, which closes faster logic on this kit than the default script
setundef -zero
abc -liberty $slow_lib {*}$lib_dont_use -constr $constraints -D 8510 \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# count by unit, then flatten for the flow
write_json $out/1_synth_hier.json
exec python3 [file dirname [info script]]/count_cells.py $out/1_synth_hier.json $slow_lib $top \
  > $out/reports/synth_cells.txt
tee -o $out/reports/synth_stat.txt stat -liberty $slow_lib -top $top

flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
check -assert -mapped
tee -o $out/reports/synth_check.txt check

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
