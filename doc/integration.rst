Rainfall-AOA integration notes
==============================

The chip places four ``aoa`` hard macros in one row, west to east, each one abutting the next.
Every instance is 265.140 x 132.570 um and stands in R0. The job stream and the result stream
enter each instance at its west edge and leave at its east edge, so the east pins of one instance
meet the west pins of the next without wire. The clock pin is at the north centre, the reset,
strap and scan pins are on the south edge, and the supplies come in on M9 straps.

These notes give what the chip needs to place, supply, clock, reset, test and time the row. The
ports and the stream rules are in the interface specification, and the floorplan, grid and clock
tree are derived in the specification (Floorplan to Clock tree). Measured figures are those of the
1.1 layout, from run ``full6`` (commit ``6116ec1``), unless a row names another run.

Release 1.4
-----------

Release 1.4 is a functional ECO on the 1.3 layout (run ``rs1``). Pins, pin shapes, pin order,
outline, supply grid, the result of every job and the functional constraints are those of 1.3.
For the chip it changes:

- the state after a reset: the eigensolver's step flags are cleared by it, so no unit of the
  block acts after the release until its part of the next job, as the interface specification
  (Reset) asks; 1.3 could finish one stale eigensolver step after a reset inside a round;
- the scan shift constraints: ``aoa_shift.sdc`` of the hand-off leaves ``scan_en`` free, so the
  paths from ``scan_en`` to the scan multiplexers and to the test enables of the four clock gates
  are timed in shift like those of every other input (Reset and scan);
- the timing views (``eco/rs/views``, hand-off in ``build/handoff_rs``), which now carry setup
  and hold arcs for ``scan_en`` at every corner, so the chip can time its scan-enable tree into
  the macros. At SS for ideal edges ``scan_en`` needs 243.8 ps of setup and 170.8 ps of hold at
  the block's pin, at FF 134.4 and 95.7 ps (the later of rise and fall);
- the layout by 10 cells added, nine of them for the two flags at x = 120.9 to 131.3 um and
  y = 57.0 to 63.5 um and a slew buffer at (38.7, 44.0) um, and 3 removed, with 27 nets
  rerouted. Slack, IR drop and power are those of 1.3.

Release 2.1: the derivative aoa_l3
----------------------------------

Release 2.0 adds ``aoa_l3``, a hard macro of its own with three rotation lanes in place of two
(aoa_l3 specification). A chip places four ``aoa_l3`` in one row in the same way as four ``aoa``.
The two blocks have the same interface protocol, pin names and bit order, ``inst_id`` straps,
reset and abort behaviour, functional and scan shift modes, scan ports and constraint files, so
the rules of the sections below hold for ``aoa_l3`` as well. Its result beats equal those of
release 1.3 bit for bit on every job. What changes for the chip is the outline, and with it the
pin offsets and the supply grid, and the figures below.

Release 2.1 is a new layout of ``aoa_l3`` from synthesis, with the flow, outline, pins and supply
grid of 2.0, after two mends. The eigensolver's flags ``sel_valid_q`` and ``cmp_valid_q`` are now
cleared by reset, and ``scan_en`` is now timed in sign-off (see aoa_l3 clock, reset and scan). The
figures below are those of the 2.1 layout, and each names the run or file it was measured from.
The final DEF is that of ``make l3-final`` (``6_final.def`` in
``build/l3/backend/results/asap7/aoa_l3/backend``), the layout that sign-off run ``l3c`` judged.

.. list-table:: aoa_l3 against aoa (release 1.3)
   :header-rows: 1

   * - item
     - ``aoa``
     - ``aoa_l3``
     - ``aoa_l3`` figure from
   * - rotation lanes
     - 2
     - 3
     - aoa_l3 specification
   * - lane field of the ``ID`` register (0x200, bits [11:8])
     - 2 (``ID`` = 0x1201 at instance 1)
     - 3 (``ID`` = 0x1301 at instance 1)
     - the derivative's RTL, ``CFG_ID`` in ``aoa_config_regs`` with ``ROT_LANES`` = 3 from the
       top
   * - job interval (``JOB_INTERVAL``)
     - 17,700 cycles
     - 12,400 cycles (goal at most 13,000)
     - run ``l3c``, bench
   * - result latency, the same for every job
     - 26,600 cycles
     - 22,900 cycles
     - run ``l3c``, bench
   * - pass-through latency
     - 3 cycles at most (the bench measures 2 on beats that cut no packet)
     - 3 cycles at most (the bench measures 2 on beats that cut no packet)
     - interface specification (3), run ``l3c``, bench (2)
   * - outline
     - 265.140 x 132.570 um
     - 281.340 x 140.670 um (39,576 um2)
     - LEF abstract ``l3/views/aoa_l3.lef``
   * - die in rows and sites
     - 491 rows, 4,910 sites
     - 521 rows, 5,210 sites
     - final DEF
   * - power at TT on the workload
     - 63.95 mW (run ``grid3``)
     - 75.84 mW
     - run ``l3c``
   * - scan chains and scan flops
     - 8 and 17,481
     - 8 and 20,358
     - scan shift check (``make l3-scan-shift``)
   * - spare clusters
     - 151 (1,661 cells)
     - 178 (1,958 cells)
     - final DEF
   * - SRAMs
     - ten macros
     - the same ten macros, with the same instance names and kinds
     - final DEF
   * - static drop inside the block, VDD and VSS
     - 2.14% and 1.54%
     - 1.20% and 0.90%
     - run ``l3c``

The ``ID`` register holds the version in [7:0], the lane count in [11:8] and ``inst_id`` in
[13:12] (interface specification, Configuration space), so a driver that reads it can tell the
two blocks apart. The counters read in mid-traffic follow the derivative's job timing. The other
configuration reads are those of ``aoa``.

Power at TT on the workload, by group, is 5.32 mW in the clock network, 16.16 mW in registers,
11.58 mW in logic and 42.78 mW in the SRAMs (``make l3-figures`` with the power setup of run
``l3c``), against 4.08, 12.25, 8.44 and 39.18 mW for ``aoa`` (run ``grid3``).

aoa_l3 in the row
~~~~~~~~~~~~~~~~~

Instance k (0 to 3, from the west) stands at x = 281.340 k um, all four at the same y and in
R0, so a row of four is 1,125.360 um long. The die is 5,210 placement sites of 0.054 um and 521
rows of 0.270 um, and the core holds 517 rows of 5,190 sites from (0.540, 0.540) um (final DEF).
A row holds one kind of block only. An ``aoa`` and an ``aoa_l3`` cannot abut, since their heights
differ (132.570 against 140.670 um) and so do their stream pin offsets (``w_job_tvalid`` at
129.564 against 137.676 um). As for ``aoa``, 281.340 um is not a whole number of M5, M7 or M9
pitches, so the clock pins and the M9 straps of neighbouring instances are not on one chip-wide
track grid.

aoa_l3 stream pins
~~~~~~~~~~~~~~~~~~

The derivative's pin script (``l3/flow/pins.tcl``) runs the release's, which spreads the 214
stream pins over the die height less 3 um at each end. At 140.670 um the step is
(140.670 - 6)/213 = 0.632254 um, so pin n (0 for ``w_job_tvalid``) sits on the track of its layer
nearest y = 137.670 - 0.632254 n um, on M4 for even n and on M6 for odd n. The M4 and M6 tracks,
the pin order, the alternation of layers and the pin sizes are those of ``aoa``. Pins of one layer
are at least 1.216 um apart on M6 and 1.248 um on M4. Each east pin has the offset, layer, size
and bit order of the west pin of the same name, and all 214 pairs match in the abstract
(``scripts/pin_match.py l3/views/aoa_l3.lef``) and in the final DEF (``make l3-pin-match``). The
table gives the offsets of the abstract.

.. list-table:: Stream pins of aoa_l3, west edge (x = 0) and east edge (x = 281.340), offsets in um
   :header-rows: 1

   * - pins (west name, east name)
     - bits, north to south
     - layer
     - offset of the first and last pin
   * - ``w_job_tvalid``, ``e_job_tvalid``
     - 1
     - M4
     - 137.676
   * - ``w_job_tready``, ``e_job_tready``
     - 1
     - M6
     - 137.040
   * - ``w_job_tlast``, ``e_job_tlast``
     - 1
     - M4
     - 136.428
   * - ``w_job_tuser``, ``e_job_tuser``
     - 7 down to 0
     - odd bits M6, even bits M4
     - 135.760 to 131.340
   * - ``w_job_tdata``, ``e_job_tdata``
     - 127 down to 0
     - odd bits M6, even bits M4
     - 130.704 to 50.412
   * - ``w_res_tvalid``, ``e_res_tvalid``
     - 1
     - M6
     - 49.808
   * - ``w_res_tready``, ``e_res_tready``
     - 1
     - M4
     - 49.164
   * - ``w_res_tlast``, ``e_res_tlast``
     - 1
     - M6
     - 48.528
   * - ``w_res_tuser``, ``e_res_tuser``
     - 7 down to 0
     - odd bits M4, even bits M6
     - 47.868 to 43.472
   * - ``w_res_tdata``, ``e_res_tdata``
     - 63 down to 0
     - odd bits M4, even bits M6
     - 42.828 to 3.024

The clock pin is on M5 at x = 140.652 um on the north edge. On the south edge ``inst_id[1]`` and
``inst_id[0]`` stand at x = 12.108 and 13.116 um and ``rst_n`` and ``scan_en`` at 138.684 and
139.692 um, all on M5 with the pin size of ``aoa``. The scan pins are listed under aoa_l3 clock,
reset and scan.

aoa_l3 supply grid
~~~~~~~~~~~~~~~~~~

The figures of this part are measured from the abstract and the final DEF. VDD and VSS are block
pins on M9, vertical straps 1.600 um wide over the core height (y = 0.531 to 140.139 um) at a
pitch of 21.600 um, 13 of each net where ``aoa`` has 12 VDD straps.

.. list-table:: M9 supply pins of aoa_l3 (x of the strap centre, um, from the instance origin)
   :header-rows: 1

   * - net
     - straps
     - centres
   * - VSS
     - 13
     - 2.540 + 21.600 i, i = 0 to 12 (last at 261.740)
   * - VDD
     - 13
     - 5.740 + 21.600 i, i = 0 to 12 (last at 264.940)

The VSS strap of each pair stands 3.200 um west of its VDD strap, with 1.600 um between them, as
in ``aoa``. Because 281.340 um is 13 pitches and 0.540 um, the pattern of the next instance starts
0.540 um east of where the pattern would continue, and the last strap of one instance and the
first of the same net in the next are 22.140 um apart.

Under the M9 straps the block carries horizontal M8 straps, 1.600 um wide from x = 0.540 to
280.800 um, at a pitch of 10.800 um for each net (``L3_M8_PITCH`` of the derivative's back end),
half the pitch of ``aoa``. The 13 VSS straps are centred at y = 5.797 + 10.800 i um (i = 0 to 12,
last at 135.397) and the 12 VDD straps at 11.581 + 10.800 i um (i = 0 to 11, last at 130.381), so
edge to edge a VDD strap is 4.184 um above its VSS strap and 3.416 um below the next one. The
northmost strap is VSS and ends 4.473 um inside the north edge. Every crossing of an M8 and an M9
strap of the same net has a V8 array of 14 x 14 cuts, 325 arrays in all. The M8 straps are
internal and appear in the abstract as obstructions.

M7 carries no strap. The M6 to M8 connection is made by one-column via stacks through M7 at a
pitch of 2.720 um along each M8 strap, 103 on each of the 25 straps and 2,575 in all. Their M7
plates are 0.288 x 0.272 um, centred at x = 140.670 + 2.720 j um (j = -51 to 51, first at 1.950
and last at 279.390) and at y = 6.453 + 10.800 i um (VSS, i = 0 to 12) and 12.237 + 10.800 i um
(VDD, i = 0 to 11). The abstract holds the same 2,575 plates as M7 obstructions. All rows of
plates share the same x, so a vertical M7 route of the chip passes between them in the 2.432 um
gaps, and across the shared edge of two instances the plates are 3.900 um apart. With the M7 pitch
of 0.064 um and the minimum spacing of 0.032 um a plate takes six of the 42.5 tracks in each
2.720 um, which leaves 3,778 of the block's 4,396 vertical M7 tracks (86%) unobstructed. The kit's
spacing table asks 0.072 um next to a shape as wide as a plate, which takes seven tracks and
leaves 3,675 (84%). The rest of M7 is free.

aoa_l3 IR budget
~~~~~~~~~~~~~~~~

The limit is that of ``aoa``, a static drop of 2.5% (17.5 mV at 0.70 V) on each rail with ideal
supplies on the block's M9 pins. Sign-off run ``l3c`` measured the drop at TT with the
derivative's workload power of 75.84 mW. The worst places come from the sign-off's voltage files
(``VDD.voltage.csv`` and ``VSS.voltage.csv`` in ``build/signoff/aoa_l3/ir``, on the same layout).

.. list-table:: Static drop of aoa_l3 (run ``l3c``)
   :header-rows: 1

   * - rail
     - limit
     - drop inside the block
     - worst place
     - left for the chip within 2.5%
   * - VDD
     - 17.5 mV
     - 8.4 mV (1.20%)
     - clock buffer of accumulator 0 (``sram_clock_buffer_0``, which clocks
       ``u_covar.g_lane[0].u_lane.u_acc.u_macro``) at (78.4, 138.0) um
     - 9.1 mV (1.30 points)
   * - VSS
     - 17.5 mV
     - 6.3 mV (0.90%)
     - accumulator 3 (``u_covar.g_lane[3].u_lane.u_acc.u_macro``) at (92.9, 14.5) um, with
       accumulator 2 at (92.9, 126.0) um within 0.03 mV of it
     - 11.2 mV (1.60 points)

If the chip holds the whole path from its bumps to the cells to 2.5% a rail, its grid may drop no
more than 9.1 mV on VDD and 11.2 mV on VSS between its bumps and the M9 pins of each
``aoa_l3``, against 2.5 and 6.7 mV for ``aoa``. Both rails meet the block's own goal of 2.25%.
The largest grid current is 1.97 mA on VDD and 1.60 mA on VSS (sign-off logs in the same
folder), and no limit is set for it. The worst place is an SRAM on VSS and the clock buffer of
an SRAM on VDD, so the SRAM power estimate applies to these figures as it does for ``aoa``.

aoa_l3 clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree has the structure of ``aoa``: four unit clock gates (``ICGx1``) opened by
``scan_en``, a clock buffer for each of the ten SRAMs, and 20,536 register clock pins, the 20,358
scan flops and the 178 spare flops (final DEF). The Liberty models give the insertion delay at an
ideal rising edge:

.. list-table:: Insertion delay of aoa_l3 (ps), Liberty models in ``l3/views``
   :header-rows: 1

   * - corner
     - Liberty, min to max
     - ``aoa`` (1.1), min to max
   * - SS
     - 210.4 to 260.4
     - 194.2 to 248.4
   * - TT
     - 157.0 to 194.1
     - 147.8 to 186.7
   * - FF
     - 125.5 to 156.5
     - 118.3 to 152.1

In the flat row of four in the hand-off check (see aoa_l3 timing views) the worst hold links at FF
are 75.38 ps on the forwarded streams and 90.75 ps on the readies. The clock may therefore reach
instance k + 1 up to 75.3 ps later than instance k and up to 90.7 ps earlier, less whatever
uncertainty the chip adds beyond the block's.

``rst_n`` behaves as in ``aoa``. The derivative's patches change the eigensolver and the
overlap of the sequencer with the next job, and add one assertion to the egress. The ingress, the
reset register and the stream stages are those of ``aoa``, so the readies, the valids and the
abort beats follow a reset as described under After a reset. The four-state reset check
(``make l3-reset-x-check``, on the RTL and the synthesized netlist) found every control output
known over the 600 cycles after reset. In the SS model the setup requirement of ``rst_n`` is
247.8 ps for an ideal edge and reaches 281.4 ps for the slowest input edge of the table.

Since release 2.1 ``scan_en`` is timed in sign-off. The shift mode's constraints
(``constraints/aoa_scan.sdc``) run the test clock at 100 MHz and leave ``scan_en`` free, with no
case analysis, so its paths into the scan multiplexers and the test enables of the clock gates
are timed as those of any other input. The views are written from ``constraints/aoa_models.sdc``,
which has no case analysis on ``scan_en`` either, so the models carry setup and hold arcs for
``scan_en`` and the chip must time its own scan-enable tree against them. In the SS model the
setup requirement of ``scan_en`` is 312.8 ps for an ideal edge and reaches 333.8 ps for the
slowest input edge of the table. Its hold requirement for an ideal edge is 165.8 ps in the SS
model and 91.6 ps in the FF model, and falls to 129.3 and 79.4 ps for the slowest input edge.
On the parasitics of run ``l3c`` the paths from ``scan_en`` have +8,975.7 ps of setup slack at SS
(into the test enable of the sequencer's clock gate) and +52.4 and +35.7 ps of hold slack at SS and
FF (``make l3-scan-en-slack``).

The scan flops form 8 chains by the rules of ``aoa``, and the shift check passes on all 20,358
(``make l3-scan-shift``). The pins of chain 2 move past accumulator 3 (``u_covar.g_lane[3]``, from
x = 88.700 um), 5 um west of it and 4.2 um west of the centre of their eighth, so its
``scan_out`` is 0.960 um east of ``scan_in``. The other chains keep 1.008 um. Shift runs at
100 MHz with +8,854.8 ps of setup slack at SS and +6.2 ps of hold slack at FF (sign-off run
``l3c``, report in ``build/signoff/aoa_l3``). The row has 32 chains, as for ``aoa``.

.. list-table:: Scan chains of aoa_l3 (scan shift check on the final netlist, pins of the abstract)
   :header-rows: 1

   * - chain
     - ``scan_in``, ``scan_out`` x (um)
     - flops
     - inverters
     - ``scan_out`` against the bit shifted in
   * - 0
     - 17.580, 18.588
     - 2,545
     - 26
     - inverted
   * - 1
     - 52.764, 53.772
     - 2,545
     - 20
     - inverted
   * - 2
     - 83.724, 84.684
     - 2,544
     - 44
     - same
   * - 3
     - 123.084, 124.092
     - 2,545
     - 42
     - inverted
   * - 4
     - 158.268, 159.276
     - 2,545
     - 44
     - inverted
   * - 5
     - 193.404, 194.412
     - 2,545
     - 18
     - inverted
   * - 6
     - 228.588, 229.596
     - 2,544
     - 14
     - same
   * - 7
     - 263.772, 264.780
     - 2,545
     - 2
     - inverted

aoa_l3 timing views
~~~~~~~~~~~~~~~~~~~

The derivative is timed with the constraint files of ``aoa``, so the port budgets, derates,
uncertainties and the 850 MHz clock are those under Timing. Run ``l3c`` signed it off with
+31.2 ps of setup slack at SS and +6.2 ps of hold slack at FF.

``make l3-handoff`` writes the views from the routed block into ``l3/views`` (``aoa_l3.lef``,
``aoa_l3_SS.lib``, ``aoa_l3_TT.lib`` and ``aoa_l3_FF.lib``), where they are committed, and the
whole hand-off set into ``build/handoff_l3``: the same files as for ``aoa`` under the names
``aoa_l3.gds``, ``aoa_l3.lef``, ``aoa_l3_SS.lib``, ``aoa_l3_TT.lib``, ``aoa_l3_FF.lib``,
``aoa_l3.v``, ``aoa_l3_physical.v``, ``aoa_l3.spef``, ``aoa_l3_func.sdc``, ``aoa_l3_shift.sdc`` and
the ``MANIFEST``. The written SDC carries the reference pin
``u_egress.u_results.beats[0][17]$_DFFE_PP_/CLK``. ``make l3-handoff-check`` makes the checks of
``make handoff-check`` on this set: the ports of abstract, models and netlist, the 214 pin pairs,
every port arc within 10 ps of flat timing, and a row of four timed flat and with the views at
every corner. The SS model states a minimum period of 1,151.1 ps and an area of 23,626.5 um2,
close to the area of the cells and macros. The chip takes the footprint of 39,576 um2 from the
abstract.

The figures of the check below are those of ``make l3-handoff-check`` on the 2.1 hand-off (tables
in ``build/handoff_work_l3/check``). Every port arc of the models lies within 0.53 ps of flat
timing at every corner, over 1,792 arcs a corner, which include the four setup and hold arcs of
``scan_en``.

.. list-table:: Worst link slack in the row of four of aoa_l3 (ps), flat / with the views
   :header-rows: 1

   * - corner
     - forwarded setup
     - forwarded hold
     - ready setup
     - ready hold
   * - SS
     - 442.97 / 442.17
     - 149.45 / 149.48
     - 474.91 / 474.56
     - 202.63 / 202.64
   * - TT
     - 644.15 / 643.26
     - 101.07 / 101.09
     - 672.34 / 671.90
     - 129.07 / 129.10
   * - FF
     - 757.60 / 756.89
     - 75.38 / 75.39
     - 785.78 / 785.48
     - 90.75 / 90.76

One link is more than 10 ps pessimistic with the views. At SS the setup slack into
``u_aoa1/w_job_tuser[1]`` is 565.69 ps with the views against 577.73 ps flat, 12.04 ps less. Inside
the block ``w_job_tuser`` is compared with the ``inst_id`` strap, and a tied strap removes paths
in the flat row, while the model keeps the slower path over both strap values. The model gives
565.69 ps into every instance, and the flat row gives 565.85 ps into instances 2 and 3, where
``inst_id[1]`` is 1, and 577.73 ps into instance 1, where it is 0. The pessimistic links on
``w_job_tuser`` that Timing gives for ``aoa`` have the same cause. The views are at most 1.00 ps
optimistic (hold links on ``w_job_tdata[41]`` at TT and FF).

The limits of the kit and the sign-off listed under Not signed off or not checked (the SRAM views
and power, LVS, antenna, static IR at TT only, one RC corner) hold for ``aoa_l3`` as well. These
notes give no ``aoa_l3`` figures yet for the clock report on the routed layout (mean latency,
latest clock pin, spread), the global route by layer, the distances of the port buffers or the
positions of the spare clusters.

Release 1.3
-----------

Release 1.3 is a metal-only change of the supply grid on the 1.2 layout. It adds one VSS strap on
M8 over the north M6 VSS strap, with its stacks through M7 and its V8 arrays under the VSS pins
(Power). Cells, signal wires, pins, pin order, outline, constraints and function are those of
1.2. For the chip it changes:

- the static drop on VSS inside the block, 1.54% against 2.49% in 1.2, which leaves 6.7 mV of the
  limit to the chip's grid in place of 0.1 mV (IR budget); VDD stays at 2.14%;
- M7 and M8 of the abstract, which hold 95 more stack plates at y = 130.653 um and a thirteenth
  M8 strap, both as obstructions; no pin shape changes;
- the timing views, rebuilt from the 1.3 layout (``grid/views``, hand-off in
  ``build/handoff_grid``), because the new strap adds a little capacitance to the signal wires
  under it; 1,344 nets of the extracted netlist change their capacitance.

Release 1.2
-----------

The SR-3 ECO (release 1.2, commit ``ed4f338``) changes no pin, outline, pin shape, grid or
constraint, and its LEF abstract holds the same ports and shapes as 1.1's (pin match on the ECO's
layout). For the chip it changes:

- the eigenvalue field of the path beats, which now follows each path's own eigenvector
  (interface specification, Result stream packets); jobs with one or two paths give the 1.1
  beats;
- the back end of a job, which ends at cycle 26,385 in place of 26,223, so the sequencer's and the
  eigensolver's clock gates run 162 cycles longer a job; the job interval and the result latency
  stay 17,700 and 26,600 cycles;
- the timing views, which come from the ECO's layout (``eco/views``, hand-off in
  ``build/handoff_sr3``), and the power on the workload, 63.95 mW at TT against 63.64 mW (run
  ``full7``), 0.30 mW more, of it 0.11 mW in registers, 0.08 mW in logic, 0.04 mW in the clock
  network and 0.07 mW in the SRAMs; the static drop on VSS rises from 2.48% to 2.49% at the same
  place, (78.4, 129.6) um, and the new cells stand at least 96.5 um from it;
- the scan chains, which hold 61 more flops, all in chains 4 (2,199 flops) and 5 (2,217); the
  other chains keep 2,177 or 2,178, so the longest chain grows from 2,178 to 2,217 flops;
- the clock sinks, 61 more flops on existing leaves of the sequencer's gated subtree, with no
  clock buffer added; insertion delay and skew at SS stay 283.5 ps and 44.5 ps (run ``full7``).

The figures below are still those of 1.1 unless a row names an ECO run.

Placement in the row
--------------------

Instance k (0 to 3, from the west) stands at x = 265.140 k um, all four at the same y and in
R0. A mirrored instance would put its east pins on the west edge, so no other orientation fits.
The die is a whole number of placement sites (4,910 of 0.054 um) and rows (491 of 0.270 um), so
the row keeps one site and row grid. The routing tracks inside each instance start at its own
origin, and 265.140 um is not a whole number of M5 or M9 pitches, so the clock pins and the M9
straps of neighbouring instances are not on one chip-wide track grid.

Stream pins
~~~~~~~~~~~

Each stream pin on the east edge has the offset, layer, size and bit order of the west pin of the
same name. The pins run north to south in the order of the table, job stream first, and
alternate between M4 and M6. Pin n of the 214 (0 for ``w_job_tvalid``) sits on the track of its
layer nearest y = 129.570 - 0.594225 n um, on M4 for even n and on M6 for odd n. M4 tracks are at
0.012 + 0.048 i um and M6 tracks at 0.016 + 0.064 i um. Pins of one layer are at least 1.152 um
apart.

.. list-table:: Stream pins, west edge (x = 0) and east edge (x = 265.140), offsets in um
   :header-rows: 1

   * - pins (west name, east name)
     - bits, north to south
     - layer
     - offset of the first and last pin
   * - ``w_job_tvalid``, ``e_job_tvalid``
     - 1
     - M4
     - 129.564
   * - ``w_job_tready``, ``e_job_tready``
     - 1
     - M6
     - 128.976
   * - ``w_job_tlast``, ``e_job_tlast``
     - 1
     - M4
     - 128.364
   * - ``w_job_tuser``, ``e_job_tuser``
     - 7 down to 0
     - odd bits M6, even bits M4
     - 127.760 to 123.612
   * - ``w_job_tdata``, ``e_job_tdata``
     - 127 down to 0
     - odd bits M6, even bits M4
     - 123.024 to 47.580
   * - ``w_res_tvalid``, ``e_res_tvalid``
     - 1
     - M6
     - 46.992
   * - ``w_res_tready``, ``e_res_tready``
     - 1
     - M4
     - 46.380
   * - ``w_res_tlast``, ``e_res_tlast``
     - 1
     - M6
     - 45.776
   * - ``w_res_tuser``, ``e_res_tuser``
     - 7 down to 0
     - odd bits M4, even bits M6
     - 45.180 to 41.040
   * - ``w_res_tdata``, ``e_res_tdata``
     - 63 down to 0
     - odd bits M4, even bits M6
     - 40.428 to 3.024

An M4 pin is 0.084 um deep and 0.024 um wide, an M6 pin 0.070 um deep and 0.032 um wide. The pins
of two abutted instances touch at the shared edge. The LEF abstract gives every pin, and the pin
match check (``make pin-match``) holds all 214 pairs to equal offset, layer, width and bit order.

Open edges
~~~~~~~~~~

The chip drives the job stream into the west edge of instance 0 and takes the result stream from
the east edge of instance 3. The other two open ports are tied:

.. list-table::
   :header-rows: 1

   * - port
     - tied to
     - because
   * - ``w_res_tvalid``, ``w_res_tlast``, ``w_res_tuser``, ``w_res_tdata`` of instance 0
     - 0
     - no result comes from the west of the row
   * - ``w_res_tready`` of instance 0
     - left open
     -
   * - ``e_job_tready`` of instance 3
     - 1
     - the abort beats after a reset must leave. With it low they stay in the east stage, the west
       ready of instance 3 falls once that stage is full, and the job stream of the row stops.
   * - ``e_job_tvalid``, ``e_job_tlast``, ``e_job_tuser``, ``e_job_tdata`` of instance 3
     - left open
     - every destination (0 to 3) is taken by an instance, so only abort beats leave here

The ties go through the chip's tie cells. The two-instance chain bench ties the last
``e_job_tready`` and ``e_res_tready`` high in the same way.

Straps
~~~~~~

Instance k has ``inst_id`` tied to k, so the straps are 0, 1, 2 and 3 from the west. An instance
takes the job packets whose destination (``tuser[1:0]``) equals its strap, and stamps its strap on
its results and its abort beats. Each value must be used once. Other orders work by the interface
rules, but the row was timed flat with the straps 0 to 3 from the west, and a tied strap removes
paths in the flat row, so only that order has been timed. ``inst_id`` is static while out of reset
and is timed like every other input.

After a reset
~~~~~~~~~~~~~

``rst_n`` is synchronous (see Reset and scan). The ready flops take the ``rst_n`` pin into their
next state, so the west readies of a reset instance fall at the first edge that samples
``rst_n`` low. A beat that the upstream neighbour transfers at that edge is lost with everything
in flight, and the reset instance then drops the rest of a cut packet at its west edge up to the
next beat with the first-beat flag. Beats that the upstream neighbour has not yet transferred
wait in its east stage until the readies rise again.

Toward the downstream neighbour the east valids fall at the first edge that samples ``rst_n``
low and stay low up to the second edge that samples it high. Then each east stream offers one
abort beat: ``tuser`` = 0x1C plus ``inst_id`` (abort kind, first-beat flag), ``tlast`` = 1 and
zero data. An abort closes any packet that the reset cut, and it is always forwarded east. After a
reset of the whole row the east end of instance 3 therefore offers four abort beats on each
stream, its own first and then those of instances 2, 1 and 0 as they pass through. The result
sink of the chip must take and discard them. The two-instance chain bench checks that every
packet leaving the eastern instance is framed when the western one is reset mid-packet.

Power
-----

VDD and VSS are block pins on M9, vertical straps 1.600 um wide over the whole core height
(y = 0.531 to 132.039 um), at a pitch of 21.600 um. The chip grid meets these straps.

.. list-table:: M9 supply pins (x of the strap centre, um, from the instance origin)
   :header-rows: 1

   * - net
     - straps
     - centres
   * - VSS
     - 13
     - 2.540 + 21.600 i, i = 0 to 12 (last at 261.740)
   * - VDD
     - 12
     - 5.740 + 21.600 i, i = 0 to 11 (last at 243.340)

The VSS strap of each pair stands 3.200 um west of its VDD strap, with 1.600 um between them.
Because 265.140 um is not a multiple of 21.600 um, the pattern starts again at each instance
origin. The last VSS strap of one instance and the first of the next are 5.940 um apart.

Under the M9 straps the block carries horizontal M8 straps, 1.600 um wide at a pitch of 21.600 um
from x = 0.540 to 264.600 um. VSS straps are centred at y = 5.797 + 21.600 i um and VDD straps at
11.581 + 21.600 i um (i = 0 to 5), 4.184 um apart edge to edge. Release 1.3 adds a seventh VSS
strap at y = 129.997 um (129.197 to 130.797), so the north edge of the instance has M8 VSS
1.773 um inside it. Every crossing of an M8 and an M9 strap of the same net has a V8 array of
14 x 14 cuts. The M8 straps are internal and appear in the abstract as obstructions.

M7 carries no strap. The M6 to M8 connection is made by one-column via stacks through M7 at a
pitch of 2.720 um along each M8 strap, 97 on each of the 12 straps of 1.2 and 95 on the VSS strap
of 1.3, whose M6 strap ends 5.04 um short of the east edge. Their M7 plates are 0.288 x 0.272 um,
centred at x = 132.570 + 2.720 j um (j = -48 to 48, and -48 to 46 on the strap of 1.3) and at
y = 6.453 + 21.600 i um (VSS), 12.237 + 21.600 i um (VDD) and 130.653 um (VSS, 1.3). All rows of
plates share the same x, so a vertical M7 route of the chip passes between them in the 2.432 um
gaps. With the M7 pitch of 0.064 um a plate and its spacing take six of the 42.5 tracks in each
2.720 um, so about 86% of the vertical M7 tracks cross the block unobstructed. The rest of M7 is
free.

IR budget
~~~~~~~~~

The block's limit is a static drop of 2.5% on each rail, taken with ideal supplies on its own M9
pins, so whatever the chip's grid drops on the way to those pins adds to it. The drop was
computed at TT (0.70 V) with the workload power of 63.95 mW, of which 39.2 mW is in the SRAMs.
Release 1.3 holds each rail to 2.25% inside the block, so that at least a tenth of the limit,
1.75 mV, is left for the chip's grid.

.. list-table:: Static drop of release 1.3 (run ``grid3``), with 1.2 (run ``full7``)
   :header-rows: 1

   * - rail
     - limit
     - drop inside the block, 1.3
     - worst place, 1.3
     - left for the chip within 2.5%
     - 1.2
   * - VDD
     - 17.5 mV
     - 15.0 mV (2.14%)
     - accumulator 1 (``u_covar.g_lane[1].u_lane.u_acc.u_macro``) at (72.5, 14.5) um
     - 2.5 mV (0.36 points)
     - the same
   * - VSS
     - 17.5 mV
     - 10.8 mV (1.54%)
     - Jacobi macro 0 (``u_jacobi.g_macro[0].u_rf.u_macro``) at (103.2, 115.0) um
     - 6.7 mV (0.96 points)
     - 17.4 mV (2.49%) at the clock buffer of accumulator 0, (78.4, 129.6) um

If the chip holds the whole path from its bumps to the cells to 2.5% a rail, its grid may drop no
more than 2.5 mV on VDD and 6.7 mV on VSS between its bumps and the M9 pins of each instance. A
chip budget that allows more has to be set against the block's measured drop, not its limit. The
worst places of both rails are SRAMs, and the SRAM power is an estimate (see Not signed off or not
checked). Most of the drop at an SRAM lies in its own M4 supply bars and the V4 cuts above them
(about 60% on VDD at accumulator 1), which a change above M6 cannot reach.

Clock
-----

``clk`` enters each instance at one M5 pin on the north edge, 0.024 um wide and 0.084 um deep,
centred at x = 132.588 um. In the row the four pins are 265.140 um apart on the north edges. One
clock serves the four instances. The row was timed with one ideal source reaching the four pins at
the same time.

Inside, the pin drives a tree to the ungated ingress, egress and top registers and to four unit
clock gates (the kit's ``ICGx1``), one each for the interpolation, the covariance, the eigensolver
and the sequencer. Their test enable is ``scan_en``, so every gate is open in scan shift. The tree
ends at 17,571 register clock pins, the 17,420 scan flops and the 151 spare flops (see Spare
cells), each spare flop on the clock of its own unit. Each of the ten SRAMs has a clock buffer of
its own, fed from its unit's tree one level above the leaves, so the SRAMs are clocked ahead of the
registers around them. The specification (Clock tree) gives the structure and the targets.

Insertion delay
~~~~~~~~~~~~~~~

The Liberty models carry the clock pin's insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` tables. The table gives them at an ideal rising edge (0 ps slew), beside
the figures of the clock report on the routed layout.

.. list-table:: Insertion delay (ps), run ``full6``
   :header-rows: 1

   * - corner
     - Liberty, min to max
     - mean latency of the registers
     - latest clock pin
     - spread over all clock pins
   * - SS
     - 194.2 to 248.4
     - 246.1
     - 283.5
     - 44.5
   * - TT
     - 147.8 to 186.7
     - 179.8
     - 209.7
     - 32.4
   * - FF
     - 118.3 to 152.1
     - 142.5
     - 168.5
     - 29.0

At every corner the latest clock pin is a register of the interpolation
(``u_interp.mat_rd_data[4]``) and the earliest is an SRAM clock pin. The Liberty figures have not
been compared with the layout (see Not signed off or not checked). The four instances are one
layout, so their trees match. What differs between them is the chip's own tree and on-chip
variation.

Skew between neighbours
~~~~~~~~~~~~~~~~~~~~~~~

Each link between neighbours is a register-to-register path. The forwarded streams run from the
east stage of instance k into the input buffer of k + 1, and the readies run back from the
ready flop of k + 1 into k. Skew moves slack from one check to the other. If the clock reaches
instance k + 1 later than instance k, the forwarded streams lose hold and the readies lose setup,
and the other way round. The flat row with one ideal clock (run ``full6``, 35 ps setup and 8 ps
hold uncertainty and the 5% derates included) gives the worst links:

.. list-table:: Worst link slack in the flat row (ps), run ``full6``
   :header-rows: 1

   * - link
     - setup at SS
     - hold at FF
   * - forwarded streams, k to k + 1
     - 437.6
     - 71.6
   * - readies, k + 1 to k
     - 550.3
     - 98.7

So the clock may reach instance k + 1 up to 71.6 ps later than instance k (forwarded hold) and
up to 98.7 ps earlier (ready hold), less whatever uncertainty the chip adds beyond the block's.
Setup leaves more room in both directions. Both hold figures are the worst of the three corners,
at FF.

Reset and scan
--------------

``rst_n`` is synchronous and active low. A register samples it for the units, and the ready flops
take the pin directly, so ``rst_n`` must meet setup and hold at every instance like a data input. In
the SS Liberty model its setup requirement at the pin is 245.7 ps for an ideal edge and reaches
294.9 ps for the slowest input edge of the table. Counting the rising edges at which ``rst_n`` is
sampled high after a reset, the first holds every ready and valid low for one more cycle, the second
raises ``w_job_tready`` and loads both abort beats, and the third raises ``w_res_tready``. The
third is the first edge that can carry a transfer, the fourth on ``w_res``. A reset keeps the SRAM
contents, so the interpolation matrix is loaded once after power-up. Instances can be reset one at
a time while the others run.

The scan flops form 8 chains. Chain i holds the i-th eighth of the scan flops counted from the west.
Within its eighth a chain takes the flops of one clock subtree (a unit gate or the ungated clock)
after another, so that a shift path leaves its subtree only where the chain moves on to the next,
one to three times a chain. Each chain ends on its flop nearest the ``scan_out`` pin. The
``scan_in`` and ``scan_out`` pins of every chain are on M5 on the south edge, ``scan_out`` 1.008 um
east of ``scan_in``. The pins of chain i stand at the centre of the i-th eighth of the die width
unless a macro on the south edge is in the way. Then they move to the nearer side of that macro,
5 um west of it or 4 um east of it. Only the pins of chain 1 moved, 2.3 um east of the centre of its
eighth, past the south interpolation matrix (31.260 to 47.980 um). No south pin lies under a macro.
Every flop drives the next through its QN output, so each flop inverts. The value at ``scan_out`` is
the value shifted in L cycles earlier (L the chain length), inverted when L plus the number of
inverters on the chain is odd.

.. list-table:: Scan chains (run ``full6``, final netlist)
   :header-rows: 1

   * - chain
     - ``scan_in``, ``scan_out`` x (um)
     - flops
     - inverters
     - ``scan_out`` against the bit shifted in
   * - 0
     - 16.572, 17.580
     - 2,178
     - 14
     - same
   * - 1
     - 51.996, 53.004
     - 2,177
     - 20
     - inverted
   * - 2
     - 82.860, 83.868
     - 2,178
     - 32
     - same
   * - 3
     - 115.980, 116.988
     - 2,177
     - 16
     - inverted
   * - 4
     - 149.148, 150.156
     - 2,178
     - 10
     - same
   * - 5
     - 182.268, 183.276
     - 2,177
     - 48
     - inverted
   * - 6
     - 215.436, 216.444
     - 2,178
     - 4
     - same
   * - 7
     - 248.556, 249.564
     - 2,177
     - 4
     - inverted

The chains hold all 17,420 scan flops. The 151 spare flops are plain flops without a scan input
and stand on no chain. The other south pins are ``inst_id[1]`` and ``inst_id[0]`` at x = 11.436
and 12.444 um, and ``rst_n`` and ``scan_en`` at 130.572 and 131.580 um, all on M5.

``scan_en`` selects the scan input of every flop and opens the four clock gates. It is 0 in the
functional mode and 1 while the chains shift. The shift mode leaves it free, so its paths are
timed like those of the other inputs, and the models carry its setup and hold arcs (release 1.4).
Shift runs at 100 MHz (10 ns). At that period the shift mode of release 1.4 has +8,849.9 ps of
setup slack at SS, and hold is the same as in the functional mode, +6.8 ps at FF (run ``rs1``).
The paths from ``scan_en`` alone have +9,058.0 ps of setup slack at SS and +37.2 ps and +25.8 ps
of hold slack at SS and FF (``make rs-scan-en-slack``). How the chip joins the 32 chains of the row
(daisy-chained or in parallel) is its own choice. The chains of one instance do not depend on its
neighbours.

Timing
------

Every port except ``clk`` leaves 410 ps to the logic outside the block. An input may arrive up to
410 ps after the clock edge, and an output must arrive 410 ps before the next edge. The least delay
outside is 0 ps in both directions. The budgets count from the mean clock arrival at the registers
of the built tree. The period is 1,176.47 ps (850 MHz at SS). Inputs are driven by a ``BUFx4`` and
outputs load 5 fF. Setup uncertainty is 35 ps and hold uncertainty 8 ps.

.. list-table:: Derates
   :header-rows: 1

   * - cells
     - early
     - late
   * - standard cells and nets
     - 0.95
     - 1.05
   * - SRAM macros (typical view only)
     - 0.90
     - 1.10

Inside the block a port path has 1,176.47 - 410 - 35 = 731.5 ps at setup. The worst output has
+551.4 ps of setup slack at SS (``scan_out[1]``), and the worst output hold slack is +37.5 ps at FF
(``scan_out[5]``). Every port is registered at the edge, ready signals included, so no port path
passes through an SRAM.

Every signal port has a buffer of its own between the pin and the logic, and the flow keeps these
buffers out of repair (``dont_touch``). An output pin is driven by its buffer alone. Hold repair
put one to five hold buffers between 194 input pins (192 on the west edge, ``scan_in[1]`` and
``scan_in[2]``) and their port buffers, so an input pin meets buffers only. The registers of the
west and east pins stand in strips at their edges (see the specification, Unit regions). The
floorplan check found every register that drives an east output within 5.0 um of the east edge and
every register that captures a west input within 6.9 um of the west edge. Every port buffer of a
west or east pin stands within 12 um of its edge. The strips are narrow, so some buffers stand
well along the edge from their pins, up to 60 um for the west inputs, 62 um for ``e_job_tready``
and 77 um for the east outputs. The farthest east output buffers are those of the job stream's
``tvalid``, ``tlast`` and ``tuser``, whose pins lie at the north end. The buffers of the scan pins
stand beside their pins (within 1.5 um in x and y), and those of ``inst_id``, ``rst_n`` and
``scan_en`` within 5 um of their pins' x and 14 to 41 um north of them.

The budgets of two neighbours fit together. By its setup slack of +556.2 ps the worst stream output
(``w_job_tready``) arrives 175.3 ps after the mean clock arrival at SS, inside the 410 ps that the
neighbour's input budget allows for it. The four instances have the same tree, so their mean
arrivals agree when the chip delivers the clock without skew. The flat row confirms the links with
the slack given under Clock (run ``full6``).

The Liberty models (SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C) keep the
derates inside their setup and hold checks but give the clock-to-output arcs nominal, so the chip
applies its own cell derate to those arcs. Uncertainty is not in the models. They were written
with ideal input edges, and the chip adds its own drivers. Over the 1,788 port arcs of each corner
the models lie within 1.13 ps of flat extracted timing (run ``full6``). Links between neighbours
timed with the models differ from the flat row by up to 23.5 ps, where the models are pessimistic.
Four setup links at SS are more than 10 ps pessimistic, two on ``w_job_tuser[1]`` (23.3 and
23.5 ps, the worst into the fourth instance) and two on ``w_job_tuser[0]`` (10.7 ps). The models
are never more than 1.95 ps optimistic (a hold link on ``w_job_tdata[23]`` at TT).

The SS model states a minimum period of 1,173.3 ps and an area of 20,844.8 um2. That area is close
to the area of the cells and macros, not the footprint of 35,150 um2, which the chip takes from
the LEF abstract.

Several figures rest on the SRAMs' views. The SRAMs have one typical timing view, which is read at
SS, TT and FF alike with twice the derate. Every path that starts or ends at an SRAM pin is
therefore an estimate, and so are the clock figures that include SRAM clock pins (the spread in the
table above, whose earliest pin is an SRAM), the minimum period check on the accumulators' read
clock, and the SRAM power behind the IR drop. The port arcs and the links do not depend on the SRAM
views.

Routing headroom
----------------

The block routes signals on M2 to M6 only. M7 holds the stack plates described under Power, and
M8 and M9 hold the grid. The table gives the global route of run ``full6`` by layer, summed over
its 465 x 232 gcells, and the routed wire that sign-off measured (613,426 um in all).

.. list-table:: Signal layers at global route, run ``full6``
   :header-rows: 1

   * - layer
     - direction
     - capacity (tracks)
     - used
     - gcells at 90% or more
     - signal demand on the router's resource
     - routed wire (um)
   * - M2
     - horizontal
     - 1,597,740
     - 65.6%
     - 15.3%
     - 18.1%
     - 106,523
   * - M3
     - vertical
     - 1,708,680
     - 57.1%
     - 14.3%
     - 31.0%
     - 183,101
   * - M4
     - horizontal
     - 1,284,844
     - 57.4%
     - 14.7%
     - 31.6%
     - 120,702
   * - M5
     - vertical
     - 1,281,568
     - 48.0%
     - 4.4%
     - 22.9%
     - 113,753
   * - M6
     - horizontal
     - 963,015
     - 61.1%
     - 7.3%
     - 31.7%
     - 89,347
   * - M7 to M9
     -
     -
     -
     -
     - no signal wire
     - 0

The used share counts every track that the router takes out of service together with the signal
wires: the supply rails and straps, the macro obstructions, the M5 strips over the SRAM pin edges
and the 25% that the flow holds back on each layer. Capacity less the router's resource plus its
signal demand gives the used column within 0.7%. The signal demand column sets the wires alone
against what is left after those reductions. A gcell at 90% or more has little room for a later
wire, so an ECO with the spare cells finds most room on M5 (52% of its tracks free, 4.4% of its
gcells at 90% or more) and least on M2, where the cell rails and pins take most tracks.

The tightest spot, at (175.6, 26.3) um, asked for 102% of what detailed routing can fill. No gcell
was over its tracks at global route, and detailed routing finished with 0 violations. The abstract
carries the block's wiring on M1 to M6 as obstructions, so routes of the chip that cross the block
belong on M7 and above. On M7 only the stack plates are obstructed, on M8 the thirteen straps, and on
M9 the supply pins with the 1.6 um between the two straps of each pair, which leaves 16.8 um of
free M9 in every 21.6 um.

Spare cells
-----------

The layout holds 151 clusters of spare cells for a metal-only change, 1,661 cells and 158.5 um2
in all, which is 1.0% of the 15,811 um2 of standard cells at global placement. Every cluster has
the same eleven cells:

.. list-table:: One spare cluster
   :header-rows: 1

   * - kind
     - cell
     - in a cluster
     - in the block
   * - ``tie``
     - ``TIELOx1``
     - 1
     - 151
   * - ``nand1``, ``nand2``
     - ``NAND2x1``
     - 2
     - 302
   * - ``nor1``, ``nor2``
     - ``NOR2x1``
     - 2
     - 302
   * - ``inv1``, ``inv2``
     - ``INVx1``
     - 2
     - 302
   * - ``buf1``, ``buf2``
     - ``BUFx2``
     - 2
     - 302
   * - ``mux``
     - ``AO22x1``
     - 1
     - 151
   * - ``flop``
     - ``DFFHQNx1``
     - 1
     - 151

The kit has no 2:1 multiplexer, so the ``AO22x1`` serves as one once a change wires one of the
cluster's inverters to its second select. Each instance is named ``spare_<unit>_<n>_<kind>``, with
``<unit>`` one of ``ingress``, ``interp``, ``covar``, ``jacobi``, ``seq`` and ``egress`` and ``<n>``
counting from 0 within the unit, for example ``spare_jacobi_53_mux``. The name stands at the top of
the hierarchy. The registers ``spare_data`` and ``spare_valid`` inside the skid buffers and east
stages of the ingress and the egress are logic of the design, not spare cells.

Every input of a cluster is tied low by its own tie cell (net ``spare_<unit>_<n>_low``), and
every output is open. The gates are ``dont_touch`` in the flow, so that repair and buffering leave
them in place. The flops are not, because the tree builder must connect them. A spare flop takes
the clock net of most of its unit's registers, so the tree balances it with them and a change
needs no new clock branch. It has no scan input and stands on no chain. The spare flops are 151
of the 17,571 register clock pins of the clock report.

The clusters are spread over the region of each unit in proportion to its cells. The core is cut
into bins of 10 um, each bin belongs to the unit with most cells in it, and the clusters of a unit
take its bins at equal steps, preferring bins where it holds at least 60% of the cells. The
ingress and the egress own bins at both edges, because the east stage of the job stream and the
header queue belong to the ingress, and the west skid of the result stream to the egress. The
positions below are the centres of the clusters in the final layout. Detailed placement spread
no cluster over more than 4.6 x 1.9 um.

.. list-table:: Spare clusters by unit, run ``full6`` (um)
   :header-rows: 1

   * - unit
     - clusters
     - flop clock
     - x of the centres
     - y of the centres
   * - ingress
     - 7
     - ``clk``, ungated
     - 3.0 to 5.5 (six), 254.1 (one)
     - 45.8 to 131.2
   * - interpolation
     - 12
     - interpolation gate
     - 14.1 to 54.1
     - 5.1 to 75.2
   * - covariance
     - 16
     - covariance gate
     - 53.8 to 94.3
     - 6.2 to 85.3
   * - eigensolver
     - 55
     - eigensolver gate
     - 55.7 to 242.5
     - 54.8 to 131.5
   * - sequencer
     - 55
     - sequencer gate
     - 114.6 to 243.9
     - 5.5 to 95.2
   * - egress
     - 6
     - ``clk``, ungated
     - 254.3 to 254.6 (four), 3.3 to 4.3 (two)
     - 3.2 to 85.0

The floorplan check of the final layout counts the clusters of each unit region and fails on a
region without one, a cluster without every kind, a cluster outside its unit's region, a spare
output that drives a load, an input that is not tied or a spare flop off the clock. It passed on
the layout that run ``full6`` judged, with 7, 12, 16, 55, 55 and 6 clusters in the regions of the
ingress, the interpolation, the covariance, the eigensolver, the sequencer and the egress.

Not signed off or not checked
-----------------------------

Run ``full6`` signed off. The sign-off command passed all 28 of its checks in both modes at SS,
TT and FF (``SIGNOFF PASS``), with lock, frozen, antenna, levels, faults and record not
applicable, and our own checks passed after it. The layout was built in a clean clone of commit
``6116ec1`` with 8 flow threads, and every input that the run recorded matches that commit. The
port buffer check found no port on logic.
These items are outside what the run judged or what our own checks cover:

.. list-table::
   :header-rows: 1

   * - item
     - state
     - reason
   * - SRAM timing
     - estimate
     - the SRAM macros have a typical view only, read at every corner with twice the derate
   * - SRAM power, and so power and IR drop
     - estimate
     - each SRAM's power is the fixed figure of the sign-off limits (3.0, 2.0, 1.2 and 1.2 mW by
       kind), not a model
   * - SRAM layout
     - not checked
     - the SRAMs have no layout, so DRC and the connectivity check take them as their LEF pins
   * - real SRAM pin geometry
     - not checked
     - the M5 strip over pin edges that end close to a supply bar follows the LEF that is read
   * - DRC
     - sampled
     - the deck ran on 76 of the 378 windows, and 30,148 markers in 14 rules that stock blocks
       also break were not judged
   * - LVS
     - connectivity only
     - the kit has no LVS deck, so the metal of the GDS was traced to the cell pins and no
       device was extracted
   * - antenna
     - not checked
     - the kit has no antenna rules
   * - IR drop
     - static, TT only
     - taken with ideal supplies on the M9 pins and the workload's average power, with no dynamic
       drop and no check at SS. The flow's own final report, at SS with its default activity
       (293 mW, 13.37% on VDD and 12.21% on VSS), is not a sign-off figure.
   * - electromigration
     - reported, not judged
     - the largest grid current is 2.82 mA on VDD and 3.47 mA on VSS, and no limit is set
   * - power
     - no glitch power
     - the activity comes from a simulation without cell delays
   * - equivalence
     - partial
     - compared with ``scan_en`` = 0 and without ``scan_out``. Against the RTL,
       1,439 of 53,781 compare points rest on random simulation.
   * - bench coverage and mutants
     - not complete
     - the bench reaches 99.9% of the lines and 98.2% of the branches (2 lines and 13 branches
       missed) and catches 29 of 30 mutants and 19 of 20 control mutants. A covariance mutant
       (``transform_valid``) and a control mutant (the eigensolver's ``busy``) survive.
   * - crossings in shift mode
     - not searched
     - shift mode only shifts the chains
   * - Liberty clock figures
     - not compared
     - the insertion delay, pulse width and minimum period in the models were not compared with
       the layout or the sign-off slack
   * - Liberty port arcs
     - one edge and load
     - compared at ideal input edges, one output load and the rising clock edge only
   * - skew between instances
     - not timed
     - the row was timed with one ideal clock at the four pins
   * - four abutted instances in simulation
     - not run
     - the chain bench runs two instances of the RTL and covers reset and forwarding, not
       back-pressure or gaps between instances
   * - scan
     - shift only
     - the shift check runs without delays and checks order and inversion, not capture. There is
       no ATPG or fault coverage.
   * - three rotation lanes
     - not built
     - two lanes meet the job interval
   * - spare cells
     - not used
     - no change has been made with them. With their inputs tied and their outputs open they are
       in no timed path. Only the clock pins of the spare flops count, in the clock figures.
   * - hand-off GDS and physical netlist
     - not compared
     - ``make handoff-check`` compares neither with the other nor with the abstract
   * - hand-off constraints
     - read back at SS only
     - the reference pin of the port delays belongs to this layout
   * - parasitics
     - one RC corner
     - the kit's extraction rules hold one model, so SS, TT and FF are timed on one SPEF

Hand-off files
--------------

``make handoff`` writes the set below into ``build/handoff/`` from the final routed database of
the scripted ECO, the database that sign-off judges, and the views made on it. The ``MANIFEST``
gives the SHA-256, size and name of each file, the commit, and any path of the tree that differed
from that commit, so the set belongs to one run and one commit. The set of run ``full6`` names
commit ``6116ec1`` with a clean tree.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``aoa.gds``
     - the final layout after the ECO, with the SRAM cells empty, as the kit has no layout for them
     - a copy of the ECO's GDS
   * - ``aoa.lef``
     - the abstract: 265.14 x 132.57 um, class BLOCK, every pin, the M9 supply pins and the
       obstructions
     - the views flow, in its SS session
   * - ``aoa_SS.lib``, ``aoa_TT.lib``, ``aoa_FF.lib``
     - the port timing and the clock pin figures described under Timing and Clock
     - the views flow, one session a corner with only that corner's libraries
   * - ``aoa.v``
     - the netlist without physical cells: the 112,270 logic, clock, repair, tie and spare cells
       and the 10 SRAMs, for timing and equivalence
     - the routed database, written without the 123,597 tap, fill and decap cells
   * - ``aoa_physical.v``
     - the same with 63,234 decap, 55,580 filler and 4,783 tap cells, 235,877 instances in all,
       each with its supply pins, for LVS and power
     - the routed database, written whole
   * - ``aoa.spef``
     - the parasitics of the routed design, one RC corner
     - a copy of the flow's extraction after the ECO
   * - ``aoa_func.sdc``, ``aoa_shift.sdc``
     - the functional mode (850 MHz, ``scan_en`` = 0) and scan shift (100 MHz, ``scan_en`` free
       from release 1.4 on, held at 1 before),
       with the port budgets, derates and uncertainty above
     - each mode read on the routed database with its tree built and written out
   * - ``MANIFEST``
     - the list above with the SHA-256 and size of each file, and the commit
     - ``make handoff``, on every call

The first line of each view is a note that ``make handoff`` generated it, and no view carries a
date or a commit. No RC corner with minimum or maximum wire is delivered (see Not signed off or
not checked).

The mode constraints count port delays from the mean clock arrival. The written SDC carries that
reference as a ``-reference_pin`` on the clock pin of a register near the mean arrival
(``u_seq.left[10][34]$_DFFE_PP_/CLK`` in run ``full6``), so that the chip can read it without
the sign-off installation. Another layout names another register. The written files
name no library. The session's list of library files is taken out of the header, and so is the
library of each ``set_driving_cell``, so the driver comes from whichever corner the chip has
loaded.

``make handoff-check`` reads ``build/handoff/`` alone and runs whole on every call. It checks:

* the SHA-256 and size of every file against the ``MANIFEST``,
* the text of both SDC files, refusing a sourced script, a path, a file name or a substituted
  variable,
* each SDC read into ``aoa.v`` with ``aoa.spef`` at SS in OpenROAD, where any warning fails,
* the 214 west and 214 east pins of the abstract, matched in offset, layer, width and bit order,
* the three Liberty models against flat timing of ``aoa.v`` with ``aoa.spef``, every port arc
  within 10 ps, and the links of a row of four built from the same two files, timed flat and with
  the models.

``make handoff-check-fails`` shows every check refusing a bad input: a moved east pin, a setup arc
20 ps late, a file changed after the manifest, a sourced script and a port that the block lacks.
