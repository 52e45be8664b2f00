Chip GDS: seal ring and fill
============================

The chip's GDS is merged from the routed DEF, the kit's cell, pad, bond pad
and SRAM layouts and the lane's own GDS. The kit's script then adds the seal
ring at the die size (2,144.52 um), which leaves 36.4 um to its inner edge.
Before any fill, the kit's density deck read this layout as follows:

::

  Activ      Density % = 31.34%  [Min = 35.00%,  Max = 55.00%]
  GatPoly    Density % = 10.60%  [Min = 15.00%]
  Metal1     Density % = 28.45%  [Min = 35.00%,  Max = 60.00%]
  Metal2     Density % = 16.41%  [Min = 35.00%,  Max = 60.00%]
  Metal3     Density % = 35.43%  [Min = 35.00%,  Max = 60.00%]
  Metal4     Density % = 33.96%  [Min = 35.00%,  Max = 60.00%]
  Metal5     Density % = 32.36%  [Min = 35.00%,  Max = 60.00%]

The kit's fill script on the whole chip took 20 minutes 47 seconds and up to
13 GB, nearly all of it in the Activ and GatPoly step, which flattens every
shape of the chip, the SRAM arrays included. It also keeps its Activ and
GatPoly only away from drawn shapes, not from cell outlines, while sign-off
allows no device layer over a cell in the top cell.

We therefore fill Activ and GatPoly with our own script (flow/chip/fill.py)
and let the kit's script fill the metals alone (its no_activ option). Our
script fills only the area inside the seal ring that is at least 1.5 um from
every cell outline, 0.71 mm2 once slivers under 5 um are dropped. Each
footprint of 10.2 by 10.8 um holds a 4.0 um Activ strip and a 4.8 um
GatPoly strip 0.6 um apart, so that GatPoly never crosses Activ, and a short
footprint fills what the tall one leaves. The rules that set these sizes are
named in the script.

.. list-table::
   :header-rows: 1

   * - Fill
     - Time
     - Activ
     - GatPoly
   * - none
     -
     - 31.34%
     - 10.60%
   * - kit's script, all layers
     - 20 min 47 s
     - not measured
     - not measured
   * - own Activ and GatPoly, then the kit's metals
     - 2 min 33 s and 2 min 55 s
     - 35.8%
     - 16.0%
   * - as above, on the final database
     - 3 min 6 s and 3 min 0 s
     - 35.9%
     - 15.7%

The last row is the final database (wider row halos beside the SRAMs, so a
little less room for fill), whose GDS step takes about 6.5 minutes in all.
Our own figures are the script's, over the die's box. The metal densities
after fill and the fill rules themselves are judged by sign-off's drc check
(density on), whose record is doune_fbc_signoff.rst. There the 800 um
windows over the lane stack stay under 25% on Metal2 and Metal3 (rule
MnFil.h), because the lane's GDS carries no fill of its own. A second pass
of 1 um squares in the gaps, placed to suit each gap, raised them only to
24% and 25.6% by our own count and put its squares off the 5 nm grid, so it
was dropped.
