Release 1.4: reset flags and scan_en timing by a functional ECO (run rs1)
=========================================================================

Release 1.3 had two faults. A legal reset inside an eigensolver round stopped simulation on the
eigensolver's own assertion, and ``scan_en`` was timed in no sign-off mode, so no model had an
arc for it. Release 1.4 mends both on the 1.3 layout by a functional ECO.

Runs
----

- ``rs1``: ``make rs-signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 VIEW_THREADS=4`` at ``d067f5a``
  in the working build, which had rebuilt the 1.1, 1.2 and 1.3 layouts from an empty folder on
  this machine (the 1.2 and 1.3 DEF, netlist and SPEF equal the signed-off ones byte for byte). It
  ran ``signoff run signoff/aoa_rs.toml -j 4 --record`` (1 h 25 min, beside other work), then
  every own check of 1.4 and ``make rs-scan-en-slack``, and ended with exit status 0. The
  commits after ``d067f5a`` change make defines, a figure script of ``aoa_l3`` and documents only.

::

    PASS  frozen       6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  constrained  19 of 19 items passed
    PASS  goals        11 of 11 items passed
    SIGNOFF PASS aoa_rs: 30 passed; not applicable: antenna, levels, faults, record

Cause and fix
-------------

In ``aoa_jacobi`` the flags ``sel_valid_q`` and ``cmp_valid_q`` had no reset, while
``asq_active`` and the angle unit's valid pipeline had. At the first edge with ``rst`` high
``sel_valid_q`` still loaded the old ``asq_sel``, so a pass-2 step left the compare stage after the
release, when the angle unit had already dropped its pass-1 result. The mend
(``eco/rs/patches/rtl.patch``) clears both flags on reset. The netlist difference found 2 changed
registers and 9 new cells, proved every other changed structure equal in one round, and the
stage added 10 cells, removed 3 and rerouted 23 nets in 45 s (100 s to GDS).

Both sign-off modes had held ``scan_en`` by case analysis. The shift mode of ``aoa_rs.toml`` now
reads ``constraints/aoa_scan.sdc``, which leaves it free, so the scan-enable pins of the 17,481
scan flops and the test enables of the four clock gates are endpoints: 89,389 timed endpoints
against 71,904 in 1.3. The views are written from ``constraints/aoa_models.sdc``.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or goal
     - 1.3 (run ``grid3``)
     - 1.4 (run ``rs1``)
   * - ``reset_round``, RTL
     - pass
     - stops on "second pass of slot 0 without its first-pass magnitude"
     - pass, also on the synthesized and routed netlists from four starts
   * - cells added, removed, moved (frozen check, against 1.3)
     - goals <= 30, <= 20, 0
     - -
     - 10, 3, 0
   * - nets rerouted (frozen check)
     - goal <= 300
     - -
     - 27
   * - ports, pins, pin order, outline, placement of the kept cells
     - no change
     - -
     - no change (6 of 6 items)
   * - setup slack, func, SS
     - >= 0
     - +26.4 ps
     - +26.4 ps
   * - hold slack, SS and FF
     - >= 0
     - +21.1 ps, +6.8 ps
     - +21.1 ps, +6.8 ps
   * - setup and hold slack from ``scan_en``, shift, SS, TT, FF (``make rs-scan-en-slack``)
     - >= 0 against the 410 ps budget
     - not timed
     - setup +9,058.0, +9,196.4, +9,272.0 ps at ``u_covar_gate.u_icg/SE``; hold +37.2, +29.6,
       +25.8 ps at ``u_interp.g_lane[0].u_lane.prod_re[6]$_DFF_P_/SE``
   * - setup slack, shift, SS
     - >= 0
     - +8,852.3 ps
     - +8,849.9 ps (a functional path, timed at 10 ns)
   * - arcs of ``scan_en`` in the SS model (ideal edges)
     - present at every corner
     - none
     - setup 243.8 ps, hold 170.8 ps (FF: setup 134.4 ps, hold 95.7 ps), the later of rise and
       fall
   * - static IR drop, VDD and VSS
     - <= 2.25% a rail (goal)
     - 2.14%, 1.54%
     - 2.14%, 1.54%
   * - power at TT on the workload
     - -
     - 63.95 mW
     - 63.95 mW
   * - routed wire, DRC
     - -, 0
     - 627,679 um, 0
     - 627,991 um, 0
   * - cells at synthesis
     - <= 165,000
     - 102,348
     - 102,122
   * - lines, branches, mutants, control mutants
     - 90%, 90%, 85%, 70%
     - 99.9%, 98.3%, 93.3%, 90% (1.2, run ``rel3``)
     - 99.9%, 98.3%, 93.3%, 90.0% by the main bench alone (mutants 96.7% and 95.0% with the
       gated-clock bench)

The worst setup path from ``scan_en`` ends at the test enable of the covariance unit's clock
gate, and the worst hold path at the scan-enable pin of a flop of interpolation lane 0. The slack
check of the sign-off times these paths with all others of the shift mode. ``make
rs-scan-en-slack`` reports those from ``scan_en`` alone, on the sign-off's parasitics, and
``scan-en-slack-fails`` saw it refuse the old shift mode ("scan_en has no setup path at SS").

Own checks
----------

``make rs-own-checks`` on the 1.4 layout passed: the supply pins against 1.3, the clock report
(SS insertion 283.6 ps, skew 44.5 ps, port registers within 12.8 ps of the mean), the SLVT share
(9.7% of 113,271 cells), the four-state reset check on RTL and netlist, scan shift through all 8
chains (17,481 flops, 18,503 bits compared), pin match, the view comparison with the flat row of
four and the floorplan check with 0 failures. The view comparison took every port arc within
1.1 ps of flat timing and kept the two pessimistic notes of 1.3 on ``w_job_tuser`` (23.3 and 10.7
ps at SS). ``make rs-handoff-check-fails`` refused each bad copy, the new one without the arcs of
``scan_en`` among them, and ``make rs-equivalence rs-layout-equivalence`` proved the patched RTL
against its synthesis and the ECO's netlist against that synthesis.

The window of the routed layout around the new cells is ``runs/window_1.4.png`` (``make
grid-pictures`` on the 1.4 layout with the centre at (128.5, 61.5) um).

Not run
-------

The release run in a clean clone (``--release``) and the whole ``make signoff`` from an empty
build in a clean clone were not run for 1.4; CI ran from a clean clone (README).
