# First global placement, which gives the scan stitching its locations

source flow/chip/load.tcl

if {$::env(CHIP_PIN_REGISTERS)} {
  source flow/chip/pin_registers.tcl
}

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
global_placement -skip_io -density 0.6

save_stage 3_1_place_first
