Whole sign-off run full6
========================

The recorded whole sign-off of the 1.1 layout, on commit ``6116ec1``: the macros packed in
data-flow order, the port strips and the egress band fenced during global placement, the chains
stitched a clock subtree at a time, the SRAM clocks tapped one tree level higher, the hold
margin carried by a wire derate and the ``BUFx6f`` clock leaves (Floorplans for release 1.1). It
was made in a clean clone with an empty build folder and an empty ``HOME``::

    make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 VIEW_THREADS=4

The flow from synthesis to the ECO and the hand-off views took 240 s, the sign-off command
ran with four cores in both modes at SS, TT and FF, and the own checks followed: 2,627 s in
all. The record it wrote is ``signoff.csv``. The ``rebuilt`` check found the committed views
equal to the ones that the run built, so the layout repeats exactly at eight threads.

Excerpt of the report::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    6 of 6 items passed, 57 s
    PASS  grid         7 of 7 items passed, 61 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  lvs          7 of 7 items passed, 247 s
    PASS  equiv        6 of 6 items passed, 579 s
    PASS  crossings    2 of 2 items passed, 628 s
    PASS  electrical   13 of 13 items passed, 731 s
    PASS  parasitics   3 of 3 items passed, 733 s
    PASS  slack        36 of 36 items passed, 736 s
    PASS  corners      11 of 11 items passed, 736 s
    PASS  coverage     3 of 3 items passed, 805 s
    PASS  power        3 of 3 items passed, 1115 s
    PASS  exceptions   3 of 3 items passed, 1243 s
    PASS  constrained  19 of 19 items passed, 1244 s
    PASS  clocks       10 of 10 items passed, 1244 s
    PASS  sdc          20 of 20 items passed, 1244 s
    PASS  ir           2 of 2 items passed, 1301 s
    PASS  routing      6 of 6 items passed, 1519 s
    PASS  bench        13 of 13 items passed, 1546 s
    PASS  macros       19 of 19 items passed, 1546 s
    PASS  gatesim      20 of 20 items passed, 1767 s
    PASS  rtl          7 of 7 items passed, 1883 s
    PASS  drc          3 of 3 items passed, 2121 s
    PASS  mutants      2 of 2 items passed, 2315 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS aoa: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` did not apply because the clone had no locked limits beside it to compare with; the
release run ``rel2`` compared them and passed.

Before and after
----------------

Both columns come from whole runs from empty builds at eight flow threads: ``full5`` (commit
``ff9be3d``, release 1.0) and ``full6``. Wire by layer is the detailed route's, wire by link group
the half-perimeter of the final nets by the units that each joins (``make link-wire``), where
``top`` stands for the cells of no unit, mostly the buffers that repair puts on long nets.

.. list-table::
   :header-rows: 1

   * - figure
     - ``full5`` (1.0)
     - ``full6`` (1.1)
   * - detailed route wire M2, M3, M4, M5, M6 (um)
     - 112,534, 171,632, 119,791, 113,413, 86,710
     - 107,044, 183,149, 120,847, 113,931, 89,347
   * - detailed route wire, total (um)
     - 604,080
     - 614,319
   * - global route wire (um), overflow
     - 815,297, 1 track in one gcell
     - 825,073, none
   * - half-perimeter wire, total (um)
     - 524,854
     - 537,267
   * - of it: sequencer, eigensolver, covariance, interpolation (um)
     - 111,428, 96,762, 48,402, 38,700
     - 106,469, 101,615, 51,735, 30,345
   * - of it: nets of the ingress, of the egress, and of either with buffers (um)
     - 9,447, 11,835, 25,737, 12,346
     - 9,810, 9,355, 41,217, 27,960
   * - of it: nets of buffers alone, and of ports with buffers (um)
     - 20,128, 25,910
     - 41,751, 5,548
   * - hold buffers (after the tree, at global route, in the ECO)
     - 5,627 (4,129, 1,273, 225)
     - 2,929 (1,865, 1,043, 21)
   * - of them: scan shift in one subtree, across subtrees
     - 1,332, 1,017
     - 759, 5
   * - of them: SRAM inputs, input ports, others
     - 2,257, 915, 106
     - 800, 1,236, 129
   * - clock buffers by the builder, tree wire by its estimate
     - 805, 22,935 um
     - 781, 22,776 um
   * - clock leaves
     - 730 (644 ``BUFx6f``, 61 ``BUFx12``, 25 others)
     - 697 (696 ``BUFx6f``, 1 ``BUFx12``)
   * - insertion, spread over all clock pins at SS (own script)
     - 293.3 ps, 39.4 ps
     - 283.5 ps, 44.5 ps
   * - port registers from the mean at SS (own script)
     - 6.8 ps
     - 12.6 ps
   * - farthest east output register from the east edge
     - 221.3 um
     - 5.0 um
   * - farthest west port register from the west edge
     - 40.4 um
     - 6.9 um
   * - setup WNS at SS, func
     - +24.8 ps
     - +28.8 ps
   * - hold WNS at FF
     - +9.5 ps
     - +6.9 ps
   * - worst link of the row, setup at SS (forwarded, readies)
     - 348.7, 425.2 ps
     - 437.6, 550.3 ps
   * - worst link of the row, hold at FF (forwarded, readies)
     - 125.5, 102.3 ps
     - 71.6, 98.7 ps
   * - power at TT on the workload (mW)
     - 63.96
     - 63.64
   * - of it: registers, logic, clock network, SRAMs (mW)
     - 12.10, 8.60, 4.15, 39.12
     - 12.14, 8.36, 4.04, 39.10
   * - static IR drop VDD, VSS
     - 1.98%, 1.95%
     - 2.14%, 2.48%
   * - standard cells in the final netlist, cell area
     - 114,062, 16,525 um2
     - 112,270, 16,396 um2
   * - router violations, DRC markers in the judged windows
     - 0, 0
     - 0, 0

What the table shows
--------------------

* The east output registers stand beside their pins, and the west port registers within 7 um
  of the west edge, where 1.0 left the east ones 221 um away. The forwarded streams now reach the
  next instance over a few microns of wire instead of 200 um of buffers, so the forwarded hold
  window of the row falls from 125.5 to 71.6 ps at FF: the clock may reach instance k + 1 up to
  71.6 ps later than instance k, and up to 98.7 ps earlier. Setup of the links gains 89 and 125 ps.
* Hold buffers fall by 48%. Stitching each chain one clock subtree at a time took the shift
  paths across subtrees from 1,017 buffers to 5. The wire derate in place of the flat 10 ps
  margin took the shift paths inside one subtree from 1,332 to 759. The SRAM clocks, now tapped
  a level higher, arrive from 14.5 ps before to 1.8 ps after the mean at FF (9 to 20 ps after it
  in 1.0), which took their inputs from 2,257 to 800. The input ports rose from 915 to 1,236. Their skid registers now stand at the west edge,
  a few microns behind the port buffers, so less wire delays the data, while the minimum input
  delay of 0 ps at the mean arrival is unchanged (the constraints are frozen for this release).
* Power at TT falls by 0.32 mW (0.5%), to 63.64 mW. The logic takes 0.24 mW less, mostly the
  hold buffers, and the clock network 0.11 mW less with the fuller ``BUFx6f`` leaves, while the
  registers take 0.04 mW more on the slower clock edges. Left to itself on the 1.1 floorplan,
  the tree builder chose ``BUFx8`` and ``BUFx12`` leaves and the clock network took 4.45 to
  4.55 mW (partial runs ``fp3`` and ``fp4``), which put 1.1 above 1.0 (64.14 and 64.02 mW).
* The boundary change costs 10,240 um of routed wire (1.7%) and 12,413 um of half-perimeter wire.
  The links between ingress and egress and the pass-through of both streams now cross the die as
  buffered nets (``top`` and the ingress and egress rows), while the east outputs no longer do
  (``port`` with buffers falls from 25,910 to 5,548 um). Global route ends with no overflow.
* The port registers spread 12.6 ps around the mean at SS against 6.8 ps, still inside the
  limit of 30 ps, because the strips at the two edges stand farthest from the clock root.
* Static IR drop rises to 2.14% on VDD and 2.48% on VSS, inside the limit of 2.5% but with almost
  nothing left for the chip's grid on VSS. The worst places are the south accumulator of
  covariance lane 1 on VDD and the clock buffer of accumulator 0 on VSS, at (78.4, 129.6) um. Both lie beside
  accumulator SRAMs, whose estimated power is the largest local current. The packed columns put
  the virtual snapshot and the four accumulators within 39 um, with 2 um between backs, where 1.0
  spread them over 43 um with 4 um. The grid is frozen for this release and was not changed to
  follow them, and the cause was not analysed further.

What was not checked
--------------------

The layout tool's power recovery (``repair_timing -recover_power``) was tried after the clock
tree and on a placed copy, and changed no cell (it reported that it saved no area or cost slack),
so no power recovery by resizing is in this layout. Power rests on the SRAMs' typical views and
on ``power.macro_mw``, and IR drop on the same power. The clock leaves' slew aim was judged by
power and by the sign-off's clock checks, not by a characterized flop model.
