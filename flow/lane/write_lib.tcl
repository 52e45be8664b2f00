# Liberty view of the placed lane at one corner (CORNER)
# Each corner is written in a session of its own, from the lane's SDC without
# its driving cells, since a driver on clk would be counted into every arc.

set ::env(WRITE_VIEWS) 1
source flow/common/read_kit.tcl
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC_FILE)
source $kit_platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name fbc_lane_$corner -cell_name fbc_lane \
  $::env(RESULTS)/views/fbc_lane_$corner.lib
