Congestion picture
==================

The congestion picture of the global route (``backend_congestion.png``) draws, for every gcell of
the 465 x 232 grid (0.57 um square), the global router's signal demand over the tracks that it
leaves free. This is the measure of the router's final congestion report, taken per gcell instead
of summed per layer. All figures are from run ``full5`` (commit ``ff9be3d``), read from that
commit's release build (global-route database and DEF, 4 threads).

What the router counts
----------------------

The router starts each gcell edge with every track of its layer. It takes away the tracks under
the SRAM obstructions, under the supply grid (the M2 rails, the M5 and M6 straps and the vias
between them) and under the M5 strips over the SRAM pin edges, and then holds back a quarter of
each layer from M2 to M6 (the log reads "Adjustments of layers: M2 25%, M3 25%, M4 25%, M5 25%,
M6 25%"). What is left is its resource, or free tracks. Demand is the tracks its wires take. The
usage of its report is demand over free tracks summed over the die: 18.49%, 29.01%, 31.48%,
22.68% and 31.95% for M2 to M6. 100% is a gcell edge with no track to spare.

What the old picture counted
----------------------------

The old picture was the routing congestion heat map of OpenROAD after a global route of its own
on the DEF. That heat map reads the gcell grid that the router writes into the database, where
capacity is every track of the layer and usage is demand plus every track taken away. It sums
the horizontal layers (M2, M4, M6) and the vertical ones (M3, M5) apart and shows the larger of
the two ratios. So 100% meant that every track of the worse direction was either wired or taken
away. A standard-cell gcell with no wire at all reads 33% (12 of its 36 horizontal tracks are
taken away), and one over an SRAM reads 83% (M2 to M4 are blocked). This is also the usage
column of the table in "Routing layer usage".

Its own route found no clock nets (the DEF carries no constraints), ran without pin access and
put its wires on other layers: 44.4%, 37.8%, 21.2%, 12.3% and 12.6% of the free tracks of M2 to
M6, for about the same total (26.7% against 26.8%). This is not why the picture read high,
because the old measure taken on the flow's own grid reads nearly the same (median 63.9% against
61.1%).

The table sums the flow's grid over the router's gcell edges (the last column of a horizontal
layer and the last row of a vertical one have no edge and are left out). What the adjustment
takes was split from the rest by one more route without nets and without the adjustment.

.. list-table:: Tracks of the flow's global route, summed over the die
   :header-rows: 1

   * - layer
     - tracks
     - taken by blockages and grid
     - taken by the adjustment
     - free
     - demand
     - (demand + taken) / tracks
     - demand / free
   * - M2
     - 1,594,304
     - 657,085
     - 269,722
     - 667,497
     - 124,516
     - 65.9%
     - 18.7%
   * - M3
     - 1,701,315
     - 278,209
     - 363,237
     - 1,059,869
     - 308,574
     - 55.8%
     - 29.1%
   * - M4
     - 1,281,820
     - 211,596
     - 276,060
     - 794,164
     - 249,251
     - 57.5%
     - 31.4%
   * - M5
     - 1,276,044
     - 112,404
     - 300,713
     - 862,927
     - 195,635
     - 47.7%
     - 22.7%
   * - M6
     - 960,944
     - 151,669
     - 263,259
     - 546,016
     - 174,337
     - 61.3%
     - 31.9%

The same gcells read as follows. H is M2, M4 and M6 together, V is M3 and M5, and a position is
the lower left corner of the gcell in um. The old picture shows its own route, which is why it
can differ from the flow's grid in the same gcell.

.. list-table:: One gcell, both measures
   :header-rows: 1

   * - gcell
     - old picture
     - old measure on the flow's grid, H / V
     - router demand / free, H
     - router demand / free, V
     - new picture
   * - (95.76, 97.47), in the tightest area of the router's log
     - 75.0%
     - 69.4% / 100%
     - 13 / 24
     - 21 / 21
     - 100%
   * - (132.24, 66.12), die centre
     - 71.4%
     - 68.6% / 51.9%
     - 9 / 20
     - 7 / 20
     - 45%
   * - (30.78, 39.90), over ``u_ingress.u_raw.u_macro``
     - 85.7%
     - 88.9% / 67.9%
     - 2 / 6
     - 0 / 9
     - 33%
   * - (254.22, 108.87), hottest gcell of the new picture
     - 82.9%
     - 100% / 82.1%
     - 9 / 9
     - 8 / 13
     - 100%

Over the die the old picture had a median of 61.1% and 18.2% of its gcells at 80% or more. The
new one has a median of 33.3%, 2.6% of its gcells at 80% or more and 541 gcells (0.5%) at
exactly 100%, none above. Its colour scale turns orange at about 60%, so the old picture looked
hot over most of the die although fewer than one gcell in five was above 80%.

How the picture is made
-----------------------

``make backend-pictures`` runs ``scripts/router_gcells.tcl`` in the layout tool on the global-route
database. It writes out capacity and usage per gcell and layer, then removes the signal and clock
nets and routes again on the same layers with the same adjustment. The usage of that route is
what the router takes away. The picture script puts free tracks (capacity less what is taken
away) and demand (usage less what is taken away) into the gcell grid of the design read from the
DEF and draws the
heat map of all layers, which is committed, and one per layer (``congestion_M2.png`` to
``congestion_M6.png`` in the build). The picture names the run when ``PICTURE_RUN`` is set.

We checked the subtraction against the router. On a fresh global route of the same database in
the layout tool, the gcell sums equal its report on M2, M3, M5 and M6 (for M2, 667,497
free and 118,419 demand in both). On M4 both are 1,625 tracks short, because the router adds
tracks at the SRAM pins of the nets it routes and a route without nets does not. Along the SRAM
pin edges, 221 gcells of M4 have less usage than the route without nets takes away (363 tracks).
Their demand is counted from zero, so those gcells read a little low. The same subtraction on
OpenROAD's own route gives its report on every layer but M4 (1,627 tracks short). A dump
of the drawn heat maps agrees with the gcell file to within 0.00001 of a percent in every gcell.

The figures of the new picture are from the database as it is saved, after the repairs that
follow the global route (1,273 hold buffers and the resized cells) and their incremental
routes. The router's report is from before them, so its M2 to M6 usage (18.49%, 29.01%, 31.48%,
22.68%, 31.95%) and the picture's sums (18.65%, 29.11%, 31.39%, 22.67%, 31.93%) differ a little.
The picture was made from the release build of ``ff9be3d`` (``make backend-pictures
PICTURE_RUN=full5 FLOW_THREADS=4`` with ``BACKEND_RESULTS``, ``ECO_RESULTS`` and ``FINAL_DIR``
pointed at that build and a scratch folder), not from a fresh run. The committed layout picture
was not drawn again.
