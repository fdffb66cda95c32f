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

The whole set takes about a minute.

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
  Without them the timer sums the two halves of a link as a lumped load, and the wire delay
  is lost (83 ps on ``w_job_tdata[5]`` in the first placement).
* A link fails only when the models show more than 10 ps more slack than the flat row.
  Slack that the models hide is listed as a note, because a tied strap removes paths in the
  flat row that a model has to keep.

Placed design (estimate)
------------------------

These figures rest on the flow's detailed placement (``3_5_place_dp``), with wires estimated
from the placement and ideal clocks. The SRAMs have a typical view only. All of it is an
estimate until the routed design is extracted. Two placements were checked: the first of
94,997 components, and the second of 111,583 components after the sequencer and bench
changes, whose placed setup WNS at SS was +3.9 ps.

.. list-table:: Largest difference, model against flat, over the port arcs (ps)
   :header-rows: 1

   * - corner, figure
     - first placement
     - second placement
   * - SS setup
     - -10.31 (``e_res_tready`` fall)
     - +0.58 (``w_job_tuser[3]`` fall)
   * - SS hold
     - 0.00
     - 0.00
   * - SS clock-to-out, late and early
     - -0.93, -0.89
     - -0.46, -0.41
   * - TT setup
     - -6.73 (``e_res_tready`` fall)
     - +0.35
   * - FF setup
     - -4.66 (``e_res_tready`` fall)
     - +0.27
   * - TT and FF clock-to-out
     - within 0.9
     - within 0.4
   * - ``compare-views``
     - FAIL, 1 arc
     - PASS

Each corner has 1,788 port arcs. In the first placement only the setup of ``e_res_tready``
differed by more than 5 ps. Its worst path ran through the credit counter's carry chain
(``u_egress.credit[3]``), and the writer gave 10.3 ps less setup than the flat path at SS
(508.44 against 518.75 ps). The difference stayed without derates (501.64 against 506.91 ps
on the rising edge), and the flat figure did not change when the other inputs lost their
delays. We did not find its cause. The model was optimistic there, so that arc failed the
10 ps check. With the second netlist every arc at every corner is within 0.6 ps.

.. list-table:: Worst link slack in the row, second placement (ps)
   :header-rows: 1

   * - corner, check
     - forwarded streams, flat
     - with views
     - ready paths, flat
     - with views
   * - SS setup
     - 317.45
     - 317.51
     - 364.29
     - 359.21
   * - FF hold
     - 142.76
     - 142.69
     - 168.99
     - 170.39
   * - SS hold
     - 231.51
     - 231.45
     - 307.81
     - 309.42
   * - FF setup
     - 629.03
     - 629.07
     - 694.11
     - 690.05

In the first placement the worst links were 303.00 ps (setup at SS) and 128.08 ps (hold at
FF) flat, 302.63 and 128.38 ps with views.

Across all 642 links and both checks the models show at most 4.39 ps more slack than the flat
row (ready hold at SS). They hide up to 20.29 ps on ``w_job_tuser[0]`` and ``w_job_tuser[1]``
setup at TT and FF, whose worst paths end at ``u_ingress.w_job_tready``. The flat row gives
different slack to instances that differ only in their strap (610.52 ps for instances 1 and 3
against 599.91 ps for instance 2 on bit 0 at TT), so the tied ``inst_id`` removes the worst
path in the flat row. These are listed as notes and do not fail.

The worst forwarded setup path is not a plain register-to-register link. ``w_job_tuser[3]``
passes thirteen gates of the ingress admission logic before ``u_ingress.admit_gap[14]``::

    157.85 ^ u_aoa0/output1012/Y (BUFx3_ASAP7_75t_L)
    361.17 ^ u_aoa1/input800/Y (BUFx2_ASAP7_75t_L)
    ...
    795.66 ^ u_aoa1/u_ingress.admit_gap[14]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    317.45   slack (MET)

The port wires are long in both placements. The 203 ps from ``output1012`` to ``input800``
is mostly the two halves of the link, and ``e_job_tdata[5]`` leaves its output buffer on
20 fF of estimated wire. A lumped model of such a load is right only near its own load, but
at 5 fF outside it the model and the flat figure agree within 1 ps.

Routed design
-------------

Run ``full3`` (commit ``9aaf351``) made the views from the ECO's final routed database with its
extracted parasitics, and timed the row of four flat from each instance's routed netlist and
SPEF. The port arcs and the worst link slacks:

.. list-table::
   :header-rows: 1

   * - corner
     - largest port arc difference
     - worst forward setup, flat and views
     - worst forward hold, flat and views
   * - SS
     - +0.86 ps (clock to ``e_job_tdata[2]``)
     - 351.40, 351.28 ps
     - 233.34, 233.29 ps
   * - TT
     - +0.58 ps
     - 589.01, 588.99 ps
     - 164.82, 164.80 ps
   * - FF
     - +0.52 ps
     - 718.77, 718.55 ps
     - 123.27, 123.21 ps

Every port arc (1,788 a corner) lies within 0.9 ps of flat timing. Of the single links, three
setup links at SS differ by more than 10 ps, all on ``w_job_tuser``: 543.10 ps with views against
557.58 ps flat into ``u_aoa3``, 13.89 ps apart into ``u_aoa1`` and 10.19 ps into ``u_aoa2``. The
views are pessimistic there by that much, and these links have over 480 ps of slack. The check
bounds the port arcs, and reports the links as they are.

Pins and runtimes
-----------------

``scripts/pin_match.py`` reads the abstract and found 214 west and 214 east pins, every one
matched in offset, layer (107 on M4, 107 on M6), width and bit order, with the west pins on
``x = 0`` and the east pins on the east edge (``x = 265.14`` in the second placement). The
case that moves ``e_job_tdata[5]`` by 0.192 um is refused, and so is a view whose
``w_job_tdata[5]`` setup is 20 ps late.

.. list-table:: Runtimes on 4 threads
   :header-rows: 1

   * - step
     - time
   * - views, one corner (Liberty, ports; LEF and SPEF at SS)
     - 9 to 10 s
   * - flat row of four, one corner (446,000 components)
     - 9 to 10 s
   * - row with views, one corner
     - 1 s

Not checked
-----------

* The clock pin's insertion delay and pulse-width figures in the models are not compared.
  Before the tree the clock net has over 1,000 fF on the clk pin, so the pulse-width figure
  of the placed models (32 ns in the first placement) means nothing.
* The ports are compared at ideal input edges and one output load. Other edges and loads are
  only covered where the row exercises them.
* Setup and hold are compared on the rising clock edge, the only edge the block uses.

Derivative aoa_l3 (release 2.0)
-------------------------------

The derivative's views and row of four are made by the same scripts with the block's name
(``BLOCK_NAME=aoa_l3``), as part of its hand-off check. Release run ``rel5`` (commit
``7b3c67c``, ``make l3-handoff l3-handoff-check``) wrote the views from the routed layout with
its extracted parasitics, and timed a row of four abutted ``aoa_l3`` flat from each instance's
netlist and SPEF and again with the views in their place, one corner a session:

.. list-table::
   :header-rows: 1

   * - corner
     - largest port arc difference
     - forward setup, flat and views
     - forward hold, flat and views
     - ready setup, flat and views
     - ready hold, flat and views
   * - SS
     - -0.43 ps (clock to ``e_job_tuser[0]``)
     - 421.79, 421.90 ps
     - 167.20, 167.17 ps
     - 484.02, 483.82 ps
     - 195.60, 195.80 ps
   * - TT
     - +0.45 ps
     - 625.31, 624.98 ps
     - 111.78, 111.79 ps
     - 679.38, 679.07 ps
     - 130.58, 130.75 ps
   * - FF
     - +0.44 ps
     - 740.07, 739.76 ps
     - 79.45, 79.46 ps
     - 786.11, 785.79 ps
     - 94.70, 94.84 ps

Every port arc lies within 0.5 ps of flat timing at every corner, and the worst links of the row
agree within 0.4 ps. Over single links the views show at most 2.2 ps more slack than the flat row
(forward hold at TT). One setup link at SS is pessimistic by more than 10 ps, as in 1.2 and 1.3:
into ``u_aoa2/w_job_tuser[0]`` the views give 509.54 ps and the flat row 520.32 ps. Inside the
block that bit is compared with the ``inst_id`` strap, so the view keeps the slower path over both
strap values, while the flat row of instance 2 (``inst_id[0]`` tied to 0) has lost it. Instances 1
and 3 read 509.53 ps flat. The check reports it as a note.

The abstract has 214 west and 214 east pins, all matched in offset, layer, width and bit order on
the east edge at x = 281.340 um, and its port list, those of the three models and the netlist's
agree (449 bits). The whole hand-off check, with the port timing of each corner and the row at
every corner in both forms, took 158 s on 4 threads.
