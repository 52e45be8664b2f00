# Kit views of one corner for a layout session (CORNER, slow by default)
source [file join [file dirname [info script]] kit.tcl]

set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set pads [expr {[info exists ::env(PADS)] ? $::env(PADS) : 0}]

foreach lef [kit_lefs $::env(MACROS) $pads] {
  read_lef $lef
}
foreach lib [kit_libs $corner $::env(MACROS) $pads] {
  read_liberty $lib
}
