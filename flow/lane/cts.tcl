# Lane clock tree and repair after it

source flow/lane/read_corners.tcl
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC_FILE)
source $kit_platform/setRC.tcl
source flow/common/layers.tcl

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# SRAM clock
# The tree builder gives the SRAM a branch of its own, balanced with its
# insertion delay, which clocks it earlier than its read registers and
# costs hold buffers at its inputs. Its clock pin is taken off for the
# tree and hung afterwards on the leaf that clocks most of those registers.
set block [ord::get_db_block]
set sram_name [get_full_name [get_cells -filter "ref_name =~ RM_IHPSG13_*"]]
set sram_clock [[$block findInst $sram_name] findITerm A_CLK]
$sram_clock disconnect

# Tree
# The Liberty fanout limit of 8 holds on clock nets too, so leaf clusters
# stay at 8. The skew bound keeps the tree builder from spending skew on
# paths, which would move the port registers apart.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none

# SRAM on a register leaf
set leaf_counts {}
foreach register [get_fanout -from [get_pins $sram_name/A_DOUT*] -endpoints_only -only_cells] {
  set inst [$block findInst [get_full_name $register]]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf ne "NULL" && [llength [$leaf getITerms]] <= 8} {
    dict incr leaf_counts [$leaf getName]
  }
}
if {![dict size $leaf_counts]} {
  error "no leaf of the SRAM's read registers has room for its clock pin"
}

set sram_leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaf_counts] 0]
$sram_clock connect [$block findNet $sram_leaf]
puts "SRAM clock on $sram_leaf, beside [dict get $leaf_counts $sram_leaf] of its read registers"

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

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
report_checks -path_delay max -scenes slow -through [get_pins $sram_name/A_DOUT*] -format full_clock_expanded \
  > $reports/4_cts_sram.rpt
report_design_area >> $reports/4_cts_slack.rpt

write_db $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def
