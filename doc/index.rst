..
   ----------------------------------------------------------------------
   index.rst    Documents of Sambar-MCR
   ----------------------------------------------------------------------

=====================
Sambar-MCR documents
=====================

Sambar-MCR is the multicast cell replication engine of a VOQ fabric element,
for 64 output links at 1.06 GHz in ASAP7. Its documents are listed in the
table below.

============================== ==================================================
Document                       Contents
============================== ==================================================
Sambar-MCR specification       design, pipeline, ring, clocks, resets, scan,
                               floorplan, budgets, targets, failover revision
Sambar-MCR interface           ports, registers and ordering rules
Sambar-MCR design review       review findings, their fixes and their tests
Sambar-MCR integration notes   what the chip must provide, and the hand-off
Sambar-MCR hand-off views      the hand-off views, how they were written and
                               read back, and which rest on estimates
============================== ==================================================
