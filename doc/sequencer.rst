Sequencer design notes
======================

``aoa_seq`` turns the eigensolver's final diagonal and V into the four path beats of a job by a
shift-invariance solve over the whole signal subspace. It sorts the diagonal, forms the exact
Gram sums ``U^T U`` and ``U^T W`` of both axes over the ``npaths`` strongest eigenvectors, solves
each axis for ``Y = (U^T U)^-1 U^T W`` in a small floating-point format, and pairs the
eigenvalues of the two axes through one real Schur form of ``Psi = Y_y + 0.61 Y_x``. The
diagonals of ``Q^T Y_y Q`` and ``Q^T Y_x Q`` are the paired tangents of half the spatial
frequencies, which the eigensolver's angle unit turns into direction cosines, azimuth and
elevation as before.

The float work is a straight-line program of 1,221 operations. ``model/aoa_subspace.py`` builds
it, schedules it onto one issue a cycle, gives it registers and runs it, and
``scripts/gen_seq_program.py`` writes the same schedule as the ROM that the RTL runs, so the
model and the RTL execute the same micro-instructions. The program has no branch, so every job
takes 1,523 cycles from ``done`` to the fourth path beat, against a budget of 1,800.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - work
   * - ``aoa_seq``
     - program counter, sort, eigenvector reads, micro-instruction ROM, register file, operand
       read, angle requests and results, path beats
   * - ``aoa_seq_gram``
     - eigenvector buffer, selection rows, four multiply lanes, accumulator rings
   * - ``aoa_seq_fpu``
     - float pipeline: two products or a seed or an import, alignment, sum, normalization,
       rounding
   * - ``aoa_seq_program_pkg``
     - generated: the ROM, seed tables, selection-row and product tables, constants

Slots
-----

The four columns of the problem are slots. With ``d = npaths``, slot ``4 - d + n`` holds the
eigenvector of the n-th largest diagonal entry (n from 0 to d - 1), and the slots below hold a
zero vector. A zero slot has zero Gram sums, and its ``U^T U`` diagonal is taken as one when it
is imported, so ``Y`` is block diagonal with a zero block for the dummy slots. The rotations
keep that block apart exactly (a rotation whose second entry is zero has ``s = 0``), so the
dummy slots end with zero tangents and the real ones are those of the d x d problem.

Putting the dummies at the top keeps the real block where the shrinking QR window works longest.
Beat n takes the angles of slot ``3 - n`` and the n-th largest eigenvalue, so the first
``npaths`` beats hold the paths and the rest carry azimuth and elevation 0. The order of the
paths within the first ``npaths`` beats is the order of the Schur diagonal from the bottom, not
the order of the eigenvalues.

Float format
------------

A value is ``M * 2^E`` with a 25-bit two's complement mantissa M and a 10-bit exponent E. A
nonzero M is normalized: ``2^23 <= M < 2^24`` or ``-2^24 <= M < -2^23``. Zero is M = 0, E = 0.
Every result is formed exactly as ``S * 2^X`` with an integer S of at most 58 bits and then
normalized once:

* ``n`` is the number of magnitude bits of S (``bitlen(S)``, or ``bitlen(-S - 1)`` for S < 0),
  ``k = n - 24``, ``M = rhu(S, k)`` (a left shift for k <= 0) and ``E = X + k``;
* ``M = 2^24`` becomes ``2^23`` with ``E + 1``, and ``M = -2^23`` becomes ``-2^24`` with
  ``E - 1``;
* ``E > 511`` saturates to the largest magnitude of the sign, ``E < -512`` gives zero.

The 24 magnitude bits keep the double-precision error of the multipath angles below 1.5 output
LSB, and the exponent range covers Gram sums up to 2^55 and determinants up to 2^230 with room.

Operations
----------

.. list-table::
   :header-rows: 1

   * - operation
     - result
   * - ``dot``
     - ``(-1)^n1 a b + (-1)^n2 c d``: both products exact, a product with a zero operand left
       out, the other shifted right (floor) to the larger product exponent, one normalization
   * - ``csign``
     - ``a b``, negated when c is negative
   * - ``rseed``
     - about ``1 / sqrt(a)`` to 16 bits, 0 for ``a <= 0``
   * - ``qseed``
     - about ``1 / a`` to 14 bits, 0 for ``a = 0``
   * - ``iszero``
     - 1 if ``a = 0``, else 0
   * - ``import``
     - a Gram sum or an angle result, normalized from the integer
   * - ``vec``
     - an angle request (no register result)

Both seeds interpolate a table of 64 entries: with ``m = a / 2^q`` in [1, 2) (for ``rseed``,
[1, 4) with an even q), entry ``i`` is selected by the 6 bits below the leading one and
``y = base[i] - (slope[i] * f >> 12)`` with the next 12 bits ``f``, in units of 2^-24. The
tables are fixed by the model (the chord of each interval lowered by half its largest deviation).
One Newton step in ``dot`` operations follows each seed: ``1 / sqrt(x) = y (3/2 - (x/2) y^2)``
and ``1 / x = y (2 - x y)``, which leaves about 30 correct bits before rounding.

The constants 0, 1, 1/2, 3/2, 2, 0.61 and 2^44 are operand codes above the register file.

Program
-------

.. list-table::
   :header-rows: 1

   * - step
     - operations
   * - solve of each axis
     - 2x2 minors of rows 0, 1 and rows 2, 3 of G, the adjugate (three terms an entry), the
       determinant (six terms), its reciprocal, then ``Y = adj(G) H * (1 / det G)``
   * - pencil
     - ``Psi = Y_y + 0.61 Y_x``, Q = I
   * - Hessenberg form
     - rotations of rows and columns (2, 3), (1, 2), (2, 3) that clear ``Psi[3][0]``,
       ``Psi[2][0]`` and ``Psi[3][1]``
   * - QR sweeps
     - 3 sweeps on the window of rows 0 to 3, 3 on rows 0 to 2 and 1 on rows 0 and 1
   * - tangents
     - ``t_y[s] = q_s^T Y_y q_s`` and ``t_x[s] = q_s^T Y_x q_s`` for each slot s
   * - angles
     - per slot: requests of ``t_y`` and ``t_x``, ``rem = 2^44 - ux^2 - uy^2``,
       ``z = rem / sqrt(rem)``, the requests ``(z, ux)`` and ``(m, uy)``

A rotation ``(c, s)`` turns rows k, k + 1 to ``(c x + s y, -s x + c y)`` and the columns the same
way, and Q takes the column turn. ``c`` and ``s`` come from ``x y0 step`` and ``y y0 step`` with
the ``rseed`` of ``x^2 + y^2`` and one Newton step, and ``c`` gets the ``iszero`` flag of
``x^2 + y^2`` added, so a rotation of (0, 0) is the identity.

A sweep on a window of n rows subtracts the Wilkinson shift of the trailing 2x2 block
``[[p, q], [r, t]]`` from the window's diagonal: with ``h = (p - t) / 2``,
``mu = (p + t) / 2 - sgn(h) sqrt(h^2 + q r)``, where the square root is ``(h^2 + q r)`` times
its ``rseed`` and Newton step (0 for a negative argument, which gives the mean for a complex pair).
The matrix is kept minus the sum of the shifts, because only Q is needed at the end. The rows of
the sweep are formed without a root on the chain from one rotation to the next: with the unscaled
row ``w_0`` = row 0, ``rho_0 = 1``,

* ``rho_k+1 = w_k[k]^2 + rho_k A[k+1][k]^2`` and
  ``w_k+1 = w_k[k] A[k+1] - A[k+1][k] w_k``,
* ``c_k = w_k[k] / sqrt(rho_k+1)``, ``s_k = A[k+1][k] sqrt(rho_k) / sqrt(rho_k+1)``,
* row k of R is ``(w_k[k] w_k + rho_k A[k+1][k] A[k+1]) / sqrt(rho_k rho_k+1)`` and the last row
  ``w_n-1 / sqrt(rho_n-1)``,

after which the columns of R and of Q take the n - 1 rotations. This is the QR factorization of
the shifted window in exact arithmetic and saves two operation latencies a rotation, about a
quarter of the program. We checked the sweep schedule on the Psi of 100 jobs with 3 and 4 paths
in double precision: 3, 3 and 1 sweeps leave eigenvalue errors below 1.3e-4, where Rayleigh
shifts with 6, 4 and 2 sweeps left errors up to 0.5.

Every operation and its operands are fixed by ``build_program`` in the model, which the
specification refers to. Operations whose result is never read are dropped before scheduling.

Schedule
--------

The list scheduler issues one operation a cycle, the one with the longest path to the end
first. A result can be read by an operation issued ``LATENCY = 7`` cycles later, an angle
result by an import issued 18 cycles after its request. Registers are given by interval: a
result is written at the end of ``issue + 6`` and its register is free after its last read, so
the 1,221 operations fit in 88 registers (83 are live at the peak). The assembler stops on a
program that needs more.

.. list-table::
   :header-rows: 1

   * - cycle after ``done``
     - step
   * - 1 to 19
     - sort of the 18 diagonal entries
   * - 21 to 56
     - 36 eigenvector reads, four slots of nine row pairs
   * - 63 to 146
     - 12 rows of the 3-point axis, 7 cycles a row
   * - 146 to 171
     - imports of its 26 sums, during a gap of 26 cycles
   * - 173 to 277
     - 15 rows of the 6-point axis
   * - 215, 334
     - reciprocal of each determinant
   * - about 400 to 536
     - pencil and Hessenberg form
   * - 536, 664, 792
     - shifts of the sweeps on four rows (128 cycles a sweep)
   * - 920, 1040, 1160
     - shifts of the sweeps on three rows
   * - 1280
     - shift of the sweep on two rows
   * - 1059, 1305, 1414
     - tangents of slot 3, slot 2, slots 1 and 0 go to the angle unit
   * - 1505
     - last elevation request
   * - 1523
     - fourth path beat

The program uses 81% of its issue cycles. The sweeps are bound by latency: a rotation needs
the product of its pivot, one ``rseed``, two Newton operations and the coefficient, and a sweep
ends with the two column turns and the six operations of the next shift.

Gram sums
---------

The 36 reads bring the four slot columns into an 18-entry buffer each (a dummy slot is read and
zeroed). A selection row forms u and w of all four slots in three stages (pick the elements,
scale by ``w2`` and sign, add) and holds them for the 7 cycles of the row. Lane l multiplies the
operands of products ``7 l`` to ``7 l + 6`` (G pairs with ``i <= j`` first, then H row-major), one
a cycle, in a 26x26 multiplier of two stages split in three slices of b.

Each lane keeps its seven sums in a ring of 56-bit registers that turns once a product slot, so
the sum of the current product is always at the head and the accumulator needs no multiplexer.
After a whole row every sum is back in its place. The first row of an axis writes the product
instead of adding it. The sums of the 3-point axis stay in place only until the first row of the
6-point axis turns the rings, so the program imports them in the gap of 26 cycles between the
axes, and the assembler checks that every import falls in its window.

Angle requests
--------------

Every slot sends four requests: ``t_y`` and ``t_x`` as ``(x, y)`` with ``y / x`` the tangent,
``(Z, ux)`` and ``(m, uy)``. A tangent ``M 2^E`` with ``s = E + 24`` is sent as
``(2^24, rhu(M, -s))`` for ``s <= 0`` and as ``(rhu(2^24, s), M)`` otherwise, and zero as
``(2^24, 0)``, so both stay below 2^25 and the larger one near 2^24. ``Z`` is the float z
rounded half up to an integer and clamped to [0, 2^25 - 1]. A 5-bit tag (kind and index)
travels 16 cycles beside the request and routes the answer: ``uy`` or ``ux`` into one of eight
capture registers, the azimuth (narrowed at once) and ``m`` into the slot's registers, and the
elevation into the beat. An assertion checks that every answer comes 15 cycles after its
request.

Ports
-----

The port list is that of the unit list with one input added.

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``npaths``
     - path count of the job, taken in the cycle of ``done``; the top keeps the counts of the
       admitted jobs in a queue of two and moves to the next at ``done``
   * - ``done``, ``diag``, ``job_exp``
     - start; ``diag`` is read in cycles 1 to 18 and ``job_exp`` in cycle 0
   * - ``seq_v_rd``, ``seq_v_col``, ``seq_v_rowpair``
     - 36 reads in cycles 21 to 56; the data must come back within 3 cycles
   * - ``seq_vec_valid``, ``seq_vec_x``, ``seq_vec_y``
     - 16 requests, x and y below 2^25 in magnitude
   * - ``seq_vec_done``, ``seq_vec_mag``, ``seq_vec_angle``
     - answers exactly 15 cycles after their requests
   * - ``path_valid``, ``path_data``
     - four beats, the first at cycle 1,232 and the last at 1,523
   * - ``busy``
     - high from the cycle after ``done`` until the program counter stops at cycle 1,524, and
       while a request or a beat is pending

Timing and size
---------------

Synthesis of the unit alone at the SS corner, with the team's cell set and script, 300 ps of
input and output delay:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 64,052
   * - flops
     - 10,052
   * - area
     - 8,786 um2
   * - worst stage by the estimate of the layout
     - +9.7 ps, the slice products into the 52-bit product of a Gram lane
   * - worst stage before repair
     - -64 ps, the same stage

The flops are the register file (3,080), the row former and lanes (1,943), the eigenvector
buffer (1,728), the Gram rings (1,568), the float pipeline (922) and the rest (845). The
unit is about twelve times the size of the per-eigenvector sequencer it replaces (5,678 cells),
and close to the size of the rest of the block, so the die and the regions must be sized again.

The float pipeline was not the limit: the 25x13 slice products, the alignment shift, the 58-bit
sum and the normalization each fit in a stage. With ``LATENCY = 8`` the program would take
1,674 cycles.

Verification
------------

``make -C tb/unit/seq run`` (about 30 s with the build) first rebuilds the program from the model
and fails if the committed ``rtl/aoa_seq_program_pkg.sv`` differs, then runs two testbenches.

* ``fpu_tb`` drives the float pipeline with 20,000 random operations (every opcode, exponents
  over the whole range for saturation and underflow, cancellations, ``-2^24`` mantissas) and
  compares every result with the model.
* ``seq_tb`` runs the sequencer on a gated clock whose enable is ``busy | done | rst`` against a
  behavioural stand-in of the angle unit and the V port, and checks the 16 angle requests and the
  4 beats of each case bit for bit against the model, the stand-in's answers against the model's
  CORDIC, the cycle count against the budget, that ``busy`` falls after the fourth beat, and a
  reset in the middle of a program. Right after ``done`` it changes ``npaths``, after the sort
  the diagonal and the exponent, and after the last read all of V, so a sequencer that reads an
  input late fails.

The 53 cases:

* 19 channel jobs through the whole model: one path with and without noise and at broadside, two,
  three and four paths with and without noise, four paths with heavy noise (complex pairs in
  the trailing block), four paths at the edge of the field of view, two paths asked for four and
  four asked for one, noise only with 1 to 4 paths, zero input with 4 and 1 paths;
* the sort: equal eigenvalues with 1 to 4 paths, all zero, ties at the top and at the fourth
  place, an ascending diagonal, the most negative and full-range values;
* degenerate subspaces: a zero eigenvector with one and three paths, all eigenvectors zero, four
  equal eigenvectors (singular ``U^T U``), two nearly equal ones (near-singular), plane-wave
  columns up to ``|u| = 0.99`` with one and four paths and ``z`` clamped on every path, every
  entry ``-2^23``, alternating full-scale entries, tiny entries, single-element columns and
  ``w2`` rounding ties;
* 12 random eigenvector sets, unit columns and full-range entries, with 1 to 4 paths.

A singular ``U^T U`` has a zero determinant, whose ``qseed`` is 0, so ``Y`` and every tangent
of that axis are 0. Under heavy noise the trailing block can have a complex pair; its shift is
then the mean, the sweeps end without a 1x1 block and the tangents are the diagonals of
``Q^T Y Q`` as they stand. Both are what the model gives, bit for bit.

The top-level testbench passes its ten runs with the new sequencer and the regenerated cases.

Not covered by the unit bench: other port latencies than 15 and 3 (the program assumes 15 and
the assertion fails otherwise), and a reset in the cycle of ``done``.
