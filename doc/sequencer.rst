Sequencer design notes
======================

``aoa_seq`` turns the eigensolver's final diagonal and V into the four path beats of a job by a
shift-invariance solve over the whole signal subspace. It sorts the diagonal, forms the exact
Gram sums ``U^T U`` and ``U^T W`` of both axes over the ``npaths`` strongest eigenvectors, solves
each axis for ``Y = (U^T U)^-1 U^T W`` in a small floating-point format, and pairs the
eigenvalues of the two axes through one real Schur form of ``Psi = Y_y + 0.61 Y_x``. The
diagonals of ``Q^T Y_y Q`` and ``Q^T Y_x Q`` are the paired tangents of half the spatial
frequencies, which the eigensolver's angle unit turns into direction cosines, azimuth and
elevation as before. Each path beat then takes the eigenvalue of the eigenvector that lines up
best with the path's own eigenvector of Psi.

The float work is a straight-line program of 1,446 operations (1,221 in release 1.1), which ``build_program`` in
``model/aoa_subspace.py`` fixes operation by operation. ``scripts/gen_seq_program.py`` schedules
that program for the RTL, places its values in two register banks and writes the ROM. The model
runs its own schedule of the same operations, so every value, request and beat is the same bit
for bit, while the cycles and the order of the angle requests differ. The generator runs its ROM
cycle by cycle against the model's run on random eigenvectors and stops on any difference. The
program has no branch, so every job takes 1,759 cycles from ``done`` to the fourth path beat
(1,597 in release 1.1), against a budget of 1,840.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - work
   * - ``aoa_seq``
     - program counter, sort, micro-instruction ROM, register banks, operand routing, angle
       requests and results, path beats
   * - ``aoa_seq_gram``
     - eigenvector reads, row former, two multiply lanes, accumulator rings
   * - ``aoa_seq_fpu``
     - float pipeline: two products or a seed or an import, alignment, sum, normalization,
       rounding
   * - ``aoa_seq_assign``
     - pick count, key order, kept entry and the slots assigned in each pass (release 1.2)
   * - ``aoa_seq_program_pkg``
     - generated: the ROM, seed tables, read and share tables of the selection rows, product
       table, constants

Slots
-----

The four columns of the problem are slots. With ``d = npaths``, slot ``4 - d + n`` holds the
eigenvector of the n-th largest diagonal entry (n from 0 to d - 1), and the slots below hold a
zero vector. A zero slot has zero Gram sums, and its ``U^T U`` diagonal is taken as one when it
is imported, so ``Y`` is block diagonal with a zero block for the dummy slots. The rotations
keep that block apart exactly (a rotation whose second entry is zero has ``s = 0``), so the
dummy slots end with zero tangents and the real ones are those of the d x d problem.

Putting the dummies at the top keeps the real block where the shrinking QR window works longest.
Beat n takes the angles of slot ``3 - n``, so the first ``npaths`` beats hold the paths and the
rest carry azimuth and elevation 0. The order of the paths within the first ``npaths`` beats is
the order of the Schur diagonal from the bottom. With three or four paths the sweeps can leave a
path in another slot than the one its eigenvector entered, so the slot alone does not say whose
eigenvalue a beat must carry. The program therefore forms the eigenvector ``x_s = Q z_s`` of
Psi for each slot s and its share ``x_s[j]^2 / |x_s|^2`` in each slot j, and the assignment
gives each path slot one eigenvector, largest share first (see Assignment). A zero slot's beat
carries the n-th largest eigenvalue as before.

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
   * - eigenvectors
     - Schur diagonal ``d[s] = t_y[s] + 0.61 t_x[s]``, six reciprocals ``1 / (d[i] - d[s])``,
       back substitution on the upper triangle, ``x_s = Q z_s`` and the 16 keys
       ``x_s[j]^2 / |x_s|^2``
   * - assignment
     - 64 picks, four passes over the 16 keys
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
Release 1.1 dropped most of the upper triangle of the last sweeps this way; the back substitution
now reads it, which keeps 225 more operations than 1.1 (1,446 against 1,221), 64 of them picks.

Assignment
----------

The diagonal of the kept matrix cannot give the eigenvalue gaps: once the QR window shrinks, the
converged entries no longer take the shifts of the later sweeps. The gaps come from
``d[s] = t_y[s] + 0.61 t_x[s]`` instead. A gap of zero (two paths on one line of the pencil) gives
a reciprocal of 0 from ``qseed``, so the eigenvector falls back to the Schur vector there.

A pick is an angle request of kind 3. It reads its key through the register ports like a tangent
request, and the cycle after, ``pick_valid`` hands ``request_value`` to ``aoa_seq_assign``
instead of the angle unit, so a pick gets no tag and no answer. The block counts the picks of a
job. Pick k of a pass is entry ``s = k / 4``, ``j = k % 4``, and an entry takes part when neither
slot is a zero slot or already assigned. The first such entry of a pass is kept, a later one
replaces it only with a strictly larger key (zero lowest, then exponent, then mantissa), and the
16th pick assigns the kept entry. Keys are squares, so they are never negative. After four
passes every path slot holds one eigenvector, and ``complete`` rises. The first elevation request
follows the last pick in the program, and an assertion fails a beat that comes before
``complete``.

The block holds the kept key (35 bits), its entry, the pick and pass counts, the two masks of
assigned slots and the four 2-bit assignments. Synthesis leaves 60 flops, since the pass count
and ``complete`` feed only assertions.

Schedule
--------

The list scheduler issues one operation a cycle. A result can be read by an operation issued
``LATENCY = 6`` cycles later (the model's own run assumes 7), an angle result by an import issued
18 cycles after its request. The 52 Gram imports are fixed to the cycles in which their sums pass
the ring heads (see Gram sums). In every other cycle the scheduler takes, among the ready
operations within 200 cycles of the longest path to the end, the one whose path plus 100 for
every value it reads for the last time is longest. This frees registers early. Release 1.1 took
60 and 30, which with the eigenvectors of 1.2 left 83 values live at the peak, above the 77
registers of the banks. The angle requests keep the model's chain of elevation requests, which fixes the beat order, but are otherwise free, so
they are issued in another order than in the model's run.

.. list-table::
   :header-rows: 1

   * - cycle after ``done``
     - step
   * - 1 to 19
     - sort of the 18 diagonal entries
   * - 21 to 383
     - 324 eigenvector reads, twelve a row
   * - 38 to 193
     - products of the 12 rows of the 3-point axis
   * - 193 to 218
     - imports of its 26 sums
   * - 207 to 401
     - products of the 15 rows of the 6-point axis
   * - 401 to 426
     - imports of its 26 sums
   * - 266, 474
     - reciprocal of each determinant
   * - 493
     - pencil, then the Hessenberg form
   * - 672, 802, 932
     - signed roots of the shifts of the sweeps on four rows
   * - 1059, 1164, 1272
     - signed roots of the shifts of the sweeps on three rows
   * - 1386
     - signed root of the shift of the sweep on two rows
   * - 1278, 1428, 1525 to 1539
     - tangents of slot 3, slot 2, slots 1 and 0 go to the angle unit
   * - 1295 to 1536
     - Schur diagonal, reciprocal gaps (qseed at 1517 to 1633), eigenvectors and keys
   * - 1571 to 1737
     - 64 picks
   * - 1738 to 1741
     - elevation requests of slots 3 to 0
   * - 1756, 1759
     - first and fourth path beat

The program uses 83% of its issue cycles (77% in release 1.1). The sweeps are bound by latency: a rotation needs
the product of its pivot, one ``rseed``, two Newton operations and the coefficient, and a sweep
ends with the two column turns and the six operations of the next shift.

Register banks
--------------

The registers form two banks, L and R, and each bank has two read ports (L0, L1, R0, R1). A
2-bit pattern in the micro-instruction routes the four ports to the operands a, b, c and d:

.. list-table::
   :header-rows: 1

   * - pattern
     - a, b, c, d
   * - 0
     - L0, R0, L1, R1
   * - 1
     - L0, L1, R0, R1
   * - 2
     - R0, R1, L0, L1
   * - 3
     - R0, L0, R1, L1

So an operation can read at most two values of each bank. Because ``dot`` is a sum of two
products, the generator may swap the products (with their negation bits) and the factors within
a product to find a placement. A port code below 56 reads a register of its bank, code 56 reads
zero and codes 57 to 62 the constants 1, 1/2, 3/2, 2, 0.61 and 2^44.

The bank of every value comes from the generator: a greedy pass in write order that balances the
two banks, then a seeded local search that flips the banks of values of operations that cannot
be placed. A few operations of the adjugate solve still cannot, because their exact two-and-two
splits contradict each other, so one of their values is written into both banks at the same
index. Registers are then given by interval in each bank. The current program uses 39 registers
in L and 38 in R, every register of both banks, with 8 values in both (5 in release 1.1). A
second pass of the generator moves values between the banks until the program fits. Each read port then selects among 39 or 38 words,
where a single file of 77 words with four ports would need four 77-word multiplexers.

Micro-instructions
------------------

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - use
   * - ``op``
     - 3
     - nop, dot, csign, rseed, qseed, iszero, import, vec (an angle request or a pick)
   * - ``dst``
     - 6
     - register index of the result
   * - ``wl``, ``wr``
     - 2
     - banks written
   * - ``pattern``
     - 2
     - ports to operands
   * - ``l0``, ``l1``, ``r0``, ``r1``
     - 24
     - port codes; an import takes its source in ``l0``, an angle request its kind (tan, z, m
       or pick) and index in ``r1``
   * - ``n1``, ``n2``
     - 2
     - negation of each product

A field that the operation does not read repeats the word before, and of several placements the
generator takes the one that repeats most fields, which gives the ROM's bit functions long runs.

Gram sums
---------

Every selection row reads, for each slot, the three row pairs of V that hold its elements: pairs
``c // 2``, ``3 + c // 2`` and ``6 + c // 2`` for the 3-point rows of column c, and ``3 r`` to
``3 r + 2`` for the 6-point rows of row r. The twelve reads of a row (slot-major) go out in the
first twelve of its 13 cycles, so V is read 324 times and no eigenvector is buffered. A dummy
slot is read too and zeroed on arrival.

A generated share table gives, for each row and word, the coefficient of the word's low and high
element in u and in w: none, ``x``, ``-x``, ``w2(x)`` or ``-w2(x)``. The row former registers the
arriving word, forms both shares with two constant multipliers, and adds them to a running u and
w of the slot. The last word of a slot leaves its u and w in a holding register, and the last
word of the row moves all four slots to the lanes at once, 17 cycles after the row's first read.

Lane l multiplies the operands of products ``13 l`` to ``13 l + 12`` (G pairs with ``i <= j``
first, then H row-major), one a cycle, in a 26x26 multiplier of one stage. Each lane keeps its
13 sums in a ring of 54-bit registers that turns every cycle, adding the product of the current
slot at the tail, or zero while the lanes are idle. The ring therefore needs no enable, and a sum
is at the head in the phase of its product and once every turn after that. The first row of an
axis writes the product instead of adding it. Because ``|u|`` and ``|w|`` stay below 2^24.3 and
an axis has at most 15 rows, every sum stays below 2^53 and fits the 54 bits.

Rows follow each other every 13 cycles, and the lanes and the reads pause for one more turn
after the 3-point axis. The program imports each sum in a cycle in which it is at the head of
its ring, so the import path only chooses between the two heads. The 3-point sums of lane 0 are
imported in the first turn after the axis and those of lane 1 in the second, a lane 1 sum in the
very cycle in which the first 6-point row replaces it. The generator fixes the 52 imports to these
cycles.

Angle requests
--------------

Every slot sends four requests: ``t_y`` and ``t_x`` as ``(x, y)`` with ``y / x`` the tangent,
``(Z, ux)`` and ``(m, uy)``. A tangent ``M 2^E`` with ``s = E + 24`` is sent as
``(2^24, rhu(M, -s))`` for ``s <= 0`` and as ``(rhu(2^24, s), M)`` otherwise, and zero as
``(2^24, 0)``, so both stay below 2^25 and the larger one near 2^24. ``Z`` is the float z
rounded half up to an integer and clamped to [0, 2^25 - 1]. The answers come in the order of the
requests, so a counter of answers looks up the kind and index of each in a table that the
generator writes from the ROM. They route the answer: ``uy`` or ``ux`` into one of eight capture
registers, the azimuth (narrowed at once) and ``m`` into the slot's registers, and the elevation
into the beat. An assertion checks that every answer comes 15 cycles after its request.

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
     - 324 reads in cycles 21 to 383, twelve of every 13 cycles with a pause of 13 after the
       first 144; the data must come back exactly 3 cycles later
   * - ``seq_vec_valid``, ``seq_vec_x``, ``seq_vec_y``
     - 16 requests, x and y below 2^25 in magnitude
   * - ``seq_vec_done``, ``seq_vec_mag``, ``seq_vec_angle``
     - answers exactly 15 cycles after their requests
   * - ``path_valid``, ``path_data``
     - four beats, the first at cycle 1,756 and the last at 1,759
   * - ``busy``
     - high from the cycle after ``done`` until the program counter stops at cycle 1,760, and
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
     - 36,896
   * - flops
     - 6,312
   * - area
     - 4,973 um2
   * - worst stage by the estimate of the layout
     - +4.4 ps, a product of the float pipeline
   * - worst stage before repair
     - -178 ps, the seed table lookup into the product stage

The flops are the register banks (2,695), the Gram rings (1,404), the row former and lanes
(802), the float pipeline (508) and the rest (903). A synthesis with the ROM and the register
banks kept as modules of their own gave 11,314 cells for the banks, 5,040 for the ROM, 9,275
for the Gram unit, 7,219 for the float pipeline and 4,246 for the rest. Synthesis trades spare
time for area, so the worst stage of every run ends within a few ps of the period.

In the synthesis of the whole design (``make synth`` and ``make sr3-synth``, the same settings
and 8 threads), the cone of the 39 flops of the micro-instruction word, which is the ROM, has
4,766 cells in release 1.1 and 5,413 in 1.2, and the assignment block has 60 flops and a cone of
286 cells. The sequencer grows from 36,933 to 37,909 cells and from 6,312 to 6,373 flops.

Each step was measured by the same synthesis:

.. list-table::
   :header-rows: 1

   * - step
     - cells
     - flops
     - cycles
   * - four lanes, buffer of whole eigenvectors, one file of 88 registers
     - 64,052
     - 10,052
     - 1,523
   * - two lanes, words of a group of rows buffered, one slot a cycle in the row former
     - 46,056
     - 7,753
     - 1,675
   * - rings without enable read at their heads, 73 registers
     - 42,031
     - 7,396
     - 1,683
   * - two register banks of two ports
     - 40,841
     - 7,506
     - 1,683
   * - shares of each arriving word, no eigenvector buffer
     - 38,812
     - 6,874
     - 1,682
   * - one-stage products in the Gram lanes
     - 37,692
     - 6,660
     - 1,681
   * - float pipeline one stage shorter, 77 registers
     - 37,123
     - 6,441
     - 1,597
   * - answer tags from a table, 54-bit rings
     - 36,896
     - 6,312
     - 1,597

Two lanes cost about 150 cycles over four, which the budget allows. One lane would add about
350 cycles to the Gram sums, and the chain from the last import to the fourth beat is 1,170
cycles, so the job would end near 1,960. Four banks of one port each were tried in the generator
only: the clique constraints of the four-operand operations left about 40 values that would need
copies, which would eat the saving. Other rules for picking a free register (round robin, least
recently freed) made the ROM 6% to 9% larger than the lowest free index. A float pipeline of
latency 5, with the alignment and the sum in one stage, met the period and shortened the job to
1,538 cycles, but the schedule then needed 79 registers, which cost what the stage saved.

Note that the rings turn every cycle while the unit's clock runs, which switches more than rings
that stand still between products.

Verification
------------

``make -C tb/unit/seq run`` (about 40 s with the build) first rebuilds the program, which runs
the generator's check on 24 random eigenvector sets, and fails if the committed
``rtl/aoa_seq_program_pkg.sv`` differs. Then it runs two testbenches.

* ``fpu_tb`` drives the float pipeline with 20,000 random operations (every opcode, exponents
  over the whole range for saturation and underflow, cancellations, ``-2^24`` mantissas) and
  compares every result with the model.
* ``seq_tb`` runs the sequencer on a gated clock whose enable is ``busy | done | rst`` against a
  behavioural stand-in of the angle unit and the V port, and checks the 16 angle requests (in the
  order of the ROM) and the 4 beats of each case bit for bit against the model, the stand-in's
  answers against the model's CORDIC, the cycle count against the budget of 1,840, that ``busy``
  falls after the fourth beat, and a reset in the middle of a program. Right after ``done`` it
  changes ``npaths``, after the sort the diagonal and the exponent, and right after the last V
  read all of V, so a sequencer that reads an input late fails.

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

The top-level testbench passes its ten runs with this sequencer, and ``tests/gen_cases.py``
writes the bench cases unchanged.

Not covered by the unit bench: other port latencies than 15 and 3 (the program assumes both, and
an assertion fails on each), and a reset in the cycle of ``done``.
