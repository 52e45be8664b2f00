# Liberty view of the routed chip at one corner, in func mode

source flow/common/read_kit.tcl
read_lef $::env(LANE_LEF)
read_liberty $::env(LANE_LIB)
read_db $::env(RESULTS)/final.odb

# The model is written from the chip's constraints without their board
# drivers, since a driver on CLK or RX_CLK would be counted into every arc.
set corner_name $::env(CORNER_NAME)
set handle [open $::env(SDC_FILE)]
set text [read $handle]
close $handle
set count [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
if {$count == 0} {
  error "no set_driving_cell line found in $::env(SDC_FILE)"
}
set name $::env(HANDOFF_NAME)
set sdc $::env(HANDOFF)/logs/${name}_${corner_name}_model.sdc
set handle [open $sdc w]
puts -nonewline $handle $text
close $handle

set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(SPEF)

# The cell keeps the module's name, as the abstract, the GDS top cell, the
# netlist and the parasitics do, so that the views link together. Only the
# library and the file take the hand-off name (doune_fbc3 for the derivative).
write_timing_model -library_name ${name}_$corner_name -cell_name $::env(DESIGN) \
  $::env(HANDOFF)/lib/${name}_$corner_name.lib
