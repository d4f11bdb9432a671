source [file dirname [info script]]/load.tcl

load_stage $flow/2_3_pins.odb

# flops become scan flops now, since scan_replace crashes on this kit once the grid exists
set_dft_config -max_chains 16 -clock_mixing no_mix
report_dft_config
scan_replace

write_db $flow/2_4_scan.odb
