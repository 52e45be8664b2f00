fbc_lane10: spare cells, route and sign-off
===========================================

fbc_lane10 is the lane of doune_fbc10, 1,236.48 x 309.96 um with a core of
80 rows of 1,226.88 um, its 64x64 SRAM along the north edge at the east end
and its pins on the west edge. It carries eight clusters of 22 spare cells
with 64 tie cells. This record covers the lane from its synthesis to a
routed database, its views and a whole sign-off run, all in the work build
build/fbc_lane10 at four threads. The layout stopped twice at the spares
and once at DRC, and each stop is described below.

Spare reach
-----------

With the plan as we found it, the spare stage stopped with:

.. code-block:: text

   spare clusters: 8, largest register distance to a centre 531.0 um
   spare flops: 16 idle; from 1071 registers the farthest lies 534.0 um from one (word\[62\]$_DFF_P_), at most 300 um

The placement shows why. Every register other than the SRAM's read word
lies west of x = 885 um, while the read word registers run along the pin
edge of the SRAM to x = 1,212 um. All of them sit inside the keep-out below
the pin edge, where no cluster may stand, and the stage only centres a
cluster on a register clear of the keep-outs. The nearest such register to
word[62] is about 330 um away, so adding clusters cannot help. A replay of
the stage's choice on this placement gave 531.0 um to a centre at every
count from 3 to 8.

The fix lets the farthest register be one inside a keep-out and centres its
cluster on the nearest clear point, which here is the empty corner below
the SRAM's east end (spare_01 at 1,211.0, 208.0 um). The stage takes this as
a setting of the plan (spare_free_centres), which no other lane sets. The
plan also seeds the first cluster at the coefficient port's request
registers, as the specification asks, where it named no seed before.

.. code-block:: text

   spare_00 at (402.0, 228.0) um: 22 cells, 8 ties
   spare_01 at (1211.0, 208.0) um: 22 cells, 8 ties
   spare flops: 16 idle; from 1071 registers the farthest lies 261.0 um from one (pack_done_1$_DFF_PN0_), at most 300 um

The specification counts four clusters for the lane. The same replay with
free centres gave 335 um at four clusters, 302 um at five and 268 um at
eight, because farthest-first puts the clusters at the ends of the lane,
where half their reach falls outside it. The plan keeps eight clusters
(176 spares, 3,048 um2), which the outline was already sized for.

Spare access
------------

The first route had no faults, but the access check found 24 of the 600
spare pins without a Via1 clear of other nets' Metal2. All of them were
inputs. The router had reached each from a via on the next track over a
Metal1 stub and then run another net along the pin's own track. At
spare_06_sdfrbpq_1_0/D, for example, the pin spans x = 505.16 to 505.58 um,
its tie's via stands at 505.92 um, and _05232_ runs on Metal2 at 505.34 to
505.54 um across it.

.. code-block:: text

   FAIL  spare_pins_metal2      600 pins of 176 spares, 24 with no Via1 clear of other nets' Metal2: spare_00_a22oi_1_0/A2 under _08124_; spare_00_buf_2_0/A under _08103_; spare_01_a21oi_1_0/A1 under word\[59\]

The outputs already lie under Metal2 obstructions of their own. We tried
covering the inputs in the same way, from placement through route:

.. list-table::
   :header-rows: 1

   * - Inputs on Metal2
     - Router faults
     - Pins failing access
   * - open (first route)
     - 0
     - 24
   * - whole pin covered
     - 169
     - 0
   * - track above and below each pin covered, the pin left open
     - 0
     - 1
   * - one wire over each pin on its track
     - 66
     - 0
   * - as above, five closed-in inputs left open
     - 0
     - 0

With the pin's track open, a net of the neighbouring logic crossed
spare_07_dlygate4sd3_1_0/A on Metal2 against the layer's direction. The 66
faults of the fourth row were all at the ties of five inputs that the
cell's own Metal1 closes in (flop CLK, RESET_B and SCE, mux2 S and or2 B),
which a via on their own track alone can reach. Those inputs stay open, and
their tie's via then holds the track. The stage takes both as settings of
the plan (spare_input_obstructions, spare_open_inputs), which no other lane
sets.

DRC at sign-off
---------------

The first whole sign-off run failed DRC at every cluster:

.. code-block:: text

   fail rule/NW.b: 264 of '5.1.NW.b : Min. NWell space or notch (same net). ...' at (1201.44, 197.18) in fbc_lane10, (892.80, 205.33) in fbc_lane10, ...
   fail rule/pSD.k: 1 of 'Min. pSD area (µm²) = 0.25' at (1202.16, 200.34) in fbc_lane10

The two sites of padding beside each spare and tie stood as placement
blockages, so the fill stage left them empty and the wells of neighbouring
cells ended apart. The stage now fills the padding with sg13g2_fill_2 (480
cells, fixed) in place of the blockages when the plan names a filler
(spare_padding_fill), and the access check still finds no cell but fill
within the padding. The same run also failed the record check, since
runs/signoff.csv had no row for the lane yet. The last run wrote it.

Results
-------

.. list-table:: Before and after, each first figure from the first run that reached its stage
   :header-rows: 1

   * - Figure
     - First
     - Now
   * - Farthest register from an idle spare flop
     - 534.0 um
     - 261.4 um (limit 300)
   * - Spare pins failing access
     - 24 of 600
     - 0 of 600
   * - DRC at sign-off
     - 264 NW.b, 1 pSD.k
     - none
   * - Sign-off
     - FAIL (drc, record)
     - PASS

The figures below come from the whole run ``signoff run
signoff/fbc_lane10.toml -j 4 --record --out build/signoff_try/fbc_lane10``
on cf5826d, which gave SIGNOFF PASS with 28 checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (sign-off count, buffers and ties aside)
     - 9,032 (planned 15,000)
   * - Cell area, SRAM aside
     - 164,466 um2
   * - Core, die
     - 371,009 um2, 383,259 um2
   * - Utilization, cells and SRAM over the core
     - 57.9%
   * - Setup, func, slow / typical / fast (ns)
     - +0.492 / +1.691 / +2.196
   * - Hold, func, slow / typical / fast (ns)
     - +0.256 / +0.145 / +0.086
   * - Power, lane 0 on the workload run, typical
     - 8.56 mW
   * - Static drop, VDD / VSS
     - 0.027% / 0.024% (limit 1%)

The worst setup path runs from x_odd_q[0] to term_odd_q[21], through the
second complex multiplier, and the worst hold is coef_wdata[18] to
req_wdata[18] at the fast corner. The routed database, its views and GDS
are build/fbc_lane10/final.odb, final.def, final.v, final.spef,
views/fbc_lane10.lef, views/fbc_lane10_slow.lib, _typ.lib and _fast.lib
(each corner written in a session of its own) and final.gds. make
lane10-spare-access passes on final.def.

What was not run
----------------

The sign-off run sits in build/signoff_try/fbc_lane10, so the chip's levels
check, which looks under build/signoff, will not find it until the lane is
run there as well. make lane10-equiv proved the synthesized netlist equal
to the lane's RTL (exit 0). The chip's own checks and floorplan check, and
a clean make signoff, were not run. The sign-off rtl check rests
104 of 3,615 compare points on random cycles (term_even_i[10] and others of
the multiplier's output), and two mutants survive (sum_out_valid never
reset, and the SRAM enable held while sweeping).
