Ingress, egress and top
=======================

The two streams pass through the macro on registered paths. A beat taken at a west edge lands in
a two-entry input buffer, is decoded while it sits at the head of that buffer, and is either
consumed locally or moved into a two-entry east stage that drives the east pins from flops. The
west ready is a flop. Where a beat must stop the stream, the next state of that flop is taken
from the input pins, so the ready falls at the edge that takes the beat and nothing behind it is
caught inside.

The job stream belongs to ``aoa_ingress``, which also holds the raw snapshot buffer, the header
queue, the configuration registers and admission. The result stream belongs to ``aoa_egress``,
which holds the result and response queues, the result credit and the reserved header cycles,
and merges local packets into the forwarded traffic. The top ``aoa`` adds the reset register,
the four clock gates and the compute units.

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``aoa_skid_buffer``
     - two-entry input buffer; reports whether the second entry is free after the edge
   * - ``aoa_output_stage``
     - two-entry east stage; loads whenever its pin register is empty or ``e_*_tready`` is high
   * - ``aoa_header_queue``
     - four headers (job ID, time stamp, path count) of admitted jobs
   * - ``aoa_config_regs``
     - ``SCRATCH``, the job counters and the read multiplexer of the status registers
   * - ``aoa_result_queue``
     - path counts of admitted jobs and eight path beats
   * - ``aoa_response_queue``
     - two configuration responses

Pass-through
------------

A beat taken at edge t is at the head of the input buffer in cycle t, enters the east stage at
t + 1 and leaves at t + 2. The west ready is high only if both the input buffer and the east
stage will have their second entry free after the edge. The east stage term follows
``e_*_tready`` at the same edge, so the west stops as soon as a backlog starts, and a beat taken
while the east side is ready leaves in two cycles, except in the two cases below. This makes
``e_*_tready`` to ``w_*_tready`` a combinational path across the die into one flop.

Every beat is classified as it is taken, from the pins and a small packet tracker that sits
beside the ready flop. The class (forward, drop, header, data beat, configuration write or read)
and the raw buffer address travel with the beat through the input buffer. The tracker applies
the framing rules: a beat without the first-beat flag outside a packet is dropped, an abort is
always forwarded, and a first beat that cuts a forwarded packet is sent behind an abort beat made
by the macro. That beat leaves in three cycles, so the ready drops for one cycle to keep the
beats behind it at two.

A beat that closes an open local job packet (an abort, or the first beat of a packet for another
instance) can also leave in three cycles. This happens when the edge that takes it finds the
job's latest data beat still at the head of the input buffer, waiting for the raw snapshot
buffer because the write buffer is full and the interpolation reads the buffer in that cycle.
While an earlier job is in interpolation, about one cut position in eight does this.

Job flow
--------

The header of a local job is written into the tail entry of the header queue, which counts only
once the job is admitted, so a dropped job is overwritten by the next header. The queue follows
the header tracking of the RFNoC asynchronous stream block, where headers wait beside the data
until their output packet is formed. Data beats go to the raw snapshot buffer at
``{slot, beat}`` through a one-beat write buffer, which waits while ``raw_rd`` is high.

When the beat before the expected last one is taken, the ready falls. It rises again when all of
the following hold, and the last beat is then admitted at the edge that takes it:

* at least ``JOB_INTERVAL - 2`` cycles have passed since the previous admission edge, because
  the ready is set two cycles before the edge that uses it;
* ``res_credit`` is at least ``2 + npaths``;
* the input buffer and the write buffer are empty, so the last beat goes straight on and a
  foreign beat right behind it still leaves in two cycles.

``admit`` and ``job_start`` are one pulse in the cycle after that edge. Consecutive admissions of
back-to-back jobs are exactly ``JOB_INTERVAL`` cycles apart.

Holds
-----

.. list-table::
   :header-rows: 1

   * - cause
     - ready falls at the edge that takes
     - ready rises when
   * - last beat of a local job
     - the 128th beat of a well-formed job
     - admission is possible (above)
   * - matrix write
     - the write
     - ``mat_wr`` is issued, with ``interp_busy`` low and no start within four cycles
   * - configuration read
     - the read
     - the response has been pushed and the response queue has room
   * - abort in front of a beat
     - the first beat that cuts a forwarded packet
     - one cycle later
   * - local packet on the result stream
     - an upstream ``tlast``, or any edge outside an upstream packet
     - the local packets have left

Every matrix access holds the job stream, also when the interpolation is idle, which costs at
least one cycle a write and four a read. Reads are answered in the order they were taken.

Results and responses
---------------------

Credit is counted in result packet beats. It starts at 12 (two results of six beats), is charged
``2 + npaths`` at admission and returns one beat each time a beat of a local result leaves the
east pins. With at least three beats a result, at most four admitted jobs wait, which is the
size of the header queue. The result queue keeps the first ``npaths`` of the four beats of each
job, at most eight.

Each admission stores its reserved cycle in a queue of four. The header is offered to the east
stage ``RESULT_LATENCY - 2`` cycles after the admission edge and leaves at ``RESULT_LATENCY``.
From three cycles before the offer, the west ready of the result stream falls at the first
packet boundary, so the input buffer is empty when the header starts. A local packet starts only
while the west ready is low, so no upstream beat can wait behind its second beat. Order at the
merge:

#. the abort beat after reset;
#. the rest of a local packet in progress;
#. upstream beats already taken;
#. a due result whose path beats are all queued;
#. a response, if no header is due within three cycles. A due result that still misses path
   beats does not hold responses back.

``RESULTS_SENT`` counts the local result packets whose last beat has left the east pins.

Reset
-----

.. list-table::
   :header-rows: 1

   * - edge
     - effect
   * - first edge that samples ``rst_n`` low
     - readies, east valids and the packet trackers clear; a beat taken at this edge is dropped
   * - following edges
     - ``rst`` from the reset register clears every unit
   * - first edge that samples ``rst_n`` high
     - ``rst`` is still high for this edge, so every ready and valid stays low one more cycle
   * - second edge
     - ``w_job_tready`` rises and each east stage takes its abort beat (instance field
       ``inst_id``). ``w_res_tready`` stays low, because the result stream holds its west ready
       while its own abort beat is pending
   * - third edge
     - ``w_res_tready`` rises. This is the first edge that can carry a transfer, the fourth on
       ``w_res``

The matrix and raw buffer contents are kept. ``SCRATCH`` clears with the counters.

Clock gates and the reset register
----------------------------------

``aoa_clock_gate`` instantiates the kit's integrated clock gate with ``scan_en`` on its test
enable. A latch written in RTL would open on the clock edge, and a simulator gives a flop behind
it the latch's new value where the netlist's flops take the old one, so only the cell behaves the
same in RTL and netlist simulation. The enables also cover the requests that other units make of
a gated unit: matrix accesses and virtual snapshot reads for the interpolation, and the whole
sequencer program for the eigensolver, whose angle unit and eigenvector reads answer several
cycles after each request.

.. list-table::
   :header-rows: 1

   * - gate
     - enable
   * - interpolation
     - ``interp_busy | job_start | mat_wr | mat_rd | vsnap_rd | rst``
   * - covariance
     - ``covar_busy | job_start | rst``
   * - eigensolver
     - ``jacobi_busy | load_valid | seq_busy | rst``
   * - sequencer
     - ``seq_busy | jacobi_done | rst``

Decisions
---------

* Configuration packets are one beat. A longer one is dropped without effect and is not counted.
* A job header with ``tlast`` is a malformed job and counts in ``JOBS_DROPPED``.
* The hold before a last beat applies to the 129th beat whatever it turns out to be, so a
  malformed long job or an abort in that place also waits for admission.
* A local header waits at the head of the input buffer while four admitted headers wait, which
  needs four one-path results held back by the east side.

Verification
------------

``tb/unit/io/run.sh`` builds a bench of the ingress and egress with stand-ins for the compute
units. The build takes about 20 seconds and the tests together under two. The interpolation
stand-in stays busy for 8,785 cycles after each start, reads a raw beat every fourth cycle and
checks it against the job, and answers matrix reads after three to seven cycles. The sequencer stand-in sends four path beats
26,000 cycles after each admission. A reference model follows the framing rules at the west pins
and lists the expected east beats, results and responses. Every forwarded beat that cuts no
packet, with the east side ready at its edge and the two after, must leave in exactly two cycles.

.. list-table::
   :header-rows: 1

   * - test
     - checks
   * - passthrough
     - 1,500 foreign packets on each stream with random gaps and 70% east ready, then 200
       without gaps or back-pressure
   * - jobs
     - four back-to-back jobs with a foreign packet behind each last beat; admissions exactly
       17,700 apart, headers exactly 26,600 after the last beat, raw buffer contents
   * - config
     - registers, unused and read-only addresses, matrix writes and reads, a matrix write held
       behind a last beat, eight reads just before a reserved header cycle
   * - reset
     - reset in a local job, a foreign job packet, a forwarded result and before a due result;
       quiet outputs, one abort each side, dropped tails, an access in the first cycle after
   * - abort
     - aborts and cut packets on both streams, malformed jobs of every kind, the drop count
   * - credit
     - east result side stopped for 120,000 cycles: four admissions, the fifth held, nothing lost
   * - merge
     - back-to-back upstream packets while results and responses wait; headers at most 12 late
   * - reserve
     - one- and two-beat upstream packets and reads around each header; every header on time
   * - late
     - a back end 400 cycles late; reads are answered while the result waits

``tb/unit/io/run_chain.sh`` builds two abutted instances of the whole macro (about 25 seconds
with the build). The western one is reset while it forwards an upstream result packet and again
while it forwards a job for the eastern one. Every packet that leaves the eastern instance must
be framed, the cut result packet must be closed by an abort, the cut job must be counted in the
eastern instance's ``JOBS_DROPPED``, and both whole jobs must give results exactly
``RESULT_LATENCY`` after their last beats.

Each test was seen to fail on a deliberately broken copy of the RTL: reserved cycle one short,
gap test one short, no matrix write hold, the ready rule at the merge taken from the registered
packet state, the west result ready blocked one cycle too late, no read hold, path count zero
accepted, credit three too high, the east stage term missing from the ready, and responses held
behind a late result. The chain test fails when the egress drops an upstream abort.

Synthesis of each unit alone at the slow corner, with 410 ps on the pin ports and 250 ps on the
ports between units, gives:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - worst slack (ps)
     - worst path
   * - ``aoa_ingress``
     - 4,887
     - 1,311
     - 8
     - ``rst`` through the head decode to the input buffer load (fan-out not yet buffered)
   * - ``aoa_egress``
     - 4,520
     - 1,168
     - 75
     - east stage load

Not covered here: back-pressure and gaps between two abutted instances, and gate-level
simulation. The routed timing of the path from ``e_*_tready`` to ``w_*_tready`` is in the sign-off
and in the timing of the row of four (``runs/array_timing.rst``).
