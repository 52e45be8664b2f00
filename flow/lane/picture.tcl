# Picture of the routed lane, read from its DEF

source flow/common/kit.tcl
foreach lef [kit_lefs $::env(MACROS)] {
  read_lef $lef
}
read_def $::env(RESULTS)/final.def

save_image -resolution 1.0 $::env(RESULTS)/final.png
