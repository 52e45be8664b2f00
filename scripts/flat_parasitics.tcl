# Estimated parasitics of one level from its placed DEF, for flat timing until
# sign-off has extracted the routed level

source flow/common/kit.tcl
set_thread_count $::env(THREADS)

set level $::env(FLAT_LEVEL)
set pads [expr {$level eq "doune_fbc"}]
foreach lib [kit_libs slow $::env(FLAT_MACROS) $pads] {
  read_liberty $lib
}
foreach lef [kit_lefs $::env(FLAT_MACROS) $pads] {
  read_lef $lef
}
if {$level eq "doune_fbc"} {
  read_liberty $::env(LANE_LIB)
  read_lef $::env(LANE_LEF)
}
read_def $::env(FLAT_DEF)
source $kit_platform/setRC.tcl

# The netlist is written from the same database, so that a tree built after
# placement is in both.
write_verilog $::env(FLAT_OUT)/$level.v
estimate_parasitics -placement -spef_file $::env(FLAT_OUT)/${level}_estimated.spef
