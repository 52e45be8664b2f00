# Lane routing: global route, antenna repair, detailed route, fill

source flow/lane/read_corners.tcl
read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $kit_platform/setRC.tcl
source flow/common/layers.tcl

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
set reports $::env(RESULTS)/reports

# Global route
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $reports/5_1_grt_slack.rpt
report_tns -max >> $reports/5_1_grt_slack.rpt
report_worst_slack -min >> $reports/5_1_grt_slack.rpt
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end >> $reports/5_1_grt_slack.rpt
}

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# Antennas
# Diodes go in on the global routes, so detailed routing sees them.
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement -verbose
global_connect
check_antennas -report_file $reports/5_1_grt_antenna.rpt

# Detailed route
# Signals stay below TopMetal1, which carries the lane's supply pins.
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $reports/5_route_drc.rpt -verbose 1

# Fill
# Plain fill only. The decap cells break the kit's rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Metal fill on Metal2 to Metal5
# The chip's metal fill cannot reach inside the lane, and without fill of its
# own the lane stack left the chip's 800 um windows under the kit's 25%
# coverage on Metal2 to Metal5. Shapes of 2 to 5 um, 0.7 um apart and 0.5 um
# from drawn metal, keep inside the kit's filler rules (0.6 and 0.42 um).
density_fill -rules flow/lane/metal_fill.json
check_placement -verbose
check_antennas -report_file $reports/5_route_antenna.rpt

# Results
# They are written before extraction, which drops the router's patches.
write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog -remove_cells {sg13g2_fill_*} $::env(RESULTS)/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $::env(RESULTS)/final_pg.v

# Parasitics
# The kit's reference rules are nominal. The views of each corner read
# this one SPEF.
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(RESULTS)/final.spef
read_spef $::env(RESULTS)/final.spef
report_worst_slack -max > $reports/5_route_slack.rpt
report_tns -max >> $reports/5_route_slack.rpt
report_worst_slack -min >> $reports/5_route_slack.rpt
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end >> $reports/5_route_slack.rpt
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} > $reports/5_route_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} > $reports/5_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_route_drv.rpt
report_design_area >> $reports/5_route_slack.rpt
