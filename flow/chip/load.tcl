# Design and views for every chip stage

source flow/common/kit.tcl
set_thread_count $::env(THREADS)

set build $::env(CHIP_BUILD)
set macros $::env(CHIP_MACROS)
set lane_lef $::env(LANE_LEF)
set lane_lib $::env(LANE_LIB)

# Slow corner only until the tree is built, then slow and fast for hold
set corners slow
if {[info exists ::env(CHIP_CORNERS)]} {
  set corners $::env(CHIP_CORNERS)
}
if {[llength $corners] == 1} {
  foreach lib [kit_libs $corners $macros 1] {
    read_liberty $lib
  }
  read_liberty [regsub {_slow\.lib$} $lane_lib "_$corners.lib"]
} else {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_libs $corner $macros 1] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner [regsub {_slow\.lib$} $lane_lib "_$corner.lib"]
  }
}

if {[info exists ::env(STAGE_IN)]} {
  read_db $build/$::env(STAGE_IN).odb
} else {
  foreach lef [kit_lefs $macros 1] {
    read_lef $lef
  }
  read_lef $lane_lef
  read_verilog $::env(CHIP_NETLIST)
  link_design doune_fbc
}

read_sdc $::env(CHIP_SDC)
source $kit_platform/setRC.tcl

# The TX_D delay lines, clock multiplexers and reset bypasses are function,
# not buffering, so repair must neither remove nor resize them.
set fixed_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_dlygate*"]
foreach pattern {*.u_mux *.u_inv *.u_bypass} {
  foreach cell [get_cells -quiet -hierarchical $pattern] {
    lappend fixed_cells $cell
  }
}
set_dont_touch $fixed_cells

# The nets of the delay lines, from the output registers through the DDR
# encoding to the TX_D and TX_CLK pads, are closed to repair from the clock
# tree on. Their hold is checked against tx_clk, a clock generated on
# TX_CLK, whose latency a session with two corners loaded mixes. Hold repair
# there adds delay that a session of one corner shows is not needed and that
# the scan modes cannot afford. The scan stitch still joins these nets, so
# this is a proc for the later stages.
proc fix_delay_lines {} {
  set delay_nets {}
  foreach port [get_ports {TX_D[*] TX_CLK}] {
    set pending [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects \
      [get_nets -of_objects $port]] -filter "direction == input"]]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        continue
      }
      set cell [get_cells -of_objects $driver]
      if {[string match *.u_mux [get_full_name $cell]]} {
        continue
      }
      lappend delay_nets $net
      # A multiplexer is followed on its A0 input alone. A1 brings a scan
      # chain's end, whose register also feeds the SRAMs and needs hold
      # buffers there.
      if {[regexp {^sg13g2_(dlygate|buf_|mux2|xor2)} [get_property $cell ref_name]]} {
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
          if {[get_property $input lib_pin_name] ni {S A1}} {
            lappend pending [get_nets -of_objects $input]
          }
        }
      }
    }
  }
  set_dont_touch $delay_nets
  puts "delay line nets closed to repair: [llength $delay_nets]"
}

# SCAN_EN reaches every scan flop and clock gate. Its tree, from synthesis
# and design-rule repair, must keep every net to the kit's fanout of 8.
proc check_scan_enable_tree {} {
  set pending [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects \
    [get_nets -of_objects [get_ports SCAN_EN]]] -filter "lib_pin_name == p2c"]]
  set widest 0
  set sinks 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set widest [expr {max($widest, [llength $loads])}]
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
        lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        incr sinks
      }
    }
  }
  puts "SCAN_EN tree: $sinks sinks, widest net $widest loads"
  if {$sinks < 1000 || $widest > 8} {
    error "SCAN_EN tree of $sinks sinks has a net of $widest loads"
  }
}

# Repair may use plain logic, buffers and delay cells, never pads, latches,
# clock gates, three-state cells, diodes or fill.
set_dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* bondpad_* sg13g2_sighold
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill*
  sg13g2_decap* sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_sdf*}

# Stage output, as a database and as DEF for the open tools
proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}
