# Macro positions of doune_fbc10, arrangement "north estimator": the
# residual banks and the product window on the south edge under the symbol
# timing band beside lane 0 and the cancel path, the lane stack over them,
# and the accumulator halves and the capture buffers facing each other
# across the estimator band at the north edge

set lane_width [width [lindex $lanes 0]]
set lane_height [height [lindex $lanes 0]]
set stack_height [expr {[llength $lanes] * $lane_height}]
set capture_a [lindex $captures 0]
set capture_b [lindex $captures 1]
set residual_0 [lindex $residual 0]
set residual_1 [lindex $residual 1]
set window [lindex $window 0]
set accumulator_i [lindex $accumulator 0]
set accumulator_q [lindex $accumulator 1]

# Stack's west edge, half-way between two TopMetal1 strap pairs, with at
# least 40 um east of the stack for the TX_D launch registers (see
# arrange_south.tcl)
set strap_start 18.5
set strap_pitch 75.6
set strap_pair 12.0
set launch_least 40.0
set free_middle [expr {$strap_start + $strap_pair + ($strap_pitch - $strap_pair) / 2}]
set lane_x_most [expr {$core_w - $lane_width - $launch_least}]
set pitches [expr {floor(($lane_x_most - $free_middle) / $strap_pitch)}]
set lane_x [down [expr {$free_middle + $pitches * $strap_pitch}] 0.48]
if {$pitches < 0} {
  error "the lanes leave no hub column west of them"
}
set hub_column $lane_x
set launch_column [expr {$core_w - $lane_x - $lane_width}]

# Height left for the two bands, each at least one and a half channels.
# The symbol timing band takes its least and the estimator band the rest,
# since the MAC's logic that did not fit between the capture buffers and the
# accumulator sat under the accumulator, and a22oi_1 drivers of its capture
# word select then routed round it past their slew limit.
set band_least [expr {1.5 * $channel + 0.5}]
set used [expr {[height $capture_a] + [height $accumulator_i] + $channel + $stack_height + [height $residual_0]}]
set spare [expr {$core_h - $used}]
if {$spare < 2 * $band_least} {
  error "the macros leave [format %.1f $spare] um of height for two bands of at least $band_least um"
}

# South row, mirrored so that the pins face north into the symbol timing
# band: the residual banks from the west edge under the hub, where the
# residual is formed, and the product window east of them
place $residual_0 0 0 MX
set residual_1_x [up [expr {[width $residual_0] + $channel}] 0.48]
place $residual_1 $residual_1_x 0 MX
set window_x [up [expr {$residual_1_x + [width $residual_1] + $channel}] 0.48]
if {$window_x + [width $window] > $core_w} {
  error "the south row overruns the core's east edge"
}
place $window $window_x 0 MX

# Lane stack over the symbol timing band, lane 0 at the bottom
set stack_y [up [expr {[height $residual_0] + $band_least}] 3.78]
foreach lane $lanes {
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$lane getName] -> index]} {
    error "no lane index in [$lane getName]"
  }
  place $lane $lane_x [expr {$stack_y + $index * $lane_height}] R0 [expr {$index == 0}]
}
set symbol_band [expr {$stack_y - [height $residual_0]}]

# North rows: the capture buffers flush with the north edge and off the
# rows, pins south, and the accumulator halves a channel above the stack,
# mirrored so that their pins face north toward the capture buffers' pins
set north_y [expr {$core_h - [height $capture_a]}]
place $capture_a 0 $north_y R0 0
place $capture_b [up [expr {[width $capture_a] + $channel}] 0.48] $north_y R0 0
set accumulator_y [up [expr {$stack_y + $stack_height + $channel}] 3.78]
place $accumulator_i 0 $accumulator_y MX
place $accumulator_q [up [expr {[width $accumulator_i] + $channel}] 0.48] $accumulator_y MX
set estimator_band [expr {$north_y - $accumulator_y - [height $accumulator_i]}]

foreach {name row} [list "capture row" [expr {2 * [width $capture_a] + $channel}] \
  "accumulator row" [expr {2 * [width $accumulator_i] + $channel}]] {
  if {$row > $core_w} {
    error "the $name overruns the core"
  }
}
if {$estimator_band < $band_least || $symbol_band < $band_least} {
  error "bands of $estimator_band and $symbol_band um leave no room for logic"
}
