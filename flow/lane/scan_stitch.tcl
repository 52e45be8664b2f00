# First global placement and the scan chain stitched by location

source flow/common/read_kit.tcl
read_db $::env(RESULTS)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $kit_platform/setRC.tcl
source flow/common/layers.tcl

set density 0.65
if {[info exists ::env(PLACE_DENSITY)]} {
  set density $::env(PLACE_DENSITY)
}
global_placement -density $density -skip_io

# Chain order
# The chain enters at scan_in (south-west) and leaves at scan_out (north-west).
# Flops are taken in bands of rows from south to north, alternately west to
# east and back. An even number of bands makes the last one run west, so the
# chain ends beside scan_out.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}

set die [$block getDieArea]
set bottom [$die yMin]
set height [expr {[$die yMax] - $bottom}]
set band_count [expr {2 * max(1, int(round(sqrt([llength $flops] / 64.0))))}]
set band_height [expr {double($height) / $band_count}]

set order {}
for {set band 0} {$band < $band_count} {incr band} {
  set members {}
  foreach flop $flops {
    lassign $flop inst x y
    if {min($band_count - 1, int(($y - $bottom) / $band_height)) == $band} {
      lappend members $flop
    }
  }
  set direction [expr {$band % 2 == 0 ? "-increasing" : "-decreasing"}]
  foreach flop [lsort -integer $direction -index 1 $members] {
    lappend order [lindex $flop 0]
  }
}

# A chain must not end on a synchronizer's first stage, whose output then
# leaves the lane unsynchronized. Such a flop swaps places with the one before.
set last [expr {[llength $order] - 1}]
if {[string match *sync_stage1* [[lindex $order $last] getName]]} {
  set order [lreplace $order [expr {$last - 1}] $last \
    [lindex $order $last] [lindex $order [expr {$last - 1}]]]
}

# Stitching
# scan_out is tied low in the RTL, and synthesis shares that tie with other
# constant pins (the SRAM's BIST inputs), so the port leaves the tie's net for
# a net of its own, driven by a buffer from the last flop.
set previous_net [$block findNet scan_in]
foreach inst $order {
  [$inst findITerm SCD] connect $previous_net
  set previous_net [[$inst findITerm Q] getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block [$inst getName]__scan_q]
    [$inst findITerm Q] connect $previous_net
  }
}

set port [$block findBTerm scan_out]
set tie_net [$port getNet]
$port disconnect
$tie_net rename scan_out_tie
if {[llength [$tie_net getITerms]] == 1} {
  odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
  odb::dbNet_destroy $tie_net
}
set out_net [odb::dbNet_create $block scan_out]
$port connect $out_net

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_out_buffer]
[$buffer findITerm A] connect $previous_net
[$buffer findITerm X] connect $out_net
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
$buffer setLocation [[$block getCoreArea] xMin] [$pin_box yMin]
$buffer setPlacementStatus PLACED
global_connect

# Chain trace
# Walk from scan_in through each flop's scan input to the buffer at scan_out.
set net [$block findNet scan_in]
set traced 0
set next ""
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" || [[$iterm getInst] getName] eq "scan_out_buffer"} {
      set next [$iterm getInst]
    }
  }
  if {$next eq "" || [$next getName] eq "scan_out_buffer"} {
    break
  }
  incr traced
  set net [[$next findITerm Q] getNet]
}
if {$next eq "" || $traced != [llength $flops]} {
  error "the scan chain traces through $traced of [llength $flops] flops"
}

puts "scan chain: [llength $order] flops in $band_count bands, from [[lindex $order 0] getName] to [[lindex $order end] getName]"

write_db $::env(RESULTS)/3_1_scan.odb
write_def $::env(RESULTS)/3_1_scan.def
