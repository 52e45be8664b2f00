# Hand-off constraints of one level and mode, as the timer reads them

source flow/common/read_kit.tcl
if {[info exists ::env(LANE_LEF)]} {
  read_lef $::env(LANE_LEF)
  read_liberty $::env(LANE_LIB)
}
read_db $::env(RESULTS)/final.odb

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc $::env(HANDOFF)/sdc/$::env(HANDOFF_NAME)_$::env(SIGNOFF_MODE).sdc
