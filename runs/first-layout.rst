First routed layout
===================

The first run of the whole flow to GDS (``make final`` at four threads, about
20 minutes) was made before commit 22cc645 and before the ECO stage joined the
route stage. Its logs are not kept, so only the figures noted from it at the
time stand here.

=============================== ==================
Figure                          First routed run
=============================== ==================
Setup WNS after routing, SS     +2.55 ps
Hold violations                 0
Router DRC markers              3
=============================== ==================

Cause
-----

All three markers were M5 end-of-line spacing errors at the north end of the
SRAM pin channels, where north pins (landmark and register port) had been
given slots directly above the channels. The channels' wires and those pins
met in the same few tracks at the core edge.

Fix
---

Commit 22cc645 keeps the north pins off the slots above the SRAM pin channels
(``flow/pins.tcl``). The next run of the full flow, with the ECO stage, routed
with no marker, and every later run has kept that (see the full pass record).
