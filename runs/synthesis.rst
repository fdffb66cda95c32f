Synthesis and the number of rotation lanes
==========================================

The first full synthesis of the block (run s1, RTL at commit ``a6f1b04``, two rotation lanes,
the per-eigenvector sequencer) gave these cell counts by unit, with registers kept, LVT and SLVT
cells, flops that have a scan twin, at the SS corner and the 1,176 ps clock:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - SLVT cells
     - macros
   * - ingress
     - 4,891
     - 1,311
     - 43
     - 1
   * - interpolation
     - 8,113
     - 1,306
     - 1,240
     - 3
   * - covariance
     - 11,130
     - 2,019
     - 1,175
     - 4
   * - eigensolver
     - 39,835
     - 5,485
     - 10,222
     - 2
   * - sequencer
     - 5,837
     - 817
     - 679
     - 0
   * - egress
     - 4,646
     - 1,168
     - 52
     - 0
   * - top
     - 23
     - 1
     - 1
     - 0
   * - total
     - 74,475
     - 12,107
     - 13,412
     - 10

SLVT cells were 18.0% of the total. The count comes from ``scripts/unit_cells.py`` on the
synthesized netlist (``make synth``).

Rotation lanes. Each rotation lane is about 9,200 cells in the eigensolver's own synthesis
(``doc/eigensolver.rst``), so three lanes would give about 84,000 cells with this sequencer. Two
lanes are nearer the planned 50,000 cells, and ``ROT_LANES`` stays at 2. The three-lane variant
is not built: its round is bound by the next round's angles at about 126 cycles and needs a deeper
write buffer and a third direction pipeline (``doc/eigensolver.rst``), so its count above is an
estimate from the per-lane figure, not a synthesis.

The block is larger than the plan's 45,000 to 51,000 cells. The eigensolver alone is 40,000
cells against 18,000 planned: its two fully pipelined 24-iteration CORDIC lanes and the angle unit
hold about 28,000.

The subspace sequencer that replaced the per-eigenvector one (commit ``a4ecdde``) was 64,052
cells on its own at first and was then rebuilt smaller; the current figure is in the README.
