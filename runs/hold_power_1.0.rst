Hold buffers and power by group, release 1.0
============================================

Release 1.0 is the layout of run full5 on commit ``ff9be3d``. Hold repair put 5,627 buffers
into it (467 um2, 2.8% of the 16,525 um2 of cells), and the workload at TT draws 63.96 mW. We
read where the buffers sit and why their paths missed hold, and split the power into the
groups of the power report. Every figure below is from run full5, read from the release
clone's build folder with the two make targets of ``flow/analysis.mk``::

    make -f flow/analysis.mk hold-classes ANALYSIS_BUILD=/var/cache/rel1/build ANALYSIS_SOURCE="run full5, commit ff9be3d"
    make -f flow/analysis.mk power-groups ANALYSIS_BUILD=/var/cache/rel1/build ANALYSIS_SOURCE="run full5, commit ff9be3d"

They took 11 s and 3 min 46 s with 4 threads. ``analysis-cases`` on the same build (3 min 47 s)
showed both targets stop on a final DEF cut short, and ``power-groups`` on a sign-off report
without its total and on one whose total was raised by 5%. The constraints and sign-off limits of this
clone were used, and they are the same files as those of ``ff9be3d``.

Method
------

Hold buffers are the instances named ``hold<N>``. A buffer belongs to the clock tree stage when
its name is in ``4_cts.def``, to global route when it first appears in ``5_1_grt.def``, and to the
ECO otherwise. The counts match the ``Inserted N hold buffers`` line of each stage log, and no
buffer was removed later. The other buffers are told apart by name: ``clkbuf_*`` and
``sram_clock_buffer_*`` (815), ``input*``, ``output*`` and the port buffers (447), the buffers of
``repair_design`` and setup repair (``rebuffer``, ``split``, ``load_slew`` and so on, 1,652) and the
spare cells (300).

``scripts/hold_paths.tcl`` runs in the layout tool, since the open OpenROAD cannot read the
schema of its database. It reads the ECO's database and SPEF with the SS and FF libraries as two
corners, and the layout constraints (``aoa_flow.sdc``, scan_en free) with port budgets counted
from the built tree, as hold repair saw them. Hold buffers fed one from another form a chain,
which is one repair. The worst fast-corner hold path through a chain's first buffer classifies
the chain, in this order:

- d, from an input port or to an output port;
- c, captured at an SRAM pin, split by whether that SRAM's clock pins arrive after the mean
  clock arrival of the 17,570 flops (130.8 ps early arrival at FF);
- a, ending at a flop's SI pin with only buffers and inverters from the launching flop, split by
  whether both flops hang below the same clock gate;
- b, launch and capture below different clock gates, or one gated and one on the free tree;
- e, the rest.

A sink's subtree is the first clock gate met walking up its clock net through buffers. The
slack without the buffers is an estimate: the path's slack less the delay of its hold buffers
and of the wire that each drives. Nothing was re-timed with the buffers taken out.

``scripts/power_groups.tcl`` repeats the sign-off's power setup in the open OpenROAD, which the
sign-off uses too: typical LVT and SLVT libraries, the sign-off's four SRAM views from its run
folder, the final DEF, its TT extraction, its port loads and drivers and the workload activity
of every pin. The sign-off's total also adds the ``macro_mw`` of its limits to each SRAM (3.0 mW
for the fakeram_256x128, 2.0 mW for each fakeram_256x64 and 1.2 mW for each register file, 15.4
mW over the ten), and so does ``power_groups.py``.

The setup defines no clock, so ``report_power`` counts the clock tree as logic. When the mode's
clock was defined, the 128 read outputs of ``u_ingress.u_raw.u_macro`` lost their workload
activity, its switching power rose from 0.002 to 0.084 mW and the total by about the same 0.08
mW. The sign-off's view of that SRAM (fakeram_256x128) times its outputs from the clock by
combinational arcs, and stopping the clock at those outputs with ``set_sense`` changed nothing.
The 819 cells of the tree (815 buffers and the four clock gates, the same 819 that the sign-off
counts) are therefore found by walking from ``clk`` and reported one by one, and their power is
moved from the Combinational row to the clock network.

Hold buffers
------------

.. list-table:: Hold buffers by stage (run full5)
   :header-rows: 1

   * - stage
     - inserted (log)
     - in the final layout
   * - after the clock tree
     - 4,129
     - 4,129
   * - at global route
     - 1,273
     - 1,273
   * - in the ECO
     - 225
     - 225
   * - total
     - 5,627
     - 5,627

.. list-table:: Hold buffers by class at FF (run full5)
   :header-rows: 1

   * - class
     - chains
     - buffers
     - area um2
     - share
     - cts / grt / eco
     - chains met without
   * - a1 scan shift, one subtree
     - 1,297
     - 1,332
     - 96.4
     - 23.7%
     - 811 / 376 / 145
     - 1,276
   * - a2 scan shift, across subtrees
     - 622
     - 1,017
     - 85.3
     - 18.1%
     - 686 / 281 / 50
     - 411
   * - b between clock gate subtrees
     - 34
     - 36
     - 3.1
     - 0.6%
     - 27 / 8 / 1
     - 34
   * - c1 SRAM input, SRAM clock after the flop mean
     - 691
     - 2,257
     - 196.0
     - 40.1%
     - 2,108 / 140 / 9
     - 30
   * - c2 SRAM input, SRAM clock not after the mean
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - d1 from an input port
     - 516
     - 915
     - 81.1
     - 16.3%
     - 493 / 419 / 3
     - 202
   * - d2 to an output port
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - e others
     - 67
     - 70
     - 4.9
     - 1.2%
     - 4 / 49 / 17
     - 67
   * - total
     - 3,227
     - 5,627
     - 466.7
     - 100%
     - 4,129 / 1,273 / 225
     - 2,020

"Met without" counts the chains whose estimated slack at FF without their buffers is at least
0 ps, so that the 8 ps uncertainty is still held. Those chains carry 2,277 buffers.

.. list-table:: Worst hold path of each chain at FF, means over the chains in ps (run full5)
   :header-rows: 1

   * - class
     - launch
     - capture
     - capture - launch
     - CRPR
     - net
     - hold time
     - buffer delay
     - slack
   * - a1
     - 130.7
     - 151.3
     - 20.6
     - 12.4
     - 8.2
     - 6.8
     - 13.3
     - 21.7
   * - a2
     - 132.2
     - 152.5
     - 20.3
     - 5.5
     - 14.8
     - 6.7
     - 22.6
     - 25.2
   * - c1
     - 132.7
     - 166.2
     - 33.5
     - 12.3
     - 21.2
     - 50.0
     - 47.4
     - 27.6
   * - d1
     - 132.1
     - 153.8
     - 21.7
     - 0
     - 21.7
     - 6.5
     - 37.6
     - 34.1

Launch is the early arrival at the launching clock pin (for an input port, its data arrival,
which counts from the mean), and capture the late arrival at the capturing one. The 5% early and
late derates alone put about 14 ps between two pins at 140 ps, and CRPR gives back the part of
the tree that the two share. The SDC's 8 ps hold uncertainty comes on top of the net difference.

.. list-table:: Hold slack of the chains' worst paths at FF (run full5)
   :header-rows: 1

   * - slack
     - chains, with the buffers
     - chains, estimated without
   * - below 0 ps
     - 0
     - 1,207
   * - 0 to 10 ps
     - 0
     - 1,470
   * - 10 to 15 ps
     - 3
     - 506
   * - 15 to 20 ps
     - 546
     - 34
   * - 20 to 30 ps
     - 1,850
     - 8
   * - 30 ps and more
     - 828
     - 2

With the buffers the worst of these paths has 13.9 ps at FF (median 24.0 ps) and 37.9 ps at
SS, so the fast corner set every repair.

Causes and fixes
----------------

- SRAM inputs (c1, 2,257 buffers, 40%). The SRAM views hold every input for 50 ps after the
  clock, a flat figure of the kit's placeholder memories, and the SRAM clock pins arrive 8.8 to
  20.0 ps after the flop mean at FF. Each SRAM is clocked by its own BUFx12 beside the pins, fed
  through a long wire from the input of the nearest leaf driver (``sram_clock_buffer_7`` takes
  37.8 ps where a leaf buffer takes about 25 ps). A chain on these paths adds 47.4 ps on
  average, close to the hold time, and only 30 of the 691 would meet hold without it. The fix
  at the cause is to tap the SRAM buffers one level above the leaf drivers, so that the SRAM
  clocks arrive at or before the flop mean, once the setup paths into the SRAMs are seen to have
  the room. A memory view with a real hold time would change this class most.
- Scan shift within one subtree (a1, 1,332 buffers). Neighbouring flops on the chain sit on
  different leaves, so the derates of the branches they do not share leave 8.2 ps after CRPR,
  and the 8 ps uncertainty, 6.8 ps hold time and the 10 ps hold margin of repair come on top.
  1,276 of the 1,297 chains would meet hold at 0 ps without their buffers, so this class is
  almost all margin. Stitching each chain leaf by leaf within its gated subtree gives
  neighbours a common leaf and nearly the whole derate back.
- Scan shift across subtrees (a2, 1,017 buffers). 622 links of the scan chains cross between
  clock gates, most between the free tree and the interpolator gate (279) and between the
  sequencer and Jacobi gates (119). Their common point is above the gates, so CRPR gives only
  5.5 ps back. Ordering each chain within one gated subtree and crossing once would leave a few
  crossings in place of 622.
- Input ports (d1, 915 buffers). Nearly all are the west data inputs (``w_job_tdata`` 627,
  ``w_res_tdata`` 186), captured by the skid registers of the ingress (345 chains) and the egress
  (155), which are on the free tree. Their
  minimum input delay is 0 from the mean arrival, with no CRPR against the reference pin, so the
  capture register's late arrival, the uncertainty and the hold time must all come from the path.
  A minimum input delay agreed with the west neighbour, from its own clock to output at FF, in
  ``constraints/aoa_west.sdc`` would remove most of them.
- Hold margin. Repair works to 10 ps above the 8 ps uncertainty, at the clock tree on
  estimated wires. ASAP7 has one RC set, so the fast corner differs from the slow one by cells
  alone, and the margin covers the step from estimated to extracted wires only. 2,020 of the
  3,227 chains (2,277 buffers) would meet hold at 0 ps margin on the final extraction. A margin
  of a few ps after the clock tree, with the global route and ECO rounds keeping theirs, would
  save most of them. This was not tried.
- The ECO found no hold violation at its 5 ps margin. Its 225 buffers pad 370 endpoints that the
  layout tool judged too narrow for coupling and variation, and 167 of their 174 chains would meet
  hold without them.

Clock gates cost little: 36 buffers sit on the 34 paths from the covariance to the Jacobi
subtree (b), and 70 on flop-to-flop paths within one subtree (e).

Power by group
--------------

.. list-table:: Power at TT on the workload, in mW (run full5)
   :header-rows: 1

   * - group
     - internal
     - switching
     - leakage
     - macro_mw
     - total
     - share
     - sign-off
   * - registers (sequential)
     - 11.029
     - 1.016
     - 0.057
     - 0
     - 12.102
     - 18.9%
     - 12.102
   * - combinational
     - 3.764
     - 4.658
     - 0.176
     - 0
     - 8.598
     - 13.4%
     - 8.599
   * - clock network
     - 1.286
     - 2.858
     - 0.002
     - 0
     - 4.146
     - 6.5%
     - 4.146
   * - SRAM macros
     - 22.286
     - 0.142
     - 1.289
     - 15.400
     - 39.117
     - 61.2%
     - 39.117
   * - total
     - 38.364
     - 8.674
     - 1.524
     - 15.400
     - 63.963
     - 100%
     - 63.964

The total is within 0.002% of the sign-off's 63.96 mW, inside the 1% that the target requires,
and every group agrees to 0.001 mW. The total row of ``report_power`` reads 48.558 mW, 5 uW
below the sum of its groups. The target adds the groups, because the sign-off's total is a sum
over its instances (48.564 mW before ``macro_mw``). The SRAMs draw 61% of the power, and 15.4 mW
of their 39.1 mW are the fixed ``macro_mw`` estimates rather than Liberty figures. 1,796 drivers
have no extracted parasitics. They drive nothing (spare cells, unused SRAM outputs and unused
carry outputs), so no power is missed.

Not checked
-----------

- The slack without the buffers is estimated from the final layout, not timed on a layout
  without them, and the repair at the clock tree saw estimated wires.
- A chain is classified by its one worst path at FF. A chain on several kinds of path counts
  once.
- None of the fixes above was tried, and the SRAM setup room was not looked at.
