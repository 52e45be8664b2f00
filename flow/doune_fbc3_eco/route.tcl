# Routing of the ECO's touched nets in a scratch session, every other net held

source flow/common/kit.tcl
set_thread_count $::env(THREADS)
set build $::env(ECO3_BUILD)
file delete -force $build/3_1_route_blockers.txt

# The patched chip is read from its DEF, since the router crashes on held
# wires made in a database read from its .odb. The plan's copy carries
# 1.4's wiring, cut back to the pins that stay, on every net that keeps it.
foreach lef [kit_lefs $::env(CHIP_MACROS) 1] {
  read_lef $lef
}
read_lef $::env(LANE_LEF)
read_def $build/3_1_route_in.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Routing layers of the ECO
set levels {}
foreach name $::env(ECO3_LAYERS) {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name in the technology"
  }
  if {[$layer getType] eq "ROUTING"} {
    lappend levels [list [$layer getRoutingLevel] $name]
  }
}
set levels [lsort -integer -index 0 $levels]
if {[lindex $levels end 0] - [lindex $levels 0 0] != [llength $levels] - 1} {
  error "the ECO's metals are not one run of the stack: $::env(ECO3_LAYERS)"
}
set metals {}
foreach level $levels {
  lappend metals [lindex $level 1]
}
set bottom [lindex $metals 0]
set top [lindex $metals end]
set clock_bottom [expr {[lindex $levels 0 0] < 2 ? "Metal2" : $bottom}]

# Shapes of a net's wiring, one rectangle a line, for the fill stage
proc write_shapes {channel net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set name [$net getName]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      set box [$shape getBox]
      puts $channel "$name [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set box [$shape getBox]
    set x [expr {[$box xMin] - [[$via getBBox] xMin]}]
    set y [expr {[$box yMin] - [[$via getBBox] yMin]}]
    foreach part [$via getBoxes] {
      puts $channel [format "%s %s %d %d %d %d" $name [[$part getTechLayer] getName] [expr {[$part xMin] + $x}] \
        [expr {[$part yMin] + $y}] [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]]
    }
  }
}

proc read_report {file} {
  if {![file exists $file]} {
    return ""
  }
  set channel [open $file]
  set report [read $channel]
  close $channel
  return $report
}

# Plan of the touched nets
# Nets routed whole lose their old wiring here. A branch joins a net's new
# pins to an anchor, a short piece of the net's own wire on the ECO's
# metals above the lowest, near the new pins. Where the net has no such
# wire, the anchor is its old pin nearest to the new pins. Nets that the
# plan only cut back are held like any other.
set channel [open $build/3_1_route_plan.txt]
set plan [split [string trim [read $channel]] \n]
close $channel
set old_shapes [open $build/3_1_route_old_shapes.txt w]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set whole_nets {}
set branches {}
foreach line $plan {
  set words [split $line " "]
  set kind [lindex $words 0]
  set name [lindex $words 1]
  if {$kind in {removed trim}} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the patched DEF"
  }
  if {$kind ne "branch"} {
    write_shapes $old_shapes $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend whole_nets $net
    continue
  }

  set new_iterms {}
  set sum_x 0
  set sum_y 0
  foreach {inst_name pin_name} [lrange $words 2 end] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "instance $inst_name of net $name is not in the patched DEF"
    }
    lappend new_iterms [$inst findITerm $pin_name]
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set centre_x [expr {$sum_x / [llength $new_iterms]}]
  set centre_y [expr {$sum_y / [llength $new_iterms]}]
  set nearest NULL
  set nearest_distance 0
  foreach iterm [$net getITerms] {
    if {$iterm in $new_iterms} {
      continue
    }
    set reachable 0
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach box [$pin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $metals} {
          set reachable 1
        }
      }
    }
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x)
      + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
    if {$reachable && ($nearest eq "NULL" || $distance < $nearest_distance)} {
      set nearest $iterm
      set nearest_distance $distance
    }
  }

  # The anchor is cut out of its segment with a gap at each end, so that
  # the router sees the branch's own pin and no other net beside it. Both
  # rests of the segment stay at least 0.4 um long, and no other shape of
  # the net may lie in the anchor or its gaps.
  set boxes {}
  if {[$net getWire] ne "NULL"} {
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {![$shape isVia]} {
        set box [$shape getBox]
        lappend boxes [list [$shape getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$shape getBox]
      set x [expr {[$box xMin] - [[$via getBBox] xMin]}]
      set y [expr {[$box yMin] - [[$via getBBox] yMin]}]
      foreach part [$via getBoxes] {
        lappend boxes [list [$part getTechLayer] [list [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] \
          [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]] via]
      }
    }
  }
  set anchor {}
  set anchor_distance 0
  set half [expr {int(0.3 * $dbu)}]
  set gap [expr {int(0.3 * $dbu)}]
  set margin [expr {$half + $gap + int(0.4 * $dbu)}]
  foreach candidate $boxes {
    lassign $candidate layer rect kind
    if {$kind eq "via" || [$layer getName] ni [lrange $metals 1 end]} {
      continue
    }
    lassign $rect x1 y1 x2 y2
    if {$x2 - $x1 >= $y2 - $y1 && $x2 - $x1 >= 2 * $margin} {
      set middle [expr {max($x1 + $margin, min($x2 - $margin, $centre_x))}]
      set window [list [expr {$middle - $half}] $y1 [expr {$middle + $half}] $y2]
      set clear [list [expr {$middle - $half - $gap}] $y1 [expr {$middle + $half + $gap}] $y2]
      set rests [list [list $x1 $y1 [expr {$middle - $half - $gap}] $y2] [list [expr {$middle + $half + $gap}] $y1 $x2 $y2]]
    } elseif {$y2 - $y1 > $x2 - $x1 && $y2 - $y1 >= 2 * $margin} {
      set middle [expr {max($y1 + $margin, min($y2 - $margin, $centre_y))}]
      set window [list $x1 [expr {$middle - $half}] $x2 [expr {$middle + $half}]]
      set clear [list $x1 [expr {$middle - $half - $gap}] $x2 [expr {$middle + $half + $gap}]]
      set rests [list [list $x1 $y1 $x2 [expr {$middle - $half - $gap}]] [list $x1 [expr {$middle + $half + $gap}] $x2 $y2]]
    } else {
      continue
    }
    lassign $clear cx1 cy1 cx2 cy2
    set crowded 0
    foreach other $boxes {
      lassign [lindex $other 1] ox1 oy1 ox2 oy2
      if {$other ne $candidate && [lindex $other 0] eq $layer && $ox2 >= $cx1 && $ox1 <= $cx2 && $oy2 >= $cy1 \
          && $oy1 <= $cy2} {
        set crowded 1
      }
    }
    lassign $window wx1 wy1 wx2 wy2
    set distance [expr {abs(($wx1 + $wx2) / 2 - $centre_x) + abs(($wy1 + $wy2) / 2 - $centre_y)}]
    if {!$crowded && ($anchor eq {} || $distance < $anchor_distance)} {
      set anchor [list $layer $rect $window $rests]
      set anchor_distance $distance
    }
  }
  if {$anchor ne {}} {
    set cut([$net getName]) $anchor
    puts [format "branch of %s: %d new pins to its wire on %s, %.1f um away" $name [llength $new_iterms] \
      [[lindex $anchor 0] getName] [expr {double($anchor_distance) / $dbu}]]
  } elseif {$nearest ne "NULL"} {
    puts [format "branch of %s: %d new pins to %s/%s, %.1f um away" $name [llength $new_iterms] \
      [[$nearest getInst] getName] [[$nearest getMTerm] getName] [expr {double($nearest_distance) / $dbu}]]
  } else {
    error "net $name has no wire or old pin on the ECO's metals to branch from"
  }
  lappend branches [list $net $new_iterms $nearest $anchor]
}
close $old_shapes

# Held nets
# Every other net's wiring becomes special wiring, which the routers take
# as fixed shapes and never move. A rectangle odd in both sides cannot be
# read back as a path, so it goes in as two even ones that overlap.
set held_names {}
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $whole_nets} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set anchor {}
  if {[info exists cut([$net getName])]} {
    set anchor $cut([$net getName])
  }
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    set box [$shape getBox]
    if {$anchor ne {} && [$shape getTechLayer] eq [lindex $anchor 0]
        && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq [lindex $anchor 1]} {
      foreach rest [lindex $anchor 3] {
        odb::dbSBox_create $special [$shape getTechLayer] {*}$rest COREWIRE
      }
    } elseif {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via [expr {[$box xMin] - [[$via getBBox] xMin]}] \
        [expr {[$box yMin] - [[$via getBBox] yMin]}] COREWIRE
    } elseif {[$box dx] % 2 == 1 && [$box dy] % 2 == 1} {
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [expr {[$box xMax] - 1}] [$box yMax] \
        COREWIRE
      odb::dbSBox_create $special [$shape getTechLayer] [expr {[$box xMin] + 1}] [$box yMin] [$box xMax] [$box yMax] \
        COREWIRE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] COREWIRE
    }
    incr held_shapes
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  lappend held_names [$net getName]
}
puts "held nets: [llength $held_names] with $held_shapes shapes; nets to route: [llength $whole_nets] whole and\
 [llength $branches] branches, on $bottom to $top"

set_routing_layers -signal $bottom-$top -clock $clock_bottom-$top

# First pass: nets routed whole
# The branches are made only for the second pass, because a branch and its
# held net meet at a pin, which the router takes for a fault that it cannot
# mend and which stops it early.
set report_file $build/3_1_route_drc.rpt
if {[llength $whole_nets] > 0} {
  global_route -congestion_report_file $build/3_1_route_congestion.rpt -verbose
  detailed_route -output_drc $build/3_1_route_first_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -verbose 1
  file copy -force $build/3_1_route_first_drc.rpt $report_file
  puts "first pass: [llength $whole_nets] nets,\
 [regexp -all -line {^violation type} [read_report $report_file]] violations"
}

# Second pass: branches, and the nets routed whole free to make way
# The new pins go onto a branch net, whose one other pin is the anchor, and
# the net keeps its wiring, held like any other, without the anchor and its
# gaps. The branch is then joined to the wire whole, or beside the old
# wiring on the pin's Metal1.
set branch_nets {}
set branch_pairs {}
set channel [open $build/3_1_route_branches.txt w]
foreach entry $branches {
  lassign $entry net new_iterms nearest anchor
  set branch [odb::dbNet_create $block eco3_branch_[llength $branch_nets]]
  $branch setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $branch setNonDefaultRule [$net getNonDefaultRule]
  }
  if {$anchor ne {}} {
    set pin [odb::dbBPin_create [odb::dbBTerm_create $branch [$branch getName]]]
    odb::dbBox_create $pin [lindex $anchor 0] {*}[lindex $anchor 2]
    $pin setPlacementStatus PLACED
    set end "[[lindex $anchor 0] getName] [lindex $anchor 2]"
  } else {
    lappend new_iterms $nearest
    set end "[[$nearest getInst] getName] [[$nearest getMTerm] getName]"
  }
  foreach iterm $new_iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  lappend branch_nets $branch
  lappend branch_pairs [$branch getName] [$net getName]
  puts $channel "[$branch getName] [$net getName] $end"
}
close $channel
if {[llength $branch_nets] > 0} {
  global_route -congestion_report_file $build/3_1_route_branch_congestion.rpt -verbose
  detailed_route -output_drc $report_file -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
}

# Nets left without a wire, of those with two pins or more
set missing {}
set channel [open $build/3_1_route_shapes.txt w]
foreach net [concat $whole_nets $branch_nets] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend missing [$net getName]
  }
  write_shapes $channel $net
}
close $channel
write_def $build/3_1_route.def

# Violations between a branch and its own net lie where the two join and
# vanish once they are one net, so they are left to the check of the joined
# wiring. Any other stops the ECO.
set joined_nets {}
foreach {branch name} $branch_pairs {
  set joined($branch) $name
  lappend joined_nets $name
}
set joint 0
set other 0
set windows {}
set report [read_report $report_file]
foreach violation [lrange [split [string map [list "violation type" \x01] $report] \x01] 1 end] {
  set sources ""
  regexp -line {srcs:(.*)$} $violation -> sources
  set owners {}
  foreach source [split [string trim $sources]] {
    set owner $source
    if {[regexp {^net:(.+)$} $source -> owner] && [info exists joined($owner)]} {
      set owner $joined($owner)
    }
    lappend owners $owner
  }
  set owners [lsort -unique $owners]
  if {[llength $owners] == 1 && [lindex $owners 0] in $joined_nets} {
    incr joint
    continue
  }
  incr other
  if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $violation -> x1 y1 x2 y2]} {
    lappend windows [list [expr {($x1 - 1.0) * $dbu}] [expr {($y1 - 1.0) * $dbu}] [expr {($x2 + 1.0) * $dbu}] \
      [expr {($y2 + 1.0) * $dbu}]]
  }
}
puts "nets routed: [llength $whole_nets] whole and [llength $branch_nets] branches, unrouted: [llength $missing],\
 violations: $other, at branch joints: $joint"

# Held nets within a micron of any violation left, whose wiring lies on the
# ECO's metals alone, as a list for ECO3_RELEASE. Touched nets and clock
# nets are left out of it, the latter so that the tree keeps its wiring.
if {[llength $missing] > 0 || $other > 0} {
  set planned {}
  foreach line $plan {
    lappend planned [lindex [split $line " "] 1]
  }
  set blockers {}
  foreach name $held_names {
    if {$name in $planned || [[$block findNet $name] getSigType] eq "CLOCK"} {
      continue
    }
    set near 0
    set movable 1
    foreach special [[$block findNet $name] getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        foreach layer $layers {
          if {$layer ni $metals} {
            set movable 0
          }
        }
        foreach window $windows {
          lassign $window x1 y1 x2 y2
          if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
            set near 1
          }
        }
      }
    }
    if {$near && $movable} {
      lappend blockers $name
    }
  }
  set channel [open $build/3_1_route_blockers.txt w]
  puts -nonewline $channel [join $blockers \n]
  close $channel
  error "ECO routing left [llength $missing] nets unrouted ($missing) and $other violations, see $report_file;\
    [llength $blockers] held nets beside them are listed in $build/3_1_route_blockers.txt"
}
