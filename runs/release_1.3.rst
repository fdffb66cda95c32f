Release 1.3
===========

Release 1.3 of Rainfall-AOA is commit ``11523d4``: the grid ECO on the 1.2 layout, which adds a
VSS strap on M8 over the north M6 VSS strap with its stacks and V8 arrays. The release run
``rel4`` was made in a clean clone of that commit beside the locked limits, with an empty build
folder and an empty ``HOME``, flow threads pinned to 8 and view threads to 4::

    make grid-signoff SIGNOFF_ARGS=--release FLOW_THREADS=8 VIEW_THREADS=4
    make grid-handoff grid-handoff-check FLOW_THREADS=8 VIEW_THREADS=4

``11523d4`` adds only documents to ``a1348ba``, whose record rows of ``aoa_grid`` come from run
``grid3`` on ``0a068c1``, and the design inputs of the two commits are the same. The release run
compares its figures with that record.

Verdict
-------

Excerpt of the report::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  frozen       17 of 17 items passed, 384 s
    PASS  ir           2 of 2 items passed, 2148 s
    PASS  drc          3 of 3 items passed, 2721 s
    PASS  mutants      2 of 2 items passed, 2951 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS aoa_grid: 31 passed; not applicable: antenna, levels, faults

Every other check of the configuration passed as well (design, bench, coverage, gatesim, equiv,
rtl, structure, crossings, placement, macros, grid, routing, lvs, power, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions, size). The kit has no antenna rules, no
macro is a hardened block and no project fault is listed. Its ir items read 2.1381% (15 mV) on VDD
at accumulator 1 and 1.5424% (10.8 mV) on VSS at Jacobi macro 0, and the goal on
``ir_drop_pct`` 2.1381 against 2.25. Setup slack is +26.4 ps at SS, hold slack +6.8 ps at FF,
power 63.95 mW at TT, and the main bench alone catches 93.3% of the mutants and 90% of those in
control logic, as in 1.2.

The own checks that ``make grid-signoff`` runs after the command all passed on the 1.3 layout:
the reset check, scan shift through the 8 chains and all 17,481 scan flops (18,503 bits, 4,498
shift cycles), pin match, the views against flat timing, the floorplan check with 0 failures and
the supply pins against 1.2.

Run times
---------

``make grid-signoff`` took 59 minutes (05:54 to 06:53 UTC, flow, both ECOs and the hand-off views
from an empty build, the sign-off command on 4 cores, own checks). CI (run ``ci14``) ran beside
it for its first 18 minutes. ``make grid-handoff grid-handoff-check`` took 2 minutes, 126 s of it
the check.

Hand-off check
--------------

``make grid-handoff-check`` judged the files of ``build/handoff_grid`` (manifest of commit
``11523d4``, tree clean): the manifest, the constraints, pin match (PASS) and the views against
flat timing (PASS). It printed four notes at SS, as 1.2 did: the views are pessimistic by
23.50 ps and 23.32 ps on ``w_job_tuser[1]`` of instances 3 and 2 and by 10.70 ps on
``w_job_tuser[0]`` of instances 1 and 3. Inside the block these inputs are compared with the
``inst_id`` strap by an XNOR and an AO33 gate, so the view takes the slower path over both strap
values, while flat timing with the strap tied in each instance has only one. Tying the strap of
instance 3 to 0 in a copy of the array gave flat slacks within 0.6 ps of the views..
