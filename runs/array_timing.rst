Block views and the row of four
===============================

The block is delivered with a Liberty model at SS, TT and FF and a LEF abstract. We check the
models in two ways. Each port arc of each model is compared with the same figure measured on
the flat block at that corner. Four abutted instances are then timed as a row, once flat from
each instance's own netlist and parasitics and once with the models in their place, and the
worst slack through every link between neighbours is compared. The requirement is that port
timing stays within 10 ps of flat extracted timing.

The runs are made from the repository root::

    make views array-timing compare-views compare-views-fails pin-match pin-match-fails

Every session runs in the layout tool on 4 threads and loads one corner only.

Method
------

* The views are written from ``constraints/aoa_views.sdc``, which is the functional mode
  without the input driver. The writer would otherwise count the clock port's driver into
  every arc.
* The writer keeps the 5% derates inside the setup and hold checks but leaves the
  clock-to-output arcs nominal. The integrating design derates those arcs with its own cell
  derate, so the comparison multiplies them by 1.05 (late) and 0.95 (early). Uncertainty is
  not part of the models.
* Flat port figures are taken with uncertainty at 0, ideal input edges and the SDC's 5 fF on
  outputs. A setup or hold requirement is the data delay from the port to the register less
  the capture clock and the register's own check. The model is read at the same input edge
  and at its own output capacitance plus 5 fF.
* In the row, instance ``k`` drives its east outputs into the west inputs of ``k + 1`` and
  takes its east ``tready`` from the west ``tready`` of ``k + 1``. The straps are tied to 0
  to 3 and one ideal clock reaches the four ``clk`` pins together. Links and the shared
  inputs are joined by 1 milliohm resistors in a SPEF written by ``scripts/gen_array.py``.
  Without them the timer sums the two halves of a link as a lumped load and the wire delay is lost
  (83 ps on ``w_job_tdata[5]``).
* A link fails only when the models show more than 10 ps more slack than the flat row.
  Slack that the models hide is listed as a note, because a tied strap removes paths in the
  flat row that a model has to keep.

Placed design (estimate)
------------------------

These figures rest on the detailed placement (``3_5_place_dp``, 94,997 components), with
wires estimated from the placement and ideal clocks. The SRAMs have a typical view only. All
of it is an estimate until the routed design is extracted.

.. list-table:: Largest difference, model against flat, per port arc (ps)
   :header-rows: 1

   * - corner
     - setup
     - hold
     - clock-to-out late
     - clock-to-out early
   * - SS
     - -10.31 (``e_res_tready`` fall)
     - 0.00
     - -0.93
     - -0.89
   * - TT
     - -6.73 (``e_res_tready`` fall)
     - 0.00
     - -0.89
     - -0.84
   * - FF
     - -4.66 (``e_res_tready`` fall)
     - 0.00
     - -0.86
     - -0.78

Of 1,788 arcs a corner, three differ by more than 5 ps, all of them the setup of
``e_res_tready``. Its worst path runs through the credit counter's carry chain
(``u_egress.credit[3]``), and the writer gives 10.3 ps less setup than the flat path at SS
(508.44 against 518.75 ps). The difference stays without derates (501.64 against 506.91 ps
on the rising edge), and the flat figure does not change when the other inputs lose their
delays. We have not found its cause. The model is optimistic here, so this arc fails the
10 ps check at SS.

.. list-table:: Worst link slack in the row (ps)
   :header-rows: 1

   * - corner, check
     - forwarded streams, flat
     - with views
     - ready paths, flat
     - with views
   * - SS setup
     - 303.00
     - 302.63
     - 349.98
     - 351.14
   * - FF hold
     - 128.08
     - 128.38
     - 173.79
     - 176.02
   * - SS hold
     - 218.59
     - 219.01
     - 317.85
     - 321.85
   * - FF setup
     - 650.38
     - 650.24
     - 688.59
     - 686.78

Across all 642 links and both checks the models differ from the flat row by at most +4.00 ps
(ready hold, SS) and -10.68 ps. The -10.68 ps is ``u_aoa2/w_job_tuser[0]`` setup at SS, where
the flat row shows 527.41 ps and instances 1 and 3 show 517.77 ps on the same path. Only the
strap differs, so the tied ``inst_id = 2`` removes the worst path in the flat row.

The worst forwarded setup path is not a plain register-to-register link. ``w_job_tuser[3]``
passes eleven gates of the ingress admission logic before ``u_ingress.admit_gap[1]``::

    185.42 v u_aoa0/output1108/Y (BUFx3_ASAP7_75t_L)
    343.51 v u_aoa1/input896/Y (BUFx2_ASAP7_75t_L)
    ...
    815.99 v u_aoa1/u_ingress.admit_gap[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    303.00   slack (MET)

The port wires are long in this placement. ``e_job_tdata[5]`` leaves its output buffer on
29 fF and 5.5 kohm of estimated wire to the east edge, so a lumped model of that load is
only right near its own load. At 5 fF outside the model and flat agree within 1 ps.

Pins and runtimes
-----------------

``scripts/pin_match.py`` reads the abstract and found 214 west and 214 east pins, every one
matched in offset, layer (107 on M4, 107 on M6), width and bit order, with the west pins on
``x = 0`` and the east pins on ``x = 247.86``. The case that moves ``e_job_tdata[5]`` by
0.192 um is refused, and so is a view whose ``w_job_tdata[5]`` setup is 20 ps late.

.. list-table:: Runtimes on 4 threads
   :header-rows: 1

   * - step
     - time
   * - views, one corner (Liberty, ports; LEF and SPEF at SS)
     - 9 to 10 s
   * - flat row of four, one corner (380,000 cells)
     - 9 to 10 s
   * - row with views, one corner
     - 1 s

Not checked
-----------

* The clock pin's insertion delay and pulse-width figures in the models are not compared.
  Before the tree the clock net has 1,180 fF on the clk pin, so the pulse-width figure of
  the placed models (32 ns) means nothing.
* The ports are compared at ideal input edges and one output load. Other edges and loads are
  only covered where the row exercises them.
* Setup and hold are compared on the rising clock edge, the only edge the block uses.
