Front end design notes
======================

The front end is two clock-gated units that run one job at a time on a snapshot period of 516
cycles. ``aoa_interp`` multiplies each raw snapshot by ``G`` in two complex MAC lanes and writes the
virtual snapshot into a 64x64 register file. ``aoa_covar`` reads it back one period later, forms
the unitary transform one real column at a time and accumulates the 171 covariance entries in four
real MAC lanes, each with its own 64x64 accumulator. When the last column is written it takes the
job exponent from the trace and streams the mantissas to the Jacobi.

Both units start on ``job_start`` and follow a fixed schedule from it, so they need no handshake.
The front end of a job takes 8,778 cycles (17 x 516 + 6) and the load ends 174 cycles later.

Schedule
--------

Cycle 0 is the cycle in which ``job_start`` is high. Snapshot s and column j of a row are
counted from 0.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - raw and matrix reads of snapshot s, column j of row r
     - 2 + 516 s + 32 r + j (raw reads when j % 4 = 0, matrix reads when j is even)
   * - virtual snapshot write of elements r and r + 16
     - 40 + 516 s + 32 r
   * - transform reads for column m of snapshot s
     - 475 + 516 s + 43 m + u, u = 0 to 17 (column 0 in the period before the lanes need it)
   * - accumulator write of step a of column m of snapshot s
     - 522 + 516 s + 43 m + a
   * - last accumulator write, end of the front end
     - 8,777 (front end 8,778 cycles)
   * - load beats, entry n
     - 8,782 + n, n = 0 to 170 (``load_last`` at 8,952)
   * - ``busy`` of the interpolation low
     - from 8,773 (after the last read of the virtual snapshot buffer at 8,705)
   * - ``busy`` of the covariance low
     - from 8,953

Interpolation
-------------

Lane 0 computes the virtual elements 0 to 15 and lane 1 the elements 16 to 31, row by row and
column by column, one complex multiply-accumulate a cycle. A period has 512 busy cycles and 4 idle
ones. The two lanes run in lockstep, so one raw read serves both.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 0
     - job counter (period 0 to 16, position 0 to 515)
   * - 1
     - ``raw_rd`` and the matrix read leave flops
   * - 2
     - the raw beat (128 bits) and the matrix word (64 bits a lane) are registered
   * - 3
     - the sample and the entry of this column are selected, with the sums
       ``g_re + g_im``, ``x_im - x_re`` and ``x_re + x_im``
   * - 4, 5
     - three real products split on the bytes of their 16-bit factor, then the complex
       product (33 bits)
   * - 6
     - 38-bit accumulate, column 0 loads instead of adding
   * - 7
     - ``sat_16(rhu(sum, 15))`` after column 31
   * - 8
     - write of the virtual snapshot word

The complex product takes three real products: ``t1 = x_re (g_re + g_im)``,
``t2 = g_re (x_im - x_re)`` and ``t3 = g_im (x_re + x_im)`` give ``re = t1 - t3`` and
``im = t1 + t2`` exactly. The raw beat is registered whole because the ingress holds its read
data for one cycle only, and the matrix word because configuration reads use the odd cycles of
its macro. The ingress writes the raw buffer in the cycles where ``raw_rd`` is low, so it has
three cycles in four while a job is interpolated. The matrix macros are read in even cycles only.
A configuration read (``mat_rd``) is queued, issued in the next cycle in which its macro is not read,
and answered with ``mat_rd_done`` 3 or 4 cycles after ``mat_rd``. A matrix write goes straight to
the macro and is legal only while ``busy`` is low.

Virtual snapshot buffer
-----------------------

Both lanes finish an element in the same cycle, so one word holds both: word ``{s % 2, r}`` (address
bits 4 and 3:0, bit 5 unused) carries element r in [31:0] and element r + 16 in [63:32], each
``{im, re}``. Snapshots alternate between two halves of 16 words.

We keep reads and writes of one address apart by the schedule alone:

* the covariance reads snapshot s from cycle 475 + 516 s on, when the interpolation has written
  rows 0 to 13. Column 0 needs words 0 to 5 and 8 to 13 only, while rows 14 and 15 are written at
  488 + 516 s and 520 + 516 s;
* its last read of half s % 2 is at 965 + 516 s, and snapshot s + 2 is written there from
  1,072 + 516 s.

The register file asserts that no address is read and written in one cycle, and the unit
testbench runs with that assertion.

Unitary transform
-----------------

The lanes spend 43 cycles on each real column. In steps 0 to 17 of a column the transform reads
the 18 elements that the next column needs, so that its 18 outputs are ready by step 22. Columns
come in the order y1, y2 of each subarray. Group g (0 to 2) reads A = ``x[0][g]``, B = ``x[0][5-g]``,
C = ``x[2][g]``, D = ``x[2][5-g]`` and then E = ``x[1][g]``, F = ``x[1][5-g]``. The first four give outputs g, g + 3,
12 + g and 15 + g as four-term sums, the last two give outputs 6 + g and 9 + g as two-term sums
that are multiplied by 23170. For y1 the signs are:

.. list-table::
   :header-rows: 1

   * - output
     - sum
   * - g
     - Re(A + B + C + D)
   * - g + 3
     - Im(A - B + C - D)
   * - 12 + g
     - Im(A + B - C - D)
   * - 15 + g
     - Re(-A + B + C - D)
   * - 6 + g
     - Re(E + F)
   * - 9 + g
     - Im(E - F)

Because Im(o) of x is Re(o) of -j x, y2 uses the same signs on (Im x, -Re x). The operands are
therefore 17 bits wide (-(-32768) = 32768), and each sum is rounded and saturated once, as the
model does. The outputs go into ``y_next`` and are copied into ``y_cur`` at the end of step 0 of
the column that uses them, the cycle in which the lanes read the old column for the last time.

Covariance lanes
----------------

Lane l takes entry ``n = 4 a + l`` of the row-major upper triangle at step a and keeps it at address
a of its accumulator. A walker steps the (row, col) pairs of the four lanes through the triangle by
four entries a cycle. Lane 3 has no entry at step 42, where the walker hands it row and column 18
with its valid low. ``y`` has 18 entries, so the lane's operands read zero there, and an assertion
fails if a valid step reaches row or column 18.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - ``y[row]`` and ``y[col]`` from ``y_cur``
   * - 2
     - 16x8 partial products, accumulator read
   * - 3
     - 32-bit product, read data registered
   * - 4
     - 40-bit saturating sum, or the product alone in column 0 of snapshot 0
   * - 5
     - accumulator write

The read of a step and its write are three steps apart, so no address is read and written in one
cycle, and the next read of an address comes 40 cycles after its write.

Block floating point and load
-----------------------------

The diagonal sums of the last column pass the trace adder as they are written. Only step 42
carries two of them (entries 168 and 170 in lanes 0 and 2), so the adder takes one sum from lanes
0 and 1 and one from lanes 2 and 3 each cycle. The trace has 44 bits, enough for 18 saturated
diagonal sums. The load then reads entry n from lane n % 4 at address n / 4, one a cycle in
row-major order, and narrows it in three stages: read data, ``+ 2^(s-1)``, then the arithmetic
shift by s and ``sat_24``. The exponent comes from a leading-one search on the trace in the first
cycle of the load.

Ports between the units
-----------------------

The covariance reads the virtual snapshot buffer through ports of its own.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``job_start``
     - ingress
     - interp, covar
     - start of the front end of a job, one cycle
   * - ``vsnap_rd``, ``vsnap_rd_addr[5:0]``
     - covar
     - interp
     - read of the virtual snapshot buffer, straight from flops
   * - ``vsnap_rd_data[63:0]``
     - interp
     - covar
     - read data, the cycle after ``vsnap_rd``
   * - ``busy``
     - interp
     - ingress (``interp_busy``), clock gate
     - high from the cycle after ``job_start`` to the end of period 16, which follows the last
       read of the buffer, and while a configuration read is open
   * - ``busy``
     - covar
     - clock gate
     - high from the cycle after ``job_start`` to the last load beat

The clock gate of the interpolation must be enabled by ``busy | job_start | mat_wr | mat_rd | rst``,
because matrix writes and the start of a matrix read need an edge while the unit is idle. That of
the covariance is enabled by ``busy | job_start | rst``.

Verification
------------

The unit testbench (``make -C tb/unit/frontend run``) builds both units behind their clock gates,
serves ``raw_rd`` from a two-slot array and loads ``G`` by ``mat_wr`` before each job. The
vectors come from the reference model through ``gen_vectors.py`` and are written into the build
folder. For every job the bench checks each virtual sample as it is written, each accumulator sum
after the job, each load beat with its row, column, exponent and cycle, ``load_last``, and that
both units are idle three cycles after the load. Twelve matrix reads at random times in each job
are checked against the loaded words. A reset in the middle of a job must leave both units idle,
and a whole job follows it.

.. list-table::
   :header-rows: 1

   * - job
     - input
   * - random_full_scale_matrix
     - random ``G`` and samples over the whole 16-bit range, most virtual samples saturate
   * - random
     - random ``G`` in [-4096, 4095], random samples
   * - full_scale
     - identity ``G`` (32767), every sample (-32768, -32768)
   * - broadside_minus_3dbfs
     - identity ``G``, every sample (23170, 0)
   * - zero
     - random ``G``, zero samples
   * - headroom
     - identity ``G``, amplitude 30,000, 30 degree phase step along the 3-element axis
   * - transform_clip
     - taps of 0.5 that make v = x, rows 0 and 1 at -32768 and rows 2 and 3 at 32767, so four-term
       sums reach 131,070 and saturate
   * - rounding_ties
     - taps of 0.5 + 0.5j, so that every odd sum of the interpolation is a tie
   * - exponent_zero
     - samples in [-6, 6], trace below 2^22, exponent 0

We checked that the bench fails on a changed rounding constant in the interpolation, a missing
saturation, a wrong transform sign, a changed 23170, a wrong rounding step in the load, a first
column that adds, a read and write of one buffer address in one cycle (the register file's
assertion), and a virtual snapshot written to the wrong half.

A second, small testbench drives one covariance lane alone for 600 columns of full-scale
products, past 2^39 in both directions, and checks that the sums stop at the 40-bit limits while
an unsaturated sum stays exact. No legal job reaches these limits (192 products of at most 2^30).

Not covered:

* the trace and exponent beyond 42 bits, which legal input cannot reach;
* the clamps of the 1/(2 sqrt 2) outputs and of the load mantissas, which no input can reach;
* the gate enables of the real top, which the bench copies from the text above.

Synthesis
---------

Each unit was synthesized alone at the SS corner with LVT and SLVT cells and the 1,176 ps clock.
Synthesis trades slack for area, so both units meet the clock by a few picoseconds in its
estimate. Built for speed instead, they show how deep the worst stage really is.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - worst stage built for speed
   * - ``aoa_interp`` (two lanes of 3,260 cells)
     - 7,440
     - 1,285
     - 453 ps, first half of a lane multiply
   * - ``aoa_covar`` (lanes 1,280 each, transform 2,430, load 1,310)
     - 10,060
     - 2,013
     - 472 ps, the trace adder
