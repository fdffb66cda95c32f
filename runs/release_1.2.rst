Release 1.2
===========

Release 1.2 of Rainfall-AOA is commit ``ed4f338``: the SR-3 functional ECO on the 1.1 layout. The
release run ``rel3`` was made in a clean clone of that commit beside the locked limits, with an
empty build folder and an empty ``HOME``, flow threads pinned to 8 and view threads to 4::

    make sr3-signoff SIGNOFF_ARGS=--release FLOW_THREADS=8 VIEW_THREADS=4
    make sr3-handoff sr3-handoff-check FLOW_THREADS=8 VIEW_THREADS=4

``ed4f338`` adds only the ``sr3-analysis`` target to ``91b3765``, the commit of the recorded run
``full7``, whose record equals the committed ``signoff.csv``; so the release compares its figures
with that record. Run ``full7`` ran beside it for its first 40 minutes.

Verdict
-------

Excerpt of the report::

    PASS  lock         2 of 2 items passed, 2 s
    PASS  drc          3 of 3 items passed, 4774 s
    PASS  mutants      2 of 2 items passed, 4987 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS aoa_sr3: 31 passed; not applicable: antenna, levels, faults

Every other check of the configuration passed as well (frozen, equiv, rebuilt, slack, power, ir,
routing, gatesim, bench, coverage and the rest); the kit has no antenna rules, no macro is a
hardened block and no project fault is listed. The own checks that ``make sr3-signoff`` runs
after the command all passed on the ECO's layout, among them scan shift through the 8 chains and
all 17,481 scan flops (18,503 bits, 4,498 shift cycles), pin match and the floorplan check with
0 failures.

Run times
---------

``make sr3-signoff`` took 100 minutes (21:35 to 23:16 UTC, flow and ECO from an empty build,
the sign-off command on 4 cores, own checks), and ``make sr3-handoff sr3-handoff-check`` 209 s
for the check.

Hand-off check
--------------

``make sr3-handoff-check`` judged the files of ``build/handoff_sr3``: the manifest, pin match
(PASS) and the views against flat timing (PASS). It printed one note: at SS the views are
pessimistic by 23.5 ps on the link ``u_aoa3/w_job_tuser[1]`` of the flat row (setup slack 569.4
ps with the views, 592.9 ps flat). The check passed with this note; the link has over 569 ps of
slack, and the note was not looked into further.

Also run on the build of ``full7`` (commit ``91b3765``): ``make sr3-equivalence`` (the patched
synthesis against the patched RTL, EQUIVALENT, exit 0, certificate accepted) and ``make
sr3-layout-equivalence`` (the ECO's netlist against that synthesis register by register,
EQUIVALENT, exit 0).
