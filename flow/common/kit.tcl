# Where the kit's views lie, for synthesis and layout alike

set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set kit_tech_lef $kit_platform/lef/sg13g2_tech.lef
set kit_cell_lef $kit_platform/lef/sg13g2_stdcell.lef
set kit_pad_lefs [list $kit_platform/lef/sg13g2_io.lef $kit_platform/lef/bondpad_70x70.lef]

# Corners by role
# The SRAMs are characterized at -55 C for the fast corner, the cells at -40 C.
set kit_corners {slow typ fast}
array set kit_cell_corner {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}
array set kit_sram_corner {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}
array set kit_pad_corner {
  slow slow_1p08V_3p0V_125C
  typ  typ_1p2V_3p3V_25C
  fast fast_1p32V_3p6V_m40C
}

# SRAM views, from the platform where it has them and from the kit otherwise,
# in the same order as sign-off looks for them
proc kit_sram_view {macro kind {corner slow}} {
  global kit_platform kit_sram kit_sram_corner
  if {$kind eq "lef"} {
    set name $macro.lef
  } else {
    set name ${macro}_$kit_sram_corner($corner).lib
  }
  foreach folder [list $kit_platform/$kind $kit_sram/$kind] {
    if {[file exists $folder/$name]} {
      return $folder/$name
    }
  }
  error "no $kind view of $macro"
}

# Liberty of one corner: cells, then the named SRAMs, then pads if asked
proc kit_libs {corner macros {pads 0}} {
  global kit_platform kit_cell_corner kit_pad_corner
  set libs [list $kit_platform/lib/sg13g2_stdcell_$kit_cell_corner($corner).lib]
  foreach macro $macros {
    lappend libs [kit_sram_view $macro lib $corner]
  }
  if {$pads} {
    lappend libs $kit_platform/lib/sg13g2_io_$kit_pad_corner($corner).lib
  }
  return $libs
}

proc kit_lefs {macros {pads 0}} {
  global kit_tech_lef kit_cell_lef kit_pad_lefs
  set lefs [list $kit_tech_lef $kit_cell_lef]
  foreach macro $macros {
    lappend lefs [kit_sram_view $macro lef]
  }
  if {$pads} {
    lappend lefs {*}$kit_pad_lefs
  }
  return $lefs
}
