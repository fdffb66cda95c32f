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
  low for 40,000 cycles and then high.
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
workload run gives the interval and the activity for power. The ten runs take about 443,000
cycles, about 5 seconds in Verilator on the RTL.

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
       packets and two more jobs arrive; the third job waits for result credit
     - 68,300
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
       azimuth 27 and elevation -14 degrees
     - 63,900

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
* Counter wrap at 2^32 is not reached. Scan is not exercised (``scan_en`` is 0).
* RESULTS_SENT is read only after a drain, because the model counts a result when it is made.
* Checks inside the eigensolver (no read of an address whose write is in flight, one write a
  cycle on each macro) are assertions in the RTL.
