# Macro positions of doune_fbc4, arrangement "south captures": both capture
# buffers along the south edge under the estimator band, the accumulator and
# the window along the north edge, the residual SRAM in the hub column

set capture_a [lindex $captures 0]
set capture_b [lindex $captures 1]
set lane_width [width [lindex $lanes 0]]
set lane_height [height [lindex $lanes 0]]
set stack_height [expr {[llength $lanes] * $lane_height}]

# The TopMetal1 strap pairs (3 um wide, centred 20 and 29 um from the core's
# west edge and every 75.6 um after) drop via stacks onto the followpins beside the lanes. A stack at
# the stack's west edge sits on the lane pins and shorts their wires, so
# that edge stands half-way between two pairs, with at least 40 um east of
# the stack for the TX_D launch registers.
set strap_start 18.5
set strap_pitch 75.6
set strap_pair 12.0
set launch_least 40.0
set free_middle [expr {$strap_start + $strap_pair + ($strap_pitch - $strap_pair) / 2}]
set lane_x_most [expr {$core_w - $lane_width - $launch_least}]
set pitches [expr {floor(($lane_x_most - $free_middle) / $strap_pitch)}]
set lane_x [down [expr {$free_middle + $pitches * $strap_pitch}] 0.48]

# South row, mirrored so that the pins face north into the estimator band
place $capture_a 0 0 MX
place $capture_b [up [expr {[width $capture_a] + $channel}] 0.48] 0 MX

# North row: the accumulator in the hub column's corner and the window east
# of it, both with their pins facing south
set accumulator [lindex $accumulator 0]
set window [lindex $window 0]
set north_y [expr {$core_h - [height $window]}]
place $accumulator 0 $north_y R0 0
set window_x [up [expr {[width $accumulator] + $channel}] 0.48]
if {$window_x + [width $window] > $core_w} {
  error "the north row overruns the core"
}
place $window $window_x $north_y R0 0

# Lane stack between the rows; the symbol-timing band keeps one and a half
# channels so that it gets no soft blockage, and the estimator band the rest
set symbol_band_least [expr {1.5 * $channel + 0.5}]
set stack_y [down [expr {$north_y - $symbol_band_least - $stack_height}] 3.78]
set estimator_band [expr {$stack_y - [height $capture_a]}]
set symbol_band [expr {$north_y - $stack_y - $stack_height}]
foreach lane $lanes {
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$lane getName] -> index]} {
    error "no lane index in [$lane getName]"
  }
  place $lane $lane_x [expr {$stack_y + $index * $lane_height}] R0
}

# Residual SRAM in the hub column under the accumulator's band, pins south
set residual [lindex $residual 0]
set residual_x [up [expr {($lane_x - $channel - [width $residual]) / 2}] 0.48]
set residual_y [down [expr {$north_y - 100.0 - [height $residual]}] 3.78]
place $residual $residual_x $residual_y R0
if {$estimator_band < 1.5 * $channel || $symbol_band < 1.5 * $channel} {
  error "bands of $estimator_band and $symbol_band um leave no room for logic"
}
