# Design and views for every chip stage

source flow/common/kit.tcl
set_thread_count $::env(THREADS)

set build $::env(CHIP_BUILD)
set macros $::env(CHIP_MACROS)
set lane_lef $::env(LANE_LEF)
set lane_lib $::env(LANE_LIB)

# Slow corner only until the tree is built
foreach lib [kit_libs slow $macros 1] {
  read_liberty $lib
}
read_liberty $lane_lib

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

# Stage output, as a database and as DEF for the open tools
proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}
