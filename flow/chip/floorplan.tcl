# Die, core, tracks and pad ring of doune_fbc

source flow/chip/load.tcl
source $build/size.tcl

set block [ord::get_db_block]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_side}] [expr {$core_y + $core_side}]]

# Signal tracks
# The kit's own track file misses the cells' pin grid, so the lower layers
# run on the site width across and on the Metal1 pitch up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pad rows
# The rows start inside the seal ring and the bond pads.
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset 140

# Pad order of the interface specification, west and east from south to
# north, north and south from west to east
set pad_order(IO_WEST) {IOVSS RX_D[0] RX_D[1] RX_D[2] RX_D[3] RX_D[4] RX_D[5] RX_CLK
  RX_D[6] RX_D[7] RX_D[8] RX_D[9] RX_D[10] RX_D[11] IOVDD}
set pad_order(IO_EAST) {IOVSS TX_D[0] TX_D[1] TX_D[2] TX_D[3] TX_D[4] TX_D[5] TX_CLK
  TX_D[6] TX_D[7] TX_D[8] TX_D[9] TX_D[10] TX_D[11] IOVDD}
set pad_order(IO_NORTH) {IOVDD VDD VSS CLK SCK CS_N MOSI MISO IOVSS VSS VDD IOVDD IOVSS}
set pad_order(IO_SOUTH) {IOVDD VDD VSS RST_N IRQ LOCK SCAN_EN TEST_MODE IOVSS VSS VDD IOVDD IOVSS}
set side_name(IO_WEST) west
set side_name(IO_EAST) east
set side_name(IO_NORTH) north
set side_name(IO_SOUTH) south
array set supply_master {
  VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss
}

# Signal pads are found by the port on their pad pin, supply pads by master
# and by the side that their instance name gives, in name order.
set pads_placed {}
foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
  set side $side_name($row)
  foreach kind [array names supply_master] {
    set free($kind) {}
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach kind [array names supply_master] {
      if {$master eq $supply_master($kind) && [regexp -nocase "pad_${side}_" [$inst getName]]} {
        lappend free($kind) [$inst getName]
      }
    }
  }
  set names {}
  foreach item $pad_order($row) {
    if {[info exists supply_master($item)]} {
      set free($item) [lsort -dictionary $free($item)]
      if {[llength $free($item)] == 0} {
        error "no $item pad left for the $side side"
      }
      lappend names [lindex $free($item) 0]
      set free($item) [lrange $free($item) 1 end]
      continue
    }
    set bterm [$block findBTerm $item]
    if {$bterm eq "NULL"} {
      error "no port $item"
    }
    set pad ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set pad [[$iterm getInst] getName]
      }
    }
    if {$pad eq ""} {
      error "no pad cell on port $item"
    }
    lappend names $pad
  }
  foreach kind [array names supply_master] {
    if {[llength $free($kind)] > 0} {
      error "$kind pads of the $side side not in the pad order: $free($kind)"
    }
  }
  place_pads -row $row {*}$names
  lappend pads_placed {*}$names
}

# Corners, fillers and bond pads
# The supply nets are made first, so that the rails that the pad cells join
# by abutment take their names.
source flow/chip/supplies.tcl
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} {*}$pad_cells
remove_io_rows

# Supply pads must not abut, since some break the kit's rules when they do,
# so each needs a filler or another pad between it and the next supply pad.
set pad_boxes {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} [[$inst getMaster] getName]]} {
    lappend pad_boxes [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] yMin] \
      [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
  }
}
foreach first $pad_boxes {
  foreach second $pad_boxes {
    lassign $first name1 ax0 ay0 ax1 ay1
    lassign $second name2 bx0 by0 bx1 by1
    if {$name1 ne $name2 && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
      error "supply pads $name1 and $name2 abut"
    }
  }
}
foreach name $pads_placed {
  set inst [$block findInst $name]
  if {![$inst isPlaced]} {
    error "pad $name not placed"
  }
}
puts "pad ring: [llength $pads_placed] pads, die $die_side um, core $core_side um at $core_x, $core_y um"

save_stage 2_1_floorplan
