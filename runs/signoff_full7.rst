Whole sign-off run full7
========================

The recorded whole sign-off of both configurations, release 1.1 (``signoff/aoa.toml``) and the
SR-3 ECO (``signoff/aoa_sr3.toml``), on commit ``91b3765``. It was made in a clean clone with an
empty build folder and an empty ``HOME``::

    make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 VIEW_THREADS=4

From the empty build, make synthesized the frozen RTL, rebuilt the 1.1 layout to its hold ECO,
wrote its hand-off views, applied the ECO's patches to a copy of the sources, wrote the new
cases, synthesized the patched RTL, took the netlist difference, ran the layout ECO and wrote
the ECO's hand-off views and frozen exceptions: 14 minutes in all. The sign-off command then ran
on four cores for release 1.1 (73 minutes), the own checks followed, and the same for the ECO
(82 minutes). The whole run took 3 h 05 min (19:09 to 22:14 UTC). This machine ran about twice
as slow as the one of run ``full6`` (2,627 s for 1.1 alone), and CI (run ``ci13``) and, for its
last 25 minutes, the release run of the ECO ran beside it.

The record it wrote, ``signoff.csv``, came out equal to the committed one byte for byte: the
1.1 rows are those of run ``full6`` and the ECO's rows those of run ``sr3b``, so both layouts
repeat exactly from an empty build at eight flow threads. The ``rebuilt`` check of each
configuration found its committed views (``views/``, ``eco/views``) equal to the ones the run
built.

Verdicts
--------

Release 1.1::

    SIGNOFF PASS aoa: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The SR-3 ECO::

    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 749 s
    PASS  frozen       6 of 6 items passed, 988 s
    PASS  lvs          7 of 7 items passed, 1076 s
    PASS  coverage     3 of 3 items passed, 1650 s
    PASS  bench        14 of 14 items passed, 1823 s
    PASS  slack        36 of 36 items passed, 1951 s
    PASS  routing      6 of 6 items passed, 2338 s
    PASS  rtl          7 of 7 items passed, 2844 s
    PASS  gatesim      22 of 22 items passed, 3923 s
    PASS  power        3 of 3 items passed, 3966 s
    PASS  ir           2 of 2 items passed, 4346 s
    PASS  drc          3 of 3 items passed, 4684 s
    PASS  mutants      2 of 2 items passed, 4897 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS aoa_sr3: 29 passed; not applicable: lock, antenna, levels, faults, record

``lock`` did not apply in either because the clone had no locked limits beside it; the release
run of the ECO compares them (``release_1.2.rst``). The frozen check of the ECO::

    ports        0 changes
    pins         0 changes
    pin_order    0 changes
    outline      0 changes
    placement    0 changes  (frozen.except allows 5272 changes)
    listed       0 frozen.except names that match no change

``make signoff`` ended with exit status 0: every own check passed on both layouts (clock,
SLVT, reset check, scan shift, pin match, views against flat timing, floorplan check).

Before and after
----------------

Both columns come from this run. The 1.1 column equals run ``full6``.

.. list-table:: Release 1.1 against the SR-3 ECO, run ``full7``
   :header-rows: 1

   * - figure
     - 1.1
     - SR-3 ECO
   * - cells added, removed, moved, resized (frozen check)
     - -
     - 6,266, 5,272, 0, 0 (goals 6,500, 6,200, 0)
   * - nets rerouted (frozen check; the stage's own count)
     - -
     - 12,367 of 119,353 signal nets, goal 13,000 (6,993)
   * - spare gates used by the ECO
     - -
     - 28
   * - synthesized cells, placed cells
     - 101,482, 112,270
     - 102,348, 113,264
   * - cell area, utilization of the core
     - 16,396 um2, 60.70%
     - 16,509 um2, 61.03%
   * - setup WNS, func, SS / TT / FF
     - +28.8 / +343.1 / +427.6 ps
     - +26.4 / +342.8 / +427.5 ps
   * - hold WNS, func, SS / TT / FF
     - +21.1 / +12.3 / +6.9 ps
     - +21.1 / +12.3 / +6.8 ps
   * - timed endpoints
     - 71,660
     - 71,904
   * - power at TT on the workload, total
     - 63.64 mW (6,070 nJ a workload)
     - 63.95 mW (6,099 nJ)
   * - of it registers, logic, clock network, SRAMs
     - 12.14, 8.36, 4.04, 39.10 mW
     - 12.25, 8.44, 4.08, 39.18 mW
   * - of it internal, switching, leakage
     - 38.04, 8.70, 1.51 mW
     - 38.26, 8.78, 1.51 mW
   * - static IR drop, VDD
     - 2.14%, 15 mV at a covariance SRAM (72.5, 14.5)
     - 2.14%, the same place
   * - static IR drop, VSS
     - 2.48%, 17.4 mV at ``sram_clock_buffer_0`` (78.4, 129.6)
     - 2.49%, 17.4 mV at the same place
   * - routed wire, vias
     - 613,426 um, 1,059,488
     - 627,679 um, 1,077,785
   * - wire on M2 / M3 / M4 / M5 / M6
     - 106,523 / 183,101 / 120,702 / 113,753 / 89,347 um
     - 109,223 / 188,496 / 124,830 / 115,398 / 89,731 um
   * - router violations, shorts, opens; DRC windows
     - 0, 0, 0; 0
     - 0, 0, 0; 0
   * - scan flops, chains
     - 17,420 in 8 chains of 2,177 to 2,178
     - 17,481; chain 4 has 2,199 and chain 5 2,217, the rest unchanged
   * - scan shift (own check)
     - 17,940 bits, 4,420 shift cycles
     - 18,503 bits, 4,498 shift cycles
   * - clock sinks (flops, SRAM clock pins)
     - 17,571, 17
     - 17,632, 17
   * - clock insertion, skew, port registers from the mean, SS
     - 283.5 ps, 44.5 ps, 12.6 ps
     - 283.5 ps, 44.5 ps, 12.8 ps
   * - SLVT share of cells
     - 9.6%
     - 9.7%
   * - mutants, all and control, signed-off set (main bench alone)
     - 96.7% and 95% (93.3% and 90%)
     - 96.7% and 95% (93.3% and 90%)

The ECO adds 61 registers, the assignment block's, each a scan flop on a leaf of its own clock
subtree; they go into chains 4 (21) and 5 (40) and add 61 clock sinks, with no clock buffer
added. The setup WNS at SS falls by 2.3 ps on a path that the ECO does not touch (the
eigensolver's angle stage, ``g_stage[11].dirs_q[4]`` to ``atan_q[19]``), whose nets gained
coupling to rerouted wires near them. The worst
path that the stage itself judged runs from the sequencer's cycle counter into the new ROM's
word register. The worst hold at FF is the same in both, the scan input of a register of the
eigensolver's angle stage (``u_jacobi.u_angle.out_mag[0]`` to ``out_mag[2]``), 0.06 ps less
after the ECO. The new cells stand between x 6.2 and 252.3 um and y 36.7 and 109.9 um, the nearest
96.5 um from the worst VSS drop at (78.4, 129.6) um; the drop rose by 0.03 mV with the 0.3 mW of
added power, and stays 0.01 points under the 2.5% limit.

Run times of the ECO stages on this machine: netlist difference 68 s, layout ECO 52 s, and 85 s
to the GDS.

Power by group and pictures
---------------------------

``make sr3-analysis ANALYSIS_BUILD=<the clone's build>`` (commit ``ed4f338``, which adds that
target to ``91b3765``) ran on this run's ECO layout with the sign-off setup of its run. Power at
TT on the workload by group, with the SRAMs' fixed power of the limits::

    group                   internal mW  switching mW  leakage mW  macro_mw mW  total mW  share %
    registers (sequential)       11.154         1.040       0.057        0.000    12.252     19.2
    combinational                 3.564         4.714       0.159        0.000     8.437     13.2
    clock network                 1.179         2.898       0.002        0.000     4.078      6.4
    SRAM macros                  22.359         0.130       1.289       15.400    39.178     61.3
    total                        38.256         8.781       1.508       15.400    63.945    100.0
    PASS total 63.945 mW against the sign-off's 63.946 mW: -0.002 % (limit 1 %)

Of the 0.30 mW that the ECO adds, 0.11 mW is in registers, 0.08 mW in logic, 0.04 mW in the
clock network (the 61 new flops on existing leaves) and 0.07 mW in the SRAMs' activity. The
report counts 1,784 drivers without extracted parasitics in the sign-off's SPEF; its total still
agrees with the sign-off's. ``make port-paths`` on both layouts of this run lists the same four
inputs whose paths run longer than 100 um (``e_job_tready``, ``rst_n``, ``inst_id[1:0]``), each
with at least 241 ps of slack at SS in the ECO and within 2.3 ps of its 1.1 slack.

``layout_1.2.png`` is the routed layout of the ECO and ``placement_1.2.png`` its placement by
unit, both from this run's DEF. The new logic lies in the sequencer's band, most of it where the
old ROM stood.

Not in this record: the hold-class report of the ECO's layout, which counts the buffers of the
1.1 hold ECO against the 1.1 clock tree and global route that the ECO leaves in place.
