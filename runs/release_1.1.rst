Release 1.1
===========

Release 1.1 of Rainfall-AOA is commit ``2406a27``. It changes the layout of release 1.0 only
(Floorplans for release 1.1). The release run ``rel2`` was made in a clean clone of that commit
beside the locked limits, with an empty build folder and an empty ``HOME``, flow threads pinned to
8 and view threads to 4::

    make signoff SIGNOFF_ARGS=--release FLOW_THREADS=8 VIEW_THREADS=4
    make handoff handoff-check FLOW_THREADS=8 VIEW_THREADS=4

``2406a27`` adds only the record of run ``full6`` (``signoff_full6.rst``) to ``6116ec1``, so the
release compares its figures with that record. No design input differs between the two.

Verdict
-------

The sign-off command held the release bars, with the main bench alone counting for coverage and
mutants and nothing allowed open::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  electrical   13 of 13 items passed, 556 s
    PASS  slack        36 of 36 items passed, 560 s
    PASS  coverage     3 of 3 items passed, 624 s
    PASS  bench        13 of 13 items passed, 667 s
    PASS  power        3 of 3 items passed, 1049 s
    PASS  clocks       10 of 10 items passed, 1076 s
    PASS  ir           2 of 2 items passed, 1362 s
    PASS  rtl          7 of 7 items passed, 1943 s
    PASS  drc          3 of 3 items passed, 1992 s
    PASS  mutants      2 of 2 items passed, 2198 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS aoa: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing is frozen by the configuration, the kit has no antenna rules, no macro is a hardened
block, and no project fault is listed. ``signoff/pending`` is empty. The locked files, the
testbench among them, were unchanged. At the release the main bench alone catches 28 of 30
mutants over all modules and 18 of 20 in control logic (93.3% and 90%), the same survivors as in
release 1.0, since the RTL and the testbench are those of 1.0. Coverage is 99.9% of lines and
98.2% of branches. The rebuilt layout in the clone gave the committed views exactly
(``rebuilt``), and every figure of the record agreed with ``full6``: setup +28.8 ps at SS, hold
+6.9 ps at FF, 63.64 mW at TT, 613,426 um of wire and 16,396 um2 of cells.

The own checks that ``make signoff`` runs after the command all passed: clock insertion 283.5 ps
and skew 44.5 ps at SS with the port registers within 12.6 ps of the mean, SLVT share 9.6%, the
reset check, scan shift through the 8 chains of the routed netlist, pin match, views against flat
timing, and the floorplan check of the final layout, with every port register beside its pin and
every unit's registers in its band.

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis
     - 66 s
   * - floorplan, global placement, detailed placement
     - 9 s, 13 s, 6 s
   * - clock tree, routing
     - 16 s, 17 s
   * - ``make signoff`` in all (flow, ECO, hand-off views, sign-off command on 4 cores, own checks)
     - 2,471 s
   * - ``make handoff handoff-check`` (the hand-off was up to date, so this is the check)
     - 99 s

Hand-off check
--------------

``make handoff-check`` judged the files of ``build/handoff`` themselves. The manifest hashes
matched and name commit ``2406a27``, both SDC files stand alone and read back without a warning
(func at SS: setup +21.4 ps, hold +21.3 ps on the flow's own extraction), the west and east pins
match, and every port arc of the three models lies within 1.13 ps of flat extracted timing (SS
1.13, TT 0.45, FF 0.43 ps). In the flat row of four the worst links are:

.. list-table:: Worst link slack in the flat row (ps), run ``rel2``
   :header-rows: 1

   * - corner
     - forwarded, setup
     - forwarded, hold
     - readies, setup
     - readies, hold
   * - SS
     - 437.6
     - 163.3
     - 550.3
     - 186.9
   * - TT
     - 643.9
     - 104.1
     - 722.8
     - 128.2
   * - FF
     - 760.4
     - 71.6
     - 820.4
     - 98.7

The views agree with flat timing on every worst link within 1.95 ps. Four setup links of
``w_job_tuser`` at SS are up to 23.5 ps pessimistic with the views, which errs on the safe side.

.. list-table:: Hand-off files
   :header-rows: 1

   * - file
     - contents
   * - ``aoa.gds``
     - the layout, SRAM cells as their abstracts
   * - ``aoa.lef``, ``aoa_SS.lib``, ``aoa_TT.lib``, ``aoa_FF.lib``
     - the abstract and the models, equal to ``views/``
   * - ``aoa.v``, ``aoa_physical.v``
     - the final netlist without and with physical cells
   * - ``aoa.spef``
     - the parasitics of the one extraction corner
   * - ``aoa_func.sdc``, ``aoa_shift.sdc``
     - the constraints of each mode, self-contained
   * - ``MANIFEST``
     - each file's SHA-256 and size, and the commit

What was not checked
--------------------

As in release 1.0: the SRAM views are typical only, the drc deck judges a sample of the windows,
one RC corner is extracted, and nothing compares the hand-off GDS with the physical netlist. The
static IR drop of 2.48% on VSS passes the block's limit but leaves the chip 0.1 mV of the 2.5%
(integration notes, IR budget).
