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

The die is twice as wide as tall and is sized from the first synthesis for 54% utilization.
Units sit in data-flow order from west to east: ingress and the raw snapshot buffer, the
interpolation lanes between their two matrix macros, the covariance lanes between their four
accumulators, the back end between the two Jacobi macros, and the egress at the east edge. The
regions follow each unit's share of the cells. The pass-through buses cross the middle band. The
runs in ``runs/`` record the outline and the placed density.
