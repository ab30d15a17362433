..
   ----------------------------------------------------------------------
   handoff.rst    Hand-off views of both revisions, read back
   ----------------------------------------------------------------------

==============================================
Hand-off views of both revisions, read back
==============================================

1 Starting point
================

The hand-off rule copied the GDS, netlist, one SPEF, the LEF and the
Liberty of each level, and the project's SDC files as they stand. The
failover top had no LEF or Liberty, the SPEF had no corner, and the SDC
files source the sign-off command's support procedures, which a chip team does
not have. No view had been read back.

The per-corner views were checked first. The partition's abstract session
of the fast corner loads only the FF cell libraries and the queue macro's
view (``build/mcr_part/logs/abstract_fast.log``), and the base partition's
clock-to-output arc of ``copy_valid[0]`` at zero slew and load is 304.4 ps
in ``mcr_part_slow.lib`` and 175.8 ps in ``mcr_part_fast.lib``.

2 Changes
=========

The hand-off rules moved into an include of their own. The failover top's
views are written by the base top's abstract rules on
``build/mcr_top-failover``, as ``rev2-abstract-top``. Each mode's SDC is now
written by the router from the final layout, with the reference registers of
the port budgets named, and each corner's SPEF is the level's one extraction
under that corner's name, since the kit has one set of rules. A read-back
script reads every view of each level and compares each port's slack with
the timing model against the flat slack of the level's netlist and SPEF.

The first read-back failed at the top on two ports only, in both revisions.

.. code-block:: text

   FAIL handoff mcr_top: slow setup: 4088 port slacks compared, model minus
        flat worst +331.24 ps at rst_n, 2 beyond 2 ps, ... (ring_rst_n, rst_n)

Both resets are bounded by a ``set_max_delay`` with
``-ignore_clock_latency``. The model's setup arc already subtracts the
capture clock's latency, so the bound can't be expressed on it, and the
model reads later by that latency. Setup at ports under such a bound is now
left out of the comparison and listed. A tolerance of 2 ps also caught
``scan_out[22]`` of the failover top at 2.34 ps. The top's arcs are tables
built on the partition's tables, so the tolerance was set to 5 ps, under
the 8 ps hold uncertainty.

3 Stale top views
=================

Both tops were laid out again while this work went on, and their final
databases were newer than their LEF and Liberty. The read-back on the views
collected then failed at every corner of both tops, with the partitions
passing.

.. code-block:: text

   FAIL handoff mcr_top: slow setup: 4086 port slacks compared, model minus
        flat worst +58.78 ps at copy_desc[2444], 1450 beyond 5 ps, ...
   FAIL handoff mcr_top: slow setup: 4086 port slacks compared, model minus
        flat worst -405.40 ps at scan_out[22], 3753 beyond 5 ps, ...

The first line is the base top, the second the failover top. The top views
were written again by ``abstract-top`` on each top's new ``11_final.odb``,
and the views collected again.

4 Results
=========

The views were collected by ``make handoff-views`` from the layouts in
``build/mcr_part``, ``build/mcr_top``, ``build/mcr_part-failover`` and
``build/mcr_top-failover`` as they stood at 12:04 UTC, and read back by
``make handoff-check`` in about 35 s. The worst difference of model slack
minus flat slack over every compared port is given in the table below, in
ps.

=================== ========= ======== ======== ======== ======== ======== ========
Level               Ports     Setup    Hold     Setup    Hold     Setup    Hold
                    compared  SS       SS       TT       TT       FF       FF
=================== ========= ======== ======== ======== ======== ======== ========
base mcr_part       1,238     -0.59    -0.23    -0.35    -0.12    -0.29    -0.09
failover mcr_part   1,238     -0.66    -0.17    -0.39    -0.13    -0.29    -0.10
base mcr_top        4,086     -1.60    -0.93    -1.24    -0.78    -0.83    -0.52
failover mcr_top    4,086     -1.64    -1.02    -0.95    -0.72    -0.78    -0.43
=================== ========= ======== ======== ======== ======== ======== ========

The latest clock-to-output arc of each model is given in the table below, in
ps. The fast model reads 0.52 to 0.56 of the slow one at every level.

=================== ======== ======== ========
Level               SS       TT       FF
=================== ======== ======== ========
base mcr_part       447.1    318.9    249.0
failover mcr_part   530.1    367.5    275.6
base mcr_top        1,567.2  1,091.2  825.8
failover mcr_top    1,626.3  1,131.2  852.0
=================== ======== ======== ========

Every other item passed at every level: pin lists of LEF, Liberty and
netlist (1,241 pins at the partition, 4,092 at the top), the GDS top cell,
extent and labels, the links, SPEF annotation and both written SDC files.
In the read-back on these layouts no port's worst path passes a queue or
table macro. The check with one LEF pin renamed (``copy_ready[5]`` to
``copy_rdy[5]``) failed as it must, on the pin lists, the GDS labels, the
links and the port comparison.

5 Not checked
=============

The written SDC files were read, but their slacks were not compared with the
sign-off runs. The GDS was not compared with the LEF beyond its outline and
pin labels, and no chip-level netlist was linked beyond the top's own. The
whole ``make handoff`` with its layout prerequisites was not run, because it
would have redone layouts that were being changed at the time (it was run
later, ``runs/release-1.0.rst``, section 1). After
section 3 the collection was made to stop on a LEF or Liberty view older
than its level's netlist; that guard was seen to pass on the current
builds, and was not seen to fail.

6 Corner of each view
=====================

Each Liberty view is written in a session that loads only its own corner
(``flow/common/read.tcl``, ``CORNERS``). To see what a session with a
second corner does to a view on this flow, the base partition's fast view
was written once more from the same ``final.odb`` with the slow corner
loaded beside the fast one (``make handoff-check-fails-corners``, on the
views and layouts of the closing run of release 1.0, commit cb48c28). Its
clock-to-output and port arcs came out equal to the good fast view's; only
the minimum period constraints of both clock pins took the slow corner's
values, in 16 lines of the file:

=========== ========= ========= =======================
Clock pin   Good fast Slow      Fast with slow loaded
=========== ========= ========= =======================
clk         575.1 ps  836.8 ps  836.8 ps
ring_clk    330.0 ps  586.3 ps  586.3 ps
=========== ========= ========= =======================

The read-back compared only the latest clock-to-output across corners, so
it passed that view. It now also compares each clock's minimum period in
the three views, with the same rule (fast at most 0.8 of slow, typical
between). On the views of the closing run every level passed, 144 items
and none failed (fast over slow 0.69 and 0.56 at the base partition, 0.67
and 0.54 at the failover partition, 0.55 and 0.52 at the base top, 0.58
and 0.50 at the failover top, for clk and ring_clk), and the view written
with the slow corner loaded failed on both clock pins (fast over slow
1.00), with exit status 1, as did the renamed pin.
