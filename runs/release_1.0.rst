Release 1.0
===========

Release 1.0 of Rainfall-AOA is commit ``58368b3``. The release run ``rel1`` was made in a clean
clone of that commit, with an empty build folder and an empty ``HOME``, flow threads pinned to 8
and view threads to 4::

    make signoff SIGNOFF_ARGS=--release FLOW_THREADS=8 VIEW_THREADS=4
    make handoff handoff-check FLOW_THREADS=8 VIEW_THREADS=4

``58368b3`` adds only the record of run ``full5`` (``signoff_full5.rst``) to ``ff9be3d``, so the
release compares its figures with that record. No design input differs between the two.

Verdict
-------

The sign-off command held the release bars, with the main bench alone counting for coverage and
mutants and nothing allowed open::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  electrical   13 of 13 items passed, 493 s
    PASS  slack        36 of 36 items passed, 497 s
    PASS  bench        13 of 13 items passed, 681 s
    PASS  coverage     3 of 3 items passed, 760 s
    PASS  power        3 of 3 items passed, 1292 s
    PASS  ir           2 of 2 items passed, 1564 s
    PASS  rtl          7 of 7 items passed, 1894 s
    PASS  drc          3 of 3 items passed, 1898 s
    PASS  mutants      2 of 2 items passed, 2118 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS aoa: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing is frozen by the configuration, the kit has no antenna rules, no macro is a hardened
block, and no project fault is listed. ``signoff/pending`` is empty. At the release the main
bench alone catches 28 of 30 mutants over all modules and 18 of 20 in control logic (93.3% and
90%); the survivors are the transform in period 0, the interpolation gate enable stuck open, the
Gram unit's ``read_on`` inverted and the redundant ``ld_valid_q`` term, which the verification
plan argues. Coverage is 99.9% of lines and 98.2% of branches. The rebuilt layout in the clone
gave the committed views exactly (``rebuilt``), and every figure of the record agreed with
``full5``: setup +24.8 ps at SS, hold +9.5 ps at FF, 64.0 mW at TT, IR drop 1.98% and 1.95%.

The own checks that ``make signoff`` runs after the command all passed: clock insertion 293.3 ps
and skew 39.4 ps at SS, SLVT share 11.3%, the reset check, scan shift through the 8 chains of the
routed netlist, pin match, views against flat timing, and the floorplan check of the final
layout with the spare cells.

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis
     - 73 s
   * - floorplan, global placement, detailed placement
     - 11 s, 11 s, 6 s
   * - clock tree, routing
     - 17 s, 18 s
   * - ``make signoff`` in all (flow, ECO, hand-off views, sign-off command on 4 cores, own checks)
     - 2,402 s
   * - ``make handoff handoff-check`` (the hand-off was up to date, so this is the check)
     - 110 s

Hand-off check
--------------

``make handoff-check`` judged the files of ``build/handoff`` themselves. The manifest hashes
matched, both SDC files stand alone and read back without a warning (func at SS: setup +18.5 ps,
hold +25.8 ps on the flow's own extraction), the west and east pins match, and every port arc of
the three models lies within 1 ps of flat extracted timing:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, hold arcs
     - clock to out, late and early
     - worst link slack flat and with views (forward setup, forward hold)
   * - SS
     - +0.04, +0.01 ps
     - +0.95, -0.68 ps
     - 348.65 / 348.64 ps, 242.96 / 242.99 ps
   * - TT
     - +0.01, 0.00 ps
     - +0.53, -0.47 ps
     - 571.17 / 571.00 ps, 169.40 / 169.43 ps
   * - FF
     - -0.32, -0.01 ps
     - +0.47, -0.32 ps
     - 697.35 / 697.11 ps, 125.49 / 125.51 ps

The links of the row of four are reported as they are. The largest difference on a single link
is 15.2 ps at SS, on a ``w_job_tuser`` setup link, where the views are pessimistic.

Manifest
--------

::

    # Rainfall-AOA hand-off of block aoa
    # commit 58368b38fc3ad5f37bf2abcfc7c431b59379a3f5
    # tree clean
    # sha256 bytes file
    39a029ae0a7949e6174c1c5e1f7e78d37cf6afa911c8cc1a891ecac0f5d1c0fb 144675466 aoa.gds
    293b3d3e569e8b4dd91718754e6b1c62c2b96d098154c0e7b52275542f99e00e 2467900 aoa.lef
    f4cc961ccc5dda61caf8f0f4da78073b3642fb3825ae51b825167acd9af4f329 1163181 aoa_SS.lib
    64353cf345e23caacb0d272e14d8d61e0e6c25a4bf9939421af2698e1d5a123e 1149537 aoa_TT.lib
    846035e3f5c1a4585885db0bf6cab52618f989b870e250ca6945e0cc2e36c9ce 1180705 aoa_FF.lib
    7c2595d88438241931962d89716f6eb0ae89c44191ca7a17dfc0bb5231f84771 19272829 aoa.v
    15aeacc5bfec0168f18dc859428bdcb20c4d19225d988d7809695ecba9b6f22c 30749391 aoa_physical.v
    fd67e988bb28e7bdb5e87100bc0d46d4fcec0f613ec4f561a559ec98b300a8f3 121694219 aoa.spef
    c842d1e776ae075e6b2893496f7d1ec4eba6698dcbb9afbabf7e9648ef04a994 202554 aoa_func.sdc
    e1c197949a56816ae8f7badb3871529b64257528e173c918f2b4965068c98a02 202555 aoa_shift.sdc

The GDS carries its write date, so its hash changes with every build; the other files came out
the same in the record run ``full5``, where the LEF and the models were also compared with the
committed ones. What is not checked: nothing compares the GDS with the physical netlist, there is
one RC corner, the SRAM timing views are typical only, and the drc deck judged 76 of the die's
378 windows.
