# Flat timing of the chip with every lane at its own instance, one mode a run

source flow/common/kit.tcl
set_thread_count $::env(THREADS)

set mode $::env(SIGNOFF_MODE)
set out $::env(FLAT_OUT)
set corners {slow fast}
set failed 0
set results [open $out/$mode.txt w]

proc item {ok name text} {
  global failed results mode
  if {!$ok} {
    incr failed
  }
  set line [format "%-4s  %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] "$mode/$name" $text]
  puts $line
  puts $results $line
}

proc figure {name value} {
  global results mode
  puts $results "FIGURE $mode/$name $value"
}

# Libraries and netlists
define_corners {*}$corners
foreach corner $corners {
  foreach lib [kit_libs $corner $::env(CHIP_MACROS) 1] {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(FLAT_CHIP_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
link_design doune_fbc

set lane_master fbc_lane
if {[info exists ::env(FLAT_LANE_MASTER)]} {
  set lane_master $::env(FLAT_LANE_MASTER)
}
set lanes [get_cells -filter "ref_name == $lane_master" *]
if {[llength $lanes] == 0} {
  error "no $lane_master instance in $::env(FLAT_CHIP_NETLIST)"
}

# Parasitics, the chip's and each lane's at its instance
foreach corner $corners {
  set chip_spef $::env(FLAT_CHIP_SPEF_[string toupper $corner])
  set lane_spef $::env(FLAT_LANE_SPEF_[string toupper $corner])
  read_spef -corner $corner $chip_spef
  foreach lane $lanes {
    read_spef -corner $corner -path [get_full_name $lane] $lane_spef
  }
}

# Drivers left without parasitics, for the record
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
set unannotated 0
regexp {Found (\d+) unannotated} $annotation -> unannotated
puts "note  $unannotated drivers without parasitics ($::env(FLAT_PARASITICS))"
puts $results "FIGURE $mode/unannotated_drivers $unannotated"

# Constraints of the mode, the chip's own where it has them, with the tree
# propagated once it is built
set ::clock_tree_built $::env(FLAT_PROPAGATED)
set sdc constraints/doune_fbc.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc $::env(FLAT_SDC)
}
read_sdc $sdc

# The constraints take CLK at 8.5 ns unless a speed grade sets its period, so
# the period read is held to the design's own.
set clk_period [get_property [get_clocks clk] period]
set design_period [expr {$mode eq "func" ? $::env(FLAT_DESIGN_PERIOD) : 40.0}]
item [expr {abs($clk_period - $design_period) < 0.001}] "clk_period" \
  [format "CLK %.2f ns, the design's %.2f ns" $clk_period $design_period]

# Setup and hold
foreach corner $corners {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  item [expr {$setup >= 0.0}] "setup/$corner" [format "WNS %.3f ns" $setup]
  item [expr {$hold >= 0.0}] "hold/$corner" [format "WNS %.3f ns" $hold]
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock > $out/${mode}_${corner}_setup.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock > $out/${mode}_${corner}_hold.rpt
  figure setup_wns_$corner [format %.4f $setup]
  figure hold_wns_$corner [format %.4f $hold]
}

# Clock arrival at every register of both levels
# A register on the falling edge sees its edge half a period later at the
# pin, so the earlier of the two arrivals is its latency. SRAM clock pins
# are left out: each SRAM is clocked ahead of its output registers on
# purpose, and that order is a figure of its own below.
set lane_names {}
foreach lane $lanes {
  lappend lane_names [get_full_name $lane]/
}
foreach pin [all_registers -clock_pins] {
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  set level top
  foreach prefix $lane_names {
    if {[string first $prefix $name] == 0} {
      set level lane
    }
  }
  set late [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  foreach clock [get_property $pin clocks] {
    set clock_name [get_full_name $clock]
    lappend late_arrival($clock_name,$level) $late
    lappend early_arrival($clock_name,$level) $early
  }
}

foreach key [lsort [array names late_arrival]] {
  lassign [split $key ,] clock_name level
  set late_list $late_arrival($key)
  set early_list $early_arrival($key)
  set count [llength $late_list]
  set latest [tcl::mathfunc::max {*}$late_list]
  set earliest [tcl::mathfunc::min {*}$early_list]
  set sum 0.0
  foreach value $late_list {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / $count}]
  set late_earliest [tcl::mathfunc::min {*}$late_list]
  set late_spread [expr {$latest - $late_earliest}]
  item [expr {$count > 0}] "latency/$clock_name/$level" \
    [format "%d registers, insertion %.3f to %.3f ns, mean %.3f, late spread %.3f ns" $count $earliest $latest $mean $late_spread]
  figure registers_${clock_name}_$level $count
  figure latency_min_${clock_name}_$level [format %.4f $earliest]
  figure latency_late_min_${clock_name}_$level [format %.4f $late_earliest]
  figure latency_max_${clock_name}_$level [format %.4f $latest]
  figure latency_mean_${clock_name}_$level [format %.4f $mean]
  figure latency_spread_${clock_name}_$level [format %.4f $late_spread]
}

# SRAM clocks
# Every SRAM output goes straight into a register at its pins, and no SRAM may
# be clocked later than those registers, or the read loses the difference.
proc clock_arrival {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    }
  }
  return ""
}

proc output_registers {pins} {
  set found {}
  set seen {}
  while {[llength $pins]} {
    set pins [lassign $pins pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_full_name $net] in $seen} {
      continue
    }
    lappend seen [get_full_name $net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[clock_arrival $cell] ne ""} {
        lappend found $cell
      }
    }
  }
  return $found
}

# The tree is the same in every mode, so the operating mode alone is checked.
set srams {}
if {$mode eq "func"} {
  set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"]
}
foreach sram $srams {
  set name [get_full_name $sram]
  set sram_arrival [expr {min([get_property [get_pins $name/A_CLK] arrival_max_rise], [get_property [get_pins $name/A_CLK] arrival_max_fall])}]
  set registers [output_registers [get_pins $name/A_DOUT*]]
  set earliest ""
  foreach register $registers {
    set arrival [clock_arrival $register]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  if {$earliest eq ""} {
    item 0 "sram_clock/$name" "no register found behind A_DOUT"
    continue
  }
  item [expr {$sram_arrival <= $earliest}] "sram_clock/$name" \
    [format "A_CLK at %.3f ns, its %d output registers from %.3f ns" $sram_arrival [llength $registers] $earliest]

  # Read and input hold, for the record
  set read_slack [get_property [lindex [find_timing_paths -path_delay max -corner slow \
    -through [get_pins $name/A_DOUT*]] 0] slack]
  set hold_slack [get_property [lindex [find_timing_paths -path_delay min -corner fast \
    -to [get_pins -filter "direction == input" $name/A_*]] 0] slack]
  puts [format "note  %-28s read setup %.3f ns (slow), input hold %.3f ns (fast)" "sram_paths/$name" $read_slack $hold_slack]
  figure sram_read_setup/$name [format %.4f $read_slack]
  figure sram_input_hold/$name [format %.4f $hold_slack]
}

# Worst slack of every net of the top, for the bus plan
# Setup is read at the slow corner and hold at the fast one, each pin's
# report giving min:max pairs per clock edge. report_slack refuses a lane's
# port, a hierarchical pin, so such a net is timed at the leaf pins of the
# net inside the lane, which carries the port's name.
if {$mode eq "func"} {
  set slacks [open $out/func_net_slack.txt w]
  puts $slacks "# net setup_slow_ns hold_fast_ns"
  foreach net [get_nets *] {
    set setup ""
    set hold ""
    set leaves {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical]} {
        lappend leaves {*}[get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]]
      } else {
        lappend leaves $pin
      }
    }
    foreach pin $leaves {
      if {[get_property $pin is_hierarchical]} {
        continue
      }
      foreach {scene wanted} {slow setup fast hold} {
        sta::redirect_string_begin
        report_slack -scene $scene -digits 4 $pin
        set text [sta::redirect_string_end]
        foreach {pair early late} [regexp -all -inline {(\S+):(\S+)} $text] {
          set value [expr {$wanted eq "setup" ? $late : $early}]
          if {![string is double -strict $value]} {
            continue
          }
          if {[set $wanted] eq "" || $value < [set $wanted]} {
            set $wanted $value
          }
        }
      }
    }
    if {$setup ne "" || $hold ne ""} {
      puts $slacks [format "%s %s %s" [get_full_name $net] \
        [expr {$setup eq "" ? "INF" : $setup}] [expr {$hold eq "" ? "INF" : $hold}]]
    }
  }
  close $slacks
}

puts $results "VERDICT [expr {$failed ? "FAIL" : "PASS"}]"
close $results
if {$failed} {
  puts "flat timing $mode: $failed failed"
  exit 1
}
puts "flat timing $mode: all passed"
