Whole sign-off run full2
========================

The first whole run on the rebuilt grid (commit ``ec22a62``, the grid of ``6f4087d``). It was made
from an empty build with ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8``, so that the
layout was rebuilt to the ECO's GDS and the sign-off command ran with four cores in both modes
at SS, TT and FF, followed by the own checks. The whole target took 44 minutes, of which the
sign-off command took 39, beside a CI run from a clean clone.

Excerpt of the report::

    PASS  equiv        6 of 6 items passed, 246 s
    PASS  lvs          7 of 7 items passed, 306 s
    PASS  coverage     3 of 3 items passed, 543 s
    PASS  electrical   13 of 13 items passed, 831 s
    PASS  slack        36 of 36 items passed, 835 s
    PASS  power        3 of 3 items passed, 1054 s
    PASS  ir           2 of 2 items passed, 1309 s
    PASS  routing      6 of 6 items passed, 1735 s
    PASS  gatesim      20 of 20 items passed, 1775 s
    PASS  drc          3 of 3 items passed, 2133 s
    PASS  mutants      2 of 2 items passed, 2352 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row aoa:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL aoa (not signed off): 28 passed; failed: record; not applicable: frozen,
    antenna, rebuilt, levels, faults

Every check that judges the design passed. ``record`` failed only because the row
``aoa:record`` was still in ``signoff/pending`` while the run wrote ``runs/signoff.csv``. The row
was removed with the figures' commit.

.. list-table:: Figures against run full1
   :header-rows: 1

   * - figure
     - full1 (``e18c0f2``)
     - full2 (``ec22a62``)
   * - setup slack, func, SS
     - +23.6 ps
     - +29.2 ps (``u_seq.fpu_b[3]`` to ``u_seq.u_fpu.s2_p1[35]``)
   * - hold slack, FF
     - +9.2 ps
     - +9.4 ps (a Gram scan path, ``u_next[0][13]`` to ``u[1][11]``)
   * - IR drop, VDD and VSS
     - 1.72%, 1.67%
     - 1.98%, 1.87%
   * - DRC markers judged
     - 12 (M7.W.2)
     - 0, on 76 of 378 windows
   * - power at TT, workload
     - 63.97 mW
     - 64.00 mW
   * - cell area
     - 16,376 um2
     - 16,356 um2
   * - coverage, lines and branches
     - 99.9%, 98.2%
     - 99.9%, 98.2%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The drop rose by about a quarter of a point, because the M6 to M8 connection is now made by
one-column stacks every 2.72 um in place of vias as long as the straps. It stays below the 2.5%
limit with 0.5 points to spare. The survivors are the four given in the verification plan.

Own checks after the run, on the ECO's final layout: clock insertion 302.1 ps and skew 47.0 ps at
SS (port registers 7.6 ps from the mean), SLVT share 7.6% of 112,313 cells, reset check PASS,
scan shift PASS through all 8 chains (17,940 bits compared), pin match PASS, views against flat
timing with port arcs within 0.9 ps, and the floorplan check of the final layout with 0
failures, now that its chain trace follows strings of hold buffers (commit ``20e41cb``).
Paths that touch the SRAMs are estimates, because their timing views are typical only.

The layout and congestion pictures drawn from this run's database are byte for byte those of run
``b3`` in ``runs/``, since the flow repeats exactly at a fixed thread count.
