# Macro positions of doune_fbc: lanes stacked east of the hub column, the
# symbol-timing SRAMs along the north edge, the estimator's along the south

set lane_x 375.0

# North row: residual over the west column, product window over the stack,
# both flush with the north edge and their pins facing south, so off the rows
set residual [lindex $residual 0]
set window [lindex $window 0]
set north_y [expr {$core_h - [height $residual]}]
place $residual 0 $north_y R0 0
place $window [down [expr {$core_w - [width $window]}] 0.48] \
  [expr {$core_h - [height $window]}] R0 0

# Lane stack, lane 0 at the bottom, pins on the west edge
# The lanes abut, because every lane pin is on the west edge and a channel
# between them would carry no wire.
set lane_width [width [lindex $lanes 0]]
set lane_height [height [lindex $lanes 0]]

# South rows: capture buffers on the edge with their pins facing north,
# the accumulator under the stack with its pins facing south
set capture_a [lindex $captures 0]
set capture_b [lindex $captures 1]
set b_x [down [expr {$core_w - [width $capture_b]}] 0.48]
set a_x [down [expr {$b_x - $channel - [width $capture_a]}] 0.48]
if {$a_x < 0} {
  error "the capture buffers overrun the core's west edge"
}
place $capture_a $a_x 0 MX
place $capture_b $b_x 0 MX

# The height left over is shared evenly between the estimator band, above
# the capture buffers, and the symbol timing band, under the window.
set accumulator [lindex $accumulator 0]
set stack_height [expr {[llength $lanes] * $lane_height}]
set spare [expr {$core_h - [height $window] - [height $capture_a] - [height $accumulator] \
  - $channel - $stack_height}]
set accumulator_y [up [expr {[height $capture_a] + $spare / 2}] 3.78]
set stack_y [up [expr {$accumulator_y + [height $accumulator] + $channel}] 3.78]
set estimator_band [expr {$accumulator_y - [height $capture_a]}]
set symbol_band [expr {$core_h - [height $window] - $stack_y - $stack_height}]
if {$estimator_band < $channel || $symbol_band < $channel} {
  error "bands of $estimator_band and $symbol_band um leave no room for logic"
}

# The stack starts at the west column's edge when it stays a channel below
# the residual SRAM, and a channel east of that SRAM when it must rise past
# its lower edge.
if {$stack_y + $stack_height + $channel > $north_y} {
  set lane_x [expr {max($lane_x, [width $residual] + $channel)}]
}
set lane_x [up $lane_x 0.48]
if {$lane_x + $lane_width > $core_w} {
  error "the lanes overrun the core's east edge"
}
place $accumulator $lane_x $accumulator_y R0
foreach lane $lanes {
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$lane getName] -> index]} {
    error "no lane index in [$lane getName]"
  }
  place $lane $lane_x [expr {$stack_y + $index * $lane_height}] R0 [expr {$index == 0}]
}
