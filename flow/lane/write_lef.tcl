# Abstract of the lane for the chip, from its floorplan

source flow/common/read_kit.tcl
read_db $::env(RESULTS)/2_floorplan.odb

# The lane routes its signals on Metal1 to Metal5, so these are closed over
# the whole outline. On TopMetal1 it has only its supply straps, which are
# pins, so the chip may route over the lane between them.
set lef $::env(RESULTS)/views/fbc_lane.lef
write_abstract_lef -bloat_occupied_layers $lef

set handle [open $lef]
set text [read $handle]
close $handle
set count [regsub {(\n\s*OBS\n(?:.*?\n)*?)\s*LAYER TopMetal1 ;\n\s*RECT[^\n]*\n} $text {\1} text]
if {$count != 1} {
  error "no TopMetal1 obstruction found in $lef"
}
set handle [open $lef w]
puts -nonewline $handle $text
close $handle
