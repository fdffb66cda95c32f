Rainfall-AOA verification
=========================

The top-level testbench ``aoa_tb`` (``tb/aoa_tb.sv``) places one ``aoa`` with its default
parameters as ``dut`` and acts as both neighbours of the instance: it drives the west streams as
the upstream instance would and takes the east streams as the downstream one. It was written from
the interface and the specification alone. Every local result and configuration response is
compared bit for bit with the output of the reference model, and every forwarded beat with the
beat that entered at the west edge.

A run is chosen with ``+test=NAME`` and takes ``+seed=N`` (default 1) for its gaps, back-pressure
and reset lengths, and ``+period_ns=P`` (default 1.17647) for the clock. Its last line is
``BENCH PASS`` or ``BENCH FAIL``, and every error line gives the time, the cycle and what differed.
``+verbose`` adds a line for every admission and every result header with its latency.

Testbench
---------

The bench reads three files from ``tests/cases/NAME/``: a program, the expected results and the
expected responses. The program is a list of job-stream beats, result-stream beats and a few
control steps, and ``tests/gen_cases.py`` writes it together with the expected outputs by feeding
the same beats through the model's ``Instance`` class. The generator documents the formats. Cycle
timing belongs to the bench: gaps between beats, the ``e_*_tready`` patterns, the length of each
reset and the edge at which it starts.

Inputs change at the falling edge of ``clk`` and the monitors sample at the rising edge, so every
transfer is stamped with the edge that takes it.

* The west drivers obey AXI4-Stream (a beat is held until it transfers). In random mode a beat
  follows the previous transfer after a gap of 1 to 8 cycles with probability 1/4, and a beat
  marked tight is offered at once.
* ``e_*_tready`` is always high, random (runs of 1 to 13 cycles, high two times in three), or held
  low for a stall and then high. A stall lasts 40,000 cycles unless the program gives its length.
* A reset step waits until a chosen beat is offered with ``w_*_tready`` high and pulls ``rst_n``
  low before that edge, so the edge that first samples the reset also takes the beat. The reset
  lasts 2 to 9 edges. The following beats are queued during the reset, so both streams offer a
  beat in the first cycle after it.
* A drain step waits until the drivers are idle and every expected output has arrived.
* A wait step holds one stream until a given offset from the reserved header cycle of an admitted
  job (admission + ``RESULT_LATENCY``).

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - forwarded beats
     - every job-stream beat for another instance, every abort and every upstream result-stream
       beat leaves east unchanged and in order; after a reset, beats in flight are dropped and the
       west side is expected to drop beats up to the next first beat
   * - cut forwarded packets
     - when a first beat other than an abort arrives while a forwarded packet is open at the west
       edge, an abort beat (zero data, any instance field) leaves east ahead of it, also when the
       new packet is local
   * - local outputs
     - result and response packets on ``e_res`` (source ``inst_id``) match the model beat for
       beat, each kind in order, with none missing at the end of the run
   * - result latency
     - every header leaves no earlier than its reserved cycle; where ``e_res_tready`` was high in
       that cycle and the three before it, and no upstream packet was between west acceptance and
       east departure in that window, it leaves exactly ``RESULT_LATENCY`` (26,600) cycles after
       its job's last beat was accepted
   * - merge order
     - no upstream packet whose first beat was accepted after the reserved cycle leaves ahead of
       the result header
   * - pass-through latency
     - a forwarded beat leaves exactly 2 cycles after acceptance when ``e_*_tready`` was high from
       4 cycles before acceptance to departure and the previous forwarded beat had left
   * - valid ahead of ready on ``e_job``
     - a forwarded beat is offered (``e_job_tvalid`` high) from 2 cycles after acceptance when every
       earlier beat had left by the cycle after acceptance, whatever ``e_job_tready`` does
   * - admission
     - consecutive admissions since the last reset are at least ``JOB_INTERVAL`` (17,700) cycles
       apart; where the last beat was waiting and ``e_res_tready`` stayed high, at most 18,000
   * - stream rules on ``e_job`` and ``e_res``
     - a valid beat is held unchanged until it transfers, every packet starts with the first-beat
       flag and keeps its instance and kind, no first beat falls inside an open packet except an
       abort, an abort carries ``tlast``, and ``tuser[7:5]`` is 0
   * - reset
     - ``w_*_tready`` and ``e_*_tvalid`` are low after every edge that samples ``rst_n`` low and in
       the first cycle after the reset, none of them is unknown once the first reset has been
       sampled, and the first beat on each east stream after a reset is an abort with zero data
   * - watchdog
     - a run fails after 300,000 cycles, and a drain step fails after 120,000 cycles without its
       outputs

Figures
-------

Each run prints ``FIGURE passthrough_latency_cycles``, the largest measured pass-through latency,
and fails if it measured none. A run with at least one unobstructed result header prints
``FIGURE result_latency_cycles`` (the largest latency of those headers) and
``FIGURE result_latency_spread_cycles`` (largest minus smallest). A run in which the job stream
waited on admission prints ``FIGURE job_interval_cycles``, the largest such interval. The
workload run gives the interval and the activity for power. The ten runs take about 596,000
cycles, about 8 seconds in Verilator on the RTL.

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - ``inst_id``
     - content
     - cycles
   * - ``+test=workload``
     - 1
     - four jobs with 1 to 4 paths back to back through a coupled matrix, foreign packets on the
       job stream between them, upstream results only in windows that hold no reserved cycle,
       counters read at the end
     - 81,100
   * - ``+test=passthrough +seed=1``, ``+seed=2``
     - 2
     - random gaps on both streams and random back-pressure on both east streams; foreign jobs and
       configuration packets, aborts, upstream results and responses, upstream packets cut by an
       abort or by the next first beat, foreign jobs cut by a foreign or a local first beat, local
       reads of registers, unused addresses and written matrix words, writes to read-only and
       unused addresses
     - 2,000
   * - ``+test=config``
     - 3
     - every register, unused addresses, writes to read-only addresses, the matrix written and read
       back; matrix reads during interpolation; a matrix write held behind the job in
       interpolation with a foreign beat right behind it; a foreign beat right behind a held last
       beat; 28 reads back to back from 40 and 31 cycles before each reserved header cycle
     - 46,500
   * - ``+test=merge``
     - 2
     - an upstream result that stalls from 40 cycles before the reserved cycle to 1 cycle after it,
       with the next upstream packets right behind its ``tlast`` and a read accepted 2 cycles
       before the reserved cycle; later a response that becomes ready during an upstream packet
       with the next packet right behind it
     - 30,500
   * - ``+test=reset``
     - 0
     - resets at a forwarded result beat, at a matrix write (the word keeps its old value while a
       word written before stays), at a read (no response), in a local job at beat 60, and in a forwarded job at beat 40 while an
       admitted job waits for its result (lost); an abort from the west in the first cycle after a
       reset follows the instance's own; SCRATCH and the counters clear; a full job afterwards
     - 29,500
   * - ``+test=backpressure``
     - 2
     - ``e_res_tready`` low for 40,000 cycles from the first job on, while two reads, foreign
       packets and two more jobs arrive; the third job waits for result credit. Then, with the
       identity matrix, ``e_res_tready`` low for 60,000 cycles behind an upstream result that
       fills the east stage, four one-path jobs near endfire (all result credit and every header
       entry) and a fifth header that must wait for the first result; the fifth job's strongest
       path is the last diagonal entry
     - 167,500
   * - ``+test=malformed``
     - 1
     - a good job, then from 400 cycles before its reserved cycle: 128 and 130 beats, path counts
       0, 5 and 7, a job cut by an abort, a job cut by a configuration write, a header alone and a
       two-beat job, with the drop counter read between; then a good job to show that nothing was
       left behind
     - 55,800
   * - ``+test=levels``
     - 0
     - identity matrix; every sample at -32768 (both parts), every sample 23,170 (-3 dBFS
       broadside) and all zero, with 1, 2 and 3 paths
     - 64,300
   * - ``+test=headroom``
     - 3
     - identity matrix; a noiseless broadside path at amplitude 32,000 with 4 paths reported; amplitude
       30,000 with a 30 degree phase step along the three-element axis; a noise-free single path at
       azimuth 27 and elevation -14 degrees; three single paths with one axis within a degree of
       broadside and the other 33 to 40 degrees off it, 4 paths reported
     - 117,000

Reads past an array end
-----------------------

The proof of synthesis against the RTL treats an unknown value of the RTL as free, so every read
whose index can leave its array must either be defined or be shown never to leave it. These are
the reads whose index is wider than the array, with the index range that the RTL can reach:

.. list-table::
   :header-rows: 1

   * - file, line
     - array (entries)
     - index and reachable range
     - passes the end
     - action
   * - ``aoa_covar_lane.sv``, 42 and 43
     - ``y`` (18)
     - ``mac_row``, ``mac_col`` from the covariance walker, 0 to 18; lane 3 gets (18, 18) in the
       last step of every column, with ``mac_valid`` low
     - yes, and the product reaches the accumulator's write data
     - the read gives zero past 17; an assertion fails a valid step past 17
   * - ``aoa_seq.sv``, 159
     - ``PROGRAM`` (1,580)
     - ``cycle + 1``, read only while ``cycle`` is from 1 to 1,578, so 2 to 1,579
     - no
     - none, the guard is in the same statement
   * - ``aoa_seq.sv``, 179 to 182
     - ``left`` (39), ``right`` (38)
     - 6-bit operand codes, 0 to 63
     - no
     - codes at or above the size select a constant in the same statement
   * - ``aoa_jacobi.sv``, 246 to 248
     - ``dtop``, ``dbot``, ``piv`` (9)
     - ``asq_sel_slot`` clamped to 8; 0 to 8 while ``asq_sel`` is high
     - no
     - an assertion fails a selection past slot 8
   * - ``aoa_rot_dirs.sv``, 36
     - ``dirs_bank``, ``bypass_bank`` (2 x 9)
     - the lane's slot, clamped to 8; the schedule table issues slots 0 to 8 only
     - no
     - an assertion in ``aoa_jacobi.sv`` fails a lane slot past 8

The hand-over of the back end between jobs (design review SR-1) is watched by an assertion in
``aoa.sv``: no load beat of the eigensolver may come while the sequencer's ``busy`` is high,
because the sequencer still reads the final diagonal, the V macros and the angle unit. It holds
in every bench run, and in ``config`` the next load starts 258 cycles after the sequencer ends.
With ``JOB_INTERVAL`` set to 17,400 in a scratch copy of the RTL the assertion fires in
``config`` (the bench also fails there on the interval).

``make index-checks-fail`` (part of ``make ci``) breaks the RTL once for each assertion, runs the
``merge`` bench, and passes only if the simulator stops on that assertion's message. Two of the
three broken copies still give correct results at the ports. The proof with unknowns free passes
(``make equivalence``); with the lane read left undefined it found no answer within 30 minutes.

Design-review coverage
----------------------

.. list-table::
   :header-rows: 1

   * - case
     - covered by
   * - DR-1 Jacobi angle cancels in the late sweeps
     - ``headroom`` (noise-free single path), and every job bit-exact against the model
   * - DR-2 one bank of direction words
     - every job bit-exact; ``job_interval_cycles`` from ``workload``
   * - DR-3 responses delay a result header
     - ``config`` (read bursts across both reserved cycles, exact latency checked); ``malformed``
       (malformed jobs before a reserved cycle)
   * - DR-4 upstream beat slips in behind a local packet
     - ``merge`` (upstream packets right behind a ``tlast`` while a result or response waits);
       ``config`` (foreign beats behind a held matrix write and a held last beat); pass-through
       latency and merge order checked on every beat
   * - DR-5 transform and covariance widths
     - ``levels``
   * - DR-6 reset of one instance in mid-traffic
     - ``reset`` (job, configuration and forwarded packets on both streams, access in the first
       cycle after each reset); the reset check runs in every run at power-up
   * - DR-7 result FIFO credit
     - ``backpressure``
   * - DR-9 three lanes bound by the Jacobi macro ports
     - ``job_interval_cycles`` from ``workload``
   * - block floating point headroom (a single strong path must not saturate the Jacobi matrix)
     - ``headroom`` (broadside path at 32,000)
   * - transform headroom (a legal input above half scale must not clip)
     - ``headroom`` (identity matrix, amplitude 30,000, 30 degree step)
   * - a response at the head of a shared queue blocks a reserved cycle
     - ``config`` (responses become ready in every cycle before each reserved cycle)

DR-8 concerns the floorplan and has no bench case.

Gate-level runs
---------------

Sign-off repeats every run on the synthesized netlist and on the routed one, from three random
starts and from all ones, with the cells taken from Liberty and no delays. On the synthesized
netlist all ten runs pass from all four starts, and the 40 runs and the netlist build took
446 seconds at six threads. The routed netlist does not exist yet, so that half of the check
is still open.

Reset from unknown values
-------------------------

``scripts/reset_x_check`` (make targets ``reset-x-check`` and ``reset-x-check-fails`` in
``tests/checks.mk``) runs a small bench of its own in four states. The top starts from unknown
values, ``rst_n`` is low for four edges with both ``e_*_tready`` low, as an east neighbour in
reset would hold them, and ``e_*_tready`` rises two cycles after the release. The west inputs
stay idle. In each of the 600 cycles after the release, sampled just before the rising edge,
every control output must be known:

.. list-table::
   :header-rows: 1

   * - outputs
     - rule
   * - ``w_*_tready``, ``e_*_tvalid``, ``e_*_tlast``, ``e_*_tuser``, ``scan_out``
     - no unknown bit in any of the 600 cycles
   * - the same, before the first edge
     - at least one unknown bit, or the run did not start from unknown values
   * - abort beats on ``e_job`` and on ``e_res``
     - exactly one each, so the design is seen to run

The check runs on the RTL with the macro models and on the synthesized netlist, both with the
kit's cell models (the clock gate in the RTL, every cell in the netlist). The kit ships them for
its RVT cells only, so the check writes copies renamed to the L and SL suffixes into its build
folder. Both pass, and the two targets take under a minute together. ``reset-x-check-fails``
applies ``tests/cases/reset_x_unreset_valid.sed`` to a copy of ``aoa_output_stage.sv``, in which
``out_valid`` then keeps its value through reset. The check reports unknown outputs in all 600
cycles there, and the target passes only if it does.

Scan shift
----------

``scripts/scan_shift`` (make targets ``scan-shift`` and ``scan-shift-fails`` in ``tests/scan.mk``)
shifts a pattern through every scan chain of a gate netlist, by default the netlist of global
placement (``SCAN_NETLIST``). The chains are first traced in the netlist, from each ``scan_out``
bit back to its ``scan_in`` bit through the QN and SI pins of the scan flops and through any
buffers and inverters on the way. This gives the length and the inversion of each chain. The
bench then resets the design, raises ``scan_en`` and drives ``2 L + 64`` bits into every
``scan_in``, where L is the longest traced chain. Each chain gets runs of 40 zeros and 40 ones at
the start and in the middle and PRBS-15 bits elsewhere, seeded per chain so that crossed chains
cannot match. The simulator runs four-state with the kit's cell models and ``-nospecify``, with
the macro models and the clock-gate model of ``tb/models``. The kit's RVT models are read where
they lie, and the check writes wrappers with the L and SL names into its build folder.

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - trace, per chain
     - the walk meets a net without a driver or with several, a constant, a logic cell, another
       input port or a loop, or a ``scan_in`` or ``scan_out`` bit is missing
   * - shift, per chain
     - any bit at ``scan_out`` from shift cycle L on is unknown or differs from the bit driven L
       cycles before, inverted once for every flop and inverter on the chain
   * - coverage
     - a scan flop of the netlist lies on no traced chain
   * - run
     - the bench does not log every shift cycle or the simulator exits non-zero

On the netlist of global placement of the present run the eight chains hold 2,178 and 2,177
flops in turn (17,420 in all, as the stitching step reported), with no buffer or inverter, and
all 17,940 compared bits match. The netlist after detailed placement also passes, with one
buffer traced on chain 0. The final routed netlist after the ECO (run ``full2``) passes too,
with 124 to 531 hold buffers and up to 22 inverters on a chain, and again all 17,940 bits match.
The target takes about 10 seconds: 9 s to read and trace the netlist and 7 s in the simulator at
three threads.

``scan-shift-fails`` applies ``tests/cases/scan_broken_chain.awk`` to a copy of the netlist, which
leaves the SI pin of one flop of chain 7 unconnected. The trace stops at that flop, 2,177 flops
are left off the traced chains, and ``scan_out[7]`` is unknown in all 4,420 cycles. The target
passes only if the check fails. The shift comparison alone was also seen to fail on trial
netlists: with the SE pin of one flop tied low, chain 7 was unknown in all 2,243 compared bits,
and with the traced length or inversion of chain 3 changed by one, 1,179 and 2,243 bits were
wrong.

The check covers the shift path only. It does not capture functional data (no cycle with
``scan_en`` low between loads), does not time the shift at 850 MHz (no delays, no hold check on
the chain nets), and does not look at the order of flops within a chain. Hold on the shift paths
is judged by the sign-off command's timing of the shift mode.

Gated clocks in idle
--------------------

The interpolation, covariance, eigensolver and sequencer clocks are gated while their unit has no
work, which no port shows. A second testbench, ``aoa_gate_tb`` (``tb/aoa_gate_tb.sv``), places
``aoa_tb`` unchanged as ``bench``, so it runs the same stimulus and every check of the main bench.
A probe bound into every instance of the clock gate cell counts the edges of its gated clock and
finds its unit by the instance name of the gate (``u_interp_gate``, ``u_covar_gate``,
``u_jacobi_gate``, ``u_seq_gate``). The probe sits in the cell because the mutant check
simulates a flattened copy of the design, in which the gated clock nets lose their names and
only the instances keep theirs.

Idle is taken from the ports and from the numbers of results and responses that the run expects.
The macro is idle

* after every reset, from the second edge that samples ``rst_n`` high until a local job-stream
  beat is taken, and
* once every expected result and response has left east, from the third edge after the last
  local beat at either edge and the last forwarded beat on ``e_job``, to the end of the run.

.. list-table::
   :header-rows: 1

   * - bound
     - edges
     - reason
   * - after a reset
     - 1
     - the gate enables hold ``rst``, which is ``rst_n`` registered, so every gate pulses once
       more at the first edge that samples ``rst_n`` high
   * - after a request
     - 2
     - a local beat is in the input register one edge after it is taken and reaches its unit
       then, no later than a forwarded beat taken with it leaves east (t + 2 for a beat that
       cuts no packet)
   * - after a result
     - 0
     - the last path beat is in the result queue 215 cycles before the reserved header cycle (377
       in release 1.1), so the back end has finished when a result leaves

Both bounds were tried lower on every run of the main bench and on four scratch programs that
end with a local matrix write (alone, behind a stalled ``e_job``, behind four forwarded beats, and
with random gaps). With the reset bound at 0 every run fails at the first edge after reset. With
the request bound at 0 three of the four programs fail, the interpolation clock pulsing one edge
after the write was taken. With both at 1 everything passes, so the request bound has one edge of
margin and the reset bound none.

Between jobs the bench follows each unit's part of every job admitted since the last reset, with
the start and end cycles of the specification (see Clocking and reset), counted from the edge at
which the main bench stamps the admission. Outside reset a gated clock may pulse only inside a
part of its unit and up to 4 edges after the end of the part. The interpolation clock may also
pulse up to 5 edges after a local configuration beat, or after the end of its part for a beat
taken during it, because a matrix write waits for the interpolation. Any other edge fails. This
covers the gap between two jobs, the time from a reset to the first part of a unit, and the wait
for result credit, when the back end has already finished.

.. list-table::
   :header-rows: 1

   * - bound
     - edges
     - reason
   * - after a part of a job
     - 4
     - the specification's bound: the busy flags fall at most 2 edges after the end of a part
   * - after a configuration beat
     - 5
     - a matrix read keeps the interpolation busy until 4 edges after its beat is taken, and a
       matrix write clocks it 1 edge after

Both were tried lower on the three runs of the bench. With the part bound at 1 every run fails
at the eigensolver's edge 2 cycles after its part ended, and at 2 all pass. With the
configuration bound at 3, ``reset`` and ``config`` fail at the fourth edge of a matrix read, and at
4 all pass. The part bound has two edges of margin and the configuration bound one.

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - idle
     - a gated clock pulses while the macro is idle
   * - between jobs
     - a gated clock pulses outside the parts of its unit and their bound, with no configuration
       beat to account for it
   * - work
     - after n results have left east, a unit's clock has given fewer than n times a job's edges
       outside reset: 8,192 for the interpolation (16 snapshots of 512 cycles), 8,256 for the
       covariance (16 of 516), 15,606 for the eigensolver (102 rounds of 153) and 1,759 for the
       sequencer (1,597 in the 1.1 bench, which the ECO's bench patch moves with the program)
   * - probes
     - a gate has no probe or several, or a probe finds no unit
   * - end of run
     - the run delivers no result, ends before 100 idle edges after its last output, or has no
       part of a unit that ended

The first four print the error and ``BENCH FAIL`` and stop the run before the main bench can
print its verdict. The end of the run is judged after the main bench has finished, so there a
``BENCH FAIL`` follows the main bench's ``BENCH PASS``.

The bench is an extra bench of the sign-off configuration with three runs: ``reset`` and
``merge``, the two shortest runs that hold a whole job, and ``config``, the shortest with two jobs
back to back, which also reads the matrix during an interpolation and holds a matrix write until
its end. In Verilator ``reset`` and ``merge`` take under 0.1 s each and ``config`` about 0.13 s.

.. list-table::
   :header-rows: 1

   * - run
     - idle edges after resets
     - idle from cycle (of)
     - edges a unit (interpolation, covariance, eigensolver, sequencer)
     - last edge after a part, cycles (jobs)
   * - ``reset``
     - 194
     - 29,325 (29,522)
     - 9,404, 9,059, 17,443, 1,599
     - 0, 1, 2, 2 (1)
   * - ``merge``
     - 1
     - 30,337 (30,534)
     - 9,285, 8,953, 17,443, 1,599
     - 0, 1, 2, 2 (1)
   * - ``config``
     - 1
     - 46,258 (46,455)
     - 18,176, 17,906, 34,886, 3,198
     - 0, 1, 2, 2 (2)

The last edge after a part is the same in every job: the interpolation's at the end of its part,
the covariance's one cycle after the last load beat, and the eigensolver's and the sequencer's two
cycles after the fourth path beat, where the program counter returns to 0. The latest
interpolation edge after a configuration beat is 4 in ``reset`` and ``config`` and 1 in ``merge``.
The other seven runs of the main bench also pass under the gate bench, with the same last edges
over 2 to 8 jobs (``backpressure`` included, where jobs wait for result credit), except the two
``passthrough`` runs, which deliver no result and fail the end-of-run check as they must.

``make gate-bench`` runs the three runs in the simulator. ``make gate-bench-fails`` applies each
``tests/cases/gate_*.sed`` to a copy of the RTL under ``build/verif/gate/`` and passes only if
every run of the main bench passes on the copy and every run of the gate bench fails by the gate
check. The first three are the survivors of the mutant check. The fourth opens the covariance
gate once the first result has left. The fifth takes ``covar_busy`` in place of ``vsnap_rd`` in the
interpolation enable, so the interpolation clock runs on through the covariance's load, 180 edges
past its part, and stops before the end of the run. The bench before the check between jobs
passes all three runs on the fifth case, with 180 more interpolation edges a job (9,584 in
``reset``).

.. list-table::
   :header-rows: 1

   * - case
     - first error in every run
   * - interpolation enable stuck at 1
     - interpolation clock pulsed after reset, cycle 10
   * - ``seq_busy`` stuck at 1 in the eigensolver enable
     - eigensolver clock pulsed after reset, cycle 10
   * - ``read_on`` inverted in the Gram unit's ``busy``
     - eigensolver clock pulsed after reset, cycle 10
   * - ``results_sent != 0`` added to the covariance enable
     - covariance clock pulsed after its part ended: 17,654 cycles after it in ``reset`` and
       17,659 in ``merge``, as the result leaves, and 5 cycles after the second job's part in
       ``config``
   * - ``covar_busy`` in place of ``vsnap_rd`` in the interpolation enable
     - interpolation clock pulsed 5 cycles after its part ended in ``reset`` and ``merge``, and
       9 cycles after it in ``config``, where a matrix read accounts for the edges before

The target was seen to fail on a case that only reorders the terms of the covariance enable. The
work check was seen to fail on a copy of the bench with the sequencer's figure raised to 1,600
(1,599 edges were counted), and the probe check on a copy with a wrong gate name.

The bench has these limits:

* Inside a unit's part of a job the gate is not judged, so a gate that stays open through idle
  cycles within a part is not seen. The eigensolver's gate stays open through the sequencer
  program by design.
* The part bound allows 2 edges more than the RTL gives, so an overrun of up to 2 edges is not
  seen.
* The parts are figures of the specification, counted from the main bench's admission stamp. A
  change of the schedule needs them changed in the bench.
* The configuration bound is given to the interpolation for every local configuration beat,
  register accesses included, although only matrix accesses clock it.
* Of the bench's runs only ``config`` has two jobs back to back.
* The end of a run is recognized by the expected numbers of results and responses, which the
  main bench reads from the case files, not by the ports alone.
* In ``merge`` the first local beat is taken right after reset, so the idle window after reset
  is exercised by ``reset`` alone.
* The work check counts edges against figures from the specification. A gate that opens for part
  of a unit's work breaks its results, which the main bench sees first.
* ``scan_en`` stays 0, so the gates' test enable is not exercised.
* The sign-off command runs the bench in the mutant and coverage checks only, not in its bench
  check, at gate level or at a release.

Surviving mutants
-----------------

The mutant check of sign-off was run on the first draw and on a second one (``--seed 2``). The
table gives every mutant that survived the bench as it stood before the latest additions, on the
present RTL. Two are caught now. The other five change no port in any cycle that the interface
defines, for the reasons below, and the design is not changed to remove them. The main bench
alone catches 28 of 30 and 18 of 20 in control logic on the first draw, and 29 of 30 and 19 of 20
on the second. With the gate bench (see Gated clocks in idle) the first draw catches 29 of 30 and
19 of 20, and the second 30 of 30 and 19 of 20.

.. list-table::
   :header-rows: 1

   * - draw
     - place and change
     - verdict
   * - 1
     - ``aoa_header_queue.sv``: the reset condition of ``count`` stuck at 1, so the queue is never
       full
     - caught by ``backpressure``: the fifth header overwrites the oldest waiting one
   * - 1
     - ``aoa_covar.sv``: ``period != 5'd0`` stuck at 1 in ``transform_valid``
     - no output changes (transform in period 0)
   * - 1
     - ``aoa.sv``: ``interp_busy || job_start || mat_wr`` stuck at 1 in the interpolation clock
       gate enable
     - no output changes (clock gate always open); caught by the gate bench in all three runs,
       where the interpolation clock pulses after reset
   * - 1
     - ``aoa_jacobi.sv``: ``ld_valid_q`` stuck at 0 in ``busy``
     - no output changes (redundant term)
   * - 2
     - ``aoa_seq_fpu.sv``: ``s4_sum[14]`` stuck at 1 where ``same`` is formed, so a sum from
       -32,768 to -16,385 is shifted too far and a small positive one is left unnormalized
     - caught by ``headroom``: its last three jobs import such an angle, and the fourth path beat
       differs in one bit
   * - 2
     - ``aoa.sv``: ``seq_busy`` stuck at 1 in the eigensolver clock gate enable
     - no output changes (clock gate always open); caught by the gate bench in all three runs,
       where the eigensolver clock pulses after reset
   * - 2
     - ``aoa_egress.sv``: ``!head_last`` stuck at 0 where ``merge_open`` is loaded
     - only ``e_res_tdata``, ``e_res_tuser`` and ``e_res_tlast`` differ, in one reset cycle with
       ``e_res_tvalid`` low

Survivors of the sequencer that the present one replaced led to three more tests. The valid
check on ``e_job`` catches ``!out_valid`` stuck at 0 in the ``out_load`` of the job stream's
output stage, which made a beat wait for ``e_job_tready`` before it was offered. The endfire jobs
of ``backpressure`` gave that sequencer's normalizer sums of 32 to 42 bits, and the fifth job has
the last diagonal entry as its strongest path, which the sort takes in its last step.

Transform in period 0
  The transform then also runs in period 0 for columns 1 to 11. With ``period`` 0 it reads words
  16 to 31 of the virtual snapshot buffer (``snap_buf`` is ``!period[0]``), while the interpolation
  writes snapshot 0 into words 0 to 15 through the other port, so no stored word changes. The
  results only reach ``y_next``. The lanes use ``y_cur`` only under ``mac_valid``, which is low
  through period 0, and in the last column of period 0 the transform of column 0 writes all 18
  entries of ``y_next`` before period 1 takes it at step 0.

Clock gates always open
  Two survivors leave a unit's gated clock running in every cycle: the interpolation and the
  eigensolver. In each unit, while the original enable is low, every valid flag is already 0 and
  takes 0 again at an extra edge, every register with a load condition holds, and the macros see
  no read or write enable. The registers that do change at extra edges
  (operand copies, stage fields and arithmetic pipelines) are read only under one of those flags.
  The flags by unit:

  * interpolation (enable ``interp_busy || job_start || mat_wr || mat_rd || vsnap_rd || rst``):
    ``active`` is low, so the counters hold, and ``raw_rd``, ``mat_read``, ``raw_take``,
    ``word_take``, ``st_valid`` and ``vsnap_wr`` are 0, because ``active`` falls only after the
    516 cycles of period 16 in which ``col_valid`` is low; ``cfg_pending``, ``cfg_take`` and
    ``mat_rd_done`` are in ``busy``
  * eigensolver (enable ``jacobi_busy || load_valid || seq_busy || rst``): ``busy`` covers the
    state, ``asq_active``, ``ld_valid_q``, ``sel_valid_q``, ``cmp_valid_q``, the angle unit's
    valid pipeline, ``bc_we``, the three V read valids and ``done``; ``ctl`` is 0 in S_IDLE, and
    ``wq_en`` is 1 only after an edge with ``sched_wr`` (S_RUN) or ``load_wr`` (``ld_valid_q``),
    after which ``busy`` is still high

Redundant term in the eigensolver's busy
  ``ld_valid_q`` is ``load_valid`` of the previous edge. A load beat in S_IDLE moves the state to
  S_LOAD at that edge, and S_LOAD leaves for S_RUN only three cycles after the last load beat, so
  ``ld_valid_q`` high implies a state other than S_IDLE. The exception would be a load beat in
  S_RUN, which the RTL assertion rules out and the schedule prevents: the rounds end 24,626
  cycles after a job start, while the next job's loads start 8,778 cycles after its start, at
  least 26,478 cycles after the previous one.

Merge state in reset
  With the mutant, ``merge_open`` stays 0 while a forwarded packet is open. It is read only in
  ``idle_boundary``, which also needs ``!head_valid`` and ``!w_res_tready``. While the input buffer
  is empty, ``merge_open`` equals the packet state at the pins (``pkt_open``), so ``w_res_tready``
  stays high unless the east stage is full, and then ``east_ready`` is low and no local packet
  can start. The one exception is the cycle after the edge that first samples ``rst_n`` low,
  where ``rst`` hides the buffer and ``w_res_tready`` has been cleared. A waiting response or due
  result can then start in the mutant and load the east stage's data register while its valid is
  cleared. The difference lasts one cycle, until the abort beat is loaded, and concerns data with
  ``e_res_tvalid`` low, which the interface leaves free.

Mutants of the SR-3 logic
-------------------------

``make sr3-main-mutants`` runs 21 mutants of the pick decode, the beat's rank and the assignment
block (``eco/mutants``) on the patched main bench, run ``paths``. 16 are caught, 3 are equivalent
with their reason in the mutant file, and two are missed and listed in ``signoff/pending``:

* ``assign-dummy-path``: a zero slot can take an eigenvector;
* ``assign-dummy-source``: the eigenvector of a zero slot can go to a path.

The unit bench of the assignment block catches both. On the main bench they change a beat only
in a pass in which every free key is exactly zero, because a zero slot's keys are exactly zero and
come first in scan order. ``assign-dummy-path`` also needs the zero entry that the pass then takes
to lie off the diagonal, or the slot keeps its own index, which is the right answer.

Which passes can have every free key at zero:

* One path: the only key is about 1. Four paths: there is no zero slot.
* Two paths: the key of the second pass is zero only if the two eigenvectors of Psi are parallel
  within 2^-245, which needs a tangent of at least 2^245. The Gram sums stay under 2^53, so Psi's
  entries lie within about 2^-106 to 2^106 and the tangent reaches only about 2^212.
* Three paths: such a pass exists for legal eigenvectors at the sequencer's input. With a
  rotation on elements 8 and 15 in slot 1, its exact partner on 11 and 12 in slot 3 and any
  eigenvector on 1 and 3 in slot 2, row 3 of Psi is exactly zero in columns 1 and 2, and the passes
  take (1, 2), then (3, 1), and leave (2, 3) with every free key zero. Both mutants then change a
  beat. The mutants are therefore not equivalent at the sequencer's ports.

No job at the block's ports has been found that gives the eigensolver such eigenvectors. The
covariance would have to be block diagonal on {8, 15}, {11, 12} and {1, 3}, with the first two
blocks rotated by the same direction word and their eigenvalues the three largest in that order.
Elements 8 and 11 lie in the grid row that is scaled by 1/(2 sqrt 2) in place of 1/4, and every
snapshot that couples 8 with 15 without touching the protected elements puts at least twice as
much on 12 and 15 as on 8 and 11. A search over all snapshot column types that keep the needed
zeros exact settled with the largest other eigenvalue at 0.09 to 0.10 of the trace, above every
protected one. This is a search result and not a proof, since it leaves out exact cancellations
between snapshots, so the two stay listed as misses of the main bench and not as equivalent.

``make sr3-seq-zero-keys`` runs the sequencer and the eigensolver stand-in on three sets of three
paths. Each set is what the eigensolver model writes for a block-diagonal covariance: a rotated
block B on elements 8 and 15, the block 4,000,000 - B on 11 and 12, which takes the same
direction word, and a block on 1 and 3. The strongest eigenvector then lies on 8 and 15 in slot
1, its partner on 11 and 12 in slot 3 and the middle one on 1 and 3 in slot 2, so row 3 of Psi is
zero in columns 1 and 2. Two sets take (1, 2), then (3, 1), and leave (2, 3) with a zero key; the
third takes (2, 2), then (3, 1), and leaves (1, 3). The expected beats come from the patched
model, the script checks the zero pass in the model, and the bench checks in the RTL that one
pass had every eligible key zero. Both missed mutants fail a beat in every set (``make
sr3-seq-zero-keys-mutants``): with ``assign-dummy-path`` the path's beat takes the second
eigenvalue in place of the third, and with ``assign-dummy-source`` its rank wraps to the fourth.

The set must be exact. The zero needs a p + b q = 0, where (a, b) is the first eigenvector and
(p, q) its partner, and that sum is a Gram sum of exact integers. A partner one LSB off leaves
keys between 2^-53 and 2^-37, no pass then has every free key zero, and both mutants pass the
case. The partner is exact when the rotation lane turns (1, 0) and (0, 1) into exactly
perpendicular words, which held for 30 of 39 angles scanned, so the sets use 0.3, 0.4 and
-0.6 rad. Every run also moves the partner by one LSB and requires the script and the bench to
report that no zero pass is left.

The case has a small bench of its own around the locked stand-in, because the four-state
simulator stops the locked sequencer bench in its first cycles: the stand-in samples the
sequencer's unknown request before the first reset edge. The locked bench itself runs in two-state
simulation through its own makefile (``make sr3-seq-bench``), where this does not arise.

Reset inside an eigensolver round
---------------------------------

Release 1.4 adds a timed reset step to the main bench and the run ``reset_round``. The step
counts from the edge that accepted the last job-stream beat and samples ``rst_n`` low at a given
later edge for a given number of edges, so a reset can be placed at one cycle of an eigensolver
round. ``reset_round`` loads the identity matrix, keeps both east readies high and runs two
rounds of a four-path job, a timed reset and a checked four-path job. The first reset is one low
edge 10,650 cycles after the last beat, 99 cycles into a 153-cycle round, and the second is two
low edges at 12,336. At three lanes (``aoa_l3``) the generator takes 10,150 and 11,788, the same
points of its 117-cycle rounds, and the derivative's case check allows exactly these two moves.

With the RTL of 1.3 and 2.0 the run stops on the eigensolver's assertion "second pass of slot N
without its first-pass magnitude" three cycles after the first reset (``make
rs-reset-round-fails l3-reset-round-fails``, which take the mend out again for the
derivative), and it passes with the mend. The failing windows measured on the 1.3 RTL were first
low edges 10,649 to 10,658 cycles after the last beat for one low edge and 10,649 to 10,657 and
12,332 to 12,340 for two. A reset of three or more edges did not fail there, because the stale
step has left the compare stage before the release.

The bench's own result and register checks pass on the unmended RTL, because the next job's load
overwrites what the stale step wrote, so the run catches the fault through the assertion alone. A
gate-level run does not catch it. The reset times are fixed for each lane count, so a change of
the round schedule must move them too.

Every flop without a reset in ``aoa`` and in ``aoa_l3`` was examined for state that carries work
across a reset, with a monitor of our own that flags any unit action between a reset and the
start of that unit's part of the next job (macro and diagonal writes, direction banks,
angle-unit starts, program and float steps, Gram words and lanes, path beats, reserved header
cycles, and in ``aoa_l3`` the held answers and the stall). Resets of one to three cycles swept
over every cycle of rounds 0 to 2 and of the sort, around a sequencer stall and over the
derivative's overlap of one job's sequencer with the next job's rounds gave 3,160 passing runs
with the mend. Without it, the monitor failed 18 of 322 runs. No other flop needs a reset. Those
that needed an argument are ``product_clear`` of the Gram unit (one ring entry may be written in
the cycle after a one-cycle reset, and the next job's first row rewrites the ring before any
sum is read), ``top_valid`` of the sort (cleared by ``done``), ``trace`` of the block floating
point load (cleared at the job's start), ``reserve_time`` of the egress (an admission clears the
stale flags of the entry that it reuses) and ``answer_held`` in ``aoa_l3`` (read only while the
reset ``answer_count`` is non-zero). The sweep sampled every 5 to 389 cycles between its dense
windows, with one job timing for each case.

Limits
------

* The bench holds one instance and plays the upstream neighbour that is not reset. A row of two,
  in which one instance is reset while it forwards to the other, is the subject of the unit bench
  of the ingress and egress.
* The interface does not say in so many words what leaves east when an unexpected first beat cuts
  a forwarded packet. We take "closed by forwarding the abort" to mean that an abort beat is placed
  ahead of the new first beat, because only then does every instance downstream stay framed.
* The order between a due result and a response that wait at the same upstream boundary is not
  checked beyond the result header's own timing.
* That a valid does not wait for its ready is checked on ``e_job`` only. On ``e_res`` a forwarded
  beat may wait behind a local packet, which the bench cannot see from the pins.
* Counter wrap at 2^32 is not reached. Scan is not exercised (``scan_en`` is 0). The paths from
  ``scan_en`` are timed by the sign-off's shift mode, which leaves it free (release 1.4 and 2.1).
* RESULTS_SENT is read only after a drain, because the model counts a result when it is made.
* Checks inside the eigensolver (no read of an address whose write is in flight, one write a
  cycle on each macro) are assertions in the RTL.

Survivors of run full1
----------------------

Run full1 on the present RTL caught 28 of 30 and 18 of 20 in control logic. Two survivors are
the transform in period 0 and the interpolation clock gate, given above. The other two are new:

* ``read_on`` inverted in the sequencer's Gram ``busy``. ``read_on`` rises at a count of
  ``READ_START - 2`` and falls before the count returns to 0, so while it is high ``count`` holds
  ``busy`` up, and while it is low the mutant holds ``busy`` high. The sequencer's and the
  eigensolver's clocks then run in idle cycles, which no port shows. This was argued from the
  RTL, and the gate bench now shows it: the eigensolver clock pulses at the first idle edge after
  reset.
* ``ld_valid_q`` stuck at 0 in the eigensolver's ``busy``. ``ld_valid_q`` is high only in the
  cycle after a ``load_valid``, and the first ``load_valid`` moves the state from ``S_IDLE`` to
  ``S_LOAD``, which is left only after ``ld_drain`` has counted three cycles past the last load.
  The term is redundant, so the mutant is equivalent.

The main bench watches the ports only, so it cannot see a clock gate that stays open. The gate
bench (see Gated clocks in idle) catches the interpolation gate and ``read_on`` now, which leaves
the transform in period 0 and the redundant ``ld_valid_q`` as the survivors of the first draw.
The gate bench counts in the mutant check but not at a release, where the score is still that of
the main bench alone.
