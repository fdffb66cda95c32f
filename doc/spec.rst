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
     - 17,607 (admissions are ``JOB_INTERVAL`` = 17,700 apart)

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
7. Eigenvectors of Psi (release 1.2): the diagonal of the Schur form is taken as
   ``d[s] = t_y[s] + 0.61 t_x[s]``, because the kept matrix's converged entries miss the shifts of
   the later sweeps. For each pair i < s, ``r[i][s] = 1 / (d[i] - d[s])`` from ``qseed`` and one
   Newton step, which is 0 where the two entries are equal. Back substitution on the kept upper
   triangle gives ``z_s[s] = 1`` and ``z_s[i] = -(sum of a[i][j] z_s[j], j = i+1..s) r[i][s]``,
   and ``x_s = Q z_s`` is the eigenvector of Psi that belongs to slot s. The key of slot s and
   slot j is ``key[s][j] = x_s[j]^2 / |x_s|^2`` (the reciprocal again from ``qseed`` and one
   Newton step).
8. Assignment: four passes read the 16 keys in the order s = 0 to 3, j = 0 to 3. An entry takes
   part when neither slot is a zero slot and neither is assigned yet. In each pass the first
   such entry is kept and a later one replaces it only with a strictly larger key, where zero is
   the lowest key, then the larger exponent wins, then the larger mantissa. At the end of the
   pass the kept entry (s, j) gives path slot s the eigenvector ``c_m`` that entered slot j. So
   equal keys go to the first entry in that order, and equal diagonal entries (a zero
   reciprocal) leave the Schur vector as the eigenvector.
9. Beat n carries the angles of slot ``3 - n`` and the eigenvalue field ``{s[4:0], a_cc[23:0]}``
   of the eigenvector that the assignment gave slot ``3 - n``. Beats n >= npaths come from zero
   slots, carry azimuth and elevation 0 and the eigenvalue of ``c_n``.

Release 1.1 gave a path beat the eigenvalue of the eigenvector that entered its slot (SR-3 in the
design review). With three or four paths the sweeps can leave a path in another slot, and the
eigenvalue then belonged to another path. The Schur vectors alone do not fix this, since only the
first is an eigenvector of Psi: assignment on them gave the 8,000 path the smallest eigenvalue in
the four-path job (5, 11, 5000), (19, 20, 3000), (-35, 9, 8000), (-36, -4, 3000), noise 20, seed
844266863. The beats of the four-path job at (azimuth, elevation, amplitude) (20, 10, 8000),
(-30, -15, 500), (40, 20, 3000) and (-10, 30, 1500) degrees, noise 20 and seed 3 of the model's
``plane_wave_field``, before and after:

.. list-table::
   :header-rows: 1

   * - beat
     - azimuth, elevation
     - eigenvalue field, 1.1
     - eigenvalue field, 1.2
   * - 0
     - -9.987, 29.976
     - 0xd0032de (13,022)
     - 0xd01b3b0 (111,536)
   * - 1
     - 20.001, 10.003
     - 0xd01b3b0 (111,536)
     - 0xd352aa2 (3,484,322)
   * - 2
     - 40.001, 19.995
     - 0xd06a38d (435,085)
     - 0xd06a38d (435,085)
   * - 3
     - -29.982, -14.991
     - 0xd352aa2 (3,484,322)
     - 0xd0032de (13,022)

The eigenvalues of 1.2 follow the amplitudes 1,500, 8,000, 3,000 and 500.

With one or two paths the result is that of 1.1 bit for bit in every job we ran (the committed
cases, 120 seeded jobs of the ECO's model test and 800 more two-path jobs at noise up to 1,000).
A job changes only where the sweeps moved a path. In the committed bench cases every job asked
for three or four paths changes, except the all-zero job of ``levels``. Where a job asks for more
paths than it has, the pencil can hold a complex pair of noise values. The back substitution
then treats the pair's 2x2 block as triangular, both slots of the pair get nearly equal keys, and
a noise beat can take the largest eigenvalue. This happens in three committed jobs (``config``
0x0301, ``backpressure`` 0x0201 and ``reset`` 0x0002), and in 2 of 180 seeded jobs that ask for
more paths than they have, against 39 of the same 180 under the 1.1 rule.

The check set of the model (``eco/test_assignment.py``) holds 240 seeded jobs of three and four
paths, alternating, at noise 20, azimuth -50 to 50 degrees, elevation -40 to 40 degrees, paths at
least 0.15 apart in direction cosines, amplitudes log-uniform from 500 to 9,000 and at most
24,000 a job. Its reference assigns paths one to one to the eigenvectors that entered the slots,
largest first, on the alignment ``|a_p . e_n| / (|a_p| |e_n|)`` of each path's true steering
vector with each eigenvector, and matches beats to paths by nearest true angle. A job is
ambiguous when a path's own alignment exceeds its next best by 0.1 or less, or when two paths'
values of ``tan(mu/2) + 0.61 tan(nu/2)`` differ by less than 0.05. The counts over the 138 jobs
that are not ambiguous:

.. list-table::
   :header-rows: 1

   * - rule
     - wrong beats
     - jobs with a wrong beat
     - strongest path without the largest eigenvalue
   * - 1.1 (eigenvector that entered the slot)
     - 199
     - 84
     - 45
   * - 1.2 (assignment by the eigenvectors of Psi)
     - 0
     - 0
     - 0

102 jobs are ambiguous (88 by the alignment margin, 23 by the pencil gap, 9 by both). Over all
240 jobs the 1.2 rule leaves no wrong beat against the reference, and in 5 ambiguous jobs the
reference itself gives the strongest path a smaller eigenvector.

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
     - 26,385
     - 1,759 (1,597 in release 1.1)
   * - reserved result header at the east pins (``RESULT_LATENCY``)
     - 26,600
     -
   * - next admission at the earliest (``JOB_INTERVAL``)
     - 17,700
     -

``JOB_INTERVAL`` and ``RESULT_LATENCY`` are constants of the RTL. The back end of a job is busy
from cycle 8,778 to 26,385, 17,607 cycles, so it is free before the next job's front end ends
(17,700 + 8,778), with 93 cycles of margin (255 in release 1.1). The last path beat is in the
result queue 215 cycles before the reserved header cycle. The bench checks the interval and the latency on every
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
     - 26,385, the fourth path beat
   * - sequencer
     - 24,626, ``done``
     - 26,385, the fourth path beat

A gated clock gives no edge later than 4 cycles after the end of its unit's part of a job until
its unit's part of the next job starts. The enables follow the units' busy flags, so the last
edge of a part is the one at which the flag falls, at most 2 cycles after the end of the part (the
sequencer's program counter returns to 0 two cycles after the fourth path beat). The bound leaves
2 cycles of margin. Parts of one unit never overlap, because the longest part, the eigensolver's
at 17,607 cycles, is shorter than ``JOB_INTERVAL``.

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
14,085.1 um2, and with the 4,541.2 um2 of macros they fill 53.7% of the 34,721.3 um2 core (run
``full6``). The layout then swaps in the scan flops, adds 151 clusters of spare cells (158.5 um2)
after global placement, and adds the clock tree, hold and repair buffers and tap cells. The routed
design holds 112,270 cells, 1,661 of them spares, in 16,396 um2, which is 54.3% of the free core,
and with the macros it fills 60.7% of the core (run ``full6``; 114,062 cells in 16,525 um2 in run
``full5`` of release 1.0). Global placement aims at a density of 0.62.

Macros
~~~~~~

The ten macros stand in columns against the north and south core edges, in data-flow order from
the west, packed so that the back end keeps the rest of the width. The raw snapshot buffer starts
12 um inside the core, which leaves a strip at the west edge for the port registers and the
ingress. Each later column keeps a fixed channel from its west neighbour: 2 um where backs face,
10 um where pins face pins or a south pin must land, and 12 um for the covariance lanes. The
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
     - R0
     - 12.540, 48.000
     - west
   * - ``u_interp.g_lane[0].u_matrix.u_macro``
     - ``fakeram_256x64`` (16.72 x 42.00)
     - MY
     - 31.260, 90.000
     - east
   * - ``u_interp.g_lane[1].u_matrix.u_macro``
     - ``fakeram_256x64``
     - MY
     - 31.260, 0.576
     - east
   * - ``u_interp.u_vsnap.u_macro``
     - ``fakeregfile_64x64`` (8.36 x 28.00)
     - R0
     - 57.980, 0.576
     - west
   * - ``u_covar.g_lane[0].u_lane.u_acc.u_macro``
     - ``fakeregfile_64x64``
     - MY
     - 68.340, 104.016
     - east
   * - ``u_covar.g_lane[1].u_lane.u_acc.u_macro``
     - ``fakeregfile_64x64``
     - MY
     - 68.340, 0.576
     - east
   * - ``u_covar.g_lane[2].u_lane.u_acc.u_macro``
     - ``fakeregfile_64x64``
     - R0
     - 88.700, 104.016
     - west
   * - ``u_covar.g_lane[3].u_lane.u_acc.u_macro``
     - ``fakeregfile_64x64``
     - R0
     - 88.700, 0.576
     - west
   * - ``u_jacobi.g_macro[0].u_rf.u_macro``
     - ``fakeregfile_128x64`` (8.36 x 33.60)
     - MY
     - 99.060, 98.400
     - east
   * - ``u_jacobi.g_macro[1].u_rf.u_macro``
     - ``fakeregfile_128x64``
     - MY
     - 99.060, 0.576
     - east

Each stands where its data comes from and goes to:

* The raw snapshot buffer is written by the ingress from the west pins and read by both
  interpolation lanes. It stands on the north edge with its pins toward the ingress, so that the
  south pins of ``inst_id`` and chain 0 are not under it.
* Each interpolation lane reads its half of ``G`` from its own matrix macro, lane 0 from the north
  one and lane 1 from the south one. They stand back to back with the raw buffer and face east
  toward the lanes.
* The virtual snapshot macro is written by the interpolation and read by the covariance
  transform. It faces west toward the interpolation lanes across a 10 um channel, where the pins
  of chain 1 land, and stands back to back with the first accumulator pair.
* The four accumulators stand in two pairs that face each other across the covariance lanes, 12
  um apart.
* The two Jacobi macros hold ``A`` and ``V`` by slot. The rotation lanes read and write them every
  cycle, while the load from the accumulators comes once a job, so the column stands back to
  back with the accumulators and faces east toward the lanes.
* The sequencer and the egress have no macro.

The floorplan check holds every layout to this plan. Each macro must stand flush with the north or
south core edge and face as listed, and the columns must stand in data-flow order.

Unit regions
~~~~~~~~~~~~

The bands come from placeable area, not from the core. At the floorplan, ``flow/regions.tcl``
measures each column of one placement site for the core height less the macros with their
1.08 um halos and the soft keep-outs in front of their pin edges, and sums it from the west. The
cells of each unit are taken from the netlist of synthesis. Uniform density over the whole core
would overfill the front end, where nine of the ten macros stand with their keep-outs (about 72%
in an ingress band of 22.5 um before buffers, against a placement density of 0.62). We therefore
split the core at the west edge of the Jacobi column and give each side its own density.

* The port strips come first: 5.778 um at the west edge and 5.184 um at the east edge, each wide
  enough for its registers at a density of 0.4, since their ports also need room for buffers.
* The front end, from the west strip to the Jacobi column (6.318 to 97.956 um), has 6,716.5 um2
  of placeable area for 3,163.4 um2 of cells, a density of 0.471.
* The back end, from the Jacobi column to the east strip (97.956 to 259.416 um), has 20,368.7
  um2 for 11,631.4 um2, a density of 0.571. With the east strip it is 166.6 um wide, less than the
  178.1 um that its cells would take at the core's mean density, because the front end keeps
  more area than its cells' share for its macros' channels.
* Within each side the units take their share of the placeable area in data-flow order.

.. list-table:: Unit bands, from the floorplan (x in um)
   :header-rows: 1

   * - band
     - cells at the floorplan (um2)
     - x
     - fenced in global placement
   * - west port strip
     - 301.5
     - 0.540 to 6.318
     - yes
   * - ingress
     - 233.7
     - 6.318 to 11.016
     - no
   * - interpolation
     - 1,223.8
     - 11.016 to 57.348
     - no
   * - covariance
     - 1,705.9
     - 57.348 to 97.956
     - no
   * - eigensolver
     - 5,421.7
     - 97.956 to 176.688
     - no
   * - sequencer
     - 5,493.1
     - 176.688 to 249.858
     - no
   * - egress
     - 716.5
     - 249.858 to 259.416
     - yes
   * - east port strip
     - 270.7
     - 259.416 to 264.600
     - yes

The port strips hold the registers of the west and east pins. A register that drives a port
through buffers and inverters stands at that port's edge, and so does every register that
captures a west input through logic. The west ready flops, with their hold and read-answered
flops, drive ``w_job_tready`` and ``w_res_tready``, so they are west-edge registers, although they
also take ``e_job_tready`` and ``e_res_tready``. The skid buffers and the east output stages are
found by name. Logic whose cells carry no module name (synthesis names them after the unit alone)
joins a strip or the egress when it lies within six levels after a register or input of that group
and within six levels before a register or output of the same group. This keeps the output
stages' multiplexers and the header queue's read multiplexer with their registers. The header
queue stands with the egress, which reads it.

Global placement fences the two port strips and the egress band (regions, released once global
placement ends, so that later buffers and legalization are free). Fencing the eigensolver or the
sequencer as well cost 66,000 to 76,000 um of placed wire and 24 to 105 ps of setup slack, because
the two share wide buses, and fencing every band cost 263,500 um and 90 ps (Floorplans for
release 1.1). Without those fences global placement keeps the units in data-flow order, except
that the eigensolver and the sequencer share the back end with the eigensolver to the west.

The floorplan check holds each unit's registers to its band. At least 90% of their area must lie
within 5 um of the band, the eigensolver and the sequencer are held to the back end together, and
the median of the eigensolver's registers must lie west of the sequencer's. The configuration
registers and the response registers are held to the interpolation band, beside the matrix read
data that they also return, and the response address and the header queue to the egress band.

.. list-table:: Registers by band, run ``full6`` (x in um)
   :header-rows: 1

   * - band
     - register area (um2)
     - inside, within 5 um
     - x of 10% to 90% of the area
   * - ingress
     - 55
     - 99.3%
     - 6.8 to 9.2
   * - interpolation (with the configuration and response registers)
     - 546
     - 96.9%
     - 9.9 to 52.8
   * - covariance
     - 736
     - 96.1%
     - 57.2 to 92.9
   * - eigensolver (back end)
     - 1,931
     - 94.1%
     - 104.1 to 204.4
   * - sequencer (back end)
     - 2,299
     - 100.0%
     - 134.2 to 239.7
   * - egress (with the header queue)
     - 443
     - 99.9%
     - 250.7 to 258.6
   * - east output stages, registers that drive no port
     - 79
     - 100.0%
     - 259.7 to 262.9

The medians of the eigensolver's and the sequencer's registers stand at 152.8 and 198.4 um. Port
registers are held to their pins instead (below). The ingress keeps few registers of its own in
its band: its skid buffer, pin decode and ready flops stand in the west strip, and its header
queue, configuration and response registers in the bands of their readers.

Registers beside their pins
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The floorplan check measures every register that drives a port through buffers and inverters,
and every register that captures an input through logic, from the edge of that port, at the
cell's centre. The strips are 5.8 and 5.2 um wide, and legalization may move a cell a few sites
further, so the limit at the west and east edges is 10 um. A chain ends on the flop of its strip
nearest its ``scan_out`` pin, which the limit of 40 um at the south edge allows for. The inputs
that cross the die by design (below) and the scan and clock inputs are not held to a capture
distance.

.. list-table:: Farthest port register from its edge (um)
   :header-rows: 1

   * - group
     - registers
     - limit
     - run ``full6``
     - run ``full5``
   * - west job stream, ``w_job_tready`` driver
     - 1
     - 10
     - 4.3
     - 11.0
   * - west job stream, capturing
     - 335
     - 10
     - 6.9
     - 40.4
   * - west result stream, ``w_res_tready`` driver
     - 1
     - 10
     - 5.3
     - 21.4
   * - west result stream, capturing
     - 153
     - 10
     - 6.3
     - 22.5
   * - east job stream, drivers
     - 138
     - 10
     - 4.9
     - 221.3
   * - east result stream, drivers
     - 74
     - 10
     - 5.0
     - 220.7
   * - ``scan_out``, drivers (chain ends)
     - 8
     - 40
     - 28.8
     - 86.3

Links between ingress and egress
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With the egress at the east edge, about 206 signals between the ingress and the egress cross the
die. Before the first floorplan was judged we estimated the wire of each group of links from its
width and the distance between the bands of its two ends, about 245 um from the ingress and 205 um
from the interpolation band to the egress.

.. list-table:: Links and the wire they are expected to add (1.1 against 1.0)
   :header-rows: 1

   * - group
     - signals
     - where its registers stand
     - expected wire
   * - header queue (``hdr_*``, ``hdr_pop``, write side)
     - 86
     - with the egress, which reads it; the write side crosses in place of the read side
     - +21,000 um
   * - admission and credits (``admit``, ``admit_npaths``, ``res_credit``, ``resp_room``)
     - 9
     - admission in the ingress, credits in the egress
     - +2,200 um
   * - responses (``resp_push``, ``resp_addr``, ``resp_data``)
     - 81
     - response registers with the configuration registers, beside the matrix read data
     - +16,600 um
   * - configuration (``results_sent``)
     - 32
     - configuration registers in the interpolation band
     - +6,600 um
   * - job pass-through
     - 138
     - east output stage at the east edge; its inputs cross in place of its outputs
     - +5,500 um
   * - result pass-through
     - 74
     - west skid at the west edge, merge and output stage at the east edge
     - +1,500 um
   * - results from the sequencer (``path_*``)
     - 65
     - sequencer beside the egress
     - -2,300 um
   * - total
     -
     -
     - +51,100 um

Moving the response registers to the egress would cross their inputs instead (64 bits of matrix
read data, 64 of register read data, the address and two controls, 146 signals, +29,900 um), and
moving the configuration registers there would cross their write data and address (84 signals,
+16,800 um). Both groups therefore stay where their inputs meet, which saves about 13,300 and
10,200 um. Placed without timing, the boundary change cost 35,100 um (Floorplans for release
1.1), and the global route of run ``full6`` used 825,073 um of wire against 815,297 um in
run ``full5``.

Port paths across the die
^^^^^^^^^^^^^^^^^^^^^^^^^

A few port paths cross the die by design. Each has the port budget of 731.5 ps inside the block.
The slack is the worst setup slack at SS of any path from that port (``make port-paths``, run
``full6``).

.. list-table:: Port paths that cross the die (worst setup slack at SS, run ``full6``)
   :header-rows: 1

   * - from
     - to
     - pin to register (um)
     - slack (ps)
   * - ``e_job_tready`` (east edge)
     - the west ready flop of the job stream
     - 320.2
     - +319.8
   * - ``e_res_tready`` (east edge)
     - the west ready flop of the result stream, and the egress credits
     - 262.6
     - +317.3 or more (the worst path from the pin ends at the egress credits)
   * - ``inst_id`` (south edge at 11.4 um)
     - the east output stage of the job stream (the instance field of forwarded beats)
     - 340.0
     - +261.1
   * - ``rst_n`` (south edge at 130.6 um)
     - the ingress and egress packet state and the east stages
     - 194.0
     - +241.7

The forwarded job and result streams are registered in the west strip, so the pass-through
reaches the east output stages from registers, with a whole period for the crossing. Every path
into the job stream's east stage has at least +264.2 ps of setup slack at SS, and every path into
the result stream's at least +172.6 ps, whose worst starts at the header queue's read pointer in
the egress band (sign-off timing of run ``full6``).
The least slack of any port path is +180.3 ps, from ``w_job_tlast`` to the admission gap counter
66 um inside the west edge, which is no crossing.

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
``scan_out[i]`` keeps its place beside ``scan_in[i]``. The pins may move with the macros, but
the macros are placed so that every pin that must move lands in a channel of at least 10 um
between two south macros, where its blocked spans leave it room. With the 1.1 macros only chain 1
moves:

.. list-table:: South pins, 1.1 floorplan (x on the track, um)
   :header-rows: 1

   * - pins
     - x
     - where
   * - ``inst_id[1]``, ``inst_id[0]``
     - 11.436, 12.444
     - as planned, since the raw buffer stands on the north edge
   * - ``scan_in[0]``, ``scan_out[0]``
     - 16.572, 17.580
     - as planned, for the same reason
   * - ``scan_in[1]``, ``scan_out[1]``
     - 51.996, 53.004
     - moved east past the south matrix (31.260 to 47.980) into the 10 um channel before the
       virtual snapshot
   * - ``scan_in[2]``, ``scan_out[2]``
     - 82.860, 83.868
     - as planned, in the 12 um covariance channel between accumulators 1 and 3
   * - chains 3 to 7, ``rst_n``, ``scan_en``
     - 115.980 to 249.564
     - as planned, east of the Jacobi column, where no macro stands on the south edge

The pin script stops when two ports get one position (the same edge, layer and track), naming
both, and ``make check-pin-cases`` sees it stop on a case that puts two west pins on one track.
Detailed routing reached every south pin with 0 violations (run ``full6``).

Every signal port has a buffer of its own between the pin and the logic. The flow buffers the
ports before global placement, but timing-driven placement can take such a buffer out again, and
stitching the chains leaves the scan ports without one. After the stitch, every signal port that
meets anything other than buffers therefore gets a new ``BUFx2``, placed first at its pin, and
every port buffer is made ``dont_touch``, so that later repair keeps it. In run ``full6`` this
added 16 buffers (the scan pins) and kept 432. Hold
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
     - width
     - free of pin strips
   * - west edge and raw buffer
     - die edge, raw buffer pins
     - 12.540
     - 9.540
   * - raw buffer and interpolation matrices
     - backs, backs
     - 2.000
     - none, soft blockage beside the north matrix
   * - matrices and virtual snapshot (south)
     - pins, pins
     - 10.000
     - 4.000
   * - virtual snapshot and accumulators 0, 1 (south)
     - backs, backs
     - 2.000
     - none, soft blockage
   * - accumulators 0, 1 and 2, 3
     - pins, pins
     - 12.000
     - 6.000
   * - accumulators 2, 3 and Jacobi macros
     - backs, backs
     - 2.000
     - none, soft blockage
   * - Jacobi macros and east edge
     - Jacobi pins, die edge
     - 157.720
     - 154.720

The widths are the fixed channels of the packing (Macros). Between the north and south macros of a
column the middle band is 47.4 um at the interpolation matrices, 75.4 um at the accumulators and
64.2 um at the Jacobi macros, and it is open over the virtual snapshot macro and below the raw
buffer (47.5 um).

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
     - 21.600, and one more VSS strap at 129.997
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
M8 straps and 12 or 13 M9 straps a net. Release 1.3 adds a seventh VSS strap on M8 over the last
M6 VSS strap, at 130.653 um, because the north 18 um of the die had none (IR budget).

M6 and M8 both run east to west. The grid generator joins such a pair by one via as long as the
strap, and its M7 plate, 264 um long, broke the M7 width limit (0.64 um) and closed M7 to the
chip (run ``full1``). Each such via is therefore cut into one-column stacks of V6 and V7 at a
pitch of 2.72 um, eight cut pitches of 0.34 um. A strap of 776 cut columns gives
776 x 0.34 / 2.72 = 97 stacks, 1,164 on the 12 M8 straps, each with an M7 plate of
0.288 x 0.272 um. M7 is otherwise free. The cut pitches of the V6, V7 and V8 arrays are set to
the deck's spacing, which the default arrays break.

IR budget
~~~~~~~~~

The limit is a static drop of 2.5% on each rail with ideal supplies on the M9 pins. We hold each
rail to 2.25% inside the block, so that a tenth of the limit is left for the chip's grid above the
pins, and check it at TT (0.70 V), where the workload power is known:

* The limit is 2.5% x 0.70 V = 17.5 mV a rail, and the block's own target 15.75 mV.
* The mean supply current is 63.95 mW / 0.70 V = 91.4 mA (run ``full7``).
* Release 1.2 dropped 15.0 mV (2.14%) on VDD, worst at accumulator 1 in the south, and 17.4 mV
  (2.49%) on VSS, worst at the clock buffer beside accumulator 0, at (78.4, 129.6) um (run
  ``full7``). Release 1.0 dropped 1.98% and 1.95% (run ``full5``), before the packed columns
  brought the virtual snapshot and the four accumulators within 39 um of one another.
* The last VSS strap on M8 stood at 113.797 um, so the north 18 um of the die had none. The
  current of the cells there ran south on the M5 straps, 0.12 um wide, to the M6 strap at
  114.453 um under that M8 strap. At the worst VSS place the M5 run carried 11.4 of the 17.4 mV
  (65%), M2 and M8 1.6 mV each, and the stacks and M6 the rest (run ``ir12``).
* Release 1.3 adds a VSS strap on M8 over the M6 VSS strap at 130.653 um, with 95 stacks and 13
  V8 arrays. VSS then drops 10.8 mV (1.54%), worst at Jacobi macro 0, and VDD stays at 15.0 mV
  (2.14%), which leaves 2.5 mV on VDD and 6.7 mV on VSS for the chip (run ``grid3``).

At the SRAMs most of the drop lies in their own M4 supply bars and the V4 cuts above them, 60% at
accumulator 1 on VDD, which only a change of the macro grid on M5 could reduce. The stacks cost
about a quarter of a point on VDD and 0.3 points on VSS against the long vias of run ``full1``
(1.72% and 1.67%). The SRAMs' power is the fixed figure of the sign-off limits, so the drop near
them is an estimate.

Clock tree
----------

``clk`` enters at the north-centre pin. The tree is built after placement, on M4 to M6:

1. Each unit clock gate moves to the centre of the registers it clocks, so that its subtree starts
   in the middle of its unit.
2. The 17 clock pins of the 10 SRAMs leave their clock nets, because the tree builder would give
   the macros a tree of their own, clocked well before the registers that talk to them.
3. The tree is built with ``BUFx4``, ``BUFx6f``, ``BUFx8`` and ``BUFx12`` (LVT), no inverters and a
   skew bound of 30 ps. Clock wires are estimated on M5 (19 ohm/um), where the platform's figure
   of about 51 ohm/um would overbuild the tree. Every leaf is a ``BUFx6f`` aimed at a slew 4/3 of
   the libraries' pace (44 ps), so that fewer and fuller leaves drive the registers. Left to
   itself on the 1.1 floorplan, the builder picked ``BUFx8`` and ``BUFx12`` for most leaves, and
   the clock network took 4.45 to 4.55 mW at TT against 4.15 mW in release 1.0 (runs ``fp3`` and
   ``fp4``).
4. Each SRAM gets a ``BUFx12`` of its own just outside its pin edge, fed from the tree one level
   above the nearest leaf driver of its unit's tree, or from that driver's input where the
   level above is a clock gate. The SRAM is then clocked about one buffer delay before the
   registers of that leaf, which pays for part of its 50 ps hold time and gives its read paths
   as much more setup time. The long wire carries only the buffer's input (each SRAM clock pin
   loads 25 fF). Release 1.0 fed each SRAM buffer beside its leaf driver, which clocked the SRAMs
   9 to 20 ps after the mean at FF and put 2,257 of the 5,627 hold buffers on their inputs.
5. The constraints are read again with the tree built, so that the port budgets count from the
   mean arrival at the registers, and setup and hold are repaired.

The SRAM clock records (SRAM clocks on the register tree) give the runs behind steps 2 and 4. With
each SRAM on its nearest leaf, run ``b1`` reached 413.2 ps of insertion and 105.1 ps of skew at
SS, and the buffer at each SRAM closed both.

In run ``full6`` the tree reaches 17,571 register clock pins, the 17,420 scan flops and the 151
spare flops, each spare flop on the clock of its own unit. The builder
reported 781 buffers in 7 levels, 697 of them leaves, and 22,776 um of clock wire by its own
estimate. The SRAM buffers are fed from 4.9 to 40.6 um away. The register counts below include the
spare flops, 7 of the ingress and 6 of the egress on the ungated clock and 12, 16, 55 and 55 on the
four gates.

.. list-table:: Clock gates and their registers (run ``full6``)
   :header-rows: 1

   * - clock
     - registers
     - gate placed at (um)
   * - ungated (ingress, egress, top)
     - 2,500
     -
   * - interpolation
     - 1,318
     - (29.2, 46.7)
   * - covariance
     - 2,035
     - (75.6, 57.7)
   * - eigensolver
     - 5,351
     - (151.3, 91.0)
   * - sequencer
     - 6,367
     - (192.7, 38.1)

Port registers are the 972 registers that capture an input or launch an output. The port budgets
refer to the mean arrival of all registers, so a port register clocked early or late moves its
port's budget by as much, and we hold the port registers near the mean.

Targets and figures
~~~~~~~~~~~~~~~~~~~

The clock report measures every register and SRAM clock pin on the routed layout, with a pin's
latency midway between its early and late arrival and insertion delay as the latest arrival.
Its limits are 350 ps of insertion, 80 ps of spread over all clock pins and 30 ps between any port
register and the mean, at every corner. The sign-off command allows a port register 5% of the
period (58.8 ps) from the mean and a clock slew of 60 ps.

.. list-table:: Clock report on the routed layout, run ``full6`` (ps)
   :header-rows: 1

   * - corner
     - mean latency
     - registers
     - SRAM pins
     - insertion (350)
     - spread (80)
     - port registers from the mean (30)
   * - SS
     - 246.1
     - 233.1 to 263.2
     - 218.7 to 244.7
     - 283.5
     - 44.5
     - 12.6
   * - TT
     - 179.8
     - 168.1 to 195.1
     - 162.7 to 180.5
     - 209.7
     - 32.4
     - 10.3
   * - FF
     - 142.5
     - 131.2 to 157.0
     - 128.0 to 144.3
     - 168.5
     - 29.0
     - 9.7

The SRAM pins are now the earliest at every corner, and the latest pin is a register of the
interpolation. The sign-off command measured 10.7 ps for the port registers at SS and a clock slew
of 30.8 ps at TT (run ``full6``; 6.6 ps and 28.0 ps in run ``full5``).

Setup and hold margins
~~~~~~~~~~~~~~~~~~~~~~

* The period is 1,176.47 ps at SS. The setup uncertainty of 35 ps takes 3.0% of it, and the
  late derate adds 5% to every cell and net delay and 10% to the SRAMs'. With both, the worst
  setup slack is +28.8 ps at SS, +343.1 ps at TT and +427.6 ps at FF (run ``full6``).
* A port path keeps 1,176.47 - 410 - 35 = 731.5 ps inside the block. The port registers are
  within 12.6 ps of the mean arrival at SS, so the budget seen at any port register is off
  by no more than that.
* The hold uncertainty is 8 ps with the early derate (0.95, 0.90 for the SRAMs). The kit has one
  RC corner, so the extracted wires may be slower than a fast RC corner would make them, and a
  hold path with long wires could then arrive early. The repairs therefore take data wires 15%
  faster than typical (an early net derate of 0.85 on data paths in the repair sessions, in
  place of sign-off's 0.95), which gives a margin only where a path has wire. On top of that they
  keep 3 ps after the tree and at global route, for the wires still to be routed, and 2 ps in the
  scripted ECO on the extracted wires. Release 1.0 kept a flat 10 ps (5 ps in the ECO), which
  mostly padded scan shift paths between neighbouring flops with almost no wire (1,332 of its
  5,627 hold buffers, Hold buffers and power of release 1.0).
* The worst hold slack is +6.9 ps at FF, +12.3 ps at TT and +21.1 ps at SS (run ``full6``). Hold
  repair added 1,865 buffers after the tree, 1,043 after global routing and 21 in the ECO, 2,929
  in all against 5,627 in release 1.0. Their classes are in the record of run ``full6``.
