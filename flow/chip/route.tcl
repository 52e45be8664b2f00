# Global and detailed routing of doune_fbc, with fill and the final views

source flow/chip/load.tcl
fix_delay_lines
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC)

# Layers
# Signals may use TopMetal1 between the straps, and TopMetal2 carries power
# alone. Clocks stay on Metal2 to Metal5, whose resistance the tree assumed.
source flow/common/layers.tcl
set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment TopMetal1 0.3

# Port pins
# Every signal port sits on a bond pad, which stacks all metals from Metal2
# to TopMetal2. Its pin is moved from TopMetal2 down to the pad's TopMetal1,
# so that no signal net reaches TopMetal2, which carries power alone.
set block [ord::get_db_block]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set moved_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $boxes] == 0} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin $top_metal1 {*}$box
    }
    $bpin setPlacementStatus $status
    incr moved_pins
  }
}
puts "signal pins moved to TopMetal1: $moved_pins"

# Layer capacitance of the chip's own extraction
# The platform's values give Metal1 no capacitance and Metal5 about 60% of
# what extraction finds, while the global router takes long runs along the
# core's edge on Metal1 and the detailed router moves them to Metal5. A chip
# that asks for it times the global routes with the extracted values, so
# that repair sees those wires' load.
if {[info exists ::env(CHIP_ROUTE_LAYER_RC)] && $::env(CHIP_ROUTE_LAYER_RC) ne ""} {
  source $::env(CHIP_ROUTE_LAYER_RC)
}

# Global route, judged before anything is repaired on it
global_route -congestion_report_file $build/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $build/5_route_groute.rpt
report_worst_slack -min >> $build/5_route_groute.rpt
report_tns >> $build/5_route_groute.rpt
puts [read [open $build/5_route_groute.rpt]]

# Repair on the global routes
# Extraction reads setup up to 0.3 ns worse than these routes, on the
# multiplier paths of symbol timing, so repair aims that far above zero. A
# chip may ask for more where its detailed routes detour further, and for a
# slew margin in percent where they load a weak driver more.
set route_setup_margin 0.3
if {[info exists ::env(CHIP_ROUTE_SETUP_MARGIN)] && $::env(CHIP_ROUTE_SETUP_MARGIN) ne ""} {
  set route_setup_margin $::env(CHIP_ROUTE_SETUP_MARGIN)
}
global_route -start_incremental
if {[info exists ::env(CHIP_ROUTE_SLEW_MARGIN)] && $::env(CHIP_ROUTE_SLEW_MARGIN) ne ""} {
  repair_design -slew_margin $::env(CHIP_ROUTE_SLEW_MARGIN)
} else {
  repair_design
}
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin 0.1

# Hold in the scan modes on the global routes
# A chip that asks for it repeats the clock tree stage's scan-mode hold
# repair here, since paths from the rx_clk and sck registers into clk
# registers can lose the margin that placement's estimate gave them.
if {[info exists ::env(CHIP_ROUTE_TEST_HOLD)] && $::env(CHIP_ROUTE_TEST_HOLD)} {
  foreach mode {shift capture} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(CHIP_SDC)
    estimate_parasitics -global_routing
    repair_timing -hold -hold_margin 0.1
  }
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(CHIP_SDC)
  estimate_parasitics -global_routing
}
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_route_congestion_repair.rpt

# Antennas on the global routes, with a margin for what the detailed route adds
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement

# Fill before the detailed route, plain cells only, since decap cells
# break the kit's rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
source flow/chip/supplies.tcl
check_placement

detailed_route -output_drc $build/5_route_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer TopMetal1 -verbose 1
check_antennas -report_file $build/5_route_antennas.rpt

# Metal fill on Metal2 to Metal5 in the core
# The kit's metal fill, which runs on the GDS later, left two 800 um windows
# over the west column under its 25% coverage on Metal2 and Metal3, so the
# core first gets the same fill shapes as the lane.
density_fill -rules flow/lane/metal_fill.json

# Final views, saved ahead of extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} \
  $build/final.v

# Timing on extracted wires at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner_name $corners {
  read_spef -corner $corner_name $build/final.spef
}
foreach corner_name $corners {
  report_checks -corner $corner_name -path_delay max -group_path_count 5 \
    -format full_clock_expanded > $build/5_route_${corner_name}_setup.rpt
  report_checks -corner $corner_name -path_delay min -group_path_count 5 \
    -format full_clock_expanded > $build/5_route_${corner_name}_hold.rpt
}
report_worst_slack -max > $build/5_route_slack.rpt
report_worst_slack -min >> $build/5_route_slack.rpt
report_tns >> $build/5_route_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/5_route_slack.rpt
report_design_area >> $build/5_route_slack.rpt
puts [read [open $build/5_route_slack.rpt]]
