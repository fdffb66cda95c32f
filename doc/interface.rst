Rainfall-AOA interface
======================

The macro has two AXI4-Stream paths that run west to east through every instance of a row: the
job stream (128-bit) and the result stream (64-bit). An instance takes the job-stream packets
addressed to it and forwards the others; it forwards every upstream result and merges its own
results and configuration responses into the result stream at packet boundaries. Every port is
registered at the macro edge, ready signals included.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - north
     - the only clock, 850 MHz in the functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``inst_id``
     - in
     - 2
     - south
     - instance strap, static while out of reset
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 8
     - south
     - scan enable and chain inputs; ``scan_en`` is 0 in the functional mode
   * - ``scan_out``
     - out
     - 8
     - south
     - chain outputs (tied low in the RTL, driven once the chains are stitched)
   * - ``w_job_tdata``, ``w_job_tuser``, ``w_job_tlast``, ``w_job_tvalid``
     - in
     - 128, 8, 1, 1
     - west
     - job stream from the upstream instance
   * - ``w_job_tready``
     - out
     - 1
     - west
     -
   * - ``e_job_tdata``, ``e_job_tuser``, ``e_job_tlast``, ``e_job_tvalid``
     - out
     - 128, 8, 1, 1
     - east
     - job stream to the downstream instance
   * - ``e_job_tready``
     - in
     - 1
     - east
     -
   * - ``w_res_tdata``, ``w_res_tuser``, ``w_res_tlast``, ``w_res_tvalid``
     - in
     - 64, 8, 1, 1
     - west
     - result stream from the upstream instance
   * - ``w_res_tready``
     - out
     - 1
     - west
     -
   * - ``e_res_tdata``, ``e_res_tuser``, ``e_res_tlast``, ``e_res_tvalid``
     - out
     - 64, 8, 1, 1
     - east
     - result stream to the downstream instance
   * - ``e_res_tready``
     - in
     - 1
     - east
     -

The east pins sit at the same offsets, layers and bit order as the west pins of the same name, so
that ``e_*`` of one instance lands on ``w_*`` of the next.

Stream rules
------------

Both streams follow AXI4-Stream: a beat transfers on a rising edge of ``clk`` where ``tvalid``
and ``tready`` are both high, a valid beat is held unchanged until it transfers, and ``tlast``
marks the last beat of a packet. Every packet sent by an instance is contiguous: no beat of
another packet is placed between its first and last beats. ``tkeep`` and ``tstrb`` are absent;
every byte is valid.

``tuser`` on both streams:

.. list-table::
   :header-rows: 1

   * - bits
     - job stream
     - result stream
   * - [1:0]
     - destination instance
     - source instance
   * - [3:2]
     - kind: 0 job, 1 configuration write, 2 configuration read, 3 abort
     - kind: 0 result, 1 configuration response, 2 reserved, 3 abort
   * - [4]
     - first beat of a packet
     - first beat of a packet
   * - [7:5]
     - 0
     - 0

Every beat of a packet carries the same destination (or source) and kind. An abort is a single
beat with the first-beat flag and ``tlast`` set; its data is zero and its instance field is
ignored.

Job stream packets
------------------

.. list-table::
   :header-rows: 1

   * - packet
     - beats
     - contents
   * - job
     - 129
     - header, then 128 data beats
   * - configuration write
     - 1
     - address [15:0], data [127:64], other bits are ignored
   * - configuration read
     - 1
     - address [15:0], other bits are ignored

Job header: ``tdata[15:0]`` job ID, ``tdata[79:16]`` time stamp, ``tdata[82:80]`` path count
(1 to 4), all other bits 0.

Data beat b (0 to 127) carries snapshot ``b / 8`` and the physical elements ``4 (b % 8)`` to
``4 (b % 8) + 3``; element ``4 (b % 8) + n`` sits in ``tdata[32 n + 31 : 32 n]`` with the real part
(I) in the low 16 bits and the imaginary part (Q) in the high 16 bits, both signed.

A job whose packet does not have exactly 129 beats, or whose path count is outside 1 to 4, is
malformed. It is dropped without a result and counted in ``JOBS_DROPPED``. A packet that is cut by
an abort beat or by an unexpected first beat is dropped and counted the same way.

Result stream packets
---------------------

.. list-table::
   :header-rows: 1

   * - packet
     - beats
     - contents
   * - result
     - 2 + path count
     - beat 0: job ID [15:0], path count [18:16]; beat 1: time stamp [63:0]; then one beat a path
   * - configuration response
     - 2
     - beat 0: address [15:0]; beat 1: data [63:0]

A path beat holds the azimuth in [15:0] and the elevation in [31:16] (signed fractions of a
turn, 2^16 a turn) and an eigenvalue in [63:32] (mantissa [55:32], signed 24-bit; job exponent
[60:56]; value = mantissa x 2^exponent; bits [63:61] are 0). Path beat n carries the eigenvalue
of the covariance eigenvector that lines up best with the path's own eigenvector in the
sequencer, one eigenvector to each path (release 1.2; release 1.1 gave beat n the
(npaths - n)-th largest, the eigenvector that entered the slot of its angles). Only the first
npaths path beats are sent. The field's format and the beat order are those of release 1.1, and
the specification gives which jobs change. Unused bits of every beat are 0.

Configuration space
-------------------

Configuration addresses select 64-bit words. A write to a read-only or unused address is ignored;
a read of an unused address returns 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x000-0x1FF
     - ``MATRIX``
     - RW
     - interpolation matrix, word ``16 k + c / 2`` holds ``G[k][c]`` in [31:0] and ``G[k][c+1]``
       in [63:32] for even c; each entry is re [15:0], im [31:16] (Q1.15)
   * - 0x200
     - ``ID``
     - RO
     - [7:0] version 1, [11:8] rotation lanes, [13:12] ``inst_id``
   * - 0x201
     - ``JOBS_ACCEPTED``
     - RO
     - 32-bit count of admitted jobs
   * - 0x202
     - ``JOBS_DROPPED``
     - RO
     - 32-bit count of malformed and cut jobs
   * - 0x203
     - ``RESULTS_SENT``
     - RO
     - 32-bit count of result packets that left the east edge
   * - 0x204
     - ``SCRATCH``
     - RW
     - 64-bit, no effect

The counters clear on reset and wrap at 2^32. The matrix macros keep their contents through reset,
so the matrix must be loaded after power-up.

Job flow and admission
----------------------

1. The header beat of a local job is accepted when a header queue entry is free (four entries:
   job ID, time stamp, path count). Data beats are written into the raw snapshot buffer, which
   holds two jobs.
2. The last beat of a local job is accepted only when the job can be admitted: at least
   ``JOB_INTERVAL`` (17,700) cycles have passed since the previous admission (the back end is then
   free by the time the front end ends), and the result queue has credit for the job's
   ``2 + npaths`` beats. Until then ``w_job_tready`` stays low, so the last beat waits outside the
   macro and the job stream is held.
3. The result header of every job leaves the east edge exactly ``RESULT_LATENCY`` (26,600) cycles
   after its last beat was accepted, provided no upstream result packet is in progress and
   ``e_res_tready`` is high. Otherwise it leaves at the first packet boundary after that cycle
   with the east side ready.

The sustained interval between jobs is therefore ``JOB_INTERVAL`` cycles.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - matrix write while an earlier job waits for or is in interpolation
     - the write beat is accepted, ``w_job_tready`` falls at the same edge, and the stream is held
       until that job's interpolation ends; then the write takes effect. Every job uses the
       matrix that stood when its last beat was accepted.
   * - matrix read against interpolation reads of the same macro
     - interpolation has priority; the read waits for a free cycle. The response order of reads
       is the order of their acceptance.
   * - configuration read against reserved result slots
     - a read is accepted only when the response queue (two responses) has room. A started
       response can wait in the east stage, so up to three reads are taken while
       ``e_res_tready`` is low. A response is started only if its two beats end before the next
       reserved header cycle with ``e_res_tready`` high. A response that has started goes ahead
       of a due header. Responses and results have separate queues, so a waiting response never
       stands in front of a result.
   * - local packets against upstream packets at the merge
     - a local packet is sent only at a boundary of the upstream result stream. When a local
       packet waits, ``w_res_tready`` falls at the edge that accepts an upstream ``tlast`` and
       rises again once the local packets have left. Among local packets a due result goes
       first, then responses.
   * - ingress writes against interpolation reads of the raw snapshot buffer
     - interpolation reads have priority; while a local job is written during interpolation,
       the ingress takes fewer than one beat a cycle. The order of beats is kept.
   * - beats for other instances
     - forwarded east in order, with the pass-through latency given below. A beat held behind
       a local beat (a held last beat or a held matrix write) waits outside the macro, because
       ``w_job_tready`` falls at the edge that accepts the holding beat.
   * - two beats in flight when ``e_*_tready`` falls
     - the output stage holds two beats, so no beat is dropped or repeated.

Pass-through latency: a beat accepted at the west edge at cycle t leaves the east edge at t + 2
whenever the east side is ready, and at t + 3 if it cuts a forwarded packet or closes a local job
packet while a data beat of that job waits for the raw snapshot buffer. The abort beat that the
macro places in front of a cutting beat leaves at t + 2.

Reset
-----

``rst_n`` is sampled by a register at the edge. The ready flops take the ``rst_n`` pin into their
next state, so every ready falls at the edge that first samples ``rst_n`` low. A beat accepted at
that edge is dropped with everything else in flight. While reset is asserted and in the first
cycle after it, every ready and valid output is low. A reset clears the header queue, the result
and response queues, the credits, the counters and every unit's state; it keeps the SRAM contents.
A matrix write that waits for an interpolation is lost if a reset comes before it takes effect.

After reset, each east stream sends one abort beat. The west side of each stream then drops beats
until the next beat with the first-beat flag. An abort beat arriving from the west is always
forwarded east. A receiver closes an open packet on an abort beat or on an unexpected first beat:
a local job or configuration packet is dropped (a job is counted in ``JOBS_DROPPED``), and a
forwarded packet is closed by forwarding the abort, so every instance downstream stays framed.
