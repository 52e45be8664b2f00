# Lane clock tree and repair after it

source flow/lane/read_corners.tcl
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC_FILE)
source $kit_platform/setRC.tcl
source flow/common/layers.tcl

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# SRAM clock
source flow/common/sram_clock.tcl
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}
sram_clocks_detach $srams

# Tree
# The Liberty fanout limit of 8 holds on clock nets too, so leaf clusters
# stay at 8. The skew bound keeps the tree builder from spending skew on
# paths, which would move the port registers apart. The SRAM clock is hung
# afterwards on a net that clk reaches through buffers alone, so where the
# builder would put inverters at the top of the tree, CTS_BUFFERS names the
# cells that it may use.
set tree_cells {}
if {[info exists ::env(CTS_BUFFERS)]} {
  set tree_cells [list -buf_list $::env(CTS_BUFFERS)]
}
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none {*}$tree_cells

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# SRAM ahead of its read registers
sram_clocks_attach $srams

set reports $::env(RESULTS)/reports
report_clock_skew > $reports/4_cts_skew.rpt
report_clock_skew -hold >> $reports/4_cts_skew.rpt

# Repair
# The SRAM's data inputs need up to 1.08 ns of hold at the slow corner. The
# margin covers the difference between the estimate here and extraction.
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max > $reports/4_cts_slack.rpt
report_tns -max >> $reports/4_cts_slack.rpt
report_worst_slack -min >> $reports/4_cts_slack.rpt
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end >> $reports/4_cts_slack.rpt
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} > $reports/4_cts_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} > $reports/4_cts_hold.rpt

# SRAM read against its output registers, with both clock paths
set sram_name [[lindex $srams 0] getName]
report_checks -path_delay max -scenes slow -through [get_pins $sram_name/A_DOUT*] -format full_clock_expanded \
  > $reports/4_cts_sram.rpt
report_checks -path_delay min -scenes fast -to [get_pins -filter "direction == input" $sram_name/A_*] \
  -format full_clock_expanded > $reports/4_cts_sram_hold.rpt
report_design_area >> $reports/4_cts_slack.rpt

write_db $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def
