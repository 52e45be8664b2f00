# Picture of a stage, read from its DEF

source flow/common/kit.tcl
foreach lef [kit_lefs $::env(CHIP_MACROS) 1] {
  read_lef $lef
}
read_lef $::env(LANE_LEF)
read_def $::env(PICTURE_DEF)

set resolution 1.5
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution $::env(PICTURE_PNG)
