Model accuracy
==============

The bit-exact model was compared with a double-precision run of the same algorithm on
synthetic plane waves. Both runs start from the same 16-bit samples. The double-precision
run (``model/aoa_float.py``) keeps the same transform, the same 102 rounds in the same order
with exact inner rotations and the bypass on ``a_pq = 0``, and the same subspace solve: the
same slots, ``Y`` by a linear solve, the same Hessenberg rotations, the same 3, 3 and 1 QR sweeps
with Wilkinson shifts and the diagonals of ``Q^T Y Q``. It does no rounding anywhere.

The figures below come from one run of the model's checks, from the repository root::

    python3 model/test_model.py

It ran in 48 s on one core and ended with ``168 passed, 0 failed``.

Set-up
------

* The interpolation matrix is the nearest Q1.15 identity (32,767 on the diagonal), so the 32
  physical elements are the 4x8 virtual array.
* Every path has its own random phase in every snapshot. The "rank one" case uses one phase
  for every snapshot and a peak of 32,000.
* Azimuth is uniform in +-60 degrees and elevation in +-45 degrees. The paths of one job are
  at least 0.3 apart in direction cosine ``(ux, uy)``.
* The path amplitudes are 1, 0.75, 0.55 and 0.4, scaled so that their sum plus four noise
  deviations is 26,000.
* At 20 dB the complex noise on each element is 20 dB below the strongest path.
* Every job is solved with ``npaths`` equal to its number of paths.
* Errors pool azimuth and elevation of the first ``npaths`` paths of every job. The
  estimates are matched to the true paths with the least squared error. One output LSB is
  2^-16 turn (0.00549 degree).

Fixed point against double precision
------------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - jobs
     - max (LSB)
     - RMS (LSB)
     - max (degree)
   * - 1 path
     - 10
     - 0.49
     - 0.31
     - 0.0027
   * - 1 path, rank one, 0 dBFS
     - 4
     - 0.49
     - 0.28
     - 0.0027
   * - 1 path, 20 dB
     - 8
     - 0.48
     - 0.23
     - 0.0027
   * - 2 paths
     - 24
     - 0.57
     - 0.30
     - 0.0031
   * - 2 paths, 20 dB
     - 8
     - 0.46
     - 0.28
     - 0.0025
   * - 3 paths
     - 24
     - 0.67
     - 0.30
     - 0.0037
   * - 3 paths, 20 dB
     - 8
     - 0.51
     - 0.26
     - 0.0028
   * - 4 paths
     - 24
     - 0.88
     - 0.32
     - 0.0048
   * - 4 paths, 20 dB
     - 8
     - 0.54
     - 0.31
     - 0.0030

The fixed-point chain follows double precision to within 0.88 output LSB, and a single path
stays within the output rounding. Every job sorted its eigenvectors into the same columns in
both runs, and both runs put the paths in the same beats. The checks fail above 2, 4, 6 and
8 LSB for 1 to 4 paths.

Against the true angles
-----------------------

.. list-table::
   :header-rows: 1

   * - case
     - fixed max (degree)
     - fixed RMS (degree)
     - double max (degree)
     - double RMS (degree)
   * - 1 path
     - 0.0027
     - 0.0017
     - 0.0000
     - 0.0000
   * - 1 path, rank one, 0 dBFS
     - 0.0027
     - 0.0016
     - 0.0001
     - 0.0000
   * - 1 path, 20 dB
     - 0.134
     - 0.056
     - 0.135
     - 0.057
   * - 2 paths
     - 0.0031
     - 0.0017
     - 0.0001
     - 0.0000
   * - 2 paths, 20 dB
     - 0.195
     - 0.082
     - 0.193
     - 0.082
   * - 3 paths
     - 0.0036
     - 0.0016
     - 0.0002
     - 0.0000
   * - 3 paths, 20 dB
     - 0.613
     - 0.154
     - 0.613
     - 0.153
   * - 4 paths
     - 0.0048
     - 0.0018
     - 0.0003
     - 0.0001
   * - 4 paths, 20 dB
     - 0.372
     - 0.125
     - 0.373
     - 0.125

Noise-free paths come out within 0.005 degree of the truth for 2 to 4 paths, and the checks
fail above 0.05 degree. The double-precision run misses by at most 0.0003 degree, which is what
the 3, 3 and 1 sweeps leave of the Schur form; the rest of the fixed-point error is the output
rounding and the float format. With noise the error is that of the estimator, and fixed point
adds nothing visible to it.

The per-eigenvector solve that the subspace solve replaced gave, on the same set-up with eight
noise-free jobs a case:

.. list-table::
   :header-rows: 1

   * - case
     - per eigenvector, max (degree)
     - subspace, max (degree)
   * - 1 path
     - 0.0029
     - 0.0027
   * - 2 paths
     - 15.7
     - 0.0031
   * - 3 paths
     - 14.7
     - 0.0036
   * - 4 paths
     - 22.6
     - 0.0048

Two close paths
---------------

Two paths at (0, 10) and (d, 10) degrees, amplitudes 1 and 0.75, noise-free, six jobs each. In
the uncorrelated case the second path turns by 1/16 turn a snapshot, so the sample
cross-correlation of the two paths is zero. Errors are in degrees against the true angles.

.. list-table::
   :header-rows: 1

   * - d (degree)
     - random phases, double max
     - fixed max
     - fixed against double (LSB)
     - uncorrelated, double max
   * - 3
     - 0.0002
     - 0.0024
     - 0.47
     - 0.0000
   * - 6
     - 0.0001
     - 0.0031
     - 0.56
     - 0.0000
   * - 12
     - 0.0000
     - 0.0026
     - 0.47
     - 0.0000
   * - 24
     - 0.0000
     - 0.0024
     - 0.45
     - 0.0000
   * - 48
     - 0.0000
     - 0.0024
     - 0.45
     - 0.0000

The bias of up to 7.5 degrees that the per-eigenvector solve had here is gone, at every
separation and amplitude ratio from 0.9 to 0.25 (double precision within 0.0001 degree).

What was not covered
--------------------

* No RTL was compared here. The unit benches and the top-level testbench compare the RTL
  with this model.
* Paths whose values of ``tan(mu / 2) + 0.61 tan(nu / 2)`` nearly coincide give nearly equal
  eigenvalues of the pencil, which the sweeps separate slowly and which no draw above picks on
  purpose. Such pairs are the weak point of the real pencil.
* Interpolation matrices other than the identity enter the accuracy run only through the
  vector files and the bit-exact checks, not through any angle figure.
* The double-precision run shares the specification's transform, selection rows and sweep
  schedule with the model, so a misreading common to both would show only through the figures
  against the true angles.
