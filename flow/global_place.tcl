source [file dirname [info script]]/load.tcl

load_stage $flow/2_floorplan.odb
read_constraints 1
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# not timing-driven, since the scan chains are still open here
global_placement -density 0.60 -pad_left 1 -pad_right 1

write_db $flow/3_1_global_place.odb
