Rainfall-AOA specification
==========================

Rainfall-AOA is a hard macro that estimates the azimuth and elevation of up to four propagation
paths from the channel estimates of one 32-element panel polarization. Four instances abut in a
row. Each instance takes the jobs addressed to it by its 2-bit strap ``inst_id`` from a shared
128-bit AXI4-Stream, and merges its results into a shared 64-bit result stream. Everything runs on
one clock, ``clk``, at 850 MHz (1.17647 ns) at the SS corner (0.63 V, 100 C).

What is seen at the ports and registers is in the interface specification
(``doc/interface.rst``). This document fixes the arithmetic, the units and their schedules, the
floorplan and clocking, and derives the main sizes and margins. The Python model in ``model/`` is
bit-exact to the arithmetic below, and the RTL is bit-exact to the model.

Notation
--------

* ``sat_n(x)`` clamps an integer to the signed n-bit range [-2^(n-1), 2^(n-1)-1].
* ``rhu(x, k)`` rounds half up when dropping k fraction bits: ``floor((x + 2^(k-1)) / 2^k)`` for
  k > 0, and x for k = 0. It is an add followed by an arithmetic shift right.
* ``x >>> k`` is an arithmetic shift right (floor).
* Every narrowing is ``sat_n(rhu(x, k))``. No other rounding mode is used anywhere.

Processing overview
-------------------

A job is one header beat and 128 data beats: 16 snapshots of 32 complex samples. The work runs
in two stages that overlap across jobs.

.. list-table::
   :header-rows: 1

   * - stage
     - units
     - cycles per job (2 rotation lanes)
   * - front end
     - interpolation, covariance
     - 8,778
   * - back end
     - load, eigensolver, sequencer
     - 17,445 (admissions are ``JOB_INTERVAL`` = 17,700 apart)

A job is admitted when its last beat is accepted. The front end starts at admission. Admission
waits until ``JOB_INTERVAL`` cycles have passed since the previous admission, so the back end of
the previous job is always finished when the front end of the next one ends, and the pipeline
never stalls. Because every step has a fixed length, the result of every job is ready a fixed
number of cycles after admission.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - value
     - format
   * - input sample (I, Q)
     - signed 16-bit integers
   * - interpolation matrix entry (re, im)
     - signed 16-bit, 15 fraction bits (Q1.15)
   * - virtual sample (re, im)
     - signed 16-bit
   * - transform output ``y``
     - signed 16-bit
   * - covariance sum
     - signed 40-bit
   * - Jacobi matrix entry ``a``
     - signed 24-bit mantissa, one job exponent ``s`` (0 to 31)
   * - eigenvector entry ``v``
     - signed 24-bit, 22 fraction bits (1.0 = 2^22)
   * - angles inside the macro
     - signed 24-bit fractions of a turn (1 turn = 2^24)
   * - direction cosines ``ux``, ``uy``
     - signed 24-bit, 22 fraction bits
   * - output azimuth and elevation
     - signed 16-bit fractions of a turn (1 turn = 2^16)

Interpolation
-------------

The interpolation maps each raw snapshot ``x`` (32 physical elements) onto the 4x8 virtual
planar array ``v`` with the 32x32 complex matrix ``G`` held in the configuration space:

``v[k] = sum over c of G[k][c] * x[c]``, for k and c from 0 to 31.

The real and imaginary sums are formed exactly (38 bits) and narrowed as
``sat_16(rhu(sum, 15))``. Virtual element k sits at row ``m1 = k / 8`` (0 to 3) and column
``m2 = k % 8`` (0 to 7) of the planar array.

Two complex MAC lanes run side by side. Lane 0 computes the virtual elements 0 to 15 and lane 1
the elements 16 to 31, one complex multiply-accumulate a lane a cycle, row by row, columns in
order 0 to 31. A snapshot takes 16 x 32 = 512 cycles. Each lane reads its half of ``G`` from its
own 256x64 macro, two entries a word, and both lanes share the raw sample, which is read from the
raw snapshot buffer once every four cycles.

Unitary transform
-----------------

Each virtual snapshot is cut into six 3x6 subarrays, at row offset ``r0`` in {0, 1} and column
offset ``c0`` in {0, 1, 2}: ``X[i][j] = v[(r0 + i) * 8 + c0 + j]``, i from 0 to 2, j from 0 to 5.
The subarrays are taken in the order (r0, c0) = (0,0), (0,1), (0,2), (1,0), (1,1), (1,2).

The unitary matrices are the usual left-Pi-real ones, here with an extra factor 1/2:

* Q6^H maps a 6-vector ``x`` to ``(x0+x5, x1+x4, x2+x3, -j(x0-x5), -j(x1-x4), -j(x2-x3)) / sqrt(2)``.
* Q3^H maps a 3-vector ``x`` to ``((x0+x2)/sqrt(2), x1, -j(x0-x2)/sqrt(2))``.

The transform output is ``o = (Q3^H (x) Q6^H) X / 2``, indexed ``k = r * 6 + c`` with r the
3-point output index and c the 6-point output index. Its real and imaginary parts form the two
real 18-vectors ``y1 = Re(o)`` and ``y2 = Im(o)`` of the subarray. The covariance of these real
columns is the forward-backward averaged covariance of unitary ESPRIT.

In integers, with ``h[i][c]`` the 6-point combination of row i before any scaling:

* rows r = 0 and r = 2 are four-term sums ``S4`` (combinations of rows 0 and 2 of ``h``), and
  each output is ``sat_16(rhu(S4, 2))``;
* row r = 1 is a two-term sum ``S2 = h[1][c]``, and each output is
  ``sat_16(rhu(S2 * 23170, 16))``, where 23170 / 2^16 approximates 1/(2 sqrt(2)).

The extra factor 1/2 keeps every legal input inside 16 bits: a four-term sum divided by four is
at most 32,768 in magnitude, and only a sum of +131,070 (two samples at +32,767 added and
two at -32,768 subtracted) rounds to 32,768 and saturates by one LSB. The factor is
common to all outputs, so the angles are unchanged. Eigenvalues are therefore one quarter of
those of the unscaled transform.

Covariance
----------

Each snapshot gives 12 real columns (6 subarrays x ``y1``, ``y2``), 192 a job. The covariance
``R`` holds the 171 upper-triangle entries ``R[i][j] = sum of y[i] * y[j]`` (i <= j, 0 to 17)
over the 192 columns, as saturating 40-bit sums. A product is at most 2^30, so a diagonal sum is at
most 192 x 2^30 (about 2.1e11), inside 40 bits; the saturation never acts on legal input but is
built all the same.

Four MAC lanes share the entries: lane L takes the entries whose position in row-major
upper-triangle order (``n = 0`` for (0,0), ``n = 1`` for (0,1), ...) satisfies ``n % 4 = L``, so the
lanes hold 43, 43, 43 and 42 entries. For each column the lanes step through their entries, one
real MAC a cycle, with a read-modify-write of the lane's 64x64 accumulator macro. The first column
of a job writes the product instead of adding it, so no clearing pass is needed. A snapshot takes
12 x 43 = 516 cycles on the busiest lane.

The front end runs on a snapshot period of 516 cycles. The interpolation of snapshot s runs in
period s (512 busy cycles) and its covariance in period s + 1, through the virtual snapshot macro,
so the front end takes 17 x 516 = 8,772 cycles plus 6 cycles of pipeline, 8,778 in all.

Block floating point
--------------------

At the end of the front end, the load step reads the accumulators into the Jacobi matrix. The
job exponent is chosen from the trace ``T = sum of R[i][i]`` (T >= 0, at most 42 bits):

``s = max(0, bitlen(T) - 22)``, where ``bitlen(T)`` is the number of bits of T (0 for T = 0).

Every entry is narrowed as ``a[i][j] = sat_24(rhu(R[i][j], s))``. The trace then stays below
2^22, so no entry of the matrix, before or after any rotation, can exceed 2^22 in magnitude (the
trace of a positive semidefinite matrix bounds every entry, and rotations keep the trace). The
24-bit words have one bit of headroom, and the angle unit carries guard bits for ``d``, ``2 a_pq``
and ``|d| + r``. Scaling by the largest entry instead would saturate a single strong path, whose
only eigenvalue is 4.5 times its largest entry.

Eigensolver
-----------

The eigensolver is a cyclic Jacobi method on the symmetric 18x18 matrix ``A`` with eigenvectors
accumulated in ``V`` (initially the identity, 2^22 on the diagonal). It runs 6 sweeps of 17 rounds,
102 rounds in all, and every round rotates 9 disjoint pairs at once.

Round order
~~~~~~~~~~~

Round k (0 to 101) uses ``t = k % 17``. Slot 0 holds the pair ``(p, q) = (t, 17)``; slot j from 1
to 8 holds ``(p, q) = ((t + j) % 17, (t - j + 17) % 17)``. The first index of a slot is its top
index p, the second its bottom index q. From one round to the next, the top index of slot j moves
to the top of slot j - 1 and the bottom index of slot j to the bottom of slot j + 1 (slot 0's top
goes to slot 1's bottom, slot 8's bottom to slot 8's top, and index 17 stays at the bottom of
slot 0). The data follows the same fixed
permutation every round, which is what the slot storage below relies on.

Angles
~~~~~~

For the pair (p, q) of a slot, with ``d = a_qq - a_pp`` and ``sgn(d) = +1`` for d >= 0 and -1
otherwise:

1. If ``a_pq = 0`` the rotation is the identity (bypass): the pair's diagonal and every entry
   that the pair's rotation would touch pass unchanged, with no rounding. This also covers
   ``r = 0``.
2. Otherwise the angle unit vectors ``(|d|, 2 a_pq)`` and keeps the gain-corrected magnitude ``r``.
3. It then vectors ``(|d| + r, sgn(d) * 2 a_pq)``. The direction bits of this pass are the
   rotation, whose angle is the inner rotation angle (at most 45 degrees). This form never
   cancels, where ``(d + r, 2 a_pq)`` loses every bit once ``a_pq`` is small and ``a_pp > a_qq``.
4. The new diagonal entries are ``a'_pp = rhu(a_pp + a_qq - sgn(d) * r, 1)`` and
   ``a'_qq = rhu(a_pp + a_qq + sgn(d) * r, 1)``, and ``a'_pq = 0``.

All nine angles of a round are taken from the matrix as it stands at the start of the round.

Rotations
~~~~~~~~~

Every rotation maps a 2-vector ``(x, y)`` to ``(c x - s y, s x + c y)`` with the pair's angle. For
the slots s < u, the off-diagonal block of rows (p_s, q_s) and columns (p_u, q_u) is rotated
first from the left with the angle of slot s (each of its two columns is a 2-vector), the results
are narrowed to 24 bits, and then from the right with the angle of slot u (each of its two rows is
a 2-vector) and narrowed again. There are 36 such blocks, 144 rotations. Each row i of V and each
slot s gives the 2-vector ``(v[i][p_s], v[i][q_s])``, rotated with the angle of slot s: 162
rotations. A round is 306 rotations.

CORDIC
~~~~~~

The angle unit and the rotation lanes use 24 CORDIC iterations (i = 0 to 23) with 4 guard bits
and the gain correction ``KINV = 79594`` (2^17 / K rounded, K = 1.646760...).

Vectoring (angle unit), input x >= 0 and y, each below 2^25 in magnitude:
``X = x * 16``, ``Y = y * 16``, ``Z = 0``; for each i, ``dir_i = (Y >= 0)``; if ``dir_i``:
``X += Y >>> i``, ``Y -= X >>> i``, ``Z += ATAN_i``, else ``X -= Y >>> i``, ``Y += X >>> i``,
``Z -= ATAN_i`` (right-hand sides use the values before the iteration). The magnitude is
``rhu(X * KINV, 21)`` and the angle is ``Z`` in 2^-24 turns, with
``ATAN_i = round(atan(2^-i) / (2 pi) * 2^24)``.

Rotation (lanes), input x and y of 24 bits: ``X = x * 16``, ``Y = y * 16``; for each i, if
``dir_i``: ``X -= Y >>> i``, ``Y += X >>> i``, else ``X += Y >>> i``, ``Y -= X >>> i``. The outputs
are ``sat_24(rhu(X * KINV, 21))`` and ``sat_24(rhu(Y * KINV, 21))``. The lane rotates by the same
angle that the vectoring pass measured, in the opposite sense, which is the Jacobi rotation.

Schedule and storage
~~~~~~~~~~~~~~~~~~~~

A round takes 153 cycles on two lanes (306 rotations) with no bubble; the eigensolver design
notes (``doc/eigensolver.rst``) give the lane depth and the issue table. The nine entries that
pivot in the next round are captured into pivot registers as they leave the lanes, early enough
that the angle unit finishes the next round's angles while the lanes rotate the rest of the
round.
Each lane keeps two banks of direction words (current and next round) and every 2-vector carries
a round-parity bit, so the lanes never drain between rounds.

``A`` and ``V`` are held in the two 128x64 two-port macros by slot: each upper-triangle 2x2 block
spans two words at one address, one word in each macro, and V is stored by column slot and row
pair, two 24-bit entries a word. The diagonal is kept in registers. Rotated entries are written to
the slots that their indices move to, through a small write-combining buffer so that each macro
takes at most one write a cycle. The schedule is static and comes from a generator; the bench
asserts that no read meets an address whose write is still in flight and that no macro takes two
writes in one cycle.

Sequencer
---------

The sequencer solves the shift invariance of both axes over the whole signal subspace (2D
unitary ESPRIT) and pairs the two axes through one real Schur form. It runs a fixed program of
float operations and angle requests whose length is the same for every job. Its design notes are
in ``doc/sequencer.rst``.

1. Sort: the four largest diagonal entries, in descending order, ties to the lower index, give the
   columns c_0 to c_3. With ``d = npaths``, slot ``4 - d + n`` (n from 0 to d - 1) holds
   ``e = V[:, c_n]`` and the slots below hold a zero vector.
2. Selection rows, for each slot with ``e[r][c] = e[r * 6 + c]``:

   * along the 3-point axis, for each c from 0 to 5, the rows
     ``u = (e[0][c] + w2(e[1][c]), e[2][c])`` and ``w = (-e[2][c], e[0][c] - w2(e[1][c]))``;
   * along the 6-point axis, for each r from 0 to 2, with ``f = e[r]``, the rows
     ``u = (f0+f1, f1+f2, w2(f2), f3+f4, f4+f5)`` and ``w = (f4-f3, f5-f4, -w2(f5), f0-f1, f1-f2)``;

   with ``w2(z) = rhu(z * 23170, 14)``, which approximates sqrt(2) z. These are the unitary ESPRIT
   selection matrices K1 and K2 of each axis, scaled by two. The exact Gram sums of each axis are
   ``G[i][j] = sum of u_i u_j`` and ``H[i][j] = sum of u_i w_j`` over slots i, j (at most 55 bits).
3. Float format: a value is ``M * 2^E``, M a 25-bit two's complement mantissa, normalized
   (``2^23 <= M < 2^24`` or ``-2^24 <= M < -2^23``) or zero (M = 0, E = 0), E a 10-bit signed
   exponent. An exact result ``S * 2^X`` is rounded once: with n the magnitude bits of S
   (``bitlen(S)``, or ``bitlen(-S-1)`` for negative S) and ``k = n - 24``, ``M = rhu(S, k)`` (a left
   shift for k <= 0) and ``E = X + k``; ``M = 2^24`` becomes ``(2^23, E + 1)`` and ``M = -2^23``
   becomes ``(-2^24, E - 1)``; ``E > 511`` saturates to the largest magnitude of the sign and
   ``E < -512`` gives zero.
4. Operations: ``dot = (-1)^n1 a b + (-1)^n2 c d`` (exact products, a product with a zero operand
   left out, the other shifted right with floor to the larger product exponent, one rounding);
   ``csign = a b``, negated when c < 0; ``iszero = 1`` if ``a = 0``, else 0; ``import`` normalizes a
   Gram sum or an angle (X = 0), with ``G[i][i]`` of a zero slot imported as 1; ``rseed`` and
   ``qseed`` approximate ``1/sqrt(a)`` (0 for a <= 0) and ``1/a`` (0 for a = 0) by
   ``base[i] - (slope[i] * f >> 12)`` in units of 2^-24, with i the 6 bits below the leading one of
   \|M\| and f the next 12, and the tables and exponent rule of ``model/aoa_subspace.py``. The
   constants are 0, 1, 1/2, 3/2, 2, 0.61 and 2^44 in this format.
5. Program: ``build_program`` in ``model/aoa_subspace.py`` fixes the order and the operands of
   every operation, and ``scripts/gen_seq_program.py`` writes the same program as the RTL's ROM.
   For each axis ``Y = adj(G) H (1/det G)`` (one Newton step on the reciprocal seed); then
   ``Psi = Y_y + 0.61 Y_x``; Hessenberg form by rotations of (2, 3), (1, 2), (2, 3); 3, 3 and 1 QR
   sweeps on the windows of rows 0-3, 0-2 and 0-1, each shifted by the eigenvalue of the trailing
   2x2 block nearest its last diagonal entry (the mean for a complex pair); rotations from
   ``rseed`` and one Newton step, the identity for (0, 0); and the paired tangents
   ``t_y[s] = q_s^T Y_y q_s`` and ``t_x[s] = q_s^T Y_x q_s``.
6. Angles, for each slot: a tangent ``M 2^E`` (``s = E + 24``) is vectored as
   ``(2^24, rhu(M, -s))`` for s <= 0, ``(rhu(2^24, s), M)`` for s > 0 and ``(2^24, 0)`` for zero;
   the angles are ``uy`` and ``ux`` in 2^-22 units. Then ``rem = 2^44 - ux^2 - uy^2`` and
   ``z = rem * rsqrt(rem)`` in floats (0 for rem <= 0), ``Z`` is z rounded half up and clamped to
   [0, 2^25 - 1]; vectoring ``(Z, ux)`` gives the azimuth and ``m``, and vectoring ``(m, uy)`` the
   elevation, both narrowed as ``sat_16(rhu(angle, 8))``.
7. Beat n carries the angles of slot ``3 - n`` and the eigenvalue field ``{s[4:0], a_cc[23:0]}``
   of the eigenvector that entered that slot: ``c_m`` with ``m = npaths - 1 - n`` for
   n < npaths. Beats n >= npaths come from zero slots, carry azimuth and elevation 0 and the
   eigenvalue of ``c_n``.

Where the paths are well apart, the Schur form keeps every eigenvector in its slot, so each beat
carries the eigenvalue of its own path. With three or four paths the sweeps can reorder the
slots, and the eigenvalue then belongs to another path. The four-path job with paths at
(azimuth, elevation, amplitude) (20, 10, 8000), (-30, -15, 500), (40, 20, 3000) and
(-10, 30, 1500) degrees, noise 20 and seed 3 of the model's ``plane_wave_field`` is such a case.
A power per path would need ``q_s^T diag(lambda) q_s`` in floats and a conversion back to the
beat's fixed-point field, which is not built.

The pencil ``Y_y + 0.61 Y_x`` separates two paths only where their values of
``tan(mu/2) + 0.61 tan(nu/2)`` differ; paths close to such a line lose accuracy (see Accuracy).
Two paths of equal amplitude 6,000 at (0, 20.41) and (30, 0) degrees, which give the same value,
come out at (23.14, 6.53) and (10.94, 14.96) without noise. A complex pencil ``Y_y + i Y_x``
would separate every pair of distinct paths, and it is not built.

Datapath and size
~~~~~~~~~~~~~~~~~

The requirements place the sequencer on the rotation lanes. We gave the solve a float pipeline
of its own instead, because the lanes are fixed-point CORDIC pipelines that rotate and vector,
while the solve is 1,221 float operations, mostly sums of two products, whose values span
products of up to four Gram sums of 55 bits (the determinant of ``U^T U``). On the lanes each operation would need a linear mode, a normalizer and
an exponent path beside every lane, and each dependent step would wait for a lane's 17-cycle
pipeline instead of the float pipeline's 6 cycles. The longest chain of the program, 1,170
cycles from the last import to the fourth beat, would grow to about 3,300 cycles, and the job
interval to about 19,800, above the limit of 18,000 cycles (the back end already uses 17,445 of
its 17,700). The cells saved would be the float pipeline's 7,219 less the lane additions, while
the register banks, the ROM and the Gram unit stay. These are estimates from the figures of the
sequencer design notes, not a build.

The planned size is therefore about 100,000 cells at two lanes, measured by synthesis, in place
of the plan's estimate of 50,000:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ingress
     - 4,809
     - 1,311
   * - interpolation
     - 7,953
     - 1,306
   * - covariance
     - 10,218
     - 2,019
   * - eigensolver
     - 37,013
     - 5,296
   * - sequencer
     - 36,933
     - 6,312
   * - egress
     - 4,505
     - 1,168
   * - top
     - 51
     - 8
   * - total
     - 101,482
     - 17,420

The counts are those of run full5 (commit ``ff9be3d``, ``scripts/unit_cells.py`` on the
synthesized netlist). The eigensolver and the sequencer hold three quarters of the block, and the
sign-off's bar of 1.5 times the 100,000 cells of the limits leaves room for both.

Array geometry
~~~~~~~~~~~~~~

The virtual array has half-wavelength spacing. A path at azimuth az and elevation el gives the
virtual element (m1, m2) the phase ``exp(j (mu m1 + nu m2))`` with ``mu = pi sin(el)`` and
``nu = pi cos(el) sin(az)``, so ``uy = sin(el)`` and ``ux = cos(el) sin(az)``. Azimuth and
elevation are in (-1/4, 1/4) turn.

Accuracy
~~~~~~~~

The model's test compares the fixed-point chain with a double-precision run of the same algorithm
on synthetic plane waves with 1 to 4 paths, with and without noise, and a rank-one case. Its
figures are recorded in ``runs/model_accuracy.rst`` with the command that made them.

Latency and interval
--------------------

The figures are cycles from the start of a job's front end (its admission, which follows the
acceptance of its last beat at the west pins by the input register stage), at two lanes, as the
RTL and its unit benches measure them. ``RESULT_LATENCY`` counts from the acceptance at the pins.

.. list-table::
   :header-rows: 1

   * - step
     - ends at cycle
     - length
   * - front end (interpolation and covariance)
     - 8,778
     - 17 x 516 + 6
   * - load (block floating point into the Jacobi matrix, 171 entries)
     - 8,952
     - 174
   * - 102 rounds, from the last load beat to ``done``
     - 24,626
     - 15,674 (round-0 angles, then 102 x 153)
   * - sequencer, ``done`` to the fourth path beat
     - 26,223
     - 1,597
   * - reserved result header at the east pins (``RESULT_LATENCY``)
     - 26,600
     -
   * - next admission at the earliest (``JOB_INTERVAL``)
     - 17,700
     -

``JOB_INTERVAL`` and ``RESULT_LATENCY`` are constants of the RTL. The back end of a job is busy
from cycle 8,778 to 26,223, 17,445 cycles, so it is free before the next job's front end ends
(17,700 + 8,778), with 255 cycles of margin. The last path beat is in the result queue 377
cycles before the reserved header cycle. The bench checks the interval and the latency on every
job. At three lanes a round is bound by the ports of the 128x64 macros (117 accesses a round on
each) and the next round's angles, about 126 cycles, about 13,700 a job; that variant is not
built (see the eigensolver design notes).

Clocking and reset
------------------

``clk`` is the only clock. The interpolation, covariance, eigensolver and sequencer each have a
clock gate behind the ``aoa_clock_gate`` wrapper, enabled while the unit has work; its test
enable is ``scan_en``. The ingress and egress are not gated, because pass-through never stops.
``rst_n`` is synchronous and registered at the edge; the interface specification states what a
reset does. SRAM contents are kept through reset.

The work of a unit on one job is its part of the job. A part starts where the step before it
ends and ends at a fixed cycle, counted as in the latency table. The eigensolver's part lasts as
long as the sequencer's, because its angle unit and its V reads answer the sequencer's requests.

.. list-table::
   :header-rows: 1

   * - unit
     - part starts after cycle
     - part ends at cycle
   * - interpolation
     - 0 (admission)
     - 8,773, the end of the 17th snapshot period (1 + 17 x 516)
   * - covariance
     - 0 (admission)
     - 8,952, the last load beat
   * - eigensolver
     - 8,778, the end of the front end
     - 26,223, the fourth path beat
   * - sequencer
     - 24,626, ``done``
     - 26,223, the fourth path beat

A gated clock gives no edge later than 4 cycles after the end of its unit's part of a job until
its unit's part of the next job starts. The enables follow the units' busy flags, so the last
edge of a part is the one at which the flag falls, at most 2 cycles after the end of the part (the
sequencer's program counter returns to 0 two cycles after the fourth path beat). The bound leaves
2 cycles of margin. Parts of one unit never overlap, because the longest part, the eigensolver's
at 17,445 cycles, is shorter than ``JOB_INTERVAL``.

Two exceptions apply. The interpolation clock also runs for configuration accesses to the matrix
macros, and a matrix write taken during an interpolation waits for the end of its part. Every
gated clock runs during a reset and for one edge after it, because the enables hold the
registered reset, and a reset ends every part under way.

Floorplan
---------

Die and core
~~~~~~~~~~~~

The die is fixed at 265.140 x 132.570 um (35,150 um2), twice as wide as tall. The core keeps two
rows (0.540 um) and ten sites (0.540 um) of margin on every side:

* The core is (265.140 - 2 x 0.540) x (132.570 - 2 x 0.540) = 264.060 x 131.490 um, or
  34,721.3 um2 in 487 rows of 4,890 sites.
* The die is 491 rows and 4,910 sites, so abutted instances keep one row and site grid.
* The ten macros take 4,541.2 um2, which leaves 30,180.1 um2 of core for standard cells.

We sized the outline for a starting utilization of 54%. At the floorplan the synthesized cells take
14,085.1 um2, and with the 4,541.2 um2 of macros they fill 53.6% of the 34,721.3 um2 core (run
``full5``). The layout then swaps in the scan flops, adds 150 clusters of spare cells (157.5 um2)
after global placement, and adds the clock tree, hold and repair buffers and tap cells. The routed
design holds 114,062 cells, 1,650 of them spares, in 16,525 um2, which is 54.8% of the free core,
and with the macros and taps it fills 61.1% of the core (run ``full5``). Global placement aims at a
density of 0.62.

Macros
~~~~~~

The ten macros stand in columns against the north and south core edges, in data-flow order from
west to east. Their x positions were planned on a die 232 um wide and scale with the die built
(by 265.14 / 232). Each macro also keeps a channel from its west neighbour of at least 6 um where
pins face pins or a macro's back and 2 um elsewhere, which does not bind at this width. The
kit's macros have their pins on the west edge in R0, so MY turns a macro to face east. Placing a
macro puts its pins on M4 tracks, which sets the south macros 0.036 um above the core edge and
would lift a north macro past it, so a north macro goes down one M4 pitch at a time until it
fits.

.. list-table:: Macros (x, y of the lower left corner)
   :header-rows: 1

   * - instance
     - master (um)
     - orientation
     - x, y (um)
     - pins face
   * - ``u_ingress.u_raw.u_macro``
     - ``fakeram_256x128`` (16.72 x 84.00)
     - MY
     - 22.857, 0.576
     - east
   * - ``u_interp.g_lane[0].u_matrix.u_macro``
     - ``fakeram_256x64`` (16.72 x 42.00)
     - MY
     - 49.714, 90.000
     - east
   * - ``u_interp.g_lane[1].u_matrix.u_macro``
     - ``fakeram_256x64``
     - MY
     - 49.714, 0.576
     - east
   * - ``u_interp.u_vsnap.u_macro``
     - ``fakeregfile_64x64`` (8.36 x 28.00)
     - R0
     - 75.353, 0.576
     - west
   * - ``u_covar.g_lane[0].u_lane.u_acc.u_macro``
     - ``fakeregfile_64x64``
     - MY
     - 87.713, 104.016
     - east
   * - ``u_covar.g_lane[1].u_lane.u_acc.u_macro``
     - ``fakeregfile_64x64``
     - MY
     - 87.713, 0.576
     - east
   * - ``u_covar.g_lane[2].u_lane.u_acc.u_macro``
     - ``fakeregfile_64x64``
     - R0
     - 109.639, 104.016
     - west
   * - ``u_covar.g_lane[3].u_lane.u_acc.u_macro``
     - ``fakeregfile_64x64``
     - R0
     - 109.639, 0.576
     - west
   * - ``u_jacobi.g_macro[0].u_rf.u_macro``
     - ``fakeregfile_128x64`` (8.36 x 33.60)
     - R0
     - 178.675, 98.400
     - west
   * - ``u_jacobi.g_macro[1].u_rf.u_macro``
     - ``fakeregfile_128x64``
     - R0
     - 178.675, 0.576
     - west

Each stands where its data comes from and goes to:

* The raw snapshot buffer is written by the ingress from the west pins and read by both
  interpolation lanes, so it stands nearest the west edge (planned at 20 um) with its pins toward
  the interpolation.
* Each interpolation lane reads its half of ``G`` from its own matrix macro, lane 0 from the north
  one and lane 1 from the south one. They stand 6 um past the raw buffer's pins at the least
  (planned at 40 + 4 um) and face east toward the lanes.
* The virtual snapshot macro is written by the interpolation and read by the covariance
  transform. It faces west toward the interpolation lanes and ends 2 um short of the planned
  75 um, with its back to the covariance.
* The four accumulators stand in two pairs that face each other across the covariance lanes:
  lanes 0 and 1 face east from 75 + 2 um, lanes 2 and 3 face west and end 2 um short of 105 um.
* The two Jacobi macros hold ``A`` and ``V`` by slot. Their column is centred on the planned
  160 um and faces west toward the accumulators, which the load step reads into it.
* The sequencer and the egress have no macro.

The floorplan check holds every layout to this plan. Each macro must stand flush with the north or
south core edge and face as listed, and the columns must stand in data-flow order.

Unit regions
~~~~~~~~~~~~

At uniform density each unit needs its share of the free core, 30,180.1 um2, plus the columns of
its macros. Taking the placed cell area of each unit (cells named under the unit) and the core
height of 131.49 um gives the width of core each unit needs, against the bands that the macro
columns plan for it. The placed spans are the x range holding the middle 80% of each unit's
cells (run ``full5``).

.. list-table:: Unit regions, run ``full5`` (widths and positions in um)
   :header-rows: 1

   * - unit
     - synthesized cells
     - placed cell area (um2)
     - share
     - width needed
     - planned band
     - placed span
   * - ingress
     - 4,809
     - 788.9
     - 5.2%
     - 22.5
     - 0 to 45.7
     - 12.3 to 62.5
   * - interpolation
     - 7,953
     - 1,220.6
     - 8.0%
     - 30.8
     - 45.7 to 85.7
     - 3.1 to 42.9
   * - covariance
     - 10,218
     - 1,702.8
     - 11.1%
     - 32.7
     - 85.7 to 120.0
     - 70.7 to 113.0
   * - eigensolver
     - 37,013
     - 5,365.2
     - 35.1%
     - 84.8
     - 120.0 to 265.1, shared
     - 195.9 to 256.2
   * - sequencer
     - 36,933
     - 5,483.1
     - 35.9%
     - 82.3
     - 120.0 to 265.1, shared
     - 82.6 to 173.2
   * - egress
     - 4,505
     - 733.7
     - 4.8%
     - 11.0
     - none (no macro)
     - 16.0 to 57.3

The shares leave out 1,071.9 um2 of clock, hold, port and repair buffers named after no unit,
which spread over the whole core, and the 157.5 um2 of spare cells, which stand in the regions of
their units (integration notes, Spare cells). The back end and the egress need 178.1 um of width
where the plan leaves them 145.1 um east of the covariance, and the ingress, interpolation and
covariance get more than they need. The columns follow a plan made on a die 232 um wide. The first
synthesis (run ``s1``) had a sequencer of 5,837 cells, and the present netlist has 36,933.

The flow sets no region or fence, so global placement settles the units by their connections.
In run ``full5`` the sequencer filled the channel between the covariance and the Jacobi macros,
the eigensolver's logic stood mostly east of its macros, and the interpolation logic stood west
of its matrix macros, around the raw buffer. The ingress and the egress both stood in the west
third beside the west pins, so the east stages (at 40.1 to 72.9 um for the job stream and 19.1
to 61.6 um for the result stream) drive the east pins through buffers across the die. The links
between instances still have the slack that the integration notes give, and the port registers
sit within 7 ps of the mean clock arrival (Clock tree).

Pins
----

The pins are placed by script after the macros. The floorplan check holds every layout to the
edges, layers and bit order below.

* West and east edges: the 214 stream pins of each edge run north to south in the order
  ``tvalid``, ``tready``, ``tlast``, ``tuser[7:0]``, ``tdata[MSB:0]``, job stream first, then the
  result stream. Pin n (0 to 213) sits on the track nearest y = 129.570 - 0.594225 n um, which
  spreads them evenly with 3 um kept clear at the north and south ends. Layers alternate M4
  (even n) and M6 (odd n) to halve the crowding on each, which gives 107 pins on each layer and
  at least 1.152 um between pins of one layer. Each east pin takes the offset and layer of the
  west pin of the same name, so abutted instances meet pin to pin.
* North edge: ``clk`` alone on M5 at the centre of the width (x = 132.588 um on the track).
* South edge, all on M5 tracks: ``scan_in[i]`` is planned at the centre of the i-th eighth of
  the width, near chain i, which holds the i-th eighth of the scan flops counted from the west.
  ``scan_out[i]`` stands on the track nearest 1 um east of ``scan_in[i]`` (1.008 or 0.960 um
  away). ``inst_id[1:0]`` is planned at 10/232 of the width (x = 11.436 and 12.444 um),
  ``rst_n`` 2 um west of the centre (x = 130.572 um) and ``scan_en`` 1.008 um east of ``rst_n``.

A south pin must not lie under a macro. Each macro that stands on the south edge (its lower edge
within 1 um of the core's) blocks the span from 5 um west of it to 4 um east of it. A pin planned
inside a blocked span moves to the nearer of its two ends, past any span that adjoins it, and
``scan_out[i]`` keeps its place beside ``scan_in[i]``. In run ``full5`` this moved four chains:

.. list-table:: South pins moved past a macro, run ``full5`` (x in um)
   :header-rows: 1

   * - chain
     - planned
     - macro in the way (x span)
     - ``scan_in``, ``scan_out``
   * - 1
     - 49.714
     - interpolation matrix, lane 1 (49.714 to 66.434)
     - 44.700, 45.708
   * - 2
     - 82.856
     - virtual snapshot (75.353 to 83.713), then accumulator 1 (87.713 to 96.073)
     - 100.092, 101.052
   * - 3
     - 115.999
     - accumulator 3 (109.639 to 117.999)
     - 121.980, 122.988
   * - 5
     - 182.284
     - Jacobi macro 1 (178.675 to 187.035)
     - 173.676, 174.684

Chains 1, 3 and 5 keep their pins inside their eighth of the width. The pins of chain 2 end 0.7 um
east of it, because the blocked spans of the virtual snapshot and accumulator 1 overlap and the
west end of that run lies farther away. The other south pins were not in the way of a macro, and
detailed routing reached every south pin with 0 violations (run ``full5``).

Every signal port has a buffer of its own between the pin and the logic. The flow buffers the
ports before global placement, but timing-driven placement can take such a buffer out again, and
stitching the chains leaves the scan ports without one. After the stitch, every signal port that
meets anything other than buffers therefore gets a new ``BUFx2``, placed first at its pin, and
every port buffer is made ``dont_touch``, so that later repair keeps it. In run ``full5`` this
added 18 buffers (``e_job_tready``, ``e_res_tready`` and the 16 scan pins) and kept 430. Hold
repair can still put hold buffers between an input pin and its port buffer (integration notes,
Timing).

Keep-outs and channels
----------------------

Three kinds of keep-out protect the macro edges. Rows are cut 1.08 um around every macro, so no
standard cell stands against one. A soft placement blockage 3 um wide stands in front of every
pin edge, so that global placement leaves room for the hold buffers of the macro pins. A channel
narrower than 8 um between facing macro edges gets a soft blockage too, so that logic is not
packed into it. Before routing, M5 is blocked in a strip 0.1 um wide over every macro pin edge
whose signal pins end within 40 nm of an M4 supply bar on the same track, so that those pins are
reached along M4 (Detailed routing at the Jacobi SRAM pins gives the cause). The strip is deleted
before the final DEF is written.

.. list-table:: Channels between macro columns (um)
   :header-rows: 1

   * - between
     - edges that face
     - least in the plan
     - width
     - free of pin strips
   * - west edge and raw buffer
     - die edge, raw buffer back
     -
     - 22.857
     - 22.857
   * - raw buffer and interpolation matrices
     - raw buffer pins, matrix backs
     - 6
     - 10.137
     - 7.137
   * - matrices and virtual snapshot (south)
     - pins, pins
     - 6
     - 8.919
     - 2.919
   * - virtual snapshot and accumulators 0, 1 (south)
     - backs, backs
     - 2
     - 4.000
     - none, soft blockage
   * - accumulators 0, 1 and 2, 3
     - pins, pins
     - 6
     - 13.566
     - 7.566
   * - accumulators 2, 3 and Jacobi macros
     - accumulator backs, Jacobi pins
     - 6
     - 60.676
     - 57.676
   * - Jacobi macros and east edge
     - Jacobi backs, die edge
     -
     - 78.105
     - 78.105

The widths follow from the planned positions. The covariance channel, for example, is
(105 - 75) x 265.14 / 232 - 2 x 8.36 - 2 x 2 = 13.566 um. Between the north and south macros of
a column the middle band is 47.4 um at the interpolation matrices, 75.4 um at the accumulators
and 64.2 um at the Jacobi macros, and it is open over the virtual snapshot macro and above the
raw buffer (47.5 um).

Power grid
----------

The grid has one domain, ``VDD`` and ``VSS``, and its block pins are the M9 straps. The table gives
the centre of the first VSS and VDD strap of each layer.

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - VSS, VDD centres (um from the die origin)
     - joined to
   * - M1, M2
     - horizontal
     - 0.018
     - 0.270, nets alternating
     - on every row edge
     - each other, and to M5 by via stacks at each crossing
   * - M5
     - vertical
     - 0.120, 0.072 apart
     - 5.400
     - 0.840, 1.032
     - M6, and over the SRAMs a second set of M5 straps picks up their M4 supply bars
   * - M6
     - horizontal
     - 0.288, 0.096 apart
     - 5.400
     - 1.053, 1.437
     - M8 by the M7 stacks
   * - M7
     - none
     - stacks only
     - 2.720 along each M8 strap
     -
     -
   * - M8
     - horizontal
     - 1.600, 4.184 apart
     - 21.600
     - 5.797, 11.581
     - M9 by V8 arrays of 14 x 14 cuts
   * - M9 (pins)
     - vertical
     - 1.600, 1.600 apart
     - 21.600
     - 2.540, 5.740
     - the chip

The pitches are whole numbers of rows. The M5 and M6 pitch of 5.4 um is 20 rows, and the M8 and M9
pitch of 21.6 um is 4 x 5.4 um, so every M8 strap lies over an M6 strap of its own net. VSS lies
over the second M6 pair of every four (counted from the south) and VDD over the third. That gives 6
M8 straps and 12 or 13 M9 straps a net.

M6 and M8 both run east to west. The grid generator joins such a pair by one via as long as the
strap, and its M7 plate, 264 um long, broke the M7 width limit (0.64 um) and closed M7 to the
chip (run ``full1``). Each such via is therefore cut into one-column stacks of V6 and V7 at a
pitch of 2.72 um, eight cut pitches of 0.34 um. A strap of 776 cut columns gives
776 x 0.34 / 2.72 = 97 stacks, 1,164 on the 12 M8 straps, each with an M7 plate of
0.288 x 0.272 um. M7 is otherwise free. The cut pitches of the V6, V7 and V8 arrays are set to
the deck's spacing, which the default arrays break.

IR budget
~~~~~~~~~

The limit is a static drop of 2.5% on each rail with ideal supplies on the M9 pins. We check it
at TT (0.70 V), where the workload power is known:

* The limit is 2.5% x 0.70 V = 17.5 mV a rail.
* The mean supply current is 64.0 mW / 0.70 V = 91.4 mA (run ``full5``).
* The drop is 13.8 mV (1.98%) on VDD, worst at the virtual snapshot SRAM, and 13.7 mV (1.95%) on
  VSS, worst at the clock buffer beside accumulator 2 (run ``full5``).
* That leaves 3.7 mV (0.52 points) on VDD and 3.8 mV (0.55 points) on VSS.

The stacks cost about a quarter of a point on VDD and 0.3 points on VSS against the long vias of run
``full1`` (1.72% and 1.67%). The SRAMs' power is the fixed figure of the sign-off limits, so the
drop near them is an estimate. The chip's grid adds its own drop at the M9 pins, and the integration
notes give what is left for it.

Clock tree
----------

``clk`` enters at the north-centre pin. The tree is built after placement, on M4 to M6:

1. Each unit clock gate moves to the centre of the registers it clocks, so that its subtree starts
   in the middle of its unit.
2. The 17 clock pins of the 10 SRAMs leave their clock nets, because the tree builder would give
   the macros a tree of their own, clocked well before the registers that talk to them.
3. The tree is built with ``BUFx4``, ``BUFx6f``, ``BUFx8`` and ``BUFx12`` (LVT), no inverters and a
   skew bound of 30 ps. Clock wires are estimated on M5 (19 ohm/um), where the platform's figure
   of about 51 ohm/um would overbuild the tree.
4. Each SRAM gets a ``BUFx12`` of its own just outside its pin edge, fed from the input net of the
   nearest leaf driver of its unit's tree. The SRAM is then clocked one buffer after the same net
   as the registers of that leaf, and the long wire carries only the buffer's input (each SRAM
   clock pin loads 25 fF).
5. The constraints are read again with the tree built, so that the port budgets count from the
   mean arrival at the registers, and setup and hold are repaired.

The SRAM clock records (SRAM clocks on the register tree) give the runs behind steps 2 and 4. With
each SRAM on its nearest leaf, run ``b1`` reached 413.2 ps of insertion and 105.1 ps of skew at
SS, and the buffer at each SRAM closed both.

In run ``full5`` the tree reaches 17,570 register clock pins, the 17,420 scan flops and the 150
spare flops, each spare flop on the clock of its own unit. The trunk starts at a ``BUFx12`` at
(131.7, 75.3) um, and the builder reported 805 buffers in 6 levels, 731 of them leaves, and
22,935 um of clock wire by its own estimate. The SRAM buffers are fed from 3.7 to 37.5 um
away. The register counts below include the spare flops, 7 each of the ingress and the egress on
the ungated clock and 12, 16, 54 and 54 on the four gates.

.. list-table:: Clock gates and their registers (run ``full5``)
   :header-rows: 1

   * - clock
     - registers
     - gate placed at (um)
   * - ungated (ingress, egress, top)
     - 2,501
     -
   * - interpolation
     - 1,318
     - (20.3, 50.5)
   * - covariance
     - 2,035
     - (97.6, 54.8)
   * - eigensolver
     - 5,350
     - (216.9, 67.5)
   * - sequencer
     - 6,366
     - (138.8, 73.2)

Port registers are the 973 registers that capture an input or launch an output. The port budgets
refer to the mean arrival of all registers, so a port register clocked early or late moves its
port's budget by as much, and we hold the port registers near the mean.

Targets and figures
~~~~~~~~~~~~~~~~~~~

The clock report measures every register and SRAM clock pin on the routed layout, with a pin's
latency midway between its early and late arrival and insertion delay as the latest arrival.
Its limits are 350 ps of insertion, 80 ps of spread over all clock pins and 30 ps between any port
register and the mean, at every corner. The sign-off command allows a port register 5% of the
period (58.8 ps) from the mean and a clock slew of 60 ps.

.. list-table:: Clock report on the routed layout, run ``full5`` (ps)
   :header-rows: 1

   * - corner
     - mean latency
     - registers
     - SRAM pins
     - insertion (350)
     - spread (80)
     - port registers from the mean (30)
   * - SS
     - 242.6
     - 234.5 to 255.6
     - 256.8 to 273.9
     - 293.3
     - 39.4
     - 6.8
   * - TT
     - 177.6
     - 172.0 to 189.0
     - 188.2 to 201.5
     - 215.6
     - 29.5
     - 5.6
   * - FF
     - 140.9
     - 135.8 to 152.0
     - 149.5 to 161.9
     - 173.1
     - 26.1
     - 6.4

The latest pin at every corner is an SRAM clock pin, whose timing view is typical only. The
sign-off command measured 6.6 ps for the port registers at SS and a clock slew of 28.0 ps at TT
(run ``full5``).

Setup and hold margins
~~~~~~~~~~~~~~~~~~~~~~

* The period is 1,176.47 ps at SS. The setup uncertainty of 35 ps takes 3.0% of it, and the
  late derate adds 5% to every cell and net delay and 10% to the SRAMs'. With both, the worst
  setup slack is +24.8 ps at SS, +335.0 ps at TT and +426.7 ps at FF (run ``full5``).
* A port path keeps 1,176.47 - 410 - 35 = 731.5 ps inside the block. The port registers are
  within 6.8 ps of the mean arrival at SS, so the budget seen at any port register is off by no
  more than that.
* The hold uncertainty is 8 ps with the early derate (0.95, 0.90 for the SRAMs). The layout
  repairs hold with a margin of 10 ps over that and the scripted ECO with 5 ps. The worst hold
  slack is +9.5 ps at FF, +15.8 ps at TT and +25.6 ps at SS (run ``full5``), each on a scan
  shift path. Hold repair added 4,129 buffers after the tree, 1,273 after global routing and 225
  in the ECO (run ``full5``). The SRAMs are clocked after the mean of the registers, which costs
  hold at their inputs.
