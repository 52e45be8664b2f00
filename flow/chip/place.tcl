# Global placement of doune_fbc, with its timing and congestion

source flow/chip/load.tcl

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Timing-driven where the placer allows, plain otherwise
if {[catch {global_placement -timing_driven -density 0.6} message]} {
  puts "timing-driven placement failed ($message), placing for wire length"
  global_placement -density 0.6
}

# Timing at the slow corner, the only one loaded, with the derates and
# uncertainty of the constraints
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $build/3_3_place_timing.rpt
report_worst_slack -max > $build/3_3_place_slack.rpt
report_tns >> $build/3_3_place_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/3_3_place_slack.rpt
puts [read [open $build/3_3_place_slack.rpt]]

save_stage 3_3_place
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $build/3_3_place.v

# Congestion estimate, after the stage is saved, so its routes are not kept
global_route -allow_congestion -congestion_report_file $build/3_3_place_congestion.rpt \
  -verbose
