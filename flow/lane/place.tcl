# Lane placement: timing-driven global placement, repair, detailed placement

source flow/common/read_kit.tcl
read_db $::env(RESULTS)/3_1_scan.odb
read_sdc $::env(SDC_FILE)
source $kit_platform/setRC.tcl
source flow/common/layers.tcl

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# Every port that switches gets a buffer of its own, so the chip sees one
# known input load and drive at each lane pin. The scan output has one
# from the stitch.
buffer_ports -inputs -outputs

set density 0.65
if {[info exists ::env(PLACE_DENSITY)]} {
  set density $::env(PLACE_DENSITY)
}
global_placement -timing_driven -density $density -skip_io
estimate_parasitics -placement

# scan_en reaches every flop and both clock gates, so repair gives it a tree.
repair_design
detailed_placement
check_placement -verbose

# Timing at the slow corner, derated, with ideal clocks
estimate_parasitics -placement
set reports $::env(RESULTS)/reports
report_worst_slack -max > $reports/3_place_slack.rpt
report_tns >> $reports/3_place_slack.rpt
report_checks -path_delay max -path_group clk -group_path_count 5 -fields {fanout cap slew} > $reports/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt
report_design_area >> $reports/3_place_slack.rpt

write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
write_verilog $::env(RESULTS)/3_place.v
