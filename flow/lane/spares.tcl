# Spare cells of a lane with a spare plan, in clusters over its placed registers

source flow/common/read_kit.tcl
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC_FILE)
source $kit_platform/setRC.tcl
source flow/common/layers.tcl
source $::env(LANE_SPARE_PLAN)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}
proc manhattan {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# Keep-outs
# No cluster may sit in the mouth of the SRAM's pins, where the read wires
# and their registers are, nor along the pin edge, where the port buffers
# and the registers behind them stand.
set keep_outs {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - [um 10]}] [expr {[$box yMin] - [um $spare_mouth]}] \
      [expr {[$box xMax] + [um 10]}] [$box yMax]]
  }
}
lappend keep_outs [list [$core xMin] [$core yMin] [expr {[$core xMin] + [um $spare_edge]}] [$core yMax]]

# A cluster takes about cluster_width across and four rows up.
set cluster_width 30.0
proc clear_of_keep_outs {point} {
  global keep_outs cluster_width core
  lassign $point x y
  set x0 [expr {$x - [um [expr {$cluster_width / 2 + 5}]]}]
  set x1 [expr {$x + [um [expr {$cluster_width / 2 + 5}]]}]
  set y0 [expr {$y - [um 10]}]
  set y1 [expr {$y + [um 10]}]
  if {$x0 < [$core xMin] || $x1 > [$core xMax] || $y0 < [$core yMin] || $y1 > [$core yMax]} {
    return 0
  }
  foreach box $keep_outs {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# Registers by their placed centres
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
set allowed {}
set clear {}
foreach register $registers {
  set ok [clear_of_keep_outs $register]
  lappend clear $ok
  if {$ok} {
    lappend allowed $register
  }
}
if {[llength $allowed] == 0} {
  error "every register lies in a keep-out"
}
proc nearest_allowed {point} {
  global allowed
  set best [lindex $allowed 0]
  foreach candidate $allowed {
    if {[manhattan $candidate $point] < [manhattan $best $point]} {
      set best $candidate
    }
  }
  return $best
}

# Cluster centres
# The first centres sit at the registers clear of the keep-outs nearest the
# plan's seed groups, or the registers' mean where it names none. Each
# further centre is the register clear of them that lies farthest from
# every centre so far, as on the chip.
set centres {}
set seed_groups $spare_seeds
if {[llength $seed_groups] == 0} {
  set seed_groups {*}
}
foreach pattern $seed_groups {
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
  lappend centres [nearest_allowed $mean]
}

set nearest_distance {}
foreach register $registers {
  set distance 1e18
  foreach centre $centres {
    set distance [expr {min($distance, [manhattan $register $centre])}]
  }
  lappend nearest_distance $distance
}

# A plan that sets spare_free_centres also takes the registers inside the
# keep-outs as the farthest, and centres their cluster on the nearest point
# clear of the keep-outs instead of on a register. Read registers along a
# macro's pin edge can otherwise lie farther from every clear register than
# the plan's reach, however many clusters it has.
set free_centres [expr {[info exists spare_free_centres] && $spare_free_centres}]
proc nearest_clear {point} {
  global keep_outs cluster_width core dbu
  set half [um [expr {$cluster_width / 2 + 5}]]
  set rise [um 10]
  lassign $point x y
  set x [expr {min(max($x, [$core xMin] + $half), [$core xMax] - $half)}]
  set y [expr {min(max($y, [$core yMin] + $rise), [$core yMax] - $rise)}]
  foreach box $keep_outs {
    if {[clear_of_keep_outs [list $x $y]]} {
      break
    }
    lassign $box bx0 by0 bx1 by1
    if {$x - $half >= $bx1 || $x + $half <= $bx0 || $y - $rise >= $by1 || $y + $rise <= $by0} {
      continue
    }
    set moves {}
    foreach candidate [list [list [expr {$bx0 - $half}] $y] [list [expr {$bx1 + $half}] $y] \
        [list $x [expr {$by0 - $rise}]] [list $x [expr {$by1 + $rise}]]] {
      if {[clear_of_keep_outs $candidate]} {
        lappend moves [list [manhattan $candidate [list $x $y]] $candidate]
      }
    }
    if {[llength $moves] > 0} {
      lassign [lindex [lsort -real -index 0 $moves] 0 1] x y
    }
  }
  if {![clear_of_keep_outs [list $x $y]]} {
    error "no point clear of the keep-outs near [format {(%.1f, %.1f)} [expr {[lindex $point 0] / double($dbu)}] \
      [expr {[lindex $point 1] / double($dbu)}]] um"
  }
  return [list $x $y]
}

while {[llength $centres] < $spare_clusters} {
  set farthest -1
  for {set index 0} {$index < [llength $registers]} {incr index} {
    if {($free_centres || [lindex $clear $index]) && ($farthest < 0 ||
        [lindex $nearest_distance $index] > [lindex $nearest_distance $farthest])} {
      set farthest $index
    }
  }
  set centre [lindex $registers $farthest]
  if {$free_centres} {
    set centre [nearest_clear $centre]
  }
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
# flop, and their clock pins are tied, so no tree reaches them. The cells
# stand spare_padding sites apart, so that no pin of a spare abuts another
# cell's.
set tie_master [$db findMaster sg13g2_tielo]
set spares {}
set kept {}
set tie_total 0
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
      lappend cells [odb::dbInst_create $block $master "${prefix}_${kind}_$copy"]
    }
  }

  set gap [expr {2 * $spare_padding * $site}]
  set offset_x 0
  set row 0
  set row_width [um $cluster_width]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$offset_x + $width > $row_width} {
      set offset_x 0
      incr row
    }
    set x [expr {$centre_x - $row_width / 2 + $offset_x}]
    set y [expr {$centre_y + (($row % 2) ? (($row + 1) / 2) : (-$row / 2)) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr offset_x [expr {$width + $gap}]
  }

  # Ties, one row under the cluster
  # Every input of one spare goes to the same tie, because two tie nets on
  # the close pins of an a22oi left Metal1 spacing faults there.
  set tie_count 0
  set tie_loads 0
  set tie_net NULL
  foreach inst $cells {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    foreach iterm $inputs {
      if {$tie_net eq "NULL" || ($iterm eq [lindex $inputs 0] && $tie_loads + [llength $inputs] > $max_tie_fanout)} {
        set tie [odb::dbInst_create $block $tie_master "${prefix}_tielo_$tie_count"]
        $tie setLocation [expr {$centre_x - $row_width / 2 + $tie_count * 2 * $site}] \
          [expr {$centre_y - (($row + 2) / 2 + 1) * $row_height}]
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block "${prefix}_tie_$tie_count"]
        [$tie findITerm L_LO] connect $tie_net
        lappend kept $tie
        incr tie_count
        incr tie_total
        set tie_loads 0
      }
      $iterm connect $tie_net
      incr tie_loads
    }
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      lappend kept $inst
    }
  }
  lappend spares {*}$cells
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
global_connect

# Legalized with their padding, then fixed. The ties are padded as well,
# since two abutting ties or a tie beside a spare left Metal1 spacing faults
# at their pins.
set padded [lsort -unique [concat $spares $kept]]
set spare_names {}
foreach inst $padded {
  lappend spare_names [$inst getName]
}
set_placement_padding -instances [get_cells $spare_names] -left $spare_padding -right $spare_padding
detailed_placement
check_placement -verbose
foreach inst $padded {
  $inst setPlacementStatus FIRM
}

# Later legalization keeps its distance too: the padding sites beside each
# spare and tie become placement blockages, since the padding itself is not kept in
# the database.
# A plan that names a filler cell in spare_padding_fill fills those sites
# with it instead, since the router's fill stage leaves a blockage empty and
# the gaps then broke the kit's Nwell and pSD rules at every cluster.
set pad_width [expr {$spare_padding * $site}]
set padding_fill [expr {[info exists spare_padding_fill] ? $spare_padding_fill : ""}]
if {$padding_fill eq ""} {
  foreach inst $padded {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $pad_width}] [$box yMin] [$box xMin] [$box yMax]
    odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $pad_width}] [$box yMax]
  }
} else {
  set fill_master [$db findMaster $padding_fill]
  if {$fill_master eq "NULL" || [$fill_master getWidth] != $pad_width} {
    error "spare_padding_fill $padding_fill is not a cell of $spare_padding sites"
  }
  set filled {}
  foreach inst $padded {
    set box [$inst getBBox]
    foreach x [list [expr {[$box xMin] - $pad_width}] [$box xMax]] {
      set slot [list $x [$box yMin]]
      if {$x < [$core xMin] || $x + $pad_width > [$core xMax] || [lsearch -exact $filled $slot] >= 0} {
        continue
      }
      set fill [odb::dbInst_create $block $fill_master "padding_fill_[llength $filled]"]
      $fill setOrient [$inst getOrient]
      $fill setLocation {*}$slot
      $fill setPlacementStatus FIRM
      lappend filled $slot
    }
  }
  global_connect
  check_placement -verbose
  puts "padding sites filled with [llength $filled] $padding_fill"
}

# No signal wire may pass over a spare's open output on Metal2, where an ECO
# must drop its via, so each output's shape gets a Metal2 obstruction. It is
# no wider than the pin, since an obstruction a spacing wider closed the
# a22oi's inputs beside its output to the tie's via. The inputs keep their
# tie's own via until an ECO takes them.
# A plan that sets spare_input_obstructions also keeps other nets off each
# input's Metal2 track, since the router may reach an input from a via beside
# it over a Metal1 stub and then run another net's Metal2 along the input's
# own track. The obstruction is one wire wide on the track nearest the pin's
# centre, so the tie's via can still stand on the next track. Pins that the
# tie can reach only on their own track are named in spare_open_inputs
# (master/pin) and stay open, since the tie's via then holds the track.
set cover_inputs [expr {[info exists spare_input_obstructions] && $spare_input_obstructions}]
set open_inputs [expr {[info exists spare_open_inputs] ? $spare_open_inputs : {}}]
set metal2 [[ord::get_db_tech] findLayer Metal2]
set track_pitch [um 0.48]
set strip_half [um 0.1]
set outputs 0
set inputs 0
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set box [$iterm getBBox]
    if {[$iterm isOutputSignal]} {
      odb::dbObstruction_create $block $metal2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr outputs
    } elseif {$cover_inputs && [$iterm isInputSignal] &&
        [lsearch -exact $open_inputs "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"] < 0} {
      set track [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $track_pitch) * $track_pitch}]
      if {$track < [$box xMin] || $track > [$box xMax]} {
        set track [expr {int(ceil(double([$box xMin]) / $track_pitch)) * $track_pitch}]
      }
      if {$track <= [$box xMax]} {
        odb::dbObstruction_create $block $metal2 [expr {$track - $strip_half}] [$box yMin] \
          [expr {$track + $strip_half}] [$box yMax]
        incr inputs
      }
    }
  }
}

# Every register within spare_reach of an idle spare flop
set flops {}
foreach inst $spares {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set worst 0
set worst_name ""
foreach register $registers name $register_names {
  set distance 1e18
  foreach flop $flops {
    set distance [expr {min($distance, [manhattan $register $flop])}]
  }
  if {$distance > $worst} {
    set worst $distance
    set worst_name $name
  }
}
set spare_area 0.0
foreach inst $padded {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "spares: %d cells and %d ties in %d clusters, %.0f um2, %d outputs under Metal2 obstructions" \
  [llength $spares] $tie_total [llength $centres] $spare_area $outputs]
if {$cover_inputs} {
  puts [format "spare inputs with their Metal2 track kept clear: %d" $inputs]
}
puts [format "spare flops: %d idle; from %d registers the farthest lies %.1f um from one (%s), at most %.0f um" \
  [llength $flops] [llength $registers] [expr {$worst / $dbu}] $worst_name $spare_reach]
if {$worst > [um $spare_reach]} {
  error "register $worst_name lies [format %.1f [expr {$worst / $dbu}]] um from the nearest idle spare flop"
}

write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
write_verilog $::env(RESULTS)/3_place.v
