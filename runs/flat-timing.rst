..
   ----------------------------------------------------------------------
   flat-timing.rst    Flat timing of both modes, clocks and revisions
   ----------------------------------------------------------------------

===============================================
Run record: flat timing of every mode and clock
===============================================

1 Runs
======

The own flat timing now covers ``clk`` and ``ring_clk`` in the functional
and the shift mode, for both revisions. The top is read as one netlist with
the four partitions' own netlists, and each partition's SPEF is read under
its instance. Every mode and corner is a session of its own (four a level),
run side by side on one thread each, so that no session mixes the SS and FF
views. Setup is judged at SS and hold at SS and FF, for each capturing clock.
Insertion and skew are judged at SS against the specification's 595 ps and
100 ps for both clocks in both modes. A session fails on an unclocked
register, an unconstrained endpoint, a clock other than ``clk`` and
``ring_clk``, or a path that no clock captures.

The runs below were made at 12:08 UTC on the layouts then in the build
folder: base ``build/mcr_top/final.v`` (written 11:54) with
``build/mcr_part/final.v`` (07:05), and failover
``build/mcr_top-failover/final.v`` (11:54) with
``build/mcr_part-failover/final.v`` (11:33). Reports are in
``build/own/flat`` and ``build/own/flat-failover``. Every check passed.

=============================== ========================== ================
Target                          Folder                     Wall time
=============================== ========================== ================
``make flat-timing-part``       build/own/flat/part        about 5 s
``make flat-timing-top``        build/own/flat/top         about 10 s
``make rev2-flat-timing-part``  build/own/flat-failover    about 5 s
``make rev2-flat-timing-top``   build/own/flat-failover    about 10 s
``make flat-timing-fails``      build/own/flat-bad         about 8 s
=============================== ========================== ================

2 Results
=========

The flat results of the top are given in the table below, in ps. Hold is the
worse of SS and FF, which is FF in every row. Insertion and skew are taken
over every register of the top and all four partitions at SS. The clock
figures are the same in both modes, because the shift mode changes no clock
path.

========= ===== ========= ========= ============ ============ ========== ======
Revision  Mode  Clock     Setup SS  Hold SS      Hold FF      Insertion  Skew
========= ===== ========= ========= ============ ============ ========== ======
base      func  clk       +31.6     +19.9        +7.3         431.8      46.9
base      func  ring_clk  +365.2    +35.7        +12.2        331.4      40.8
base      shift clk       +4531.6   +19.9        +7.3         431.8      46.9
base      shift ring_clk  +4655.2   +35.7        +12.2        331.4      40.8
failover  func  clk       +38.8     +21.2        +7.3         435.2      46.5
failover  func  ring_clk  +422.1    +27.5        +8.6         320.8      24.3
failover  shift clk       +4489.3   +21.2        +7.3         435.2      46.5
failover  shift ring_clk  +4544.8   +27.5        +8.6         320.8      24.3
========= ===== ========= ========= ============ ============ ========== ======

The partitions alone are given in the table below, on the same netlists.

========= ===== ========= ========= ============ ============ ========== ======
Revision  Mode  Clock     Setup SS  Hold SS      Hold FF      Insertion  Skew
========= ===== ========= ========= ============ ============ ========== ======
base      func  clk       +33.8     +28.3        +10.4        237.8      18.1
base      func  ring_clk  +636.4    +35.7        +12.2        120.4      1.7
base      shift clk       +5530.8   +28.3        +10.4        237.8      18.1
base      shift ring_clk  +5423.0   +35.7        +12.2        120.4      1.7
failover  func  clk       +63.1     +21.2        +7.3         251.7      25.3
failover  func  ring_clk  +538.2    +23.8        +14.5        102.1      2.5
failover  shift clk       +5560.1   +21.2        +7.3         251.7      25.3
failover  shift ring_clk  +5400.3   +23.8        +14.5        102.1      2.5
========= ===== ========= ========= ============ ============ ========== ======

The worst paths of the top are these:

* base, func, setup of ``clk``: ``copy_ready[23]`` to
  ``u_part1/g_link[7].u_slice.u_dequeue.place_desc[0][55]``, the copy ready
  cone named in the README's known weaknesses.
* base, hold of ``clk`` at FF: ``u_ingress0.second_desc[39]`` to the scan
  input of ``u_ingress0.second_desc[42]``.
* failover, func, setup of ``clk``: ``u_merge.head_bitmap[39]`` to
  ``scan_out[1]``.
* failover, hold of ``clk`` at FF: ``u_part1/group_code[3][24]`` to the scan
  input of ``u_part1/g_link[11].u_slice.readable[0][2]``.
* shift setup of ``clk`` at both revisions: the ring node's held address to
  ``u_ring_node.reg_addr``, against the 5 ns crossing bound.

3 Timer
=======

The sessions run in the layout tool's timer (``tools/README.rst``). On the
same base netlists and SPEF as the older OpenSTA run, it read functional
setup of the top 8 ps lower (+31.99 against +39.62 ps) and hold at FF within
0.1 ps (+7.75 against +7.81 ps), with the same insertion (429.6 against
429.5 ps) and skew (47.3 ps). At the partition the worst setup endpoint
moved from ``place_desc[0][51]`` (+43.47 ps) to ``place_desc[0][9]``
(+33.82 ps). The arc reports of ``_44401_`` (AO332x2) on that path showed
the cause: the layout tool adds a delay where several inputs of one cell
switch together, and OpenSTA does not. Its setup figures are therefore the
more pessimistic ones. An OpenSTA run of the new script on the top crashed
(exit -11) in the search for each clock's worst path, so the comparison
rests on the overall worst slack only.

4 Bad inputs
============

Both bad cases of ``make flat-timing-fails`` ended with exit 1, and each
failed on the check that it breaks:

* ``short_period.sed`` (the partition's functional mode at 470 ps):
  ``FAIL ... setup at SS, func, clk: WNS -439.18 ps, TNS -1646404.97 ps over
  6826 endpoints``.
* ``ring_shift_cut.sed`` (the partition's shift mode with ``ring_clk`` at
  2 ns and 600 ps of source latency): ``FAIL ... setup at SS, shift,
  ring_clk: WNS -2576.96 ps ... over 164 endpoints`` and ``FAIL ... ring_clk
  at SS, shift: insertion over 111 registers and 0 macros 720.4 ps limit
  595 ps``.

5 Not covered
=============

The skew limit is judged over flip-flops only. The 68 macro clock pins are
taken about 40 ps early by design, and their spread (335.8 to 365.5 ps at the
base top) is printed but not judged. Their late arrival counts toward
insertion. FF insertion and skew are printed and not judged, because the
specification's targets hold at SS. Both bad cases run on the partition, so
the top's shift sessions are seen to pass but not to fail. Every figure
rests on the typical-only macro views with their derate, and is an estimate
on paths through the macros. The layouts of both tops were written again by
the flow during this work, and the figures above are from the last ones.
