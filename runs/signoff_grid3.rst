Release 1.3: static IR margin by a grid ECO (runs ir12, grid1 to grid3)
========================================================================

Release 1.2 dropped 2.49% on VSS against the 2.5% limit, so the chip's grid had 0.1 mV left
above the M9 pins. Release 1.3 holds each rail to 2.25% inside the block by adding supply metal
above M6 to the 1.2 layout, with no cell or signal wire touched.

Runs
----

- ``ir12``: ``signoff run signoff/aoa_sr3.toml --only ir`` on the 1.2 layout as make rebuilt it at
  ``a85d990`` (this machine rebuilt 1.2's views byte for byte), then ``make grid-drop`` on that
  layout with the run's instance powers. It gave 2.14% on VDD and 2.49% on VSS, as run ``full7``.
- ``grid1``: the first grid ECO run, then ``signoff run signoff/aoa_grid.toml --only
  frozen,grid,routing,ir,goals`` on it (the layout of ``f2c33f5``, the same as ``be0b9bf``). All
  of these passed and every goal that they measure was met.
- ``grid2``: ``make grid-signoff SIGNOFF_ARGS=--record`` in a clean clone of ``be0b9bf`` from an
  empty build. It failed the rebuilt check, because the views of ``grid/views`` had been written
  but not committed. They were committed in ``ca44c5d``.
- ``grid3``: the same in a clean clone of ``0a068c1`` beside the locked limits, from an empty
  build with an empty ``HOME``, flow threads pinned to 8 and view threads to 4. The figures below
  are its own unless a row names another run.

Analysis of the 1.2 drop
------------------------

The drop analysis (``make grid-drop``) solves each rail in OpenROAD as the sign-off's ir check
does: the instance powers of a sign-off run at TT, the SRAM figures of the limits on top, the M9
pins as ideal feeds. It then solves the written SPICE deck of the rail again, agrees with the
solver's own voltages within 0.002 mV at all 240,563 cell terminals, and follows the current of
the worst places down the largest current at each node to an M9 pin.

Layer resistances are the kit's figures in ohms a square or a cut, which the sign-off's ir check
takes because the technology LEF states none: M1 1.268, M2 0.832, M3 0.654, M4 0.487, M5 0.463,
M6 0.380, M7 0.401, V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3. The kit has no figure
for M8 and M9, and the check gives them M7's 0.401. We read these in the check's own files. The
flow's ``set_layer_rc`` figures for M8 and M9 (``flow/layer_rc.tcl``) are per unit length and only
let the final report's drop analysis run, so the analysis here does not use them. The layout
tool's own drop solver built 305,250 resistors on VSS where OpenROAD built 1,023,801, and read
4.57% against the sign-off's 2.49%, so the analysis runs in OpenROAD.

Worst places of 1.2, one per 10 um tile (run ``ir12``):

.. list-table::
   :header-rows: 1

   * - rank
     - VSS (mV, place in um, instance)
     - VDD (mV, place in um, instance)
   * - 1
     - 17.42 (78.35, 129.60) ``sram_clock_buffer_0``
     - 14.97 (72.52, 14.50) accumulator 1
   * - 2
     - 17.23 (92.88, 117.94) accumulator 2
     - 14.22 (62.16, 14.50) virtual snapshot
   * - 3
     - 17.06 (103.24, 114.96) Jacobi macro 0
     - 14.00 (92.88, 117.94) accumulator 2
   * - 4
     - 16.42 (80.57, 129.60) ``FILLER_478_1471``
     - 13.99 (92.88, 14.50) accumulator 3
   * - 5
     - 15.96 (109.08, 130.14) ``sram_clock_buffer_8``
     - 13.26 (78.35, 129.87) ``sram_clock_buffer_0``
   * - 6
     - 15.91 (87.45, 131.22) ``FILLER_483_1609``
     - 12.63 (103.24, 115.34) Jacobi macro 0
   * - 7
     - 15.62 (110.11, 130.14) ``FILLER_480_2018``
     - 12.63 (72.52, 117.94) accumulator 0
   * - 8
     - 15.52 (78.52, 131.76) ``FILLER_485_1433``
     - 12.43 (80.89, 0.81) ``FILLER_0_1477``
   * - 9
     - 15.18 (108.59, 129.60) ``PHY_EDGE_ROW_477_6_Left_2864``
     - 12.43 (78.52, 0.81) ``FILLER_0_1433``
   * - 10
     - 15.04 (72.52, 117.94) accumulator 0
     - 12.27 (78.35, 26.19) ``sram_clock_buffer_1``

The solver joins every pin shape of an instance at one node, so an SRAM's current leaves by the
M4 supply bar nearest a good path to M9. Paths of the worst places, drop by layer (run ``ir12``):

.. list-table::
   :header-rows: 1

   * - place
     - path from the cell to the M9 pin
     - drop by layer
   * - VSS 1, ``sram_clock_buffer_0``, 17.42 mV
     - M2 rail 3.5 um east to an M5 strap at x = 81.84, M5 south 15.2 um to the M6 strap at
       y = 114.45, M6 1.8 um, a stack at x = 83.61, M8 4.6 um to the M9 pin at x = 88.94
     - M5 11.37 (65%), M8 1.59, M2 1.58, M6 0.86, V7 0.78, V5 0.53, other cuts 0.72
   * - VSS 2, accumulator 2, 17.23 mV
     - its M4 bar at y = 114.86, M5 and M6 at y = 114.45, a stack at x = 94.49, M8 5.4 um west
     - M4 4.82 (28%), M8 3.55 (21%), V4 2.52, V7 1.98, M5 1.49, V5 1.21, M6 1.21, other 0.44
   * - VSS 3, Jacobi macro 0, 17.06 mV
     - its M4 bar at y = 114.58, V4 and V5 to the M6 strap at y = 114.45, a stack at x = 105.37,
       M8 4.4 um east
     - M4 5.58 (33%), M8 3.62 (21%), V4 2.92, V7 2.75, V5 1.75, other 0.44
   * - VDD 1, accumulator 1, 14.97 mV
     - its M4 bar at y = 12.19, V4 and V5 to the M6 strap at y = 12.24, a stack at x = 75.45, M8
       4.7 um west to the M9 pin at x = 71.05
     - M4 6.08 (41%), V4 2.93 (20%), M8 1.83, V7 1.74, V5 1.29, M6 0.76, other 0.34

Causes:

- VSS: the last VSS strap on M8 stands at 113.797 um, and the north 18.0 um of the die has none.
  The M6 VSS straps at 119.853, 125.253 and 130.653 um have no stacks, since stacks stand only
  under an M8 strap of their own net. The current of the north cells therefore runs south on the
  M5 straps, 0.12 um wide at 3.86 ohm/um, to the M6 strap at 114.453 um, which carries 65% of the
  worst drop. The north SRAMs (accumulators 0 and 2, Jacobi macro 0) reach 113.8 um through the
  same strap, so their M8, V7 and M6 share rises with the cells' current.
- VDD: the worst place is accumulator 1 in the south, 2.3 um from the VDD strap at 11.581 um. 61%
  of its drop lies in its own M4 bars and the V4 cuts above them, which only a change of the macro
  grid on M5 could reduce. VDD is under 2.25% already and is left as it is.

Change
------

A VSS strap on M8 over the M6 VSS strap at 130.653 um, as the grid generator places the others
(1.600 um wide, its centre 0.656 um south of the M6 strap's, x = 0.540 to 264.600 um), with a
V6 and V7 stack on every stack column of the grid that the M6 strap encloses and a V8 array under
every VSS pin. M7 keeps its plate rule: the new plates stand on the same columns as all others.
No signal net is in the way, since signals stay on M2 to M6 and the new cuts land on the M6
strap itself.

We judged three candidates with ``make grid-drop GRID_DROP_STRAPS=...`` on the 1.2 layout before
the ECO (run ``ir12``'s powers):

.. list-table::
   :header-rows: 1

   * - VSS straps added over the M6 strap at
     - VSS worst
     - old worst place
     - north worst
   * - 130.653 um
     - 10.80 mV (1.54%), Jacobi macro 0
     - 4.68 mV
     - 10.80 mV
   * - 125.253 um
     - 10.63 mV (1.52%), accumulator 1 (south)
     - 7.22 mV
     - 10.20 mV
   * - both
     - 10.63 mV (1.52%), accumulator 1 (south)
     - 2.90 mV
     - 8.38 mV

All three leave VDD at 2.14%, which sets the block's figure. One strap at 130.653 um is the
smallest change that closes the north gap. It gives the old worst place 4.7 mV, and the rail is
within 0.17 mV of the better single strap. A second strap would add another 204 shapes for no change in
the figure.

Shapes added (``6_0_grid_summary.txt``, ``make grid-net-changes``): 1 M8 strap, 95 V6 and 95 V7
stacks (their M6 strap ends 5.04 um short of the east edge, so the last two columns have none),
13 V8 arrays of 14 x 14 cuts, all on VSS. No other net changes: the net comparison finds one net
with other wiring, VSS, with 264.1 um of new M8.

Results
-------

.. list-table:: Release 1.3 (run ``grid3``) against release 1.2 (run ``full7``)
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - static drop, VDD
     - 2.14% (15.0 mV) at accumulator 1 (72.5, 14.5)
     - the same
   * - static drop, VSS
     - 2.49% (17.4 mV) at ``sram_clock_buffer_0`` (78.4, 129.6)
     - 1.54% (10.8 mV) at Jacobi macro 0 (103.2, 115.0)
   * - frozen check: cells added, removed, moved, resized; nets rerouted
     - 6,266, 5,272, 0, 0; 12,367 (against 1.1)
     - 0, 0, 0, 0; 1 (against 1.2)
   * - frozen check: base layers, netlist, clock tree, ports, pins, pin order, outline, M1 to M5
       and V1 to V5
     - -
     - unchanged (17 of 17 items)
   * - setup WNS, func, SS
     - +26.4 ps
     - +26.4 ps (26.420 against 26.418)
   * - hold WNS, FF and SS
     - +6.8 ps, +21.1 ps
     - +6.8 ps, +21.1 ps
   * - power at TT on the workload
     - 63.95 mW
     - 63.95 mW (clock 4.08, registers 12.25, logic 8.44, SRAMs 39.18)
   * - routed wire, router violations, DRC
     - 627,679 um, 0, 0
     - 627,679 um, 0, 0
   * - views against flat timing (own check)
     - pass, with notes of up to 23.5 ps on ``w_job_tuser`` at SS
     - pass, the same four notes (23.50, 23.32 and twice 10.70 ps at SS)

The new strap adds a little capacitance to the signal wires under it: 1,344 nets of the
extraction change, by about 0.2%, and the views were written again from the 1.3 layout.

The verdict of run ``grid3`` (``make grid-signoff SIGNOFF_ARGS=--record``, 54 minutes in all,
the sign-off command on four cores)::

    PASS  frozen       17 of 17 items passed, 357 s
    PASS  slack        36 of 36 items passed, 956 s
    PASS  power        3 of 3 items passed, 1233 s
    PASS  ir           2 of 2 items passed, 1404 s
    PASS  routing      6 of 6 items passed, 1717 s
    PASS  drc          3 of 3 items passed, 2418 s
    PASS  mutants      2 of 2 items passed, 2604 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS aoa_grid: 30 passed; not applicable: antenna, levels, faults, record

The record check had no earlier figures of ``aoa_grid`` to compare and wrote its 17 figures to
``runs/signoff.csv``. Its ir items read 2.1381% (15 mV) on VDD at accumulator 1 and 1.5424%
(10.8 mV) on VSS at Jacobi macro 0, and its goals 0 cells added, removed, moved and resized, 1
net rerouted and ``ir_drop_pct`` 2.1381 against 2.25. The own checks that followed all passed:
the reset check, scan shift through the 8 chains and all 17,481 scan flops, pin match, the views
against flat timing, the floorplan check with 0 failures, and the supply pins against 1.2 (13
new V8 arrays on VSS, no strap or pin shape changed).

Pictures of the grid and of both rails before and after, the drop on one scale of 0 to 2.5%:
``grid_m5_m6_1.2.png``, ``grid_m7_m8_1.2.png``, ``grid_m9_1.2.png``, ``grid_m5_m6_1.3.png``,
``grid_m7_m8_1.3.png``, ``grid_m9_1.3.png``, ``drop_vdd_1.2.png``,
``drop_vss_1.2.png``, ``drop_vdd_1.3.png``, ``drop_vss_1.3.png``, and the routed layout as a
20 x 10 um window around the old worst VSS place before and after, ``window_1.2.png`` and
``window_1.3.png`` (``make grid-pictures``).

Also in this release
--------------------

- The 1.2 stage rerouted 99 nets beyond its own list. The 12,367 nets that the frozen check counts
  are its own 6,992 (6,294 new, 698 with other pins), 5,276 nets deleted with the removed cells,
  which the check counts as changed, and 99 neighbours that keep most of their wire and changed
  122 um on M2 to M5 within 0.1 um of the stage's own new wiring. The router's log gives no count
  of the nets it ripped up, but its first detailed route started with 1,219 violations, 922 of
  them M2 spacing, and only repair iterations move wires that little (``make sr3-net-changes``).
- The hold-class report of the 1.3 layout (``make grid-hold-classes``, on the layout of run
  ``grid1``, which ``grid3`` rebuilt byte for byte): 2,932 hold buffers, 1,865 after the clock
  tree, 1,041 at global route, 21 in the 1.1 ECO and 5 in the SR-3 ECO, which also removed two of
  global route's. The hold slack of their chains is at worst 12.4 ps at FF (median 23.6 ps) and
  37.0 ps at SS. By class::

      class                                              chains  buffers  cts/grt/eco/sr3
      a1 scan shift, one clock subtree                      734      763     269/476/14/4
      a2 scan shift, across clock subtrees                    5        5          0/3/2/0
      b between clock gate subtrees                          25       30         3/26/0/1
      c1 SRAM input, SRAM clock after the flop mean         158      257       233/23/1/0
      c2 SRAM input, SRAM clock not after the flop mean     365      543       530/11/2/0
      d1 from an input port                                 546     1236      819/415/2/0
      d2 to an output port                                    0        0          0/0/0/0
      e others                                               87       98        11/87/0/0
      total                                                1920     2932   1865/1041/21/5
- The hand-off check's note of 23.5 ps on ``u_aoa3/w_job_tuser[1]`` at SS: the input is compared
  with ``inst_id[1]`` by an XNOR inside the block, so the view keeps the slower rising path that
  exists with the strap at 0, while flat timing with the strap tied to 1 in that instance has
  only the faster one. The view is pessimistic by design, and 1.2 has the same note.

Not done
--------

- The whole ``make signoff`` of the three configurations was not run in this session.
- The two missed mutants of ``sr3-main-mutants`` stay listed: no job at the ports was found that
  reaches a pass in which every free key is exactly zero, and no proof was found that none can.
