# Abstract of the routed chip, its bond pads as pins

source flow/common/read_kit.tcl
read_lef $::env(LANE_LEF)
read_db $::env(RESULTS)/final.odb

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF)/lef/$::env(HANDOFF_NAME).lef
