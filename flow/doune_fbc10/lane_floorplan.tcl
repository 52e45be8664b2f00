# Floorplan of fbc_lane10: outline from its settings, SRAM, keep-outs, pins, grid and scan flops

source flow/common/read_kit.tcl
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)
source $kit_platform/setRC.tcl

# Synthesis buffered by fan-out before the cells had places. Repair buffers
# again by distance after placement, which gives shorter wires.
remove_buffers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set site_width 0.48
set row_height 3.78

# Outline
# Four lanes stand unrotated in the chip's stack, so the lane is wide and
# low: its width and rows are settings, fixed once for the chip's sake. The
# count takes every flop at its scan twin and the spare cells of the plan,
# prints the rows that would put the lane at 52% of its core, and stops the
# flow once the netlist has drifted more than 5 points from the outline.
set core_width $::env(LANE_CORE_WIDTH)
set core_height [expr {$::env(LANE_CORE_ROWS) * $row_height}]
set core_margin_x 4.80
set core_margin_y 3.78
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

proc master_area {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^sg13g2_(dfrbpq?_[12])$} [$master getName] -> kind]} {
    set master [$db findMaster sg13g2_s$kind]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Spares of the plan, each cluster's mix and a tie cell for every
# max_tie_fanout inputs
set spare_area 0.0
if {[info exists ::env(LANE_SPARE_PLAN)] && $::env(LANE_SPARE_PLAN) ne ""} {
  source $::env(LANE_SPARE_PLAN)
  set inputs 0
  foreach {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    set spare_area [expr {$spare_area + $count * [master_area $master]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs $count
      }
    }
  }
  set ties [expr {int(ceil(double($inputs) / $max_tie_fanout))}]
  set spare_area [expr {$spare_clusters * ($spare_area + $ties * [master_area [$db findMaster sg13g2_tielo]])}]
}

set contents [expr {$cell_area + $spare_area + $macro_area}]
set utilization [expr {100.0 * $contents / ($core_width * $core_height)}]
set rows_at_target [expr {int(ceil($contents / 0.52 / $core_width / $row_height))}]
puts [format "lane outline %.2f x %.2f um, cells %.0f um2, spares %.0f um2, SRAM %.0f um2, %.1f%% of the core; %d rows give 52%%" \
  $die_width $die_height $cell_area $spare_area $macro_area $utilization $rows_at_target]
if {abs($utilization - 52.0) > 5.0} {
  error "the lane's utilization is [format %.1f $utilization]%, so its outline must be sized again"
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source flow/common/tracks.tcl
source flow/common/layers.tcl

# SRAM along the north edge
# Its pins are all on its bottom edge, so R0 turns them down to the lane's own
# logic. It sits at the east end of the core, which leaves the north-west corner
# free for the registers behind the chain pins there. Its bottom is on a row
# boundary so the rows beneath it stay whole.
set sram [lindex [get_cells -filter "is_memory == true || ref_name =~ RM_IHPSG13_*"] 0]
set sram_name [get_full_name $sram]
set sram_master [[$block findInst $sram_name] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

set sram_x [expr {$die_width - $core_margin_x - $sram_width}]
set sram_x [expr {floor($sram_x / $site_width) * $site_width}]
set sram_rows [expr {int(floor(($core_height - $sram_height) / $row_height))}]
set sram_y [expr {$core_margin_y + $sram_rows * $row_height}]
place_macro -macro_name $sram_name -location [list $sram_x $sram_y] -orientation R0 -exact
[$block findInst $sram_name] setPlacementStatus FIRM

# Keep-outs
# A 10 um halo on the SRAM's open sides removes the rows there. Below its pin
# edge a soft blockage of two more rows keeps global placement from packing
# cells into the mouth of its 200 pins, while repair may still put buffers there.
cut_rows -halo_width_x 10 -halo_width_y 2
set mouth_bottom [expr {$sram_y - 3 * $row_height}]
create_blockage -soft -region [list [expr {$sram_x - 10}] $mouth_bottom \
  [expr {$die_width - $core_margin_x}] [expr {$sram_y - $row_height}]]

source flow/lane/pins.tcl
source flow/lane/scan_swap.tcl
if {[info exists ::env(LANE_READ_REGISTERS)] && $::env(LANE_READ_REGISTERS)} {
  source flow/lane/read_registers.tcl
}
source flow/lane/pdn.tcl

# Results

write_db $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def
write_verilog $::env(RESULTS)/2_floorplan.v
