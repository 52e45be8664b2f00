# Metal fill of the ECO's layers, drawn anew over the spliced wiring

source flow/common/kit.tcl
set_thread_count $::env(THREADS)
set build $::env(ECO3_BUILD)

foreach lef [kit_lefs $::env(CHIP_MACROS) 1] {
  read_lef $lef
}
read_lef $::env(LANE_LEF)
read_def $build/3_2_splice.def
set block [ord::get_db_block]

# The fill step adds to the fill there is, so 1.4's fill on these layers
# goes first. The cut against 1.4's fill keeps what the new wiring leaves
# room for.
set layers $::env(ECO3_FILL_LAYERS)
set removed 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] in $layers} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
density_fill -rules $build/3_3_fill_rules.json

set channel [open $build/3_3_fill_new.txt w]
set added 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {$layer in $layers} {
    set box [$fill getRect]
    puts $channel "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr added
  }
}
close $channel
puts "fill on $layers: $::env(ECO3_BASE_NAME)'s $removed shapes taken out, $added drawn anew"
