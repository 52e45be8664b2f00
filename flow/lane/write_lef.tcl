# Abstract of the routed lane for the chip

source flow/common/read_kit.tcl
read_db $::env(RESULTS)/final.odb

# The lane routes its signals on Metal1 to Metal5, so these are closed over
# the whole outline. On TopMetal1 it has only its supply straps, which are
# pins, so the chip may route over the lane between them.
set lef $::env(RESULTS)/views/$::env(DESIGN).lef
write_abstract_lef -bloat_occupied_layers $lef

set handle [open $lef]
set text [read $handle]
close $handle
set count [regsub {(\n\s*OBS\n(?:.*?\n)*?)\s*LAYER TopMetal1 ;\n\s*RECT[^\n]*\n} $text {\1} text]
if {$count != 1} {
  error "no TopMetal1 obstruction found in $lef"
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {![regexp "\n\\s*OBS\n(?:.*?\n)*?\\s*LAYER $layer ;" $text]} {
    error "$lef leaves $layer open"
  }
}
set handle [open $lef w]
puts -nonewline $handle $text
close $handle
