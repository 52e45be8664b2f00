# Hand-off timing of one level, mode and corner, from sign-off's parasitics

source flow/common/read_kit.tcl
if {[info exists ::env(LANE_LEF)]} {
  read_lef $::env(LANE_LEF)
  read_liberty $::env(LANE_LIB)
}
read_db $::env(RESULTS)/final.odb

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)

set out $::env(TIMING_OUT)
file mkdir [file dirname $out]

# Worst paths, setup at the slow corner, hold at the fast one, both at typical
set checks {max min}
if {$corner eq "slow"} {
  set checks max
} elseif {$corner eq "fast"} {
  set checks min
}
foreach check $checks {
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 3 > ${out}_$kind.rpt
}

# Worst slack at each data port, by the clock at its other end
set handle [open ${out}_ports.txt w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach check $checks {
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    array unset worst
    foreach end [find_timing_paths $option $port -path_delay $check -group_path_count 20 -endpoint_path_count 1] {
      set clock [get_property $end endpoint_clock]
      set clock [expr {$clock eq "" ? "none" : [get_full_name $clock]}]
      set slack [get_property $end slack]
      if {![info exists worst($clock)] || $slack < $worst($clock)} {
        set worst($clock) $slack
      }
    }
    foreach clock [lsort [array names worst]] {
      puts $handle "$name $direction $kind $clock [format %.3f $worst($clock)]"
    }
  }
}
close $handle

# Drivers whose nets have no parasitics, each with the pins on its net
report_parasitic_annotation -report_unannotated > ${out}_parasitics.txt
set handle [open ${out}_parasitics.txt]
set text [read $handle]
close $handle
set handle [open ${out}_parasitics.txt w]
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $text] {
  set object [get_ports -quiet $name]
  if {$object eq ""} {
    set object [get_pins -quiet $name]
  }
  set net [get_nets -quiet -of_objects $object]
  set count 0
  if {$net ne ""} {
    set count [llength [get_pins -quiet -of_objects $net]]
  }
  puts $handle "$name $count"
}
close $handle

# Summary
set handle [open ${out}_summary.txt w]
puts $handle "level $::env(HANDOFF_NAME)"
puts $handle "mode $::env(SIGNOFF_MODE)"
puts $handle "corner $corner"
puts $handle "spef [file tail $::env(SPEF)]"
foreach check $checks {
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  puts $handle "$kind worst_slack [sta::format_time [sta::worst_slack_cmd $check] 3]"
  puts $handle "$kind tns [sta::format_time [sta::total_negative_slack_cmd $check] 3]"
}
close $handle
