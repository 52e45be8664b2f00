# Macro positions of doune_fbc4, arrangement "west captures": the stack
# east of a hub column as wide as a capture buffer and its channel, the
# capture buffers in the hub column's corners, the window over the stack
# and the accumulator under it

# The hub column takes a capture buffer beside the stack only with a
# channel between them, so the stack starts a capture's width and a channel
# from the west edge and the TX_D launch registers keep the column east of it.
set capture_a [lindex $captures 0]
set capture_b [lindex $captures 1]
set lane_width [width [lindex $lanes 0]]
set lane_height [height [lindex $lanes 0]]
set stack_height [expr {[llength $lanes] * $lane_height}]
set lane_x [up [expr {[width $capture_a] + $channel}] 0.48]
set launch_column [expr {$core_w - $lane_x - $lane_width}]
if {$launch_column < 25.0} {
  error "a launch column of $launch_column um leaves no rows beside TX_D"
}

# North row: capture A in the hub column's corner, pins south, and the
# window over the stack, pins south into the symbol-timing band
set window [lindex $window 0]
set capture_a_y [down [expr {$core_h - [height $capture_a]}] 3.78]
place $capture_a 0 $capture_a_y R0
set window_y [expr {$core_h - [height $window]}]
place $window $lane_x $window_y R0 0

# South row: capture B in the other corner and the accumulator under the
# stack, both mirrored so that their pins face north
set accumulator [lindex $accumulator 0]
place $capture_b 0 0 MX
place $accumulator $lane_x 0 MX

# Lane stack between them, lane 0 at the bottom beside the cancel path,
# with the height left over shared between the two bands
set spare [expr {$window_y - [height $accumulator] - $stack_height}]
set stack_y [down [expr {[height $accumulator] + $spare / 2}] 3.78]
set estimator_band [expr {$stack_y - [height $accumulator]}]
set symbol_band [expr {$window_y - $stack_y - $stack_height}]
foreach lane $lanes {
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$lane getName] -> index]} {
    error "no lane index in [$lane getName]"
  }
  place $lane $lane_x [expr {$stack_y + $index * $lane_height}] R0
}

# Residual SRAM mirrored under capture A at the hub column's east side, so
# that both face one band and the west edge stays free for the receive side
set residual [lindex $residual 0]
set residual_band 100.0
set residual_x [down [expr {[width $capture_a] - [width $residual]}] 0.48]
set residual_y [down [expr {$capture_a_y - $residual_band - [height $residual]}] 3.78]
place $residual $residual_x $residual_y MX
if {$estimator_band < $channel || $symbol_band < 1.5 * $channel} {
  error "bands of $estimator_band and $symbol_band um leave no room for logic"
}
