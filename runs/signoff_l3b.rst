Run l3b: aoa_l3 signed off
==========================

Run l3b is ``signoff run signoff/aoa_l3.toml -j 4 --record`` on commit ``36514a6``, in both modes
at SS, TT and FF. The layout is that of run ``l3a``: the change since then is in the gated-clock
bench's part table and the makefiles, and no input of synthesis or layout changed, so every
stage stamp held. It took 50 minutes and ended in SIGNOFF PASS with 28 checks passed and nothing
on the pending list for ``aoa_l3``.

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS aoa_l3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Cause and fix
-------------

Run ``l3a`` failed coverage and mutants on the gated-clock bench's config run at seed 1. The
sequencer's part of a job ends at the fourth path beat, 22,735 + W cycles after admission, where
W is the job's stall for the angle unit, and the bench's table holds one end a unit. A job that
stalled gave sequencer edges past the end of 22,735. The table now holds the latest end, 22,879,
which adds the stall limit of 144 that the top asserts. The eigensolver keeps 22,735, because its
clock runs through a stall only while the next job's rounds hold the angle unit, inside that job's
own part. This is a bench constant and no RTL change, so the RTL freeze at ``aa5bd1b`` stands.

The bound leaves a gap: a job with no stall could keep the sequencer's clock running for up to
144 edges after its fourth beat and pass the bench. A mutant that runs that clock 100 cycles past
the end of its program passed every main and gated-clock run. A check bound into the top
(``l3/tb/seq_clock_end.sv``) follows each job's own stall and catches it on the ``stalls`` run
(latest edge 101 cycles after the fourth beat, against 1 on the unbroken RTL). It was added
to ``make l3-mutants`` after this run and reads no layout, so the sign-off result stands.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or goal
     - run ``l3a``
     - run ``l3b``
   * - coverage, mutants
     - pass
     - fail (config run of the gated-clock bench)
     - pass: lines 99.8%, branches 98.2%, mutants 96.7% of all and 90.0% in control
   * - job interval (bench)
     - goal <= 13,000 cycles
     - 12,400
     - 12,400
   * - result latency, spread, pass-through
     - <= 30,000, 0, <= 3
     - 22,900, 0, 2
     - 22,900, 0, 2
   * - setup slack, SS
     - >= 0
     - +25.4 ps
     - +25.4 ps
   * - hold slack
     - >= 0
     - +7.1 ps
     - +7.1 ps
   * - static IR drop
     - goal <= 2.25% a rail
     - VDD 1.30%, VSS 0.90%
     - VDD 1.30%, VSS 0.90%
   * - power at TT on the workload
     - -
     - 75.83 mW
     - 75.83 mW
   * - cells at synthesis
     - <= 165,000 (1.5 x 110,000)
     - 119,301
     - 119,301
   * - routed wire, DRC
     - -, 0
     - 702,816 um, 0
     - 702,816 um, 0

The two mutants that survive the sign-off's draw are those of release 1.1 and are argued in the
verification plan (Survivors of run full1): the transform in period 0 of the covariance, and
``ld_valid_q`` in the eigensolver's ``busy``. The second still holds in the derivative, because a
load beat cannot come in the cycle of ``done`` or the 16 after it (an assertion of the top), so
the state has left ``S_IDLE`` whenever ``ld_valid_q`` is high.

Own checks
----------

On the same layout, at ``a33aa8c`` (the commit before ``l3b``, with the same layout and
benches):

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``l3-route-ready``
     - pass: global route overflow 0, setup 0 ps worst negative, hold +7.1 ps
   * - ``l3-flow-checks``, ``l3-floorplan-check``
     - pass, 0 failures on the placed and on the final DEF
   * - ``l3-check-floorplan-cases``
     - every release case rejected
   * - ``l3-scan-shift``, ``-fails``
     - pass: 8 chains, 20,358 scan flops, 20,874 bits compared; the broken chain fails
   * - ``l3-reset-x-check``, ``-fails``
     - pass: 600 cycles after reset with every control output known; the patched copy fails
   * - ``l3-pin-match``, ``-fails``
     - pass: 214 west and 214 east pins matched; the moved pin fails
   * - ``l3-routed-timing``
     - func SS setup +19.4 ps, func FF hold +7.3 ps, shift FF hold +9.0 ps
   * - ``l3-gate-bench``, ``-fails``
     - pass on reset, merge and config; the five cases of 1.3 fail
   * - ``l3-mutants`` (at ``79a6ef6``)
     - 26 cases, 22 caught, 4 listed as equivalent, none missed, 52 s at two jobs; with the
       sequencer clock check, 27 cases and 23 caught, 56 s

Rebuild
-------

Run ``rbl3``: ``make l3-final`` at FLOW_THREADS=8 from an empty build in a clean clone of
``36514a6`` took 3 minutes 41 seconds and passed the route gate on its way. Its final DEF,
netlist and SPEF equal those signed off here byte for byte. Its GDS differs only in the 217
date fields of the library and structure headers.

The routed layout is in ``runs/layout_l3b.png`` (``make l3-layout-picture``).

Not run
-------

The derivative's views and hand-off, flat timing across an array of four, the hold-class report
and power by group. Its outline is not yet in its locked limits.
