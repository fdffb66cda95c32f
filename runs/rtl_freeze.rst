RTL freeze
==========

The RTL is frozen as it stands at commit ``c2b011e``, the last commit that changed ``rtl/``. The
freeze is declared with the commit that adds this record. From here on an RTL change needs a
reason from a sign-off report, the design review table or a failing test, and that reason goes
into its commit message and into the run that follows it.

The runs that support it:

* Whole sign-off run ``full2`` (commit ``ec22a62``) on the routed full-size design, both modes,
  SS, TT and FF: every check that judges the design passed (``signoff_full2.rst``).
* Coverage in that run: 99.9% of lines (1,652 of 1,654) and 98.2% of branches (709 of 722),
  against 90% for each. No line or branch is excluded, so the configuration holds no
  ``[[coverage.exclude]]`` entry. The two lines not reached are in the sequencer's float unit
  (``aoa_seq_fpu.sv``, lines 293 and 294).
* Mutants in that run: 28 of 30 over all modules and 18 of 20 in control logic, against 26 and
  14. The four survivors are argued in the verification plan. None called for an RTL change.
* No open item of the design review table asks for an RTL change.

Changes after the freeze
------------------------

Two RTL changes and one added assertion were made after the freeze, each for a finding of the
closure work:

.. list-table::
   :header-rows: 1

   * - commit
     - reason
     - change
   * - ``5b0fc69``
     - design review SR-3: two paths well apart swapped their eigenvalues
     - a path beat carries the eigenvalue of the eigenvector that entered its slot
       (``aoa_seq.sv``)
   * - ``12cf479``
     - equivalence: covariance lane 3 read ``y[18]``, so the proof against the RTL needed
       don't-care values
     - the read gives zero past row and column 17, and assertions watch that no valid step and
       no Jacobi slot leaves its array (``aoa_covar_lane.sv``, ``aoa_jacobi.sv``)
   * - ``f32cddc``
     - design review SR-1: the next job's load must not meet a running sequencer program
     - an assertion in ``aoa.sv``; the synthesized netlist is byte-identical

Both were followed by the bench, the sequencer unit bench and the equivalence proofs, and by
the whole sign-off run ``full5``.

Outline
-------

The die is fixed at 265.140 x 132.570 um (35,150 um2), twice as wide as tall. The core keeps
two rows and ten sites of margin on each side, so it is 264.060 x 131.490 um (34,721 um2, 487
rows). At the floorplan the synthesized cells (14,069 um2) and the ten macros (4,541 um2) fill
53.6% of the core, against the 54% starting utilization of the plan. The routed design of run
``full2`` has 16,356 um2 of standard cells, with clock tree, hold and repair buffers, and the
sign-off command reads its utilization as 60.6%.

``flow/die.tcl`` now sets this outline instead of sizing the core from the netlist. Its floorplan
and placement were rebuilt and are byte for byte those of run ``full2``. The floorplan check
holds the floorplan and every checked layout to the outline (``tests/cases`` gives a case that
widens the die by one site and is rejected), and the locked limits bound ``die_area_um2``
between 35,149 and 35,150 um2.

CI runs the coverage check from the freeze on, beside the bench and mutants.
