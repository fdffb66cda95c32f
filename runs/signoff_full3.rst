Whole sign-off run full3
========================

The whole run on the freeze commit with the gated clock bench (commit ``9aaf351``), made with
``make signoff FLOW_THREADS=8`` on the build of run ``full2``. The only flow input that changed
since then is ``flow/die.tcl``, whose fixed outline gave a byte-identical floorplan, so no later
stage ran again. The sign-off command ran with four cores in both modes at SS, TT and FF and took
40 minutes beside a CI run from a clean clone, and the own checks followed.

Excerpt of the report::

    PASS  equiv        6 of 6 items passed, 295 s
    PASS  lvs          7 of 7 items passed, 290 s
    PASS  coverage     3 of 3 items passed, 702 s
    PASS  bench        13 of 13 items passed, 848 s
    PASS  slack        36 of 36 items passed, 931 s
    PASS  power        3 of 3 items passed, 1099 s
    PASS  ir           2 of 2 items passed, 1475 s
    PASS  gatesim      20 of 20 items passed, 1702 s
    PASS  routing      6 of 6 items passed, 1870 s
    PASS  drc          3 of 3 items passed, 2142 s
    PASS  mutants      2 of 2 items passed, 2394 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS aoa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The five checks that do not apply: nothing is frozen yet, no committed view is listed for
rebuilding, the kit has no antenna rules, no macro is a hardened block, and no project fault is
listed.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +29.2 ps (``u_seq.fpu_b[3]`` to ``u_seq.u_fpu.s2_p1[35]``)
   * - hold slack, FF (both modes)
     - +9.4 ps (Gram scan path, ``u_next[0][13]`` to ``u[1][11]``)
   * - setup slack, shift, SS
     - +8,853 ps at 10 ns
   * - IR drop, VDD and VSS
     - 1.98%, 1.87%
   * - power, workload at TT
     - 64.0 mW (39.1 mW in the macros at the limits' figures)
   * - coverage, lines and branches
     - 99.9%, 98.2%
   * - mutants, all and control
     - 29 of 30, 19 of 20 (main bench alone 28 of 30, 18 of 20)
   * - die, core, utilization
     - 265.14 x 132.57 um, 264.06 x 131.49 um, 60.6% routed
   * - cells, wire
     - 112,313 placed (101,567 synthesized), 598,374 um on M2 to M6, 0 router violations
   * - DRC
     - 0 markers judged, on 76 of 378 windows

Every figure of ``record`` equals that of run ``full2``. Own checks after the run, all passed:
clock insertion 302.1 ps and skew 47.0 ps at SS (port registers 7.6 ps from the mean), SLVT share
7.6%, reset check, scan shift through 8 chains, pin match, views against flat timing, and the
floorplan check of the final layout. Paths that touch the SRAMs are estimates, because their
timing views are typical only. The drc deck judged a sample of windows as the command draws them,
and 30,036 markers in 13 rules that stock blocks also break were not judged.
