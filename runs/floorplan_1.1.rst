Floorplans for release 1.1
==========================

Release 1.0 placed the macros on a plan made for a die 232 um wide and set no region, so global
placement put the egress and both east port stages in the west third, and the east outputs
crossed the die as buffered wires behind their registers. For 1.1 the macros were packed in
data-flow order from the west (specification, Macros), the bands were derived from placeable area
(specification, Unit regions), and four sets of fences were judged at global placement against
run ``full5``. Every variant shares the floorplan, the netlist of synthesis and the flow settings;
only the list of fenced groups in ``flow/regions.tcl`` differs.

Placement
---------

Each variant was placed by the flow (``make place``, timing-driven global placement, 4 or 6
threads) and timed at SS by ``flow/report_place.tcl`` on the placed DEF. HPWL is the placer's
plain figure (GPL-1018).

.. list-table:: Placement of each floorplan against run ``full5``
   :header-rows: 1

   * - floorplan
     - fenced
     - HPWL (um)
     - setup WNS at SS (ps)
     - TNS (ps)
     - failing ends
   * - 1.0 (run ``full5``)
     - none
     - 510,789
     - -59.3
     - -198.8
     - 12
   * - A
     - every band but the ingress, and both port strips
     - 786,833
     - -112.6
     - -11,766.5
     - 278
   * - B
     - port strips and the egress band
     - 523,283
     - -22.7
     - -107.7
     - 21
   * - C
     - B and the eigensolver band
     - 589,324
     - -127.9
     - -686.5
     - 35
   * - D
     - B and the sequencer band
     - 599,232
     - -47.0
     - -166.2
     - 12

A spreads every fenced unit evenly over a full-height band. The angle unit of the eigensolver then
spans its whole band and misses by 113 ps, and the covariance transform's paths run across a band
40 um wide. C and D each keep one unit of the back end out of the other's band. The eigensolver
and the sequencer share wide buses, and either fence moves thousands of cells away from the cells
they talk to, which costs 66,000 to 76,000 um of wire and 24 to 105 ps of slack. B fences only
what the new boundary needs: the registers of the west and east pins, with the logic between
them and their pins, and the egress with the header queue that it reads. Global placement then
keeps the remaining units in data-flow order by itself, except that the eigensolver and the
sequencer share the back end, the eigensolver to the west (medians of their registers at 152.8
and 198.5 um in run ``fp4``).

Two earlier forms of B ran with the region script before this commit. Without the registers that
capture the west inputs through logic in the west strip, B placed at 531,034 um and -32.6 ps.
Before the logic between the registers of one edge group joined that group, the port stages and
the header queue were fenced by module name alone, which left their multiplexers with the
ingress, because those cells carry the ingress's name and not their module's. Their inputs and
outputs then crossed the die and back, which added about 54,000 um of untimed placed wire.

What the boundary costs
-----------------------

Placed without timing (``make placement-variant``, 4 threads), the 1.0 floorplan gave 450,548 um,
the 1.1 macros with no fence 438,067 um and B 473,212 um::

    make placement-variant FLOW_THREADS=4 PLACEMENT_FENCES="west_ports egress east_ports"
    make placement-variant FLOW_THREADS=4 PLACEMENT_FENCES=""
    make placement-variant FLOW_THREADS=4 PLACEMENT_FENCES="" PLACEMENT_ODB=REL1/2_floorplan.odb

where ``REL1`` is the floorplan results folder of a build of release 1.0.

The boundary change therefore costs about 35,100 um of placed wire, against the 51,100 um that
the specification estimates from the links (Unit regions). The packed macros save 12,500 um.

Global route
------------

Only B beat run ``full5`` at placement, so only B was routed. Its first global route (run ``fp4``)
used 27.35% of the free tracks with 828,315 um of wire and one track of overflow in one gcell,
against 26.75%, 815,297 um and one track in run ``full5``. With the chains ended beside their pins
and the fuller clock leaves, the global route of run ``full6`` used 27.25% with 825,073 um and no
overflow. The pictures of the placement by unit and of the congestion (``placement.png``,
``backend_congestion.png``) are those of run ``full6``. The placed picture of A showed every unit
spread over its whole band from the south edge to the north, which is what cost it its wire.

What was not done
-----------------

No floorplan with the Jacobi column at the east end of the back end was tried, since its pins
would then face away from the rotation lanes. The bands of A were not narrowed to the cells'
natural spread, because B already met every target of the layout.
