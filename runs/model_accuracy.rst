Model accuracy
==============

The bit-exact model was compared with a double-precision run of the same algorithm on
synthetic plane waves. Both runs start from the same 16-bit samples. The double-precision
run (``model/aoa_float.py``) keeps the same transform, the same 102 rounds in the same order
with exact inner rotations and the bypass on ``a_pq = 0``, and the same per-eigenvector
shift-invariance solve. It does no rounding anywhere.

The figures below come from one run of the model's checks with ``KINV = 79594``, from the
repository root::

    python3 model/test_model.py

It ran in 43 s on one core and ended with ``165 passed, 0 failed``.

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
     - 8
     - 0.48
     - 0.28
     - 0.0026
   * - 2 paths, 20 dB
     - 8
     - 0.39
     - 0.24
     - 0.0021
   * - 3 paths
     - 8
     - 0.56
     - 0.29
     - 0.0031
   * - 3 paths, 20 dB
     - 8
     - 0.50
     - 0.29
     - 0.0028
   * - 4 paths
     - 8
     - 0.57
     - 0.30
     - 0.0031
   * - 4 paths, 20 dB
     - 8
     - 0.57
     - 0.33
     - 0.0031

The fixed-point chain follows double precision to within 0.57 output LSB in every case, and a
single path stays within the output rounding (half an LSB). Every job sorted its paths into the
same eigenvector columns in both runs. The checks fail above 2, 4, 6 and 8 LSB for 1 to 4 paths.

An earlier run of the same command, with the gain correction at 79,595 (1.14 above
2^17 / K = 79,593.86), gave up to 2.03 LSB: every magnitude and rotation came out 1.44e-5 too
large, V columns grew by about 0.1% over 102 rounds and the noise eigenvalues of a rank-one
matrix ended up to 276 LSB below zero. The specification now sets 79,594.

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
     - 0.0029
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
     - 0.057
     - 0.135
     - 0.057
   * - 2 paths
     - 15.7
     - 4.05
     - 15.7
     - 4.05
   * - 2 paths, 20 dB
     - 7.25
     - 2.57
     - 7.25
     - 2.57
   * - 3 paths
     - 14.7
     - 3.74
     - 14.7
     - 3.74
   * - 3 paths, 20 dB
     - 20.9
     - 5.65
     - 20.8
     - 5.65
   * - 4 paths
     - 22.6
     - 5.53
     - 22.6
     - 5.54
   * - 4 paths, 20 dB
     - 13.0
     - 3.24
     - 13.0
     - 3.24

A single path comes out within 0.0001 degree in double precision (the rounding of the
samples), which confirms the sign conventions of the
transform, the selection rows and the angle conversion. With two or more paths the error is
that of the per-eigenvector solve itself, and fixed point adds nothing visible to it.

We looked at two paths at (0, 10) and (d, 10) degrees, amplitudes 1 and 0.75, noise-free, six
jobs each. In the uncorrelated case the second path turns by 1/16 turn a snapshot, so the
sample cross-correlation of the two paths is zero.

.. list-table::
   :header-rows: 1

   * - d (degree)
     - random phases, max
     - random phases, RMS
     - uncorrelated, max
     - uncorrelated, RMS
   * - 3
     - 1.23
     - 0.78
     - 1.07
     - 0.75
   * - 6
     - 2.36
     - 1.50
     - 2.04
     - 1.42
   * - 12
     - 3.66
     - 2.16
     - 3.09
     - 1.99
   * - 24
     - 6.42
     - 2.42
     - 3.26
     - 1.67
   * - 48
     - 7.50
     - 3.00
     - 6.67
     - 3.34

The errors are in degrees against the true angles, double precision. The fixed-point errors
against the truth agree to within 0.011 degree, and the fixed point stays within 1.3 LSB of
double precision.

The bias does not vanish for well-separated paths. It grows with separation up to several
degrees and stays when the sources are uncorrelated, because the smoothed real-valued steering
vectors of two paths are far from orthogonal and the two eigenvalues are close (a power ratio
of 0.56). It falls as the paths' powers part, at d = 24 degrees with random phases:

.. list-table::
   :header-rows: 1

   * - amplitude of the second path
     - max (degree)
     - RMS (degree)
   * - 0.9
     - 9.45
     - 4.02
   * - 0.75
     - 4.91
     - 1.80
   * - 0.5
     - 2.00
     - 0.72
   * - 0.25
     - 1.12
     - 0.45

What was not covered
--------------------

* No RTL was compared here. The unit benches and the top-level testbench compare the RTL
  with this model.
* Interpolation matrices other than the identity enter the accuracy run only through the
  vector files and the bit-exact checks, not through any angle figure.
* The double-precision run shares the specification's transform and selection rows with the
  model, so a misreading common to both would show only through the single-path figures
  against the true angles, which are exact.
