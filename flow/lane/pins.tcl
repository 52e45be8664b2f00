# Lane pins, all on the west edge
# The chip stacks the lanes with lane 0 at the bottom. Lane k's sample outputs
# and sum inputs are placed downwards from its north corner, and lane k+1's
# sample inputs and sum outputs upwards from its south corner, in the same
# order. Each pair then meets across the gap between the lanes at the same
# distance from it, and the wires nest without crossing. scan_in closes the
# south group and scan_out the north group, so a chain may also pass from lane
# to lane across the same hop. The coefficient port, clock, reset and test
# straps take the middle of the edge.

set pin_layer Metal3
set pin_pitch 0.84
set pin_x 0.0

proc bus_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list $index $name]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc pin_group {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[bus_bits $pattern]
  }
  return $names
}

set south_pins [pin_group {smp_in_valid smp_in_bank smp_in_i* smp_in_q* \
  sum_out_valid sum_out_i* sum_out_q* scan_in}]
set north_pins [pin_group {smp_out_valid smp_out_bank smp_out_i* smp_out_q* \
  sum_in_valid sum_in_i* sum_in_q* scan_out}]
set middle_pins [pin_group {coef_rdata* coef_ack coef_req coef_we coef_addr* \
  rst_n clk test_mode scan_en coef_wdata*}]

set pin_count [llength [$block getBTerms]]
set placed_count [expr {[llength $south_pins] + [llength $north_pins] + [llength $middle_pins]}]
if {$placed_count != $pin_count} {
  error "pins.tcl places $placed_count of the lane's $pin_count pins"
}

# Pins sit on every second Metal3 track, starting one row in from each corner.
proc track_y {y} {
  return [expr {round($y / 0.42) * 0.42}]
}

set y [expr {$core_margin_y + $row_height}]
foreach name $south_pins {
  place_pin -pin_name $name -layer $pin_layer -location [list $pin_x [track_y $y]] -force_to_die_boundary
  set y [expr {$y + $pin_pitch}]
}
set south_top $y

set y [expr {$die_height - $core_margin_y - $row_height}]
foreach name $north_pins {
  place_pin -pin_name $name -layer $pin_layer -location [list $pin_x [track_y $y]] -force_to_die_boundary
  set y [expr {$y - $pin_pitch}]
}
set north_bottom $y

set middle_span [expr {[llength $middle_pins] * $pin_pitch}]
set y [expr {($south_top + $north_bottom - $middle_span) / 2}]
if {$y < $south_top} {
  error "the lane's west edge is too short for its pins"
}
foreach name $middle_pins {
  place_pin -pin_name $name -layer $pin_layer -location [list $pin_x [track_y $y]] -force_to_die_boundary
  set y [expr {$y + $pin_pitch}]
}
