# Figures of a placed floorplan trial: slack of the named path groups at the
# slow corner, the named buses' wire length, and global-route use beside
# each SRAM

source flow/chip/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Worst setup slack of each group, by its endpoints or start points
proc worst {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format "%.3f" [get_property [lindex $paths 0] slack]]
}
proc register_inputs {pattern} {
  return [get_pins -quiet -of_objects [get_cells -quiet -hierarchical $pattern] -filter "direction == input && (name == D || name =~ A_*)"]
}
set groups [list \
  "cancel path" [list -to [register_inputs u_core.u_cancel.*]] \
  "sum cascade" [list -from [get_pins -quiet u_core.g_lane*.u_lane/sum_out_*]] \
  "sample chain" [list -from [get_pins -quiet u_core.g_lane*.u_lane/smp_out_*]] \
  "coefficient bus" [list -to [get_pins -quiet u_core.g_lane*.u_lane/coef_*]] \
  "estimator" [list -to [register_inputs u_core.u_estimator.*]] \
  "symbol timing" [list -to [register_inputs u_core.u_symsync.*]] \
  "transmit side" [list -to [register_inputs u_core.u_tx_*]]]
foreach {name selection} $groups {
  puts [format "slack %-16s %s ns" $name [worst {*}$selection]]
}
puts [format "slack %-16s %.3f ns" "chip" [sta::worst_slack -max]]

# Half-perimeter wire length of each named bus, summed over its bits
set buses [list \
  "transmit sample" [get_nets -quiet {u_core.u_cancel.t_i* u_core.u_cancel.t_q*}] \
  "residual" [get_nets -quiet {u_core.u_cancel.r_i* u_core.u_cancel.r_q*}] \
  "coefficient write" [get_nets -quiet {u_core.u_estimator.coef_wdata* u_core.u_estimator.coef_addr*}] \
  "coefficient read" [get_nets -quiet -of_objects [get_pins -quiet u_core.g_lane*.u_lane/coef_rdata*]] \
  "sum cascade" [get_nets -quiet -of_objects [get_pins -quiet u_core.g_lane*.u_lane/sum_out_*]] \
  "sample chain" [get_nets -quiet -of_objects [get_pins -quiet u_core.g_lane*.u_lane/smp_out_*]] \
  "transmit FIFO read" [get_nets -quiet -of_objects [get_pins -quiet -of_objects \
    [get_cells -quiet -hierarchical u_core.u_tx_if.*] -filter "direction == input"]]]
foreach {name nets} $buses {
  set total 0.0
  set count 0
  foreach net $nets {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [llength [$db_net getITerms]] > 40} {
      continue
    }
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach iterm [$db_net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
      set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
    }
    if {$x1 >= $x0} {
      set total [expr {$total + ($x1 - $x0 + $y1 - $y0) / double($dbu)}]
      incr count
    }
  }
  if {$count == 0} {
    error "no net of the $name bus"
  }
  puts [format "wire %-20s %4d nets %10.0f um" $name $count $total]
}

# Global route, then the fullest routing cell along each SRAM's pin edge
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
global_route -allow_congestion -congestion_report_file $build/trial_congestion.rpt
set grid [$block getGCellGrid]
set tech [ord::get_db_tech]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match RM_IHPSG13* $master]} {
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set pin_y [expr {$orient eq "MX" ? [$box yMax] : [$box yMin]}]
  set side [expr {$orient eq "MX" ? 1 : -1}]
  set worst 0.0
  foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $layer_name]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x [expr {10 * $dbu}]} {
      for {set step 1} {$step <= 3} {incr step} {
        set y [expr {$pin_y + $side * $step * 5 * $dbu}]
        set gx [$grid getXIdx $x]
        set gy [$grid getYIdx $y]
        set capacity [$grid getCapacity $layer $gx $gy]
        if {$capacity > 0} {
          set usage [expr {double([$grid getUsage $layer $gx $gy]) / $capacity}]
          set worst [expr {max($worst, $usage)}]
        }
      }
    }
  }
  puts [format "sram %-46s use %5.0f%% at its pin edge" [$inst getName] [expr {100 * $worst}]]
}
