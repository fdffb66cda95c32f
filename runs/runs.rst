Runs
====

One row a run that decided something; each has a short record beside this file. Figures at the
SS corner (setup) and FF (hold) unless a row says otherwise. Stage: the last stage the run
reached. Overflow is the global router's final congestion report.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - s1
     - ``a6f1b04``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - ``synthesis.rst``
   * - s2
     - ``1ece4f7``
     - synthesis (101,567 cells)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``synthesis.rst``
   * - p2
     - ``1ece4f7``
     - detailed placement
     - +4.6
     - 0
     - -7.3 (ideal clock)
     - 
     - 
     - 
     - this table
   * - full1
     - ``e18c0f2``
     - whole sign-off
     - +23.6
     - 0
     - +9.2
     - 0
     - 12 (M7.W.2)
     - 16,376
     - ``signoff_full1.rst``
   * - b3
     - ``6f4087d``
     - ECO, GDS
     - 
     - 
     - 
     - 2 tracks
     - 0 (router)
     - 
     - ``backend_clock.rst``
   * - drc2
     - ``6f4087d``
     - sign-off drc, grid, ir
     - 
     - 
     - 
     - 
     - 0 judged
     - 
     - ``signoff_full1.rst``
   * - full2
     - ``ec22a62``
     - whole sign-off
     - +29.2
     - 0
     - +9.4
     - 0 (1 track in the last pass)
     - 0 judged
     - 16,356
     - ``signoff_full2.rst``
   * - full3
     - ``9aaf351``
     - whole sign-off, PASS
     - +29.2
     - 0
     - +9.4
     - 0 (1 track in the last pass)
     - 0 judged
     - 16,356
     - ``signoff_full3.rst``
   * - ci2
     - ``9aaf351``
     - CI from a clean clone, detailed placement
     - +4.0
     - 0
     - -7.4 (ideal clock)
     - 
     - 
     - 
     - this table
   * - ci3
     - ``c9273f8``
     - CI from a clean clone (two jobs), 11.6 minutes
     - +4.0
     - 0
     - -7.4 (ideal clock)
     - 
     - 
     - 
     - this table
   * - h1
     - ``0181ab9`` and the hand-off flow
     - hand-off from the ECO, checks passed
     - 
     - 
     - 
     - 
     - 
     - 
     - ``handoff.rst``
   * - full4
     - ``972d3eb``
     - whole sign-off, FAIL (electrical, mutants)
     - +22.8
     - 0
     - +9.5
     - 3 tracks
     - 0 judged
     - 16,549
     - ``signoff_full4.rst``
   * - full5
     - ``ff9be3d``
     - whole sign-off with record, clean clone, PASS
     - +24.8
     - 0
     - +9.5
     - 1 track
     - 0 judged
     - 16,525
     - ``signoff_full5.rst``
   * - ci6
     - ``661516a``
     - CI from a clean clone, passed in 678 s beside run full5
     - 
     - 
     - 
     - 
     - 
     - 
     - this table
   * - rel1
     - ``58368b3``
     - release run from a clean clone, PASS with nothing open; hand-off check passed
     - +24.8
     - 0
     - +9.5
     - 1 track
     - 0 judged
     - 16,525
     - ``release_1.0.rst``
   * - ci7
     - ``269505e``
     - CI from a clean clone with an empty HOME, passed in 730 s
     - 
     - 
     - 
     - 
     - 
     - 
     - this table
   * - fpA
     - working tree before ``f110e66``
     - placement, floorplan A (every band fenced)
     - -112.6
     - -11,766.5
     - 
     - 
     - 
     - 
     - ``floorplan_1.1.rst``
   * - fpB
     - working tree before ``f110e66``
     - placement, floorplan B (port strips and egress fenced)
     - -22.7
     - -107.7
     - 
     - 
     - 
     - 
     - ``floorplan_1.1.rst``
   * - fpC
     - working tree before ``f110e66``
     - placement, floorplan C (B and the eigensolver band)
     - -127.9
     - -686.5
     - 
     - 
     - 
     - 
     - ``floorplan_1.1.rst``
   * - fpD
     - working tree before ``f110e66``
     - placement, floorplan D (B and the sequencer band)
     - -47.0
     - -166.2
     - 
     - 
     - 
     - 
     - ``floorplan_1.1.rst``
   * - fp3
     - working tree before ``530b6b7``
     - routed B, partial sign-off (slack, electrical, power, IR): 64.14 mW, 2,737 hold buffers
     - +32.8
     - 0
     - +7.4
     - 0
     - 
     - 
     - ``signoff_full6.rst``
   * - fp4
     - working tree before ``530b6b7``
     - fp3 with BUFx6f clock leaves, partial sign-off: 64.02 mW, 2,600 hold buffers
     - +32.8
     - 0
     - +6.9
     - 1 track
     - 
     - 
     - ``signoff_full6.rst``
   * - fp5
     - working tree before ``bb4bc1c``
     - fp4 with fuller leaves and chain ends by their pins, partial sign-off: 63.64 mW
     - +28.8
     - 0
     - +6.9
     - 0
     - 
     - 
     - ``signoff_full6.rst``
   * - full6
     - ``6116ec1``
     - whole sign-off with record, clean clone, PASS
     - +28.8
     - 0
     - +6.9
     - 0
     - 0 judged
     - 16,396
     - ``signoff_full6.rst``
   * - rel2
     - ``2406a27``
     - release run of 1.1 from a clean clone, PASS with nothing open; hand-off check passed
     - +28.8
     - 0
     - +6.9
     - 0
     - 0 judged
     - 16,396
     - ``release_1.1.rst``
   * - ci9
     - ``6d0c972``
     - CI from a clean clone with an empty HOME, failed in 694 s: the case ``floorplan_turned_macro``
       still turned the raw buffer to the orientation that the 1.1 plan asks for, so the check
       passed it; the case was mended in ``4f3054b``
     - 
     - 
     - 
     - 
     - 
     - 
     - this table
   * - ci10
     - ``4f3054b``
     - CI from a clean clone with an empty HOME, passed in 667 s
     - 
     - 
     - 
     - 
     - 
     - 
     - this table
   * - ci11
     - ``85fdc7a``
     - CI from a clean clone with an empty HOME, passed in 733 s after the review's mends
     - 
     - 
     - 
     - 
     - 
     - 
     - this table
   * - ci12
     - ``a75aca5``
     - CI from a clean clone with an empty HOME, passed in 837 s, with the SR-3 ECO's checks
     - 
     - 
     - 
     - 
     - 
     - 
     - this table
   * - sr3a
     - ``ab45065``
     - whole sign-off of the SR-3 ECO on the working build: 29 checks passed, failed the goal on
       rerouted nets (12,392 against 7,500); own floorplan check failed on chain balance and spares
     - +24.9
     - 0
     - +6.7
     - 35 left by the incremental global route before its reroute passes (the result after them is not printed); detailed route ended with 0 violations
     - 0 judged
     - 16,509
     - ``signoff_sr3.rst``
   * - sr3b
     - ``495bb1a``
     - whole sign-off of the SR-3 ECO on the working build, SIGNOFF PASS (30 checks), every own
       check passed; not from an empty build, so not the release record
     - +26.4
     - 0
     - +6.8
     - 20 left by the incremental global route before its reroute passes; detailed route ended with 0 violations
     - 0 judged
     - 16,509
     - ``signoff_sr3.rst``
   * - full7
     - ``91b3765``
     - whole sign-off of both configurations from an empty build with ``--record``: SIGNOFF PASS
       for 1.1 (28 checks) and for the SR-3 ECO (29 checks), every own check passed on both
       layouts; the record equals that of ``full6`` and ``sr3b``. Figures of the ECO
     - +26.4
     - 0
     - +6.8
     - not printed after the ECO's reroute passes; detailed route ended with 0 violations
     - 0 judged
     - 16,509
     - ``signoff_full7.rst``
   * - ci13
     - ``ed4f338``
     - CI from a clean clone with an empty HOME, passed in 1,494 s, with run ``full7`` beside it
       on the same machine
     - 
     - 
     - 
     - 
     - 
     - 
     - this table
   * - rel3
     - ``ed4f338``
     - release run of ``signoff/aoa_sr3.toml`` from a clean clone beside the locked limits:
       SIGNOFF PASS (31 checks, nothing open), own checks and ``sr3-handoff-check`` passed
     - +26.4
     - 0
     - +6.8
     - 
     - 0 judged
     - 16,509
     - ``release_1.2.rst``
   * - ir12
     - ``a85d990``
     - ir check of ``signoff/aoa_sr3.toml`` alone on the 1.2 layout as make rebuilt it (views equal
       to ``eco/views``), then ``make grid-drop``: VDD 2.14%, VSS 2.49% at (78.4, 129.6) um, 65%
       of it on the M5 straps south of the north cells
     - 
     - 
     - 
     - 
     - 
     - 
     - ``signoff_grid3.rst``
   * - grid1
     - ``be0b9bf``
     - first grid ECO run and ``signoff/aoa_grid.toml`` with ``--only
       frozen,grid,routing,ir,goals``: all passed, VSS 1.54%, VDD 2.14%, 1 net rerouted
     - 
     - 
     - 
     - 
     - 0 router violations
     - 
     - ``signoff_grid3.rst``
   * - grid2
     - ``be0b9bf``
     - ``make grid-signoff SIGNOFF_ARGS=--record`` in a clean clone: failed the rebuilt check, since
       ``grid/views`` was written but not committed; stopped once that was known
     - +26.4
     - 
     - +6.8
     - 
     - 
     - 
     - ``signoff_grid3.rst``
   * - grid3
     - ``0a068c1``
     - ``make grid-signoff SIGNOFF_ARGS=--record`` in a clean clone beside the locked limits, empty
       build, empty HOME: SIGNOFF PASS aoa_grid (30 checks), every own check passed, 54 minutes;
       VDD 2.14%, VSS 1.54%, 0 cells changed, 1 net rerouted
     - +26.4
     - 0
     - +6.8
     - 
     - 0 judged
     - 16,509
     - ``signoff_grid3.rst``
   * - ci14
     - ``11523d4``
     - CI from a clean clone with an empty HOME, passed in 1,070 s, with run ``rel4`` beside it
     - 
     - 
     - 
     - 
     - 
     - 
     - this table
   * - rel4
     - ``11523d4``
     - release run of ``signoff/aoa_grid.toml`` from a clean clone beside the locked limits:
       SIGNOFF PASS (31 checks, nothing open), own checks and ``grid-handoff-check`` passed; VDD
       2.14%, VSS 1.54%
     - +26.4
     - 0
     - +6.8
     - 
     - 0 judged
     - 16,509
     - ``release_1.3.rst``
   * - ci15
     - ``c9899cf``
     - CI from a clean clone with an empty HOME, with ``grid-function``, passed in 865 s alone on
       the machine
     - 
     - 
     - 
     - 
     - 
     - 
     - this table
   * - rb13
     - ``0858390``
     - ``make grid-layout`` of release 1.3 from an empty build in a clean clone at flow 8 and views 4
       threads; final DEF, netlist and SPEF equal byte for byte to a build of ``11523d4``
     - 
     - 
     - 
     - 
     - 
     - 
     - ``signoff_l3a.rst``
   * - l3a
     - ``d033419``
     - first full pass of ``aoa_l3``: sign-off in both modes at every corner, SIGNOFF FAIL on
       coverage and mutants (the gated-clock bench's config run), 26 checks passed
     - +25.4
     - 0
     - +7.1
     - 0
     - 0
     - 19,239
     - ``signoff_l3a.rst``
   * - ci16
     - ``739f043``
     - CI from a clean clone with an empty HOME, with the derivative's function checks and the
       SR-3 sequencer case, passed in 951 s
     - 
     - 
     - 
     - 
     - 
     - 
     - this table
   * - l3b
     - ``36514a6``
     - ``aoa_l3`` in both modes at every corner on the layout of ``l3a``, with the gated-clock
       bench's sequencer part ending at the stall bound: SIGNOFF PASS, 28 checks passed
     - +25.4
     - 0
     - +7.1
     - 0
     - 0
     - 19,239
     - ``signoff_l3b.rst``
   * - rbl3
     - ``36514a6``
     - ``make l3-final`` from an empty build in a clean clone at flow 8 threads, 3.7 minutes; final
       DEF, netlist and SPEF equal byte for byte to those of ``l3b``, GDS equal but for its dates
     - 
     - 
     - 
     - 
     - 
     - 
     - ``signoff_l3b.rst``
   * - ci17
     - ``3033f48``
     - CI from a clean clone with an empty HOME, with the derivative's flow through detailed
       placement, its checks, equivalence, early sign-off and mutants, at three jobs: passed in
       1,291 s
     - 
     - 
     - 
     - 
     - 
     - 
     - this table
   * - ci18
     - ``703f68d``
     - CI from a clean clone with an empty HOME, as ci17 with the sequencer clock check in the
       derivative's mutant set (27 cases, 23 caught): passed in 1,271 s
     - 
     - 
     - 
     - 
     - 
     - 
     - this table
   * - ci20
     - ``7b3c67c``
     - CI from a clean clone with an empty HOME, with the derivative's assertion cases (29
       mutants), beside the release run ``rel5``: passed in 1,368 s
     - 
     - 
     - 
     - 
     - 
     - 
     - this table
   * - rel5
     - ``7b3c67c``
     - release run of ``signoff/aoa_l3.toml`` from a clean clone beside the locked limits: SIGNOFF
       PASS (30 checks, nothing open), own checks and ``l3-handoff-check`` passed; VDD 1.30%, VSS
       0.90%; DEF, netlist and SPEF equal to ``l3b``
     - +25.4
     - 0
     - +7.1
     - 0
     - 0 judged
     - 19,239
     - ``release_2.0.rst``
   * - ci21
     - ``12b2cda``
     - CI from a clean clone with an empty HOME, beside run ``full8``: passed in 1,291 s (a first
       start stopped when the disk filled)
     - 
     - 
     - 
     - 
     - 
     - 
     - this table
   * - full8
     - ``7b3c67c``
     - whole ``make signoff --record`` from a clean clone: 1.1, 1.2, 1.3 and ``aoa_l3`` SIGNOFF PASS
       with all own checks, about 3 h 56 min at four cores; stopped once by a full disk and
       finished at the same commit
     - +25.4
     - 0
     - +6.8
     - 
     - 0 judged
     - 
     - ``signoff_full8.rst``
   * - rs1
     - ``d067f5a``
     - release 1.4, the reset ECO on the 1.3 layout, ``make rs-signoff --record`` in the working
       build with the shift mode's ``scan_en`` free: SIGNOFF PASS, 30 checks passed, every own
       check and the ``scan_en`` slack (setup +9,058.0 ps, hold +25.8 ps at FF) passed
     - +26.4
     - 0
     - +6.8
     - 
     - 0
     - 16,510
     - ``signoff_rs1.rst``
   * - ci22
     - ``3254db1``
     - CI from a clean clone with an empty HOME, beside run ``l3c``: passed in 2,481 s
     - 
     - 
     - 
     - 
     - 
     - 
     - this table
   * - l3c
     - ``8435252``
     - ``aoa_l3`` release 2.1, a new layout run on the 1.4 sources, ``make l3-signoff --record`` in
       the working build with the shift mode's ``scan_en`` free: SIGNOFF PASS, 29 checks passed,
       every own check and the ``scan_en`` slack (setup +8,975.7 ps, hold +35.7 ps at FF) passed
     - +31.2
     - 0
     - +6.2
     - 0
     - 0
     - 19,178
     - ``signoff_l3c.rst``
   * - ci23
     - ``48c478e``
     - CI from a clean clone with an empty HOME, its first ten minutes beside ``make
       l3-routed-timing``: passed in 1,927 s
     - 
     - 
     - 
     - 
     - 
     - 
     - this table
