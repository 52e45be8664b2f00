# Synthesis of one level, run as: gatesyn tools/synth.tcl (settings from tools/tools.mk)

set design $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
set netlist $::env(NETLIST)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# Libraries at the slow corner
# The technology LEF gives the wire estimate; without it the library's wire
# load model more than doubles the logic.
source flow/common/kit.tcl
set macros $::env(MACROS)
set pads $::env(PADS)
foreach lib [kit_libs slow $macros $pads] {
  read_liberty $lib
}
foreach lef [kit_lefs $macros $pads] {
  read_lef $lef
}

# Pads only where the RTL places them, scan flops only from the swap after
# the floorplan, and no latches, delay cells, keepers or plain clock gates.
set_dont_use $::env(DONT_USE)

# Sources
set blackboxes {}
if {[info exists ::env(BLACKBOXES)]} {
  set blackboxes $::env(BLACKBOXES)
}
set rtl_options [list -top $design]
foreach box $blackboxes {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# Registers as written
# Signoff pairs registers with the RTL by name, so none may be joined,
# dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $design

# Clock gates stay, even where an enable is tied on.
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Synthesis times with plain flops, but every flop becomes a scan flop after
# the floorplan, which costs a path about 0.2 ns of setup and clock-to-output.
# A late derate 5% over the layout's leaves that room.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
report_worst_slack -max > $out_dir/slack.rpt
write_register_record $out_dir/registers.tsv

write_netlist $netlist
