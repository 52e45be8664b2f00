# Power grid of doune_fbc

source flow/chip/load.tcl
source flow/chip/supplies.tcl

# Core ring, VDD outside VSS (see the strap sizes below). Its north and
# south sides are on TopMetal2 and its east and west sides on TopMetal1. On
# TopMetal2 the two rings are 11 um wide and lie 5.0 um apart, since the
# kit's rule TM2.bR asks for 5.0 um beside a TopMetal2 line wider than 5.0 um
# where two lines run side by side for more than 50.0 um, and these sides
# run the core's whole width. They start 7 um from the core, so that their
# outer edges lie 18 and 34 um from it, where the TopMetal1 straps end.
# TopMetal1 has no such rule: its rings are 12 um wide, 4.0 um apart and
# 6 um from the core, and so the layers that signals use are the same as
# with 12 um rings 4.0 um apart on both layers.
array set ring_width {TopMetal1 12.0 TopMetal2 11.0}
array set ring_spacing {TopMetal1 4.0 TopMetal2 5.0}
array set ring_offset {TopMetal1 6.0 TopMetal2 7.0}

# Core supply pads to the ring
# The ring cannot reach these pads' rails on its own, since they lie inside
# the pad cells, 2 to 38 um from the edge that faces the core. VDD, the outer
# ring, is met on TopMetal2 from the pad's TopMetal2 pin. VSS, the inner ring,
# is met on TopMetal1 from the pad's TopMetal1 rail, passing under the VDD
# ring, with an array of TopVia2 where it crosses its own ring.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set top_via [$tech findVia TopVia2EWNS]
set core_mid [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# Ring edges on a layer as add_pdn_ring will draw them, VDD outside VSS
proc ring_span {net_name layer_name south} {
  global ring_width ring_spacing ring_offset
  set core [[ord::get_db_block] getCoreArea]
  set width $ring_width($layer_name)
  set inside [expr {$ring_offset($layer_name) + ($net_name eq "VDD" ? $width + $ring_spacing($layer_name) : 0)}]
  set outside [expr {$inside + $width}]
  if {$south} {
    return [list [expr {[$core yMin] - [um $outside]}] [expr {[$core yMin] - [um $inside]}]]
  }
  return [list [expr {[$core yMax] + [um $inside]}] [expr {[$core yMax] + [um $outside]}]]
}
set links 0
set link_boxes {}
proc draw_link {inst} {
  global block tech top_via core_mid links link_boxes
  set master [[$inst getMaster] getName]
  set pad [$inst getBBox]
  set south [expr {[$pad yMax] < $core_mid}]
  set inner [expr {$south ? [$pad yMax] : [$pad yMin]}]
  set sign [expr {$south ? -1 : 1}]
  if {$master eq "sg13g2_IOPadVdd"} {
    set net [$block findNet VDD]
    lassign [ring_span VDD TopMetal2 $south] ring_y0 ring_y1
    set layer [$tech findLayer TopMetal2]
    set x0 [expr {[$pad xMin] + [um 7.5]}]
    set x1 [expr {[$pad xMax] - [um 7.5]}]
    set pin_end [expr {$inner + $sign * [um 38.5]}]
  } else {
    # The link runs on TopMetal1 to where the TopMetal1 ring's inner edge
    # lies, and its vias stand in the TopMetal2 ring's side that it crosses.
    set net [$block findNet VSS]
    lassign [ring_span VSS TopMetal2 $south] via_y0 via_y1
    lassign [ring_span VSS TopMetal1 $south] ring_y0 ring_y1
    set layer [$tech findLayer TopMetal1]
    set x0 [expr {[$pad xMin] + [um 5.0]}]
    set x1 [expr {[$pad xMax] - [um 5.0]}]
    set pin_end [expr {$inner + $sign * [um 20.0]}]
  }
  set ring_end [expr {$south ? $ring_y1 : $ring_y0}]
  set swire [odb::dbSWire_create $net ROUTED]

  # Three strips with 5 um gaps, since the kit wants a slit in any
  # TopMetal1 or TopMetal2 wider than 30 um (Slt.c)
  set gap [um 5.0]
  set strip [expr {($x1 - $x0 - 2 * $gap) / 3 / [um 0.01] * [um 0.01]}]
  for {set index 0} {$index < 3} {incr index} {
    set strip_x0 [expr {$x0 + $index * ($strip + $gap)}]
    set strip_x1 [expr {$strip_x0 + $strip}]
    odb::dbSBox_create $swire $layer $strip_x0 [expr {min($pin_end, $ring_end)}] $strip_x1 \
      [expr {max($pin_end, $ring_end)}] STRIPE
    if {$master eq "sg13g2_IOPadVss"} {
      for {set x [expr {$strip_x0 + [um 1.5]}]} {$x <= $strip_x1 - [um 1.5]} {incr x [um 2.0]} {
        for {set y [expr {$via_y0 + [um 1.5]}]} {$y <= $via_y1 - [um 1.5]} {incr y [um 2.0]} {
          odb::dbSBox_create $swire $top_via $x $y STRIPE
        }
      }
    }
  }
  lappend link_boxes [list [$net getName] [$layer getName] $x0 [expr {min($pin_end, $ring_end)}] $x1 \
    [expr {max($pin_end, $ring_end)}]]
  incr links
}

# VSS links first, so that the grid's TopMetal1 keeps clear of them. VDD
# links come after the grid and lie on its outer TopMetal2 ring, which the
# grid would otherwise cut around them.
set vdd_pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVss"} {
    draw_link $inst
  } elseif {$master eq "sg13g2_IOPadVdd"} {
    lappend vdd_pads $inst
  }
}

# Strap sizes
# We budget 40 mW for the core at 1.2 V, about twice a rough sum of flops,
# clock tree, logic and SRAM reads at 117.6 MHz, so each rail carries
# I = 33 mA. Sign-off's power figure replaces this estimate.
# The top's share of static drop is 2.0%, 24 mV a rail.
#
# The TopMetal1 straps carry the current from the north and south rings
# across the core. A strap of width w at pitch p over a core of height H
# takes I p / H, spread along its length and fed at both ends, so the drop
# at its middle is (I p / H) (Rs H / w) / 8 = I p Rs / (8 w), whatever the
# core's size. With Rs = 0.021 ohm/sq, w = 3 um and p = 75.6 um (20 rows)
# that is 2.2 mV.
#
# The lanes own TopMetal1 over the stack, so their half of the current
# comes from the west and east over the TopMetal2 straps, 950 um long. With
# 16 mA over the 810 um stack, Rs = 0.0145 ohm/sq, w = 10 um and the same
# pitch that is 16 mA (75.6 / 810) (0.0145 x 950 / 10) / 8 = 0.3 mV.
#
# The ring, 11 um on the north and south sides, carries half a rail's
# current from two pad feeds about 800 um apart along each of those sides,
# which adds about 1.2 mV. In all about 4 mV, so the via stacks and Metal1 rails
# have most of the budget, and the power may turn out five times higher.

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths [list $ring_width(TopMetal1) $ring_width(TopMetal2)] \
  -spacings [list $ring_spacing(TopMetal1) $ring_spacing(TopMetal2)] \
  -core_offsets [list $ring_offset(TopMetal1) $ring_offset(TopMetal2) $ring_offset(TopMetal1) $ring_offset(TopMetal2)]
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.0 -spacing 6.0 -pitch 75.6 \
  -offset 20 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch 75.6 \
  -offset 20 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAMs
# Metal5 straps cross the supply pins, which stand upright on Metal4: VDD!
# in the lower 39 um, VDDARRAY! above it and VSS! over the whole height. At
# a 16 um pitch every macro gets a VDD strap in each band.
define_pdn_grid -macro -name sram_grid -cells {RM_IHPSG13_*} -voltage_domains CORE \
  -halo {1.5 1.5 1.5 1.5} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 6.0 -pitch 16.0 -offset 3.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# Lanes, joined from TopMetal2 onto their own TopMetal1 pins
define_pdn_grid -macro -name lane_grid -cells $::env(CHIP_LANE) -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lane_grid -layers {TopMetal1 TopMetal2}

pdngen
foreach inst $vdd_pads {
  draw_link $inst
}

# No link may touch a wire of the other net on its layer.
foreach link $link_boxes {
  lassign $link net_name layer_name x0 y0 x1 y1
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set spacing [[$tech findLayer $layer_name] getSpacing]
  foreach swire [[$block findNet $other] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {[$box xMin] < $x1 + $spacing && [$box xMax] > $x0 - $spacing &&
          [$box yMin] < $y1 + $spacing && [$box yMax] > $y0 - $spacing} {
        error "the $net_name pad link at [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] meets $other on $layer_name"
      }
    }
  }
}
if {$links != 8} {
  error "$links core supply pads joined to the ring, expected 8"
}

# Every supply pin on its net, and each net whole
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "loose supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr loose
    }
  }
}
if {$loose > 0} {
  error "$loose supply pins on no net"
}

save_stage 2_4_pdn
