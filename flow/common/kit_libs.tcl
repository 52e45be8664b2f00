# Prints the Liberty of one corner for make: kit_libs.tcl CORNER MACROS PADS
source [file join [file dirname [info script]] kit.tcl]
lassign $argv corner macros pads
puts [join [kit_libs $corner $macros $pads]]
