# Kit views of the slow and fast corners, for repair at both

source flow/common/kit.tcl

define_corners slow fast
foreach lef [kit_lefs $::env(MACROS)] {
  read_lef $lef
}
foreach corner {slow fast} {
  foreach lib [kit_libs $corner $::env(MACROS)] {
    read_liberty -corner $corner $lib
  }
}
