Detailed routing at the Jacobi SRAM pins
========================================

The first routed run of the back end (run b1, 114,174 cells from the synthesis before the
sequencer was shrunk) met timing at global route and routed without overflow, but detailed
routing stopped with violations that no further iteration removed::

    Violations left: 240 Metal Spacing on M4, 132 Short on M4, 87 Lef58EolKeepOut on M4,
    8 Lef58EolKeepOut on M5, 5 Cut Spacing on V5, 2 Cut Spacing on V4, ...
    [WARNING DRT-9910] 483 violations are left after 4 rounds; this layout does not close.
    Error: detail_route.tcl, 79 Design has unrouted nets.

Diagnosis
---------

All but six markers stood on the west edge of the two ``fakeregfile_128x64`` macros
(x = 186.9 um), and every short joined a signal net to ``VDD`` or ``VSS`` on M4. In that LEF
the M4 supply bars start 24 nm past the end of the signal pins and many bars share a track
with a pin (``wdata_in[0]`` at y = 9.600 um, a ``VDD`` bar at 9.600 to 9.696 um). M4 asks for
40 nm end to end. The flops that take ``rdata_out`` sit between the two macros, east of the pin
edge, so the router came down onto the pins from M5. The M4 enclosure of ``VIA45`` is 46 nm
wide, so every via on such a pin overlaps the bar beyond it. The 64x64 register files have
72 nm between pin and bar and routed clean. Pins reached along M4 from outside the macro are
legal, and those were the ones that routed.

Fix
---

``flow/route.tcl`` (before global routing) finds by query every macro whose signal pins end
closer than 40 nm to a supply bar on the same track, and puts an M5 obstruction 0.1 um wide
over that pin edge. No via can then land on such a pin, and both routers reach it along M4
from outside the macro. The fakerams have the same 24 nm gap and get the strip too, although
their logic faces the pins. The final report deletes routing obstructions before it writes the
DEF, so nothing of the strip reaches sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - pin edges blocked
     - violations after detailed routing
     - unrouted nets
   * - b1 as first routed
     - 0
     - 483
     - yes
   * - b1 with ``flow/route.tcl``
     - 5 (raw buffer, two interpolation matrices, two Jacobi macros)
     - 0 (after 5 iterations)
     - none

Every later run (b2, the back-end runs on the current netlist) routed to 0 violations on the
first start. Not checked here: whether a real 128x64 register file has the same pin and bar
geometry. The strip follows whatever LEF is read.
