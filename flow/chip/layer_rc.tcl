# Metal1 and Metal5 capacitance from the extraction of routed chips
# Fitted by scripts/layer_rc_fit.py to releases 1.10, 1.12 and 1.13 as built
# from 9b471f6 (11,859 nets of 100 um or more): Metal1 0.113 and Metal5
# 0.134 fF/um, against the platform's zero and 0.086. Metal2 to Metal4 and
# TopMetal1 came within 15% of the platform's values and keep them.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1.13E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.34E-04
