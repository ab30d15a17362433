..
   ----------------------------------------------------------------------
   handoff.rst    Hand-off views of Sambar-MCR and their read-back
   ----------------------------------------------------------------------

=========================
Sambar-MCR hand-off views
=========================

1 Views
=======

``make handoff`` builds both levels of both revisions and then collects their
views into ``build/handoff/base`` and ``build/handoff/failover``, one folder
for each level (``mcr_part`` and ``mcr_top``). ``make handoff-views`` collects
them from builds that already exist. Each revision folder holds a
``MANIFEST`` with the SHA-256 of every file. The files of one level are listed
in the table below, with ``D`` for the level's name.

====================================== ================================================================
File                                   Contents
====================================== ================================================================
``D.gds``                              layout, with the partitions merged in at the top
``D.lef``                              outline, signal pins, ``VDD`` and ``VSS``, and blockages on
                                       every layer that the level uses
``D_slow.lib``, ``D_typical.lib``,     timing model at SS (0.63 V, 100 C), TT and FF, each written in
``D_fast.lib``                         a session that loaded that corner's libraries alone
``D.v``                                routed netlist, which at the top holds the partitions as
                                       instances of ``mcr_part``
``D_slow.spef``, ``D_typical.spef``,   parasitics of the routed level
``D_fast.spef``
``D_func.sdc``, ``D_shift.sdc``        constraints of the functional and the shift mode
====================================== ================================================================

The timing models are written from the project's constraints without the
port driving cells, so their arcs start at the pin and hold no driver delay.
Their clock-to-output arcs carry no derate. The level above applies its own
5% on-chip variation to them, which the read-back in section 3 takes into
account. Setup and hold arcs include the derated paths inside the level.

The ASAP7 platform has one set of extraction rules, which serves every
corner. Each level is therefore extracted once, and the three SPEF files of
a level are that one extraction under each corner's name. No corner
scaling of resistance or capacitance has been applied.

The SDC files are written by the router from the project's constraints on
the final layout, read as sign-off reads them: with the clock tree built and
``scan_en`` and ``test_mode`` held by case analysis (0 in ``func``, 1 in
``shift``). The project's constraints find the register nearest the mean
clock arrival with a support procedure. The written files name that
register as the reference pin of every port delay, so they need no
procedure of their own. Times are in
ps and capacitances in fF.

2 Estimates
===========

The queue macro (``fakeregfile_64x64``) and the table macro
(``fakeram7_2048x39``) have typical-only Liberty, which every corner loads
with a 10% derate. The views listed below rest on them and are estimates.

* Every setup and hold figure inside either level that starts or ends at a
  macro, and so the sign-off slack of both levels.
* The top's timing models at every corner, in as far as they are built on
  the partition's models and the table macro's view. In the read-back on the
  current layouts, no port's worst setup or hold path at either level passes
  a macro, so the port arcs themselves do not rest on the macro views.
* The macros have no layout in the kit. Their cells in both GDS files are
  empty, and the LEF abstracts of the macros are the kit's own.

The partition's three timing models differ clearly by corner: the latest
clock-to-output arc is 447.1 ps at SS, 318.9 ps at TT and 249.0 ps at FF in
the base revision (read-back run recorded in the hand-off run record).

3 Read-back
===========

``make handoff-check`` reads every view of each level back once, four
sessions at a time on one thread each, and takes about 35 s for both
revisions. Its reports are written to ``build/handoff/check``. The items
that it checks are given in the table below.

=============================== ================================================================
Item                            Rule
=============================== ================================================================
views present                   every file of section 1, none empty
pin lists                       LEF signal pins, each Liberty's pins and the netlist module's
                                ports are the same names with the same directions, and the LEF
                                has ``VDD`` and ``VSS``
GDS                             one top cell of the level's name, extent equal to the LEF
                                outline at the origin, a label on every signal pin
links                           the partition's LEF and slow Liberty link the top's netlist
                                (four instances, no pin without a net), and each level's LEF
                                and Liberty link a netlist that wires every port to one
                                instance of the level
SPEF                            no driver with a load is left without parasitics, each corner
SDC                             each mode's written file reads on the netlist and SPEF with
                                two clocks
port arcs                       at every corner, each port's setup and hold slack with the
                                timing model equals the flat slack of the level's own netlist
                                and SPEF within 5 ps, with the same constraints and corner
corners                         the latest clock-to-output of the fast model, and each clock's
                                minimum period in the fast view, are at most 0.8 of the slow
                                model's, and the typical lies between them
=============================== ================================================================

For the arc comparison both sides read the project's constraints as before
the clock tree, so that every port budget counts from the clock edge at the
level's clock pin. The tolerance of 5 ps allows for the linear
interpolation of the model's tables between their load and slew points,
which at the top stacks on the partition's own tables. It stays under the
8 ps hold uncertainty that the level above adds. The top's ``rst_n`` and
``ring_rst_n`` are bounded by a maximum delay that ignores clock latency. A
timing model cannot hold such a bound, since its check arcs include the
capture clock's latency, so setup at those two ports is not compared. The
partition's constraints bound the paths between ``clk`` and ``ring_clk``
the same way. Where such a path is a port's worst, as from ``scan_en`` to
the ring node in release 1.1, the port's setup is compared over its other
paths, and the bounded path must meet its own delay.

``make handoff-check-fails`` renames one pin of the base partition's LEF
(``copy_ready[5]``) and must see the read-back fail, with exit status 1.
It then writes the base partition's fast view in a session that loads the
slow corner beside it, which is how a view must not be written, puts it in
a copy of the views, and must see that read-back fail too: such a session
gives the fast view the slow corner's minimum periods. Last it cuts the
bound from ``clk`` to ``ring_clk`` to 400 ps in a copy of the partition's
constraints, and must see the read-back fail on ``scan_en``'s bounded
path.
