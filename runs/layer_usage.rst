Routing layer usage
===================

Use of the signal layers M2 to M6 on the routed design of run ``full4`` (commit ``972d3eb``, built
from an empty build folder with 8 flow threads), as headroom for a metal-only ECO. The flow writes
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
     - 1,053,278
     - 65.9%
     - 15.9%
     - 0
     - 70,698
     - 112,400
   * - M3
     - vertical
     - 1,708,680
     - 953,516
     - 55.8%
     - 13.6%
     - 0
     - 176,101
     - 171,707
   * - M4
     - horizontal
     - 1,284,582
     - 738,274
     - 57.5%
     - 15.2%
     - 3
     - 142,673
     - 119,516
   * - M5
     - vertical
     - 1,281,568
     - 611,065
     - 47.7%
     - 3.9%
     - 0
     - 111,245
     - 114,043
   * - M6
     - horizontal
     - 963,015
     - 590,788
     - 61.3%
     - 7.3%
     - 0
     - 99,596
     - 87,480

The capacity counts the tracks that the router may use in each gcell after the blockages of the
macros and the grid, so the usage here is higher than in the router's own congestion summary,
which divides by all tracks (18.4%, 29.0%, 31.6%, 22.7% and 32.1% for M2 to M6). The congestion
picture (``backend_congestion.png``) comes from a global route of its own in the picture script
and draws the router's heat map a gcell. It reads 80 to 100% over most of the die, which these
averages do not show. The two measures were not reconciled.

Global route ended with 3 tracks of overflow on M4, in three gcells near (82.1, 108.3) um, the
channel west of the north accumulator of covariance lane 0. Detailed routing cleared them with no
violation. Run ``full3`` had none, so the synthesis of the two RTL changes after the freeze and
the spare cells moved this spot.

For an ECO the headroom is on M5 (52% of its tracks free, 3.9% of gcells at 90% or more) and M3.
M2 and M4 are the tightest layers, and M4 is the only layer with gcells over capacity.
