Release 2.0
===========

Release 2.0 of Rainfall-AOA is commit ``7b3c67c``: the derivative ``aoa_l3`` at three rotation
lanes as a hard macro of its own, with its outline in the locked limits, its views and hand-off,
and integration notes. The release run ``rel5`` was made in a clean clone of that commit beside
the locked limits, with an empty build folder and an empty ``HOME``, flow threads pinned to 8 and
view threads to 4::

    make l3-signoff SIGNOFF_ARGS=--release FLOW_THREADS=8 VIEW_THREADS=4
    make l3-handoff l3-handoff-check FLOW_THREADS=8 VIEW_THREADS=4

``make l3-signoff`` builds the derivative's sources, cases and layout to GDS and its hand-off,
runs ``signoff run signoff/aoa_l3.toml --release`` on four cores and then the derivative's own
checks. The record rows of ``aoa_l3`` in ``runs/signoff.csv`` come from run ``l3b`` on
``36514a6``. The layout of ``7b3c67c`` is that of ``l3b`` byte for byte (DEF, netlist and SPEF),
so the release run compares the same layout with that record.

A first start of the release run at ``691536f`` was stopped after eight minutes: from an empty
build the benches found no cases, since ``l3-signoff`` did not yet build ``l3-cases`` (coverage
failed on the workload run). ``bed5916`` adds that prerequisite, to ``make signoff`` too.

Verdict
-------

Excerpt of the report::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  bench        15 of 15 items passed, 1033 s
    PASS  coverage     3 of 3 items passed, 1401 s
    PASS  slack        36 of 36 items passed, 1535 s
    PASS  ir           2 of 2 items passed, 1986 s
    PASS  drc          3 of 3 items passed, 3029 s
    PASS  mutants      2 of 2 items passed, 3253 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS aoa_l3: 30 passed; not applicable: frozen, antenna, levels, faults

Every other check passed as well (placement, size, structure, grid, design, crossings, lvs,
equiv, electrical, parasitics, corners, power, routing, exceptions, constrained, clocks, sdc,
macros, gatesim, rtl). The derivative is a new layout, so nothing is frozen; the kit has no
antenna rules, no macro is a hardened block and no project fault is listed. Nothing in
``signoff/pending`` names ``aoa_l3``.

.. list-table:: Figures of run ``rel5``
   :header-rows: 1

   * - figure
     - limit or goal
     - run ``rel5``
   * - job interval (bench)
     - goal <= 13,000 cycles
     - 12,400
   * - result latency, spread, pass-through
     - goals <= 30,000, 0, <= 3
     - 22,900, 0, 2
   * - outline (``die_area_um2``)
     - goal 39,576 to 39,577 um2
     - 281.340 x 140.670 um, 39,576.1 um2
   * - setup slack, func
     - >= 0
     - +25.4 ps at SS, +322.3 at TT, +412.5 at FF
   * - hold slack, func
     - >= 0
     - +19.7 ps at SS, +11.8 at TT, +7.1 at FF
   * - shift setup and hold
     - >= 0
     - +8,848.9 ps at SS, +7.1 ps at FF
   * - static drop, VDD and VSS
     - <= 2.5% (limit), <= 2.25% (goal)
     - 1.30% (9.09 mV at ``sram_clock_buffer_0``, (78.4, 138.0) um), 0.90% (6.32 mV at accumulator
       2, (92.9, 126.0) um)
   * - power at TT on the workload
     - -
     - 75.83 mW (registers 16.29, logic 11.58, clock 5.18, SRAMs 42.77)
   * - cells at synthesis, placed cells, utilization
     - 110,000 planned (at most 165,000)
     - 119,301, 131,525, 61.2%
   * - wire, vias, router violations, DRC
     - -, -, 0, 0
     - 702,816 um, 1,252,256, 0, 0
   * - lines, branches, mutants, control mutants
     - 90%, 90%, 85%, 70%
     - 99.8%, 98.2%, 96.7%, 90.0%
   * - committed views against the built ones
     - equal
     - the abstract equal, 0 Liberty entries differ at SS, TT and FF

The locked limits still plan 110,000 cells. The derivative's plan is corrected to about 119,000,
the figure of its first synthesis, and the size check allows 1.5 times the planned figure.

Own checks
----------

``make l3-signoff`` ran the derivative's own checks after the command (``l3-own-checks``), each
in a log of its own under ``build/l3``, and every one passed:

.. list-table::
   :header-rows: 1

   * - target
     - result in run ``rel5``
   * - ``l3-route-ready``
     - global route overflow 0 tracks, setup WNS 0.0 ps, hold +7.1 ps
   * - ``l3-flow-checks``, ``l3-floorplan-check``
     - 0 failures on the placed and on the final DEF, outline held to 281.340 x 140.670 um
   * - ``l3-check-floorplan-cases``
     - every release case rejected
   * - ``l3-scan-shift``, ``-fails``
     - 8 chains, 20,358 scan flops, 20,874 bits compared in 5,154 shift cycles; the broken chain
       fails
   * - ``l3-reset-x-check``, ``-fails``
     - 600 cycles after reset with every control output known; the unreset valid fails
   * - ``l3-pin-match``, ``-fails``
     - 214 west and 214 east pins matched on the final DEF; the moved pin fails
   * - ``l3-routed-timing``
     - func SS setup +19.4 ps, func FF hold +7.3 ps, shift FF hold +9.0 ps, no failing endpoint
   * - ``l3-gate-bench-fails``
     - the gated-clock bench passes on reset, merge and config; the five cases of 1.3 fail
   * - ``l3-mutants``
     - 29 cases, 25 caught (the two assertion cases by their named assertion first), 4 equivalent
   * - ``l3-handoff-check-fails``
     - the hand-off check passes, and a moved pin, a shifted arc, an edited SDC, a sourced script,
       an unknown port and a renamed pin are each rejected

The final DEF, netlist and SPEF that the clean clone built equal those of run ``l3b`` byte for byte,
so the outline now stated in ``l3/flow/die.tcl`` leaves the signed-off layout as it was.

Hand-off check
--------------

``make l3-handoff-check`` judged the files of ``build/handoff_l3``, whose manifest names commit
``7b3c67c`` with the tree clean: the manifest (10 files), both constraint files stand alone and
read into the hand-off netlist without a warning, the port lists of the abstract, the three
models and the netlist agree (449 bits), the abstract's 214 west and 214 east pins match, and the
views lie within 10 ps of flat timing on every port arc (0.45 ps at most) and on every link of the
row of four at SS, TT and FF, with one pessimistic note on ``w_job_tuser[0]`` at SS (10.78 ps).
The row's figures are in ``runs/array_timing.rst`` (Derivative aoa_l3). The check took 158 s.

The hand-off holds ``aoa_l3.gds``, ``aoa_l3.lef``, ``aoa_l3_SS.lib``, ``aoa_l3_TT.lib``,
``aoa_l3_FF.lib``, ``aoa_l3.v`` (141,353 physical cells of 20 masters left out),
``aoa_l3_physical.v``, ``aoa_l3.spef``, ``aoa_l3_func.sdc``, ``aoa_l3_shift.sdc`` and the
``MANIFEST`` with each file's SHA-256 and size.

Figures of the final layout
---------------------------

``make l3-figures L3_SIGNOFF_NAME=rel5`` in the same clone after the run (5 minutes on 4
threads) read these from the final layout and the run's own power setup. It passed with 45
figures read and 20 limits met.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - limit
   * - clock insertion delay
     - 312.8 ps
     - 232.0 ps
     - 186.5 ps
     - <= 350 ps
   * - clock skew (spread of the flop and SRAM clock pins)
     - 47.8 ps
     - 41.1 ps
     - 37.3 ps
     - <= 80 ps
   * - west port registers against the mean (490)
     - mean -2.1, -7.8 to +3.4 ps
     - mean +0.2, -5.3 to +5.0 ps
     - mean +1.3, -4.0 to +6.0 ps
     - within 30 ps
   * - east port registers (466)
     - mean -6.5, -10.1 to +0.7 ps
     - mean -2.2, -4.6 to +2.3 ps
     - mean -0.2, -3.3 to +3.1 ps
     - within 30 ps
   * - south port registers (79)
     - mean -4.4, -9.5 to +10.6 ps
     - mean -2.5, -8.7 to +8.6 ps
     - mean -1.6, -7.9 to +7.3 ps
     - within 30 ps

SLVT cells are 9.9% of 131,525 (limit 35%), and cells and SRAMs fill 61.17% of the 39,121.5 um2
core. The hold buffers come from two stages only: the clock tree's repair inserted 1,919 and
global route's 1,316, and all 3,235 (in 2,021 chains, 264.4 um2) stay in the final layout. By the
path they sit on, 42.4% are on paths from input ports (1,373), 30.4% on scan shift (985), 24.1% on
SRAM inputs (781), and 3.0% elsewhere (96). Power at TT on the workload is 75.828 mW against the
sign-off's 75.829: SRAMs 42.774 mW (56.4%), registers 16.294, logic 11.583 and the clock network
5.177. The power run finds 2,106 drivers without extracted parasitics in the sign-off's TT SPEF,
as the release's power run did (1,784); the cause is not established, and the total agrees.

Run times
---------

``make l3-signoff`` took 83 minutes (21:10 to 22:34 UTC): 4 minutes of synthesis and layout to
GDS from an empty build, under a minute of hand-off, 55 minutes of the sign-off command on 4 cores
(to 22:10) and 24 minutes of own checks, 7 of them in ``l3-flow-checks``, which times the placed
layout in both modes first. CI (run ``ci20``) ran beside it for its first 23 minutes, and the whole ``make signoff``
(run ``full8``) from its 25th. ``make l3-handoff l3-handoff-check`` took 2.6 minutes.
