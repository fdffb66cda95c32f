Run l3a: first full pass of aoa_l3
==================================

Run l3a is signoff run signoff/aoa_l3.toml -j 4 --record on the derivative's first layout
(make l3-final at FLOW_THREADS=8 on commit ``d033419``, whose RTL, flow inputs and
configuration are those of the RTL freeze at ``aa5bd1b``), in both modes at SS, TT and FF. It
took 45 minutes and ended in SIGNOFF FAIL with 26 checks passed and two failed, coverage and
mutants, both on one run of the gated-clock bench. With the two pending rows written after it,
the same result reads SIGNOFF OPEN.

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    ERROR coverage     1 of 2 items passed
            error run: run test=config of aoa_gate_tb does not pass: BENCH FAIL
    ERROR mutants      0 of 1 items passed
    SIGNOFF FAIL aoa_l3 (not signed off): 26 passed; failed: coverage, mutants

.. list-table::
   :header-rows: 1

   * - figure
     - limit or goal
     - run ``l3a``
   * - job interval (bench)
     - goal <= 13,000 cycles
     - 12,400
   * - result latency, spread, pass-through
     - <= 30,000, 0, <= 3
     - 22,900, 0, 2
   * - setup slack, SS
     - >= 0
     - +25.4 ps
   * - hold slack
     - >= 0
     - +7.1 ps
   * - static IR drop
     - goal <= 2.25% a rail
     - VDD 1.30%, VSS 0.90%
   * - power at TT on the workload
     - -
     - 75.83 mW
   * - cells at synthesis
     - <= 165,000 (1.5 x 110,000)
     - 119,301
   * - outline, core, cell area
     - -
     - 39,576 um2 (281.340 x 140.670 um), 39,121 um2, 19,239 um2
   * - routed wire, router violations, DRC
     - -, 0, 0
     - 702,816 um, 0, 0 (87 of 435 windows, as the command draws them)
   * - rtl check
     - -
     - passed; 1,796 of 62,598 compare points rest on random cycles

The layout before it: placement at SS with ideal clocks -3.6 ps setup (5 endpoints in adder
chains of the interpolation and covariance), global route +14.5 ps with no overflow, clock
insertion 312.8 ps and skew 47.8 ps at SS, detailed route with no violation.

Cause of the failure. The gated-clock bench's config run at seed 1 sees the sequencer's clock
pulse 5 cycles after its part of a job ended, against a bound of 4. In the derivative the
sequencer's part ends at the fourth path beat, 22,735 + W cycles after admission, where W is the
job's stall for the angle unit (at most 144 cycles). The bench's part table holds one constant
end, 22,735, so a job whose sequencer stalled fails the bound; a stall of one cycle gives exactly
this pulse. The same run passed under the bench check of this run and of ``make l3-function``,
so whether it fails depends on the run's phase, and the coverage and mutant builds met a stall.
The fix needs a part end that follows the fourth beat, which the bench patch (constant lines
only) cannot express, or the table's end at the bound with its reason. Both checks stay open in
``signoff/pending``.

Not run in this pass: the derivative's views and hand-off, flat timing across an array of
four, the hold-class report and power by group. ``make l3-gate-bench`` fails the same config
run under the simulator (build/l3/verif), and ``make l3-compare`` passed: 12 jobs and 54 beats
equal in ``aoa`` and ``aoa_l3`` and the model, every beat 3,700 cycles earlier.

Release 1.3 unchanged. ``make grid-layout`` at FLOW_THREADS=8 and VIEW_THREADS=4 from an empty
build in a clean clone of ``0858390`` (run ``rb13``) wrote the 1.3 final DEF, netlist and SPEF
byte for byte equal to those of a build of ``11523d4`` made the same way.

.. image:: placement_l3a.png
   :width: 640
