# Final views of the ECO from its DEF: database, netlist, checks, parasitics and timing

source flow/common/kit.tcl
set_thread_count $::env(THREADS)
set build $::env(ECO3_BUILD)
set macros $::env(CHIP_MACROS)
set lane_lib $::env(LANE_LIB)

set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [kit_libs $corner $macros 1] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner [regsub {_slow\.lib$} $lane_lib "_$corner.lib"]
}
foreach lef [kit_lefs $macros 1] {
  read_lef $lef
}
read_lef $::env(LANE_LEF)
read_def $build/final.def
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC)
source $kit_platform/setRC.tcl

write_db $build/final.odb
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $build/final.v

# Rules, antennas and wiring
# 1.4's routed chip has no rule violation. Of the wiring faults, an open on
# a touched net stops the ECO. Overlaps, where a branch lies on its net's
# wire, and dead ends, where a net was cut back short of other layers, are
# only counted.
drt::check_drc -output_file $build/3_5_final_drc.rpt
set channel [open $build/3_5_final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
check_antennas -report_file $build/3_5_final_antennas.rpt

source $::env(ECO3_HOOKS)
report_wiring_faults $build/3_5_final_wiring.rpt
set touched {}
foreach file [list $::env(ECO3_NETS) $::env(ECO3_RELEASE)] {
  if {$file ne ""} {
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
      if {![string match "#*" $line]} {
        lappend touched $line
      }
    }
    close $channel
  }
}
set channel [open $build/3_5_final_wiring.rpt]
set opens {}
array set kinds {}
foreach line [split [read $channel] \n] {
  set words [split [string trim $line]]
  if {[llength $words] >= 3 && [lindex $words 1] in $touched} {
    incr kinds([lindex $words 0])
    if {[lindex $words 0] eq "Open"} {
      lappend opens $line
    }
  }
}
close $channel
puts "rule violations: $violations, wiring faults on touched nets: [array get kinds]"
if {$violations > 0 || [llength $opens] > 0} {
  error "the ECO's wiring has $violations rule violations and [llength $opens] opens on touched nets:\
    [join $opens {, }]"
}

# Timing on extracted wires at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner_name $corners {
  read_spef -corner $corner_name $build/final.spef
}
foreach corner_name $corners {
  report_checks -corner $corner_name -path_delay max -group_path_count 5 \
    -format full_clock_expanded > $build/3_5_final_${corner_name}_setup.rpt
  report_checks -corner $corner_name -path_delay min -group_path_count 5 \
    -format full_clock_expanded > $build/3_5_final_${corner_name}_hold.rpt
}
report_worst_slack -max > $build/3_5_final_slack.rpt
report_worst_slack -min >> $build/3_5_final_slack.rpt
report_tns >> $build/3_5_final_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/3_5_final_slack.rpt
report_design_area >> $build/3_5_final_slack.rpt
puts [read [open $build/3_5_final_slack.rpt]]

# Worst slack of each clock at each corner
set clocks [open $build/3_5_final_clocks.rpt w]
puts $clocks [format "%-8s %-10s %8s %8s" corner clock setup hold]
foreach corner_name $corners {
  foreach clock [get_clocks *] {
    set worst {}
    foreach delay {max min} {
      set slack ""
      foreach path [find_timing_paths -corner $corner_name -path_delay $delay -to $clock -group_path_count 1] {
        set slack [format %.3f [get_property $path slack]]
      }
      lappend worst $slack
    }
    puts $clocks [format "%-8s %-10s %8s %8s" $corner_name [get_name $clock] {*}$worst]
  }
}
close $clocks
puts [read [open $build/3_5_final_clocks.rpt]]
