Routing layer usage
===================

Use of the signal layers M2 to M6 on the routed design of run ``full5`` (commit ``ff9be3d``, built
in a clean clone with 8 flow threads), as headroom for a metal-only ECO. The flow writes
both tables: the global router's figures after global route
(``reports/asap7/aoa/backend/5_1_grt_layers.txt``) and the detailed wire by layer after the ECO
(``reports/asap7/aoa/backend_eco/6_0_eco_layers.txt``).

.. list-table:: Global route, tracks summed over 465 x 232 gcells
   :header-rows: 1

   * - layer
     - direction
     - capacity
     - usage
     - usage
     - gcells at 90% or more
     - gcells over
     - global wire (um)
     - detailed wire (um)
   * - M2
     - horizontal
     - 1,597,740
     - 1,052,776
     - 65.9%
     - 15.8%
     - 0
     - 70,972
     - 112,534
   * - M3
     - vertical
     - 1,708,680
     - 953,065
     - 55.8%
     - 13.6%
     - 0
     - 175,874
     - 171,632
   * - M4
     - horizontal
     - 1,284,582
     - 737,333
     - 57.4%
     - 15.2%
     - 0
     - 142,448
     - 119,791
   * - M5
     - vertical
     - 1,281,568
     - 610,545
     - 47.6%
     - 3.9%
     - 0
     - 110,853
     - 113,413
   * - M6
     - horizontal
     - 963,015
     - 590,089
     - 61.3%
     - 7.3%
     - 0
     - 99,069
     - 86,710

The usage of this table counts every track that is taken in a gcell: signal wire, and also the
tracks under blockages of the macros and the grid and the quarter of each layer that the flow
holds back (``set_global_routing_layer_adjustment``). It therefore reads higher than the router's
own congestion summary, which gives the signal demand over the routing resource (18.5%, 29.0%,
31.5%, 22.7% and 32.0% for M2 to M6). The congestion picture (``backend_congestion.png``) draws
that summary's measure per gcell. "Congestion picture" gives both measures on the same gcells.

The router's final congestion summary still counts one track of overflow, in one gcell near
(94.6, 95.8) um, beside the north accumulator of covariance lane 1. No gcell of the table is over
capacity at the end, and detailed routing finished with no violation. In run ``full4``, before
the port buffers, the same summary had 3 tracks on M4 near (82.1, 108.3) um.

For an ECO the headroom is on M5 (52% of its tracks free, 3.9% of gcells at 90% or more) and M3.
M2 and M4 are the tightest layers, with about 15% of their gcells at 90% or more.
