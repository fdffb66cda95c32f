Design review
=============

The plan was reviewed against the requirements before design work started, by reviewers who had
no part in it. Each finding below has the case that failed, its severity, the fix that the
specification now carries, and the test or run that covers it. A second review of the plan
added the findings R2-1 to R2-3. Bench runs are named by their ``+test`` value; unit benches live
under ``tb/unit/``; the model's checks are in ``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 28 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Late-sweep pivot with a_pp = 6,000,000, a_qq = 2,000,000, a_pq = 3: vectoring
       (a_qq - a_pp + r, 2 a_pq) cancels and gives 80 to 100 degrees for a true 90, so a
       noise-free single path ended with half its eigenvalue.
     - high
     - Inner rotation: vector (\|d\| + r, sgn(d) 2 a_pq), new diagonal (a_pp + a_qq -/+ sgn(d) r)/2,
       identity when a_pq = 0.
     - model checks of the DR-1 pivots (a_pq = 0 with a_pp > a_qq, a_pp = a_qq, unsorted diagonal,
       rank one); bench run ``levels`` (noise-free single path, bit-exact)
   * - DR-2
     - One bank of direction words a lane: the next round's angles are ready while about 140 V
       rotations of the current round are still to issue, so the lanes drain every round and a
       job takes 18,632 cycles.
     - high
     - Two banks a lane and a round-parity bit on every 2-vector.
     - every bench run with a job (bit-exact results); ``workload`` prints
       ``job_interval_cycles``; jacobi unit bench checks the round length
   * - DR-3
     - A configuration read accepted just before a result header put two beats ahead of it and
       moved the header by two cycles.
     - high
     - Header departure cycle reserved at admission; a response starts only if it ends before
       the next reserved cycle.
     - bench run ``config`` (reads issued in the cycles before each header, latency printed)
   * - DR-4
     - An upstream packet starting the cycle after a tlast slipped in behind a 6-beat local result
       (8 cycles against 3); a foreign job beat behind a held write or held last beat waited
       thousands of cycles inside the macro.
     - high
     - Ready flops take their next state from the pins, so the ready falls at the edge that
       accepts the beat that causes the hold.
     - bench runs ``merge`` and ``config`` (``passthrough_latency_cycles`` printed)
   * - DR-5
     - Without the halving, a broadside path at -3 dBFS gave diagonal sums of 8.25e11 and the
       40-bit sum wrapped negative.
     - high
     - Transform outputs halved (and halved again, R2-2), rounded 1/sqrt(2) multiply, narrowing to
       16 bits, saturating accumulators.
     - bench run ``levels`` (full scale, -3 dBFS broadside, zero, bit-exact); front-end unit
       bench
   * - DR-6
     - Ready high through the first cycle of reset accepted a beat that the next edge cleared; an
       instance reset while forwarding left the next one with a cut packet.
     - high
     - ``rst_n`` pin in the ready flops' next state, first-beat flag and abort kind in ``tuser``,
       one abort beat east after reset, receivers close open packets.
     - bench run ``reset`` (reset mid job, mid configuration and mid forwarded result, access in
       the first cycle after reset)
   * - DR-7
     - FIFO room tested at admission but the result written 26,000 cycles later: with
       ``e_res_tready`` low the third result found the FIFO full and was lost.
     - high
     - One credit count in beats, charged at admission, returned as beats leave.
     - bench run ``backpressure`` (east held low for over two job intervals)
   * - DR-8
     - Back-end region of 6,978 um2 for about 25,000 cells (72% before scan).
     - medium
     - Macro columns spaced for each unit's share of the cells. The flow sets no fences, so the
       regions are where placement puts each unit's cells (the placement picture in the README).
     - floorplan script and the placement record in ``runs/``
   * - DR-9
     - At 3 lanes each 128x64 macro takes 117 accesses a round, so rounds are 117 cycles or more,
       not 102.
     - medium
     - Port-bound rounds stated at both lane counts.
     - eigensolver design notes; jacobi unit bench round length
   * - DR-10
     - The front end is 512 + 16 x 516 cycles, not 8,400, because one covariance lane holds 43
       entries; a 16x16 MAC needs two stages.
     - low
     - 516-cycle snapshot period, two-stage multipliers.
     - front-end unit bench (front-end length)
   * - R2-1
     - Block floating point scaled by the largest entry saturates a single strong path, whose
       eigenvalue is 4.5 times that entry.
     - high
     - Job exponent chosen from the trace, which bounds every entry before and after rotation.
     - model check (single strong path, no saturation); bench run ``levels``
   * - R2-2
     - Identity matrix, amplitude 30,000, 30 degree step: the halved four-term sum 51,962 clipped
       to 32,767 and the angle read 42.5 degrees.
     - high
     - All 18 transform outputs scaled by a further 1/2.
     - model check of the headroom case; bench run ``headroom``
   * - R2-3
     - A response at the head of a shared result FIFO one cycle before a reserved header cycle
       either hangs the stream or delays the header.
     - high
     - Separate response and result queues; a due result goes first.
     - bench run ``config`` (responses issued just before each header)

Review of the subspace sequencer
--------------------------------

The subspace sequencer, with its own float pipeline and two Gram lanes, replaced the planned
sequencer on the rotation lanes, so it was reviewed in the same way, from the requirements and
the sequencer and eigensolver design notes alone. The reviewer worked path counts 1 to 4, equal
and nearly equal eigenvalues, a singular ``U^T U``, a reset in the middle of the program, the
angle unit shared with the next job, jobs at the shortest interval and the float format's range
and rounding, and reported five faults. Each was then tried on the model and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 28 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - The next job's load could take the diagonal registers, the V macros and the angle unit
       while the sequencer still reads them (first load beat one cycle after ``done``).
     - none
     - Not a fault of the block: admissions are ``JOB_INTERVAL`` apart, so the next load starts
       255 cycles after the sequencer ends. The eigensolver design notes now state the rule.
     - RTL assertion (no load beat while the sequencer is busy) in every bench run, ``config``
       with two jobs at the shortest interval
   * - SR-2
     - The eigensolver's clock gate enable, as the notes gave it, has no reset term, so a reset
       while the unit is idle would not reach its control flops.
     - none
     - Not a fault of the RTL, whose enable holds the reset; the eigensolver design notes now
       give the whole enable.
     - reset X check (four-state run from unknown values); gated clock bench run ``reset``
   * - SR-3
     - Two paths well apart, (20, 10) at amplitude 8,000 and (-30, -15) at 2,000: beat 0 carried
       the weak path's angles with the largest eigenvalue, so every path had another path's
       eigenvalue.
     - high
     - Release 1.0: a path beat carries the eigenvalue of the eigenvector that entered its slot,
       which with three or four paths the sweeps can still reorder (the specification's four-path
       job). Release 1.2 (ECO): each slot's eigenvector of Psi from back substitution, and a
       one-to-one assignment of eigenvectors to path slots, largest share first.
     - model checks of the pairing with two and three paths; the seeded set of
       ``eco/test_assignment.py`` (240 jobs, no wrong beat outside the ambiguous ones, fails on
       the 1.1 model); sequencer unit bench on the patched copy; bench run ``paths`` and every
       bench run with a job on the patched copy (bit-exact beats)
   * - SR-4
     - Two paths on one line of the pencil ``Y_y + 0.61 Y_x``, (0, 20.41) and (30, 0) at equal
       amplitude without noise, come out at (23.14, 6.53) and (10.94, 14.96).
     - medium
     - None in this release: a complex pencil is a new program and schedule. The specification
       states the limit and the case.
     - the case in the specification (model run); not in a check
   * - SR-5
     - A QR step whose first ``rho`` is exactly zero (shift exactly zero on a dummy row, as a
       broadside path could give) zeroes the window and freezes Q.
     - low
     - Not reproduced from channel data: a broadside path beside one or two others gives every
       angle within 0.05 degrees. An identity step for ``rho = 0`` is not built.
     - model checks of a broadside path beside one and two paths


Review of the 1.1 floorplan
---------------------------

The floorplan of release 1.1 moves the back end into data-flow order and the port registers to
their edges. It was reviewed in the same way before the first floorplan was judged, and the review
found four faults in the plan.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 28 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - FR-1
     - The west ready flops, with their hold and read-answered flops, take ``e_job_tready`` and
       ``e_res_tready``, so a rule that puts a register beside every port it touches puts them at
       both edges.
     - medium
     - They drive the west ready outputs, so they are west-edge registers. The two east readies
       cross the die by design, with their slack against the 731.5 ps port budget in the
       specification (Port paths across the die).
     - floorplan check (drivers within 10 um of their edge, crossing list); ``make port-paths``
       and the slack check of run ``full6``
   * - FR-2
     - Moving the egress east alone makes each of about 206 links between the ingress and the
       egress cross the die, about 37,000 um of wire.
     - medium
     - The header queue stands with the egress that reads it. The configuration and response
       registers stay where their inputs meet, since their outputs are the narrowest cut. The
       specification gives the wire of each group of links.
     - floorplan check (band overrides); placed wire of floorplans A to D and of run ``full6``
       (Floorplans for release 1.1)
   * - FR-3
     - Bands sized from the core at uniform density overfill the front end, where nine macros and
       their keep-outs stand: about 72% in an ingress band of 22.5 um before buffers, against a
       placement density of 0.62.
     - high
     - Bands come from placeable area at the floorplan, with the front end and the back end each at
       its own density (0.471 and 0.571).
     - the band lines of the floorplan log; the floorplan check's bands on run ``full6``
   * - FR-4
     - With the macros moved, a south pin pushed past a macro can land on a track that another
       port already holds, and the pin script would place both.
     - medium
     - The pin script stops on two ports that share a track, and every channel where a south pin
       must land between macros is at least 10 um wide.
     - ``make check-pin-cases`` (case ``pins_shared_track``); pin checks of the floorplan check


Review of the 1.2 ECO
---------------------

Release 1.2 fixes SR-3 by an ECO on the signed-off 1.1 layout. The review of the change found six
faults in its plan.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 28 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ER-1
     - The Schur vectors measure a path's alignment for the first slot only, since only the first
       is an eigenvector of Psi: assignment on them gave the 8,000 path of the four-path job at
       (5, 11, 5000), (19, 20, 3000), (-35, 9, 8000), (-36, -4, 3000), noise 20, seed 844266863,
       the smallest eigenvalue, worse than 1.1.
     - high
     - Each slot's eigenvector ``x_s = Q z_s`` from back substitution on the triangular form.
     - model check of that job in ``eco/test_assignment.py``; bench run ``paths`` on the patched
       copy
   * - ER-2
     - A path's own eigenvector is not one to one: paths at (20, 10) and (27, 12) both line up
       best with the largest eigenvector, so taking each slot's best share gives two beats the
       same eigenvalue.
     - high
     - Four greedy passes, largest share first over the slots not yet assigned, with ties to the
       first entry and zero slots left out.
     - unit bench of ``aoa_seq_assign`` (every permutation, ties, zero keys, one to four paths)
       and ``make assign-bench-fails``; pick checks of the model test
   * - ER-3
     - The changed program rewrites most of the ROM: its cone grows from 4,766 to 5,413 cells and
       shares few gates with 1.1's, so patching it gate by gate would touch nearly every one.
     - medium
     - The ROM is replaced as one block in its own place, with the assignment block and the beat
       select beside it; the frozen check lists exactly the removed cells.
     - frozen and equivalence checks of ``signoff/aoa_sr3.toml``; ``make sr3-rom-check``
   * - ER-4
     - The bench's expected results come from the 1.1 model: on the patched RTL the committed
       cases fail the workload on the eigenvalue field of five beats, so the bench would judge
       1.2 by 1.1's answers.
     - high
     - The patched case generator writes every run's cases from the patched model into
       ``build/sr3/cases``, which the patched bench reads; ``tests/cases`` stays 1.1's.
     - ``make sr3-cases sr3-function`` in CI; the 1.2 cases fail on the 1.1 RTL (runs ``paths``
       and ``workload``)
   * - ER-5
     - The hand-off and the own checks read the 1.1 ECO's results folder by name, so a 1.2
       hand-off would have shipped the 1.1 layout and checked it twice.
     - high
     - The final layout is a setting (``FINAL_RESULTS``); the sr3 targets judge the ECO's layout
       into folders of their own and hold its views in ``eco/views``.
     - ``make sr3-own-checks sr3-handoff-check`` and the rebuilt check of
       ``signoff/aoa_sr3.toml``
   * - ER-6
     - A frozen table that keeps the netlist or the clock tree fails on every new flop, one that
       starts from a committed DEF can pass a layout that make no longer rebuilds, and new flops
       left off the chains and the gated tree would pass the frozen check while breaking scan and
       the clock gate's idle bound.
     - medium
     - The frozen table starts from the 1.1 final DEF as make rebuilds it and keeps ports, pins,
       pin order, outline and placement, with exactly the removed cells excepted. New flops are
       scan flops stitched into the nearest chain of their clock subtree and clocked from a leaf
       of the sequencer's gated subtree.
     - frozen check of ``signoff/aoa_sr3.toml``; ``make sr3-own-checks`` (scan shift through every
       chain, clock report); gated clock bench on the patched copy

Review of the 1.3 grid ECO
--------------------------

Release 1.3 adds supply metal to the 1.2 layout to bring each rail's static drop to 2.25%. The
review of the change found five faults in its plan.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 28 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - GR-1
     - The only change that reaches the target puts new V6 cuts on the M6 straps, and the frozen
       check files a via under every layer it joins, so a keep list of the untouched layers that
       names M6 fails on the fix itself.
     - high
     - The frozen table keeps M1 to M5 and V1 to V5, the layers under the M6 straps that the new
       stacks land on, besides base layers, netlist, clock tree, ports, pins, pin order and outline.
     - frozen check of ``signoff/aoa_grid.toml`` (runs ``grid1``, ``grid3``)
   * - GR-2
     - A goal of no rerouted nets fails on the supply net, since the frozen check counts every net
       whose wires changed, VSS included.
     - medium
     - The goal on ``nets_rerouted`` is 1, the supply net that the change touches, so any signal
       net changed anywhere fails it.
     - goals of ``signoff/aoa_grid.toml``, 1 net rerouted (run ``grid3``)
   * - GR-3
     - Three sign-off runs side by side do not fit in memory: the command needs about 9 GB a core at
       this size, and the machine has 48 GB.
     - medium
     - ``make signoff`` runs the configurations of 1.1, 1.2 and 1.3 one after another at four
       cores, and ``make grid-signoff`` runs 1.3 alone for its release.
     - ``Makefile``, targets ``signoff`` and ``grid-signoff``
   * - GR-4
     - The 2.25% target stood in the plan but not in a configuration, so the sign-off would have
       passed any drop up to the 2.5% limit.
     - high
     - ``signoff/aoa_grid.toml`` has a goal ``ir_drop_pct`` at most 2.25 on the worse rail,
       written before the first ECO run.
     - goals of ``signoff/aoa_grid.toml``, 2.14% (run ``grid3``)
   * - GR-5
     - A picture of the whole routed die at 1,600 pixels has 0.17 um pixels, wider than a signal
       wire, so it shows no wire and cannot show what the change did.
     - low
     - The grid layers and the drop maps are drawn over the whole die, and the routed layout as a
       20 x 10 um window around the old worst VSS place at 1,600 pixels.
     - ``make grid-pictures``; pictures in ``runs/`` (record of run ``grid3``)

Review of the aoa_l3 plan
-------------------------

The derivative ``aoa_l3`` is the block at three rotation lanes with its own outline, for a job
about every 13,000 cycles. The review of its plan found five faults and two lower ones before the
work began.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 28 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L3-1
     - The SR-3 bench patch points the bench at the SR-3 cases, which the model wrote for two
       lanes. Every run ends with an ID read, which the derivative answers with three lanes
       (0x1301 against 0x1201 for instance 1), and a results counter read in mid-traffic follows
       the new timing, so every run fails. The plan also claimed every configuration read bit for
       bit.
     - high
     - Result beats are bit for bit those of 1.3. Configuration reads differ in the ID's lane
       field and in counters read in mid-traffic. The SR-3 case generator writes the derivative's
       cases for three lanes into ``build/l3/cases``, and the derivative's bench patch changes the
       case folder line besides the specification constants.
     - ``make l3-cases l3-function``; ``make l3-bench-diff l3-bench-diff-fails``; ``make
       l3-compare``
   * - L3-2
     - At a job every 12,900 cycles the SRAMs and the gated logic do a job's work 37% more often.
       1.3's worst VDD place (2.14%) is 61% in accumulator 1's own M4 bars and V4 cuts, so a hand
       estimate puts it at 2.4 to 2.6%, over the 2.25% goal. M8 straps over the whole height fix
       only the VSS cause of 1.2.
     - high
     - The derivative's grid has VDD and VSS straps on M8 over the whole height and more VDD metal
       over the south SRAM bars, judged by the drop analysis on the first placement with the
       derivative's own workload power, before RTL freeze. ``signoff/aoa_l3.toml`` holds
       ``ir_drop_pct`` to 2.25 as a goal.
     - ``make l3-drop``; ir check of ``signoff/aoa_l3.toml``
   * - L3-3
     - The gated-clock bench was left out of the derivative, and its SR-3 part table starts the
       sequencer at cycle 24,626 and expects 15,606 eigensolver edges a job. At three lanes
       ``done`` comes near 21,300 and the eigensolver gets about 14,200 edges, so its reset, merge
       and config runs fail. The rule that the parts of one unit never overlap is false once the
       eigensolver's part is longer than the interval.
     - medium
     - The derivative's bench patch sets the gated-clock bench's part table and edges a job from
       the three-lane latency table. That bench runs in the derivative's configuration, and its
       failing case is shown once on the derivative's copy. The part rule is rewritten in the
       derivative's specification.
     - ``[[extra_bench]]`` of ``signoff/aoa_l3.toml``; ``make l3-gate-bench l3-gate-bench-fails``
   * - L3-4
     - The plan bounded the interval by 102 rounds, the load and 363 cycles of V reads, which gives
       12,981 at a 122-cycle round. With the round-0 angles, the drain before ``done`` and the reads
       ending at cycle 383 it is 13,065, over the locked 13,000.
     - medium
     - The bound is about 621 + 102 x round with the load after the V reads, or about
       407 + 102 x round with the reads under the load, since the load writes only A and round 0
       takes V from the table. The table aims at 121 cycles, or 123 with the reads under the load.
     - the derivative's specification (Job interval); bench figure ``job_interval_cycles``
       against the goal of ``signoff/aoa_l3.limits.toml``
   * - L3-5
     - The plan forbade every stall that depends on the phase of two jobs. That leaves an
       eigensolver that gives way inside its angle loop, or a second angle unit of about 9,400
       cells that is in neither the size, the outline nor the power. The egress starts a result
       only at its reserved header cycle, and 1.3 queues the fourth beat 215 cycles before it.
     - medium
     - A sequencer request may wait for a slot of the angle unit when the wait is bounded,
       asserted and absorbed before the reserved header cycle, so the result latency stays the
       same for every job.
     - the wait-bound assertions of the derivative's sequencer; the bench's latency check;
       ``make l3-compare``; the stalls run of ``make l3-mutants``
   * - L3-6
     - CI that runs only the derivative's bench would let its synthesis, placement, equivalence
       and constraints break unseen.
     - low
     - CI runs the derivative's lock, design and bench checks, its synthesis and flow through
       global placement with the equivalence proof, its early sign-off and its floorplan and scan
       check, beside those of ``aoa``.
     - ``make ci``
   * - L3-7
     - The 1.3 layout repeats byte for byte only at the thread counts it was built with (flow 8,
       views 4), so a rebuild at other counts cannot show that the derivative left it unchanged.
     - low
     - The rebuild that compares the 1.3 DEF and netlist runs at those counts.
     - record of the derivative's first full pass

Review of the derivative's first layout
---------------------------------------

The review of the first signed-off layout of ``aoa_l3`` (run ``l3b``) found four more items
before release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 28 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L3-8
     - The die script took the row count from each synthesis's cell area, so a netlist change
       after the freeze would move the outline, the pins and the grid.
     - medium
     - ``l3/flow/die.tcl`` states 521 rows, the floorplan check holds every layout to 281.340 x
       140.670 um, and the limits hold ``die_area_um2``.
     - rebuild equal to ``l3b`` byte for byte (working build at ``6e488a1`` and run ``rel5``);
       goals of run ``rel5``
   * - L3-9
     - The no-stall-before-the-reads and no-beat-during-a-stall assertions had never been seen
       to fail.
     - medium
     - Two broken sequencer programs, each of which must fire its assertion first.
     - ``make l3-mutants`` (29 cases)
   * - L3-10
     - The overlap note's sweep figures came from an uncommitted copy of the case generator.
     - low
     - The sweeps are a make target outside CI on the committed generator; the two-lane figures
       are marked as not repeated.
     - ``make l3-overlap-sweep``; overlap note
   * - L3-11
     - The derivative's config, die and grid scripts repeat about 20 lines each of ``flow/``.
     - low
     - Kept as copies, since a merge touches stamped inputs of the 1.3 layout; the reason stands
       in the floorplan note.
     - floorplan note, Outline

Review of releases 1.3 and 2.0 after release
--------------------------------------------

Three faults were found in the signed-off releases 1.3 and 2.0. They are fixed in release 1.4,
by a functional ECO on the 1.3 layout, and in release 2.1, by a new layout run of ``aoa_l3``.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 28 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RS-1
     - A reset whose first low edge falls 99 to 108 cycles into a 153-cycle eigensolver round (24
       to 32 into a 117-cycle round of ``aoa_l3``) stops simulation on the eigensolver's assertion
       "second pass of slot N without its first-pass magnitude". ``sel_valid_q`` and
       ``cmp_valid_q`` had no reset, so a step in flight left the compare stage after the release,
       started the angle unit and wrote the diagonal.
     - high
     - Both flags are cleared by the reset. Every other flop without a reset in both blocks was
       examined, and none carries work across a reset.
     - bench run ``reset_round``, which fails on the RTL of 1.3 and 2.0 (``make
       rs-reset-round-fails l3-reset-round-fails``)
   * - RS-2
     - Both sign-off modes held ``scan_en`` by case analysis, so its paths to the scan
       multiplexers and the clock gates' test enables were timed in no sign-off mode, and every
       model lacked arcs for it.
     - high
     - The shift mode leaves ``scan_en`` free (``constraints/aoa_scan.sdc``) and the models are
       written without the case analysis (``constraints/aoa_models.sdc``).
     - slack check of the shift mode; ``make rs-scan-en-slack l3-scan-en-slack``
   * - RS-3
     - The view comparison checked only arcs that exist, so models without any arc for an input
       passed.
     - medium
     - Every input must have setup and hold arcs, and every output both clock-to-output arcs, at
       both edges.
     - ``make view-arcs view-arcs-fails``; the missing-arc copies of ``make compare-views-fails``
       and ``make handoff-check-fails``
