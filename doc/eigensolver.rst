Eigensolver design notes
========================

``aoa_jacobi`` runs the 102 rounds of the cyclic Jacobi method on the 18x18 job matrix and
accumulates the eigenvectors. Two rotation lanes turn one 2-vector each a cycle by the direction
bits of a slot, and one vectoring CORDIC, the angle unit, computes the nine angles of the next
round while the lanes are busy with the current one. A and V live in the two 128x64 register
files; the diagonal and the nine pivots live in flops. Everything follows a static table of one
round, written by ``scripts/gen_jacobi_schedule.py``, so the unit has no handshakes inside.

With two lanes a round takes 153 cycles, the 306 rotations with no bubble, and the job from the
last load beat to ``done`` takes 15,673 cycles.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - work
   * - ``aoa_jacobi``
     - load, diagonal and pivot registers, angle sequencer, schedule table, write-combining
       buffer, macro ports, sequencer ports
   * - ``aoa_angle_unit``
     - vectoring CORDIC, 24 iterations two a stage, gain-corrected magnitude, angle summed from the
       direction bits
   * - ``aoa_rot_dirs``
     - two banks of nine direction words and bypass bits, looked up one stage ahead for the lanes
   * - ``aoa_rot_lane`` (two)
     - rotation CORDIC, 24 iterations two a stage, gain product in carry-save form
   * - ``aoa_jacobi_sched_pkg``
     - the generated table of one round

Storage by slot
---------------

Every index of the matrix sits at a slot position (top or bottom of one of the nine slots) that
changes from round to round, and A and V are stored by slot position, not by index. An entry
moves to the address of its new slot position when it is written back, so the data never has to
be sorted.

A row of A (or a column of V) at slot s, position p, is kept in macro ``p XOR (s mod 2)``. With
this alternation the two rows (or columns) that leave one slot always land in different macros:
the top index of slot s moves to the top of slot s - 1 and the bottom index to the bottom of slot
s + 1, both of the other parity, and the moves at slots 0 and 8 keep the two apart as well. The
plain layout, top rows and columns in macro 0, sends both rows that leave slot 0, and both
columns that leave slot 0 or slot 8, to one macro; with the same issue pattern it needed seven
buffer entries.

.. list-table::
   :header-rows: 1

   * - address
     - content of the word in macro m (bits 23:0, bits 47:24; bits 63:48 unused)
   * - 9 s + r, s = 0 to 8, r = 0 to 8
     - V column at slot s, position ``m XOR (s mod 2)``: v[2r][col], v[2r+1][col]
   * - 81 + b, b = 0 to 35, block (s, u), s < u, in row-major order
     - A row at slot s, position ``m XOR (s mod 2)``: the entries in the columns of the top and
       the bottom index of slot u
   * - 117 to 127
     - unused

Round 0 puts index 0 at the top of slot 0, index 17 at its bottom, index j (1 to 8) at the top of
slot j and index 17 - j at its bottom. After 102 rounds, six times 17, every index is back there,
which is what the sequencer's V port assumes.

The load writes each off-diagonal entry into its half word with the bit write mask, one a cycle,
and puts the diagonal and the nine pivots of round 0 into their registers. V is not loaded: the
V rotations of round 0 take the identity (2^22 where row and column agree) from the table instead
of the read data.

Rotations
---------

A lane turns (x, y) by the direction word of its slot, with x the entry of the top index. The left
pass of block (s, u) reads both words at once and sends column ``top(u)`` to lane 0 and column
``bottom(u)`` to lane 1, both with the angle of slot s. Their outputs return through two row
registers as row ``top(s)`` and row ``bottom(s)`` and make the right pass with the angle of slot
u, 17 cycles after the left pass. A V pair reads the two columns of slot s at row pair r and sends
row 2r to lane 0 and row 2r + 1 to lane 1; the two output columns are whole words again. Odd
slots swap the two read words on the way to the lanes, because of the alternating layout.

A bypassed slot (``a_pq = 0``) zeroes the shifted operands of every stage and takes the multiplier
2^17 instead of KINV in the gain stage, which returns the input exactly.

.. list-table::
   :header-rows: 1

   * - lane stage
     - cycle after the issue (the cycle the lane input register loads)
   * - direction bits of stage k looked up
     - k, k = 0 to 11
   * - CORDIC stage k, iterations 2k and 2k + 1
     - k + 1
   * - gain terms reduced to two words
     - 13
   * - carry-propagate add, bits 47:21 kept
     - 14
   * - saturation to 24 bits, output register
     - 15 (readable from cycle 16)

Schedule
--------

A round has 36 left passes, 36 right passes and 81 V pairs, one a cycle. The left passes issue
at every other cycle and their right passes fall 17 cycles later, on the cycles between them, so
the lane outputs alternate between left-pass results (no writes) and right-pass results (writes),
and the free write cycles sit next to the busy ones. V pairs fill the other 81 cycles.

.. list-table::
   :header-rows: 1

   * - issue cycle of round k (relative to its first table cycle)
     - work
   * - 2, 4, ..., 18
     - nine V pairs, row pair group 0
   * - 3, 5, ..., 73
     - 36 left passes (read two cycles earlier)
   * - 20, 22, ..., 90
     - the 36 right passes
   * - 75, 77, ..., 89 and 91 to 154
     - 72 V pairs, row pair groups 1 to 8
   * - 105
     - angle sequencer starts for round k + 1
   * - 2 to 154 of the next round
     - the same again; issues at 153 and 154 overlap the next round's table cycles 0 and 1

The blocks of one slot row s, (s, s+2), (s, s+4), ..., then (s, 7) or (s, 8) and back down the
other parity to (s, s+1), form a path in which each block and the next feed the two words of one
destination block. Issuing a path in order completes one word in each macro per right pass. The
rows go in the order 4, 3, 5, 7, 2, 1, 6, 0 (rows 6 and 0 backwards), which a search in the
generator found to need two buffer entries. The nine V pairs of one row pair group issue within 16
cycles of each other, so that every destination word has been read before a pair writes into it.

The write-combining buffer holds two entries. A word whose two entries arrive far apart is
written in two halves with the bit mask, so a round takes 142 writes in macro 0 and 141 in
macro 1 for its 117 words each.

The pivots of the next round leave the right passes of nine blocks, the last at cycle 106. The
angle sequencer starts at cycle 105 and selects slot j at 106 + j, each pivot the cycle after it
was captured at the latest, and the last direction word reaches the banks at cycle 147, before
the next round issues at 155.

A round therefore lasts 153 cycles with no bubble. The spec budget is 158.

Angle sequencer
---------------

The angle unit is a 15-cycle pipeline that takes one vector a cycle: a request in cycle c gives
its magnitude, angle and direction word in cycle c + 15. The sequencer runs each slot j of the
next round through it twice.

.. list-table::
   :header-rows: 1

   * - cycle after the start
     - step
   * - 1 + j
     - select diagonal and pivot of slot j
   * - 2 + j
     - d, ``|d|``, ``a_pp + a_qq + 1``, ``2 a_pq`` and its signed copy
   * - 3 + j
     - first pass (``|d|``, ``2 a_pq``) enters the angle unit
   * - 16 + j, 17 + j
     - select and operands again
   * - 18 + j
     - r leaves the angle unit; second pass (``|d| + r``, ``sgn(d) 2 a_pq``) enters; new diagonal
       entries of slot j written in place
   * - 27
     - diagonal registers permuted to the next round's slots
   * - 33 + j
     - direction word of slot j registered for the broadcast
   * - 34 + j
     - direction word in the bank of every lane (42 for slot 8)

The diagonal registers therefore always run one round ahead of the lanes, and after round 100's
angles they hold the final diagonal in round-0 slots. The angles of round 0 run the same way once
the 18 diagonal entries and the nine round-0 pivots are loaded.

Timing of a job
---------------

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - last of the 27 diagonal and pivot beats (with the front end's row-major order, the last
       beat)
     - L
   * - round-0 angle sequencer starts
     - L + 2
   * - direction banks of round 0 written
     - L + 44
   * - round k starts (first table cycle)
     - L + 46 + 153 k
   * - ``done`` high (after table cycle 21 that follows round 101, when the last write has landed)
     - L + 15,674

With the front end's load (last beat 8,952 cycles after ``job_start``), round 0 starts 220 cycles
after the front end ends, against 200 in the budget, and ``done`` comes at 24,626, which is 468
cycles before the budgeted end of the rounds (8,778 + 200 + 102 x 158). A front end that sent the
diagonal and the pivots first would hide the 44 cycles of the first angles behind the rest of the
load.

Sequencer ports
---------------

The angle unit and the macros belong to the sequencer from ``done`` to the next load beat.

.. list-table::
   :header-rows: 1

   * - port
     - latency
     - rule
   * - ``seq_vec_valid`` to ``seq_vec_done``
     - 15 cycles
     - one request a cycle, answers in request order; ``seq_vec_mag`` and ``seq_vec_angle`` are
       valid with ``seq_vec_done``
   * - ``seq_v_rd`` to ``seq_v_valid``
     - 3 cycles
     - one read a cycle; ``seq_v_data`` is {v[2r+1][col], v[2r][col]} of logical column col

``busy`` is high from the first load beat to ``done``, and while a sequencer request is inside the
angle unit or the V read pipeline, so the clock gate may close whenever no request is pending.
The gate enable must also contain ``load_valid``, ``seq_vec_valid`` and ``seq_v_rd``. At the top
it is ``busy``, ``load_valid``, the sequencer's ``busy`` (high while any of its requests is
pending) and the reset, so that a reset while the unit is idle still clocks its control flops.

The next job's first load beat comes only after the sequencer has finished: admissions are
``JOB_INTERVAL`` (17,700) cycles apart, the back end of a job ends 26,385 cycles after its
admission (26,223 in release 1.1), and the next load starts 8,778 cycles after the next
admission, 93 cycles later (255 in release 1.1).

Three lanes
-----------

The RTL and the table hold two lanes; ``ROT_LANES = 3`` stops elaboration with an error. The ports
bound a round at three lanes: each macro is read and written 117 times a round, so a round takes
at least 117 cycles against 153 at two lanes. At that length the next round's angles are on the
loop, because the banks must be written some 45 cycles after the last pivot is captured, so the
nine pivot blocks must go first, and that breaks the row paths that keep the buffer at two entries
here. A first table of this kind (left passes every third cycle, the third lane taking both rows of
each block) met its deadlines only at 126 cycles and needed 29 buffer entries, besides a row buffer
and a third direction pipeline. We keep two lanes.

Synthesis
---------

The unit was synthesized alone at the SS corner with LVT and SLVT cells, the macros as black
boxes with their Liberty timing, and the 1,176 ps clock.

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - registers
   * - ``aoa_rot_lane`` (each of two)
     - 9,160 and 9,220
     - 1,047
   * - ``aoa_rot_dirs``
     - 1,990
     - 542
   * - ``aoa_angle_unit``
     - 9,360
     - 1,232
   * - ``aoa_jacobi`` (control, buffers, registers, table)
     - 6,770
     - 1,374
   * - total
     - 36,490
     - 5,242

Built for area, as in the flow, it meets the clock by synthesis's estimate of the layout, which
spends the spare time on smaller adders. Built for speed, the worst stage is 598 ps: two CORDIC
iterations of a lane, from the bypass bit of the stage through both adders. The table itself
synthesizes to about 820 cells.

Verification
------------

``make -C tb/unit/jacobi run`` regenerates the table, checks it against the committed one, and
runs the unit bench on the model's vectors (about 25 s with the build, 1.4 s of simulation).

* The generator proves its table by a token simulation of a whole job: every read must return the
  entries of its own round, pivots and direction banks must hold the right round when they are
  used, and A and V must end in the round-0 layout. A self-test corrupts the table eight ways
  (a write dropped, late, at another address, with swapped halves, a capture dropped, a late angle
  start, a wrong slot, a read dropped) and each must fail.
* The bench clocks the unit through the clock gate with the top's enable and loads six matrices:
  a two-path and a four-path job, a noise-free single path, a rank-one matrix, an all-zero matrix
  (every slot bypassed) and one with an unsorted diagonal, equal diagonal pairs and zero pivots
  with ``a_pp > a_qq``. Two of them arrive in a shuffled order with gaps.
* It compares the diagonal after every round, every direction word and bypass bit, the final
  diagonal and all of V (through ``seq_v_rd``) with the model, bit for bit.
* It tags every half word of both macros with the round whose data it holds: a read of round r
  must find r in all four halves, a write must find that the old value has been read, no address
  may be read and written in one cycle, and the load and the table may never write one macro in
  the same cycle.
* It checks that every round is 153 cycles, that ``done`` lasts one cycle, the latencies of both
  sequencer ports, 2,000 vectoring cases through ``seq_vec`` and 2,000 rotations through a lone
  lane against the model's CORDIC.
* It cuts a job by a reset in round 32 and runs the next job, which must match the model.

Not covered by the bench: any matrix whose trace is above the 2^22 that block floating point
guarantees, and a load that does not deliver all 171 entries.
