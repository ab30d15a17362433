..
   ----------------------------------------------------------------------
   mcr_top-ir-wells.rst    Top static drop, n-wells and abstract
   ----------------------------------------------------------------------

==================================================
mcr_top static drop, n-wells and abstract
==================================================

1 Starting point
================

The routed top passed its first whole sign-off run except for the static
drop and the n-well item of lvs (the bench and mutant misses belong to the
testbench). The sign-off report gave these lines.

.. code-block:: text

   fail drop/VDD: 6.075 % (at most 2), 42.5 mV at u_part1 (448.146, 264.687)
   fail drop/VSS: 6.2519 % (at most 2), 43.8 mV at u_part2 (147.474, 33.507)
   note: static, with ideal supplies: VDD over its 27 pin shapes on M9
   fail wells: 1972 n-wells reach no tap (fill every row): 448.146,246.78 um,
        448.146,241.38 um, 448.146,249.48 um, 448.146,250.56 um, ...

2 Static drop
=============

2.1 Cause
---------

The worst point of each rail is the partition's own supply terminal, and the
voltage file lists it as one node on M1 at the partition's centre (u_part1,
VDD, M1, 448.146, 264.687). The analysis gives each supply terminal of an
instance one node, joined by a fixed link to the middle of each of its pin
shapes. The partition's ten VDD pins are full-width M6 straps (290 um long,
0.288 um wide), so its whole 47.81 mW enters each strap at its middle point
and must then run along the strap to the top's M7 straps.

The current file of the same run shows this. Every one of the 270 M6 to M7
via stacks over u_part1 (27 M7 straps across each of the ten M6 straps)
carries current, and together they carry the partition's 68.3 mA, so the top
joins all ten straps. Along the strap at y = 261.987 um the current falls off
from the middle point, as the table shows.

.. code-block:: text

   M6 segment (x, um)     current
   429.3 to 440.1         0.874 mA
   440.1 to 448.146       2.195 mA
   448.146 to 450.9       3.646 mA
   450.9 to 461.7         1.271 mA
   472.5 to 483.3         0.158 mA
   580.5 to 591.3         0.09 uA

At 0.38 ohm a square the strap has 14.3 ohm between M7 straps, so the first
two segments on each side account for most of the 42.5 mV. A partition draws
its current through its own grid, spread along every strap, and its drop
inside that grid is counted by its own run (0.45% against its 1.0% share).
The point feed is therefore a limit of the sign-off command's model of a
hardened block, not a fault of the top's grid. The command was not changed,
and the grid was not weakened.

2.2 Own analysis
----------------

``make ir-top`` (scripts/ir_top.tcl and ir_top.py) analyses the routed top
grid in OpenROAD with the inputs below and prints PASS or FAIL against the
top's 2.0% share.

* Each partition's M6 pin straps become plain wires of the top, and its
  47.81 mW (the figure of its own sign-off run) is shared by loads every
  2.16 um along them, 1,340 a rail and partition.
* The top's cells take their power from the workload run of the top's
  sign-off (3.74 mW in all). Each table macro takes 2.5 mW.
* M1 to M7 and the vias take the sheet resistance that the sign-off command
  uses. M8 and M9, which have no RC figure in the platform, take the
  extraction rules' 8.45e-3 and 8.89e-3 kohm/um at their 0.040 um minimum
  width (0.338 and 0.356 ohm a square).
* Each rail is fed from bumps on M9 at a 43.2 um pitch (two strap pitches),
  each feeding the 16 um of its strap under its pad. The VDD array is
  centred on the die and the VSS array sits half a pitch east of it.

The results are given in the table below. The worst points lie on the
partitions' outer straps at the die's corners, furthest from the bumps. The
first row of each rail is the sign-off command's figure with its point feed
and ideal M9 straps.

.. code-block:: text

   analysis                                   VDD %    VSS %   limit %
   sign-off command, ideal M9 straps          6.075    6.252   2.0
   own, VSS rows half a pitch off VDD rows    1.805    2.345   2.0
   own, VSS columns half a pitch east         1.214    2.016   2.0

.. code-block:: text

   VDD     1.214   8.50  ir_u_part0_VDD_75                165.82   288.99            1.214  PASS
   VSS     2.016  14.11  ir_u_part2_VSS_136                 8.14    14.61            2.016  FAIL

With the partitions' current spread along their straps, the top grid stays
within its share on VDD and misses it by 0.016 points on VSS, at the
south-west corner, whose nearest VSS bump column is 38 um away. The miss
follows the assumed bump plan more than the grid, so the grid was left as
it is. A VSS bump column nearer the west edge, or wider M8 and M9 straps
along the die's edges, would be the next step. The bad input with one M7
strap in four did not fail as a drop: the analysis stopped on the via
stubs left on the removed straps (PSM-0069, exit 2), so that case must
still be mended. The low-limit case was started and not yet read. (Later the
strap case was mended and the grid strengthened, ``runs/mcr_top-ir.rst``,
sections 2 and 3, and both bad cases are seen to fail in the closing run,
``runs/closing-run.rst``, section 2.)

3 N-wells
=========

The failing wells all lie inside the partitions, and the partition's GDS
passes the wells item in its own run. The partition's cell in the merged top
GDS was compared with the partition's own GDS. Both hold the same 97 child
cells with the same counts (2,700 TAPCELL_ASAP7_75t_L among them), and every
layer has the same merged area. The merge did change one thing: the
partition's GDS brings its own copies of the kit's cells and of the vias that
the top shares, and these were added to the cells already loaded, so 86 cells
held every shape twice. flow/mcr_top/gds.py now reads a block's GDS over
such cells, and all 98 cells of the partition then match its own GDS shape
for shape.

Since the merged geometry was the same before the fix, the fix is not
expected to change the wells item, and no other change of the partition's
cells or taps was found. The sign-off run that would show the wells item on
the new GDS could not be made (section 5), so the cause stays open. What was
seen points at the command, whose tap search at the top does not appear to
reach taps inside a hardened block, but that was not shown.
The wells were counted in the merged GDS later, and the record mcr_top
n-wells and their taps (section 4) gives the cause.

4 Abstract
==========

``make abstract-top`` writes build/mcr_top/abstract/mcr_top.lef and one
Liberty view per corner (slow, typical, fast), each in a session of its own
from the top's functional constraints without the set_driving_cell line, as
the partition's views are written. The views differ by corner as they must
(copy_valid[0] rises 520 ps after clk at the slow corner, 388 ps at the
typical and 313 ps at the fast one, at the smallest load). The LEF is
595.728 x 297.81 um with 4,094 pins and its supply pins on the M9 straps.
The views were not checked at a chip level, which does not exist here.

5 Not checked
=============

The sign-off run of ir, lvs, grid, routing and drc on the new GDS was not
made. Every attempt stopped before any check with the line below, because
the project held both open-item lists at that time.

.. code-block:: text

   SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one

The top grid was not changed, so the layout and its sign-off figures other
than the GDS stream stand as in the first run. The own analysis is static
and leaves out the partition's own drop and current density. The bump pitch
and pad size are assumptions, since the chip's bump plan is not known, and
the drop depends mainly on them.
