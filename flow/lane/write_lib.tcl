# Liberty view of the routed lane at one corner (CORNER)
# Each corner is written in a session of its own, from the lane's SDC without
# its driving cells, since a driver on clk would be counted into every arc.

set ::env(WRITE_VIEWS) 1
source flow/common/read_kit.tcl
read_db $::env(RESULTS)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS)/final.spef

set design $::env(DESIGN)
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(RESULTS)/views/${design}_$corner.lib
