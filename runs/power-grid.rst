Power grid density
==================

The first grid (M5 and M6 straps of 0.12 and 0.288 um at 10.8 um, M8 straps
of 0.288 um over M6, 1.6 um M9 straps at 10.8 um) was sized by eye. We
measured its static drop on the placed netlist of place-3 with the bumps of
the 50 um checkerboard as 16 um sources, at 84 mW (cells at an input
activity of 0.3, with the macros by their typical Liberty and no clock
tree). Full load is estimated at about 100 mW once the tree and the macros'
stated 20 mW are in. The limit is 2.4% per rail at full load.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop at 84 mW
     - VSS drop at 84 mW
   * - first grid
     - 9.68%
     - 7.62%
   * - M8 1.6 um over M6, M9 at 5.4 um
     - 6.02%
     - 5.58%
   * - and M5 at 5.4 um
     - 3.82%
     - 3.14%
   * - and M6 and M8 at 5.4 um
     - 2.49%
     - 2.33%
   * - and M9 straps of 4 um at 10 um
     - 2.26%
     - 2.17%
   * - and M5 straps of 0.216 um (chosen)
     - 2.00%
     - 1.92%
   * - M5 straps of 0.312 um instead
     - 1.91%
     - 1.85%
   * - chosen grid, M6 straps of 0.576 um
     - 1.92%
     - 1.85%

Five times as many M6-to-M8 stacks (every 0.384 um) took 0.1 to 0.2 points
off, and wider M6 straps little more, so neither was kept. The chosen grid
reaches 2.4% at 100 mW, which leaves no margin on an estimate of the load.
If sign-off's drop at the workload's power is over the limit, the M5 strap
width is the next step, at two M5 tracks a strap.

These figures come from the router's own drop analysis on placement
estimates. Sign-off's drop check, on the routed layout with the workload's
power, has not run yet.
