Run l3c: aoa_l3 release 2.1 signed off
======================================

Run ``l3c`` is ``make l3-signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 VIEW_THREADS=4`` at commit
``8435252`` in the working build. The derivative's sources now come from the 1.4 sources, so the
eigensolver's step flags are cleared by the reset, and the shift mode reads
``constraints/aoa_scan.sdc`` with ``scan_en`` free. The layout is a new run from synthesis
(``make l3-final``: synthesis in 254 s, then 5 min 30 s to GDS at 6 threads), since the RTL
changed; settings, outline, pins and
grid are those of 2.0. The sign-off took 1 h 28 min beside other work and ended in SIGNOFF PASS
with 29 checks passed and nothing on the pending list for ``aoa_l3``.

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS aoa_l3: 29 passed; not applicable: frozen, antenna, levels, faults, record

The new run needed one change outside the derivative's layout: its floorplan's setup repair
inserted a hold buffer (``hold640``) that placement removed again, and the hold-buffer count of
``make l3-figures`` refused it as a buffer that no stage layout named. The count now reads the
floorplan's layout with the placed one (``8435252``).

.. list-table::
   :header-rows: 1

   * - figure
     - limit or goal
     - release 2.0 (runs ``l3b``, ``rel5``)
     - run ``l3c``
   * - ``reset_round`` (``make l3-reset-round``, ``l3-reset-round-fails``)
     - pass; fails without the mend
     - stops on the assertion
     - pass; stops on "second pass of slot 3 without its first-pass magnitude" without the mend
   * - setup and hold slack from ``scan_en``, shift, SS, TT, FF (``make l3-scan-en-slack``)
     - >= 0
     - not timed
     - setup +8,975.7, +9,136.0, +9,223.5 ps at ``u_seq_gate.u_icg/SE``; hold +52.4, +40.9, +35.7
       ps at ``u_jacobi.u_angle.tag_q[10][3]$_DFF_P_/SE``
   * - setup slack, func, SS
     - >= 0
     - +25.4 ps
     - +31.2 ps
   * - hold slack, SS and FF
     - >= 0
     - +19.7 ps, +7.1 ps
     - +17.7 ps, +6.2 ps
   * - setup slack, shift, SS
     - >= 0
     - +8,848.9 ps
     - +8,854.8 ps (a functional path, timed at 10 ns)
   * - timed endpoints
     - -
     - 83,388
     - 103,750 (the scan-enable pins of 20,358 scan flops and the four clock gates now among them)
   * - static IR drop, VDD and VSS
     - goal <= 2.25% a rail
     - 1.30%, 0.90%
     - 1.20%, 0.90%
   * - power at TT on the workload
     - -
     - 75.83 mW
     - 75.84 mW
   * - cells at synthesis, routed wire, DRC
     - <= 165,000, -, 0
     - 119,301, 702,816 um, 0
     - 119,355, 705,654 um, 0
   * - lines, branches, mutants, control mutants
     - 90%, 90%, 85%, 70%
     - 99.8%, 98.2%, 96.7%, 90.0%
     - 99.8%, 98.2%, 96.7%, 90.0% by the main bench alone (control mutants 95.0% with the extra
       benches)

Own checks
----------

On the same layout after the sign-off (``make l3-own-checks``, in the run):

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``l3-route-ready``
     - pass: global route overflow 0, setup 0 ps worst negative, hold +6.7 ps
   * - ``l3-flow-checks``, ``l3-floorplan-check``, ``l3-check-floorplan-cases``
     - pass; every release case rejected
   * - ``l3-scan-shift``, ``-fails``
     - pass: 8 chains, 20,358 scan flops, 20,874 bits compared; the broken chain fails
   * - ``l3-reset-x-check``, ``-fails``
     - pass: 600 cycles after reset with every control output known; the patched copy fails
   * - ``l3-pin-match``, ``-fails``
     - pass; the moved pin fails
   * - ``l3-routed-timing``
     - func SS setup +27.4 ps, func FF hold +5.3 ps, shift SS setup +8,850.9 ps, shift FF hold
       +5.3 ps (the flow's own extraction; the shift mode read ``aoa_shift.sdc`` in the run and
       ``aoa_scan.sdc``, as the sign-off does, from the commit after it, where it gave +9,014.7 ps
       of shift setup before)
   * - ``l3-gate-bench-fails``
     - pass on reset, merge and config; every case fails
   * - ``l3-mutants``
     - 29 cases, 25 caught, 2 of 2 by their named assertion first, 4 listed as equivalent
   * - ``l3-reset-round``, ``-fails``
     - pass; the RTL without the mend stops on the assertion
   * - ``l3-handoff-check-fails``
     - the hand-off check passes and refuses each of its seven bad copies, the view without the
       arcs of ``scan_en`` among them

The routed layout is in ``runs/layout_l3c.png`` (``make l3-layout-picture``).

Not run
-------

The release run in a clean clone (``--release``) was not made for 2.1. The figures of ``make
l3-figures`` on this layout are in the aoa_l3 sections of the integration notes.
