# Clock trees, repair at both corners, and the diodes at the lanes' edges

source flow/chip/load.tcl
fix_delay_lines
source $::env(CHIP_HOOKS)

set block [ord::get_db_block]
set db [ord::get_db]

# SRAM clocks
# Every SRAM is taken off the clock before the tree is built and hung on a
# leaf of the register tree afterwards, at the arrival of its own output
# registers. Clocked earlier, it would need more hold buffers at its inputs,
# and later, its read path would lose the skew.
set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}
# Registers reached from a net through at most depth gates, since synthesis
# may leave buffers between an SRAM output and its register
proc flops_behind {net depth} {
  set flops {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*dfrbp* $master]} {
      lappend flops $inst
    } elseif {$depth > 1 && [string match sg13g2_* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[flops_behind [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $flops
}

foreach sram $srams {
  set name [$sram getName]
  set output_flops($name) {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend output_flops($name) {*}[flops_behind [$iterm getNet] 4]
  }
  set output_flops($name) [lsort -unique $output_flops($name)]
  if {[llength $output_flops($name)] == 0} {
    error "no output register found for $name"
  }
  set clock_pin [$sram findITerm A_CLK]
  set sram_root($name) [$clock_pin getNet]
  $clock_pin disconnect
}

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

# Each SRAM joins the nearest ungated leaf net of its old clock that arrives
# from 0.05 ns before the latest of its output registers to 0.15 ns after it,
# and that drives fewer than the kit's 8 loads. The wire to the SRAM's pin
# makes up the 0.05 ns. Many output registers sit behind
# clock gates, whose own leaves an SRAM must not take.
proc leaf_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}
proc clock_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set sink ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {$sink eq "" && [string match sg13g2_*dfrbp* [[[$iterm getInst] getMaster] getName]]} {
        set sink $iterm
      }
    }
  }
  if {$sink ne "" && $loads < 8} {
    lappend leaves [list $net [leaf_root $net] [clock_arrival $sink]]
  }
}
foreach sram $srams {
  set name [$sram getName]
  set target 0.0
  foreach flop $output_flops($name) {
    set target [expr {max($target, [clock_arrival [$flop findITerm CLK]])}]
  }
  set sram_x [[$sram getBBox] xMin]
  set sram_y [[$sram getBBox] yMin]
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net root arrival
    if {$root ne $sram_root($name) || $arrival < $target - 0.05 || $arrival > $target + 0.15} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    error "no leaf net of $name's clock arrives near its output registers ($target ns)"
  }
  [$sram findITerm A_CLK] connect $best
  puts [format "SRAM %s on %s, %.0f um away, leaf at %.3f ns, output registers by %.3f ns" $name \
    [$best getName] [expr {$best_distance / 1000.0}] $best_arrival $target]
}
estimate_parasitics -placement

# Scan enable and the rest of the design rules
repair_design
check_scan_enable_tree

# Setup, then hold at both corners
# The SRAMs ask for up to 1.08 ns of hold at their data inputs, and a margin
# of 0.1 ns keeps them met once the wires are extracted.
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1

detailed_placement
check_placement

# Diodes at the lanes' edges
# The lane's abstract carries no antenna figures, so the router cannot see
# the gates behind its inputs or the drivers behind its outputs. A diode is
# put beside each lane input and each gate that a lane output drives.
set diode_master [$db findMaster sg13g2_antennanp]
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
  if {[[$lane getMaster] getName] ne "fbc_lane"} {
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
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne "fbc_lane"} {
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
report_worst_slack -max > $build/4_cts_slack.rpt
report_worst_slack -min >> $build/4_cts_slack.rpt
report_tns >> $build/4_cts_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/4_cts_slack.rpt
puts [read [open $build/4_cts_slack.rpt]]

save_stage 4_cts
