Sequencer design notes
======================

``aoa_seq`` turns the eigensolver's final diagonal and V into the four path beats of a job. It
sorts the diagonal, then takes one eigenvector at a time through the shift-invariance sums, the
normalization, two vectorings, the square root and two more vectorings, and sends the path beat
before it starts the next eigenvector. The vectorings run on the eigensolver's angle unit and the
eigenvector entries come from the eigensolver's V macros, so the sequencer itself holds a
multiply-accumulate datapath, a bit-serial square root, a normalizer and about 800 flops.

The program is a state machine with one walk counter. It has no branch on data, so its length is
the same for every job and every path count: 836 cycles from ``done`` to the fourth path beat,
against a budget of 1,284.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - work
   * - ``aoa_seq``
     - program, sort, row walk and operand code, eigenvector reads, angle requests and results,
       path beats
   * - ``aoa_seq_mac``
     - operand former (the ``w2`` product and the two-term sum), 26x14 multiplier, exact
       accumulators for Suu and Suw
   * - ``aoa_seq_norm``
     - bit length of the larger sum, shift count, shift with ``rhu``
   * - ``aoa_isqrt``
     - integer square root of a 45-bit value, one root bit a cycle

Program
-------

Cycle 0 is the cycle in which ``done`` is high. The figures below take the eigensolver's port
latencies, 15 cycles for the angle unit and 3 for a V read.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - sort: the 18 diagonal entries, one a cycle, into a list of four
     - 20, up to the first read
   * - reads of the 54 values of u and w, two reads a value, with a gap of 2 between the axes
     - 110
   * - last read to the final 6-point sums
     - 9
   * - normalization and request of ``ux``
     - 3
   * - ``ux`` back (``uy`` came back during the reads)
     - 17
   * - squares of ``ux`` and ``uy`` into ``2^44 - ux^2 - uy^2``
     - 8
   * - square root
     - 24
   * - request and result of the azimuth vectoring ``(z, ux)``
     - 16
   * - request and result of the elevation vectoring ``(m, uy)``
     - 16
   * - path beat
     - 1
   * - one path
     - 204
   * - whole program, 20 + 4 x 204
     - 836

In general the length is ``644 + 12 La + 4 Lv`` for an angle-unit latency ``La`` and a V read
latency ``Lv``, because every path waits three times for the angle unit and once for a read.
The budget holds up to ``La = 52``. The program ends about 1,000 cycles before the next job's
load can start, which is when the eigensolver takes its angle unit and macros back.

Paths are done one after the other. Overlapping the reads of one path with the square root and
vectorings of the one before would save about 60 cycles a path, but then angle results of two
paths could arrive in an order that depends on the latencies, and the budget does not need it.

Sort
~~~~

The entries come in index order, one a cycle, and each goes in ahead of the first slot of the
list that is empty or holds a strictly smaller value. Equal values therefore keep the lower index
in front. The comparison is signed. The list gives the columns ``c_0`` to ``c_3`` and the
eigenvalue mantissas of the beats. ``diag`` must stay unchanged for 19 cycles after ``done``,
and the eigensolver keeps it until the next load.

Row walk
~~~~~~~~

The 27 rows of one eigenvector (12 of the 3-point axis, 15 of the 6-point axis) each give a value
of u and one of w, and each value is ``x + y`` or ``x - y`` of two operands, of which ``y`` may
pass through ``w2``. A value therefore needs two eigenvector reads, one for each operand, and
reads go out one a cycle, so a value is ready every second cycle. That is the rate at which the
half-width multiplier takes products, so the column is never stored.

The read side and the return side step through the same walk counter (axis, line, row, u or w,
operand), the read side at each read and the return side at each ``seq_v_valid``. The operand
code of a step, a small table on (axis, row, u or w), gives the element offsets, the signs, the
``w2`` flag and the zero operands. The return side takes the element out of the returned pair by
the parity of its index. Because both sides decode the same walk, no tag travels with a read and
the V latency does not enter the logic.

Datapath
~~~~~~~~

* The operand former scales ``y`` by ``w2`` (23,170 and ``rhu`` by 14 bits, 25-bit result) and
  forms ``x + y`` in 26 bits. Every value is at most 20,251,648 in magnitude for any 24-bit V.
* The multiplier takes ``a`` (the last value of u) times the low 13 bits of ``b`` in one cycle
  and times the high 13 bits in the next. The accumulator adds the second partial 13 places up.
  A value of u goes in as ``a = b = u`` into Suu and a value of w as ``b = w`` into Suw.
* Suu and Suw are 54-bit signed and exact. The first value of an axis replaces the sum, so no
  clearing step is needed.
* The normalizer reads the held sums twice: in its first cycle for the bit length of
  ``Suu | |Suw|`` and in its third for the shift. The shift is ``rhu(s, k) = ((2 s) >>> k + (k != 0)) >>> 1``,
  which is one barrel shift and one 27-bit add. The sums must not change in the two cycles
  after they are final, which is why the reads pause for 2 cycles between the axes.
* The same multiplier and the Suu accumulator form ``ux^2 + uy^2``. The square root starts from
  ``max(0, 2^44 - Suu)`` and gives ``z`` 23 cycles later.

Angle requests
~~~~~~~~~~~~~~

Every path sends four vectoring requests, in this order: the 3-point sums (``uy``), the 6-point
sums (``ux``), ``(z, ux)`` and ``(m, uy)``. The last one goes out the cycle after the azimuth
result, with ``m`` taken straight from ``seq_vec_mag``. A 2-bit count of results routes each
result: ``uy``, ``ux``, the azimuth (narrowed to 16 bits at once) and the elevation, which sends
the beat. At most one request is ready in a cycle, and an assertion checks it.

Registers
---------

.. list-table::
   :header-rows: 1

   * - group
     - flops
   * - program state, step, path, result count, two walks
     - 30
   * - sort pipeline and list of four (value, index, valid)
     - 150
   * - operand step, operand former and multiplier pipeline
     - 218
   * - Suu and Suw
     - 108
   * - normalizer (bit length, shift)
     - 13
   * - square root
     - 101
   * - ``ux``, ``uy``, azimuth, exponent
     - 69
   * - V read, angle request and path beat outputs
     - 128

Ports
-----

The port names and widths are those of the unit list. Every output but ``busy`` is a flop.

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``done``, ``diag``, ``job_exp``
     - start of the program; ``diag`` is read in cycles 1 to 18, ``job_exp`` in cycle 0
   * - ``seq_v_rd``, ``seq_v_col``, ``seq_v_rowpair``
     - 108 reads a path, one a cycle in bursts of 48 and 60
   * - ``seq_v_valid``, ``seq_v_data``
     - results in read order
   * - ``seq_vec_valid``, ``seq_vec_x``, ``seq_vec_y``
     - four requests a path, x below 2^25
   * - ``seq_vec_done``, ``seq_vec_mag``, ``seq_vec_angle``
     - results in request order
   * - ``path_valid``, ``path_data``
     - one beat a path, about 204 cycles apart; the egress takes a beat in any cycle
   * - ``busy``
     - high from the cycle after ``done`` until the cycle with the fourth beat, so the clock gate
       gives the edge that clears ``path_valid``

Timing and size
---------------

Synthesis of the unit alone at the SS corner, with the team's cell set, 400 ps of input and
output delay and the flow's uncertainty and derates:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 5,678
   * - flops
     - 817
   * - area
     - 753 um2
   * - worst stage
     - partial product into the 54-bit accumulator, met by the estimate of the layout; built for
       speed it would have about 360 ps to spare
   * - next stage
     - shift count through the barrel shifter and the rounding add into ``seq_vec_x``/``seq_vec_y``

The first version kept the eigenvector in flops and had a full 26x26 multiplier and a copy of
the sums in the normalizer. It ran in 488 cycles but took 9,565 cells and 2,018 flops.

Verification
------------

The unit testbench (``make -C tb/unit/seq run``, about 15 s with the build) runs the sequencer
on a gated clock whose enable is ``busy | done | rst``, against a behavioural stand-in of the
angle unit and the V port with the eigensolver's latencies (``+vec_latency``, ``+v_latency``
change them). ``gen_vectors.py`` writes the cases from the reference model: the inputs, the 16
angle requests, the 16 results and the 4 beats of each. The testbench checks every request and
every beat bit for bit, the stand-in's results against the model's CORDIC, the cycle count
against the budget, that ``busy`` falls after the fourth beat, and that nothing comes out while no
program runs. It also checks the square root alone on 408 values (edges, ``k^2 - 1``, ``k^2``,
``k^2 + 1`` and random 45-bit values), and a reset in the middle of a program.

The 38 cases:

* eight channel jobs through the whole model: one path with no noise, one at broadside, two,
  three and four paths with noise, four paths at the edge of the field of view, noise only and
  zero input;
* the sort: equal eigenvalues, all zero, ties at the top and at the fourth place, an ascending
  diagonal, the most negative values and full-range values;
* eigenvectors: a zero column on path 0 (vectoring of (0, 0)), all columns zero, ``z`` clamped to
  0 on every path (``ux^2 + uy^2 > 1``), plane-wave columns up to ``|u| = 0.99``, every entry
  ``-2^23``, alternating full-scale entries, tiny entries with no shift, single-element columns,
  ``w2`` rounding ties (odd multiples of 2^12), small entries with shifts of 1 to 6;
* twelve random cases with unit-norm or full-range 24-bit columns and random diagonals.

Each of these faults, put in by hand, made the testbench fail: ties to the higher index, the
``w2`` rounding constant off by one, rounding dropped in the normalizer, the shift count off by
one, the wrong root digit, a gap of one cycle between the axes (the hold assertion), the
narrowing to 16 bits off by one, the high partial shifted by 12, and one sign of the operand
table flipped. The run repeats with latencies of 1 and 1 and of 40 and 12 cycles (660 and 1,172
cycles from ``done`` to the fourth beat), so nothing but the length depends on them. The
top-level testbench's job runs pass with the real eigensolver.

Not verified here:

* the unit's behaviour when ``done`` comes while a program runs (an assertion reports it; the
  budgets rule it out);
* timing after layout.
