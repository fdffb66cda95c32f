Run full8: the whole make signoff at release 2.0
================================================

Run ``full8`` is ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 VIEW_THREADS=4`` on the
release 2.0 commit ``7b3c67c``, in a clean clone with an empty build and an empty ``HOME``. It
rebuilds the layouts of 1.1, 1.2 and 1.3 and of ``aoa_l3`` with their hand-offs, then runs the
four configurations one after another on four cores, each followed by its own checks. It is the
first run of the whole target with the derivative in it.

It started at 21:35 UTC, 25 minutes after the release run ``rel5``, whose sign-off, own checks
and hand-off check ran beside its first hour (to 22:37), followed by the figures of ``rel5`` (to
about 22:47). CI run ``ci20`` had ended two minutes before it started.

Disk full
---------

At 22:53, 12 minutes into the configuration of 1.2, the machine's disk filled with the build
folders of earlier clean-clone runs (CI, rebuilds and release runs of earlier sessions). The
sign-off command stopped with ``No space left on device``, and so did every step after it, CI run
``ci21`` among them. The stale clones were removed (66 GB free), and the rest of the target ran
at the same commit in the same clone from 22:58, with the three targets that ``make signoff``
chains for them::

    make sr3-signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 VIEW_THREADS=4
    make grid-signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 VIEW_THREADS=4
    make l3-signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 VIEW_THREADS=4

Each is the sign-off run and own checks of one configuration, as ``make signoff`` runs them. The
layouts and hand-offs built before the stop were up to date, so no layout stage ran again.

Verdicts and times
------------------

.. list-table::
   :header-rows: 1

   * - part
     - UTC
     - time
     - verdict
   * - layouts of 1.1, 1.2, 1.3 and ``aoa_l3`` with their cases and hand-offs, from empty
     - 21:35 to 21:49
     - 14 min
     - built
   * - ``signoff/aoa.toml`` (release 1.1)
     - 21:49 to 22:35
     - 45 min (2,712 s)
     - SIGNOFF PASS, 29 passed
   * - own checks of 1.1
     - 22:35 to 22:41
     - 7 min
     - all passed
   * - ``signoff/aoa_sr3.toml`` (release 1.2), first start
     - 22:41 to 22:53
     - 12 min
     - stopped: disk full
   * - ``signoff/aoa_sr3.toml`` (release 1.2)
     - 22:59 to 23:44
     - 45 min (2,718 s)
     - SIGNOFF PASS, 30 passed
   * - own checks of 1.2
     - 23:44 to 23:46
     - 2 min
     - all passed
   * - ``signoff/aoa_grid.toml`` (release 1.3)
     - 23:46 to 00:32
     - 46 min (2,781 s)
     - SIGNOFF PASS, 30 passed
   * - own checks of 1.3
     - 00:32 to 00:34
     - 2 min
     - all passed
   * - ``signoff/aoa_l3.toml`` (release 2.0)
     - 00:34 to 01:26
     - 52 min (3,135 s)
     - SIGNOFF PASS, 29 passed
   * - own checks of ``aoa_l3``
     - 01:26 to 01:49
     - 22 min
     - all passed

Every configuration passed with ``--record``, under which the record check does not apply, and
the figures it wrote leave ``runs/signoff.csv`` unchanged, so each layout gave the figures of its
recorded run: setup +28.8 ps and drop 2.48% for 1.1, +26.4 ps and 2.49% for 1.2, +26.4 ps and
2.14% for 1.3, +25.4 ps and 1.30% for ``aoa_l3``. The layouts of 1.3 and ``aoa_l3`` equal those
of runs ``grid3`` and ``l3b`` byte for byte, and the hand-off views of 1.1, 1.2 and 1.3 that this
clone built equal those committed in ``views``, ``eco/views`` and ``grid/views``. The
derivative's run has one check fewer than its release run, since ``record`` does not apply.

The four sign-off runs took 3 hours 8 minutes of the command on four cores. The whole target ran
from 21:35 to 01:49, 4 hours 13 minutes, of which 17 minutes were the stopped start of 1.2 and
the pause to clear the disk, so it needs about 3 hours 56 minutes at four cores, against about
five hours planned. Every own check of every configuration passed, those of ``aoa_l3`` being
the route gate, flow and floorplan checks with their cases, scan shift, the reset check, pin
match, routed timing, the gated-clock bench, the mutant set and the hand-off check with its
failing cases. The rest ran while nothing else did, apart from CI run ``ci21``
(``12b2cda``, 1,291 s) in its first 22 minutes.
