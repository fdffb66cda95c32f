Whole sign-off run full5
========================

The recorded whole sign-off of the design as frozen for release 1.0, on commit ``ff9be3d``. It
judged the changes since run ``full3``: the sequencer review's fix (SR-3) and assertion (SR-1), the
defined covariance lane read with the proof of synthesis against the RTL no longer taking unknown
values as don't-care, the spare cells, the port buffers, the south pin fix and the gated clock
bench between jobs. Its figures are the ones ``signoff.csv`` held for release 1.0. It was made in
a clean clone with an empty build folder and an empty ``HOME``::

    make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 VIEW_THREADS=4

The flow from synthesis to the ECO and the hand-off views took 297 s, the sign-off command ran
with four cores in both modes at SS, TT and FF, and the own checks followed: 2,118 s in all. The
record it wrote is ``signoff.csv``.

Excerpt of the report::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  electrical   13 of 13 items passed, 540 s
    PASS  slack        36 of 36 items passed, 543 s
    PASS  equiv        6 of 6 items passed, 647 s
    PASS  bench        13 of 13 items passed, 761 s
    PASS  coverage     3 of 3 items passed, 798 s
    PASS  power        3 of 3 items passed, 1239 s
    PASS  routing      6 of 6 items passed, 1395 s
    PASS  ir           2 of 2 items passed, 1453 s
    PASS  gatesim      20 of 20 items passed, 1638 s
    PASS  rtl          7 of 7 items passed, 1645 s
    PASS  drc          3 of 3 items passed, 1849 s
    PASS  mutants      2 of 2 items passed, 2076 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS aoa: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` did not apply because the clone had no locked limits beside it to compare with; the
release run ``rel1`` compares them. The kit has no antenna rules, nothing is frozen, no macro is
a hardened block and no project fault is listed.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - full3 (``9aaf351``)
     - full5 (``ff9be3d``)
   * - setup slack, func, SS
     - +29.2 ps
     - +24.8 ps (``u_interp.g_lane[1].u_lane``, multiplier stage)
   * - hold slack, FF
     - +9.4 ps
     - +9.5 ps (Gram ring scan path)
   * - setup slack, shift, SS
     - +8,853 ps
     - +8,848 ps
   * - IR drop, VDD and VSS
     - 1.98%, 1.87%
     - 1.98%, 1.95% (13.8 and 13.7 mV)
   * - power, workload at TT
     - 64.0 mW
     - 64.0 mW (39.1 mW in the macros)
   * - synthesized cells
     - 101,567
     - 101,482
   * - placed cells
     - 112,313
     - 114,062 (1,650 spare cells, 18 port buffers added)
   * - cell area, utilization
     - 16,356 um2, 60.6%
     - 16,525 um2, 61.1%
   * - wire, M2 to M6
     - 598,374 um
     - 603,152 um
   * - router violations
     - 0
     - 0
   * - DRC markers judged
     - 0 (76 of 378 windows)
     - 0 (76 of 378 windows)
   * - global route demand of M2, M3, M4, M5, M6
     - 18.2%, 29.1%, 31.2%, 22.2%, 31.9%
     - 18.5%, 29.0%, 31.5%, 22.7%, 32.0%
   * - global route overflow, final
     - 0
     - 1 track (M6, one gcell)
   * - clock insertion and skew, SS (own script)
     - 302.1 ps, 47.0 ps
     - 293.3 ps, 39.4 ps
   * - SLVT share (own script)
     - 7.6%
     - 11.3%
   * - coverage, lines and branches
     - 99.9%, 98.2%
     - 99.9%, 98.2%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (main bench alone 28 of 30, 18 of 20)

The setup slack fell by 4.4 ps. The worst path is now a multiplier stage of an interpolation
lane, which synthesis built differently from the changed RTL. The SLVT share rose with the repair
of that placement, far under the 35% limit. The layer usage of this build, as headroom for
an ECO, is in ``layer_usage.rst``.

Own checks after the run, all passed: clock insertion 293.3 ps and skew 39.4 ps at SS (port
registers 6.8 ps from the mean), SLVT share 11.3%, reset check from unknown values, scan shift
through the 8 chains of the routed netlist (17,940 bits), pin match, views against flat timing
(port arcs within 0.95 ps at SS, 0.53 ps at TT and 0.47 ps at FF; the worst single link at SS is
15.2 ps pessimistic with views), and the floorplan check of the final layout with 150 spare
clusters in every unit region. Paths that touch the SRAMs are estimates, because their timing
views are typical only, and the drc deck judged the windows that it draws.
