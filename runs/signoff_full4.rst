Whole sign-off run full4
========================

The first whole run of the closure work, on commit ``972d3eb``: the sequencer eigenvalue fix
(review SR-3), the defined covariance lane read, the south pin fix, the spare cells and the
gated clock bench between jobs. ``build/`` was emptied at ``969ca87`` and rebuilt with
``make final handoff FLOW_THREADS=8``, the views were committed, and ``make signoff
SIGNOFF_ARGS=--record`` then ran the sign-off command with four cores in both modes at SS, TT
and FF, followed by the own checks.

The verdict was ``SIGNOFF FAIL`` with 27 checks passed::

    FAIL  electrical   12 of 13 items passed, 722 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: e_job_tready
    ERROR mutants      0 of 1 items passed, 1061 s
            error run: the bench does not build: %Error: tb/aoa_gate_tb.sv:297:21: Can't find
            definition of 'load_valid' in dotted variable/method: 'bench.dut.load_valid'
    PASS  slack        36 of 36 items passed, 729 s
    PASS  drc          3 of 3 items passed, 1811 s
    SIGNOFF FAIL aoa (not signed off): 27 passed; failed: mutants, electrical; not applicable:
    frozen, antenna, levels, faults, record

Both misses were fixed at their cause before the next run, so neither went into
``signoff/pending``:

* ``e_job_tready`` drove logic with no buffer. The flow buffers every port before global
  placement, and timing-driven global placement had taken this buffer out again; the scan ports
  also lose theirs when the chains are stitched. A step after the stitch (``flow/port_buffers.tcl``)
  now gives every signal port without a buffer of its own a new one and keeps all port buffers
  out of later repair. On the rebuilt layout it added 18 buffers and kept 430.
* The mutant check simulates a flattened copy of the design, where the gated clock bench's new
  reference to ``bench.dut.load_valid`` (the review SR-1 check) does not resolve. The check is an
  assertion in ``aoa.sv`` now, which leaves the synthesized netlist byte-identical.

The other figures of the run: setup +22.8 ps at SS, hold +9.5 ps at FF, IR drop 1.98% on VDD,
power 64.2 mW at TT, 101,482 synthesized and 113,865 placed cells, 604,201 um of wire, 0 router
violations and 0 DRC markers judged on 76 of 378 windows. The clock report of the layout it
judged gave 295.4 ps of insertion and 40.8 ps of skew at SS, and SLVT 9.4%. The own checks that
followed the sign-off command do not belong to this run: the fixes above had been committed
while it ran, so make rebuilt the layout from the newer tree before checking it, and the sign-off
report also lists ``rtl/aoa.sv`` and ``tb/aoa_gate_tb.sv`` as they were after those commits. The
record it wrote was not kept, since the run failed.
