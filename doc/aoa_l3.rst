aoa_l3 specification
====================

``aoa_l3`` is the Rainfall-AOA block at three rotation lanes, a hard macro of its own for a
positioning unit that needs a job about every 13,000 cycles. Its ports, pin names, clock, modes,
scan ports, registers and arithmetic are those of ``aoa`` (specification and interface
specification of ``aoa``), and its result beats are those of release 1.3 bit for bit on every
job. Configuration reads differ in two places only: the ID register reports three lanes, and
counters read in mid-traffic follow the new timing.

.. list-table::
   :header-rows: 1

   * - item
     - ``aoa`` (release 1.3)
     - ``aoa_l3``
   * - rotation lanes (``ROT_LANES``)
     - 2
     - 3
   * - eigensolver round
     - 153 cycles
     - 117 cycles, the bound of the Jacobi macros' ports
   * - job interval (``JOB_INTERVAL``)
     - 17,700 cycles
     - 12,400 cycles (goal at most 13,000)
   * - result latency (``RESULT_LATENCY``), the same for every job
     - 26,600 cycles
     - 22,900 cycles
   * - pass-through latency
     - 3 cycles at most (the bench measures 2 on beats that cut no packet)
     - 3 cycles at most (the bench measures 2 on beats that cut no packet)
   * - cells at synthesis
     - 102,348
     - 119,355
   * - outline
     - 265.140 x 132.570 um
     - 281.340 x 140.670 um

The sources are made by ``make l3-src`` from those of release 1.4 (``rtl/`` with the SR-3 and reset
patches) with the patches in ``l3/patches`` and the new files in ``l3/src``. The three-lane round
table, the eigensolver at three lanes and the angle unit shared with the sequencer are described in
`Eigensolver at three lanes`_, and the overlap of one job's sequencer with the next job's load and
rounds, with the interval and latency derived cycle by cycle, the sequencer's waits, the clock-gate
parts and the new assertions, in `Overlap of the sequencer with the next job`_.

Size
----

Synthesis of the derivative with the settings of release 1.1 (``make l3-synth``):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ingress
     - 4,792
     - 1,311
   * - interpolation
     - 7,848
     - 1,306
   * - covariance
     - 10,767
     - 2,019
   * - eigensolver
     - 53,095
     - 7,905
   * - sequencer
     - 37,410
     - 6,373
   * - egress
     - 4,486
     - 1,168
   * - top (answer queue and checks)
     - 957
     - 276
   * - total
     - 119,355
     - 20,358

The third lane, its direction pipeline and row registers, the write-combining buffer of 16
entries and the wider schedule word add 16,442 cells to the eigensolver, against the plan's
9,200. The locked ceiling is 110,000 cells, and the sign-off allows 1.5 times that.

Floorplan and power grid
------------------------

The outline is twice as wide as tall, at 54.0% utilization at the floorplan from the derivative's
own synthesis (16,590 um2 of cells and 4,541 um2 of macros in 281.340 x 140.670 um). The units
keep the data-flow order of the 1.1 floorplan, west to east:

.. list-table::
   :header-rows: 1

   * - band
     - x (um)
   * - west port registers
     - 0.54 to 5.94
   * - ingress
     - 5.94 to 10.42
   * - interpolation
     - 10.42 to 56.27
   * - covariance
     - 56.27 to 97.96
   * - eigensolver (one lane wider)
     - 97.96 to 199.96
   * - sequencer
     - 199.96 to 267.25
   * - egress
     - 267.25 to 276.05
   * - east port registers
     - 276.05 to 280.80

The east pins mirror the west pins at the new height. The core grid is that of release 1.1 up to
M6. M8 carries a 1.6 um strap of each net every 10.8 um over the whole height, so an M8 strap of
each net lies within 5.4 um of every row and no region is fed along M5 from a distant strap, which
was the cause of the 1.2 VSS drop. The M5 straps over the SRAMs stand at half the core pitch
(2.7 um), which gives every M4 supply bar of a macro twice the V4 cuts, since most of release
1.3's worst VDD drop lay in one such bar and its cuts.

The drop analysis on the first placement of release 2.0 (``make l3-drop``), with release 1.3's
instance powers scaled by the ratio of the intervals (17,700 / 12,400) as the estimate of the
derivative's workload, gave 1.23% on VDD (8.58 mV at Jacobi macro 1) and 1.11% on VSS (7.77 mV at
Jacobi macro 0), under the goal of 2.25%. The sign-off's own ir check on the routed layout with the
derivative's workload is the figure that counts: 1.20% on VDD and 0.90% on VSS on the 2.1
layout (run ``l3c``).

RTL freeze
----------

The derivative's RTL is frozen at the commit that declares it here, with the outline fixed at
281.340 x 140.670 um (39,576 um2) and 54.0% utilization at the floorplan. Later RTL changes of the
derivative need a reason from a report, a review or a failing test.

.. include:: ../l3/notes/eigensolver.rst

.. include:: ../l3/notes/overlap.rst

.. include:: ../l3/notes/verification.rst
