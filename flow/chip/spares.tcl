# Spare cells in clusters over the chip's own logic

source flow/chip/load.tcl
source $::env(CHIP_SPARE_PLAN)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Registers of the chip's own logic, by their placed centres
# The lanes are hardened blocks and get no spares.
set registers {}
set register_names {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend register_names [$inst getName]
  }
}
if {[llength $registers] == 0} {
  error "no registers placed"
}

proc manhattan {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# Cluster centres
# The first centres sit where fixes after release are most likely, one at
# each group of spare_seeds: the group's register nearest the group's mean.
# Each further centre is the register farthest from every centre chosen so
# far, which keeps the largest distance from a register to its nearest
# cluster within twice the best that any choice of centres could reach.
# Distances are Manhattan, as wires run, and the choice repeats exactly on
# the same placement.
set centres {}
foreach pattern $spare_seeds {
  set members {}
  foreach register $registers name $register_names {
    if {[string match $pattern $name]} {
      lappend members $register
    }
  }
  if {[llength $members] == 0} {
    error "no register matches the spare seed $pattern"
  }
  set sum_x 0
  set sum_y 0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 0]}]
    set sum_y [expr {$sum_y + [lindex $member 1]}]
  }
  set mean [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  set seed [lindex $members 0]
  foreach member $members {
    if {[manhattan $member $mean] < [manhattan $seed $mean]} {
      set seed $member
    }
  }
  lappend centres $seed
}

set nearest_distance {}
foreach register $registers {
  set distance 1e18
  foreach centre $centres {
    set distance [expr {min($distance, [manhattan $register $centre])}]
  }
  lappend nearest_distance $distance
}
while {[llength $centres] < $spare_clusters} {
  set farthest 0
  for {set index 1} {$index < [llength $registers]} {incr index} {
    if {[lindex $nearest_distance $index] > [lindex $nearest_distance $farthest]} {
      set farthest $index
    }
  }
  set centre [lindex $registers $farthest]
  lappend centres $centre
  set updated {}
  foreach register $registers distance $nearest_distance {
    lappend updated [expr {min($distance, [manhattan $register $centre])}]
  }
  set nearest_distance $updated
}
set reach 0
foreach distance $nearest_distance {
  set reach [expr {max($reach, $distance)}]
}
puts [format "spare clusters: %d, largest register distance to a centre %.1f um" [llength $centres] [expr {$reach / $dbu}]]

# Cells of each cluster
# Every input is tied low through tie cells of at most max_tie_fanout loads,
# and every output is left open. The gates and ties are closed to repair.
# The flops are left free, since the tree builder stops on a dont_touch
# flop, and their clock pins are tied, so no tree reaches them.
set core [$block getCoreArea]
set tie_master [$db findMaster sg13g2_tielo]
set kept {}
set cluster_index 0
set report {}
foreach centre $centres {
  lassign $centre centre_x centre_y
  set prefix [format "spare_%02d" $cluster_index]
  set cells {}
  foreach {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set kind [regsub {^sg13g2_} $master_name ""]
      set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$copy"]
      lappend cells $inst
    }
  }

  # A compact block of rows around the centre, legalized by the next
  # detailed placement
  set row_height [expr {int(3.78 * $dbu)}]
  set offset_x 0
  set row 0
  set row_width [expr {30 * $dbu}]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$offset_x + $width > $row_width} {
      set offset_x 0
      incr row
    }
    set x [expr {$centre_x - $row_width / 2 + $offset_x}]
    set y [expr {$centre_y + (($row % 2) ? (($row + 1) / 2) : (-$row / 2)) * $row_height}]
    set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - $row_height, $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr offset_x $width
  }

  # Ties
  set tie_count 0
  set tie_loads 0
  set tie_net NULL
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$tie_net eq "NULL" || $tie_loads == $max_tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master "${prefix}_tielo_$tie_count"]
        lassign [[lindex $cells 0] getLocation] tie_x tie_y
        $tie setLocation $tie_x [expr {$tie_y - $row_height}]
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block "${prefix}_tie_$tie_count"]
        [$tie findITerm L_LO] connect $tie_net
        lappend kept $tie
        incr tie_count
        set tie_loads 0
      }
      $iterm connect $tie_net
      incr tie_loads
    }
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      lappend kept $inst
    }
  }
  lappend report [format "%s at (%.1f, %.1f) um: %d cells, %d ties" $prefix \
    [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] [llength $cells] $tie_count]
  incr cluster_index
}
puts [join $report \n]

foreach inst $kept {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

source flow/chip/supplies.tcl
save_stage 3_4_spares
