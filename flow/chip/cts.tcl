# Clock trees, repair at both corners, and the diodes at the lanes' edges

source flow/chip/load.tcl
fix_delay_lines
source $::env(CHIP_HOOKS)

set block [ord::get_db_block]
set db [ord::get_db]

# SRAM clocks
source flow/common/sram_clock.tcl
if {$::env(CHIP_SRAM_CLOCK_LEAD) ne ""} {
  set sram_clock_lead $::env(CHIP_SRAM_CLOCK_LEAD)
}
set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}
sram_clocks_detach $srams

# Trees
# Buffers only, so that every leaf net carries its root's polarity, and
# clusters of at most 8 because of the kit's fanout limit.
clock_tree_synthesis -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 {*}$cts_options

# Constraints again, with the tree
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC)
estimate_parasitics -placement

sram_clocks_attach $srams
estimate_parasitics -placement
if {[info exists ::env(CHIP_SRAM_CLOCK_DELAY)] && $::env(CHIP_SRAM_CLOCK_DELAY)} {
  sram_clocks_delay $srams
}

# Scan enable and the rest of the design rules
repair_design
check_scan_enable_tree

# Setup, then hold at both corners
# The SRAMs ask for up to 1.08 ns of hold at their data inputs, and a margin
# of 0.1 ns keeps them met once the wires are extracted.
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1

# Hold in the scan modes
# The stages time the functional mode, in which the SCK and RX_CLK
# multiplexers pass their own clocks. In shift and capture every register
# runs on clk, so the scan paths between those domains get a hold repair of
# their own, with the same margin.
if {$::env(CHIP_TEST_HOLD)} {
  foreach mode {shift capture} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(CHIP_SDC)
    estimate_parasitics -placement
    repair_timing -hold -hold_margin 0.1
  }
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(CHIP_SDC)
  estimate_parasitics -placement
}

detailed_placement
check_placement

# Diodes at the lanes' edges
# The lane's abstract carries no antenna figures, so the router cannot see
# the gates behind its inputs or the drivers behind its outputs. A diode is
# put beside each lane input and each gate that a lane output drives.
set diode_master [$db findMaster sg13g2_antennanp]
set lane_master $::env(CHIP_LANE)
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "lane_diode_$diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne $lane_master} {
    continue
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [expr {[$box xMin] - 2 * [$block getDbUnitsPerMicron]}] [$box yMin]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $lane_master} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "lane diodes: $diodes"
source flow/chip/supplies.tcl
detailed_placement
check_placement

# Reports at both corners
estimate_parasitics -placement
report_clock_skew > $build/4_cts_skew.rpt
report_clock_latency > $build/4_cts_latency.rpt
foreach corner_name $corners {
  report_checks -corner $corner_name -path_delay max -group_path_count 5 \
    -format full_clock_expanded > $build/4_cts_${corner_name}_setup.rpt
  report_checks -corner $corner_name -path_delay min -group_path_count 5 \
    -format full_clock_expanded > $build/4_cts_${corner_name}_hold.rpt
}
# SRAM reads and the hold at their inputs
file delete $build/4_cts_sram.rpt $build/4_cts_sram_hold.rpt
foreach sram $srams {
  set name [$sram getName]
  report_checks -corner slow -path_delay max -through [get_pins $name/A_DOUT*] \
    -format full_clock_expanded >> $build/4_cts_sram.rpt
  report_checks -corner fast -path_delay min -to [get_pins -filter "direction == input" $name/A_*] \
    -format full_clock_expanded >> $build/4_cts_sram_hold.rpt
}
report_worst_slack -max > $build/4_cts_slack.rpt
report_worst_slack -min >> $build/4_cts_slack.rpt
report_tns >> $build/4_cts_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/4_cts_slack.rpt
puts [read [open $build/4_cts_slack.rpt]]

save_stage 4_cts
