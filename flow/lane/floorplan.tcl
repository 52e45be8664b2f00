# Lane floorplan: outline, SRAM, keep-outs, pins, grid and scan flops

source flow/common/read_kit.tcl
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)
source $kit_platform/setRC.tcl

# Synthesis buffered by fan-out before the cells had places. Repair buffers
# again by distance after placement, which gives shorter wires.
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.48
set row_height 3.78

# Outline
# The width is that of the lane column in the chip. The height puts the lane's
# cells, counted with their scan twins, and its SRAM at 52% of the core. The
# first synthesis gave 89,300 um2 of cells and 921 flops, which the swap grows
# by 14.5 um2 each, so (89,300 + 13,400 + 50,500) um2 / 0.52 / 940.8 um asks for
# 313 um of core, which we round up to 84 rows. The outline stays fixed for
# the chip's sake, and the count below stops the flow if the netlist has
# drifted far from it.
set core_width 940.80
set core_height [expr {84 * $row_height}]
set core_margin_x 4.80
set core_margin_y 3.78
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^sg13g2_(dfrbpq?_[12])$} [$master getName] -> kind]} {
    set twin [[ord::get_db] findMaster sg13g2_s$kind]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "lane outline %.2f x %.2f um, cells %.0f um2, SRAM %.0f um2, %.1f%% of the core" \
  $die_width $die_height $cell_area $macro_area $utilization]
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
