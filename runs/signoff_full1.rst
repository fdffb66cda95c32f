Whole sign-off run full1
========================

The first whole sign-off run on the routed design. It was run on commit ``e18c0f2`` with
``signoff run signoff/aoa.toml -j 4 --out build/signoff/full1``, both modes, SS, TT and FF. It
took 85 minutes beside a CI run.

Excerpt of the report::

    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      20 of 20 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M7.W.2: 12 of 'Max. horizontal width of M7 : 640nm' at (132.57, 114.45) ...
    PASS  mutants      2 of 2 items passed
    ERROR record       0 of 1 items passed
    figures: ... setup_slack_ns=0.023611 hold_slack_ns=0.009249 power_mw=63.972 synth_cells=1.0157e+05
             die_area_um2=35150 cell_area_um2=16376
    SIGNOFF FAIL aoa (not signed off): 27 passed; failed: drc, record

Worst setup path at SS: ``u_jacobi.u_dirs.stage_bypass[4]`` to a rotation lane register, +23.6 ps.
Worst hold at FF: a Gram ring scan path in the sequencer, +9.2 ps. IR drop 1.72% on VDD and 1.67% on
VSS.

Cause and fix
-------------

All 12 DRC markers were the M7 plates of the grid's M6 to M8 vias. M6 and M8 straps both run
east-west, so the grid generator joined each pair by one via as long as the strap, with a 264 um
M7 plate. ``flow/pdn_stacks.tcl`` (commit ``6f4087d``) replaces each such via by one-column stacks
every 2.72 um. The rebuilt layout (run ``b3``) was judged by ``--only drc,grid,ir`` (run ``drc2``):
all three passed, on the 76 of 378 windows that the deck draws. A whole run on it has not been made.
