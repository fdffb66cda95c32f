SRAM clocks on the register tree
================================

The clock enters at the north centre and drives the ungated ingress, egress and top registers
and the four unit clock gates. Before the tree is built (``flow/cts.tcl``) each gate is moved
to the centre of the registers it clocks, the 17 SRAM clock pins are taken off their clock
nets, and clock wires are estimated on M5. The tree is built with BUFx4 to BUFx12 (LVT), no
inverters and a skew bound of 30 ps. ``flow/post_cts.tcl`` then puts the SRAMs back on the
register tree, reads the constraints again with the tree built and repairs setup and hold.
``scripts/clock_report.tcl`` measures every flop and SRAM clock pin at SS, TT and FF, with a
pin's latency taken midway between its early and late arrival and insertion delay as the late
arrival. Port registers are those that capture an input or launch an output.

First try (run b1)
------------------

Each SRAM clock pin was joined to the leaf net, of its own gated clock, whose driver stood
nearest. The placed report failed at SS::

    aoa clock SS: 18861 flop and 17 SRAM clock pins, mean latency 286.4 ps, flops 282.0 to 330.2 ps, SRAM pins 302.1 to 387.1 ps
    FAIL SS insertion delay: 413.2 ps, limit 350.0 ps (u_jacobi.g_macro[0].u_rf.u_macro/rclk)
    FAIL SS skew: 105.1 ps, limit 80.0 ps
    FAIL SS port registers from the mean (972 registers): 42.3 ps, limit 30.0 ps

The unit trees themselves were within 8 ps of each other (mean 285 to 290 ps). Each SRAM clock
pin loads 25 fF, and the nearest leaf of the Jacobi clock was 56 um from Jacobi macro 0. The
leaf then drove 60 fF through a long wire, so the SRAM saw a 222 ps slew and the registers on
the same leaf came 40 ps late. Eight of those registers end scan chains, so they are port
registers, which broke the 30 ps bound.

A copy of the leaf driver beside it, driving the SRAM alone, took the registers back to 282 to
297 ps (port registers within 6.1 ps), but the SRAM pin stayed at 378 ps, because the long
wire still carried the 50 fF of the two pins.

Fix
---

Each SRAM now gets its own BUFx12 just outside its pin edge, fed from the input net of the
nearest leaf driver of its gated clock. The long wire carries only the buffer's input, and the
SRAM is clocked one buffer after the same net as the registers of that leaf.

.. list-table:: Clock report at SS (ps)
   :header-rows: 1

   * - run
     - parasitics
     - insertion
     - skew
     - port registers from the mean
     - SRAM pins
   * - b1, SRAMs on the nearest leaf
     - placement estimate
     - 413.2
     - 105.1
     - 42.3
     - 302 to 387
   * - b1, copy of the leaf driver
     - placement estimate
     - 403.0
     - 96.4
     - 6.1
     - 295 to 378
   * - b2, BUFx12 at the SRAM
     - placement estimate
     - 329.9
     - 41.8
     - 4.7
     - 285 to 309
   * - b2, BUFx12 at the SRAM
     - extracted after routing
     - 295.7
     - 37.9
     - 5.4
     - 259 to 276

After routing, b2 read 215.8, 27.3 and 4.5 ps at TT and 171.5, 24.6 and 5.7 ps at FF. The
SRAMs are clocked 10 to 30 ps after the mean of the registers, which costs hold at their
inputs: the repair after the tree added 4,168 hold buffers and global routing 1,118 more. A
feed from one level higher in the tree would bring the SRAMs before the registers, and was not
tried. The report is seen to fail with the skew limit tightened to 20 ps
(``tests/cases/clock_tight_limits.txt``, ``make -f flow/backend.mk check-clock-cases``).
