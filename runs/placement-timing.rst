Placement timing
================

The first placements of the full RTL missed setup in the Hadamard by about a
tenth of the period. Runs place-1 and place-2 read ``rtl/*.sv`` from the
working tree, which then held RTL not yet committed, so they can't be
rebuilt exactly.

Cause
-----

The failing ends all lay in ``u_hadamard``, on stages that add twice within a
cycle. The worst path of place-1, from ``g_stride4[14].middle_q[0]`` to
``g_stride16[30].result_q[20]``, ran through 24 cells, mostly full adders in
ripple and a majority-gate carry chain, and arrived at 1029.5 ps against a
required time of 931.4 ps. ``u_decode`` missed by 0.8 ps on the residual
multiply and add.

The stock placement stage repairs only slew and capacitance, so the placed
netlist still had the gates that synthesis chose for its own wire estimate.

Fix
---

- Synthesis runs at high effort (a4b6581), which picked faster adders and
  cut the area by 1.3%.
- Setup is repaired once after the scan chains are stitched and before the
  placement report (4222247). Hold waits for the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Hadamard worst (ps)
     - Failing ends
     - Decode worst (ps)
     - Setup WNS (ps)
   * - place-1, medium effort
     - -98.1
     - 178
     - -0.8
     - -98.1
   * - place-2, high effort
     - -84.1
     - 43
     - -29.1
     - -84.1
   * - place-3, high effort and repair
     - 20.0
     - 0
     - 32.5
     - 20.0
   * - place-4, RTL of 578671a
     - 18.8
     - 0
     - 39.4
     - 18.8

Place-4, before its setup repair, read -47.3 ps WNS and -123.0 ps TNS, so
the Hadamard stages still depend on the repair to meet the period with
about 2% to spare. Its SLVT share was 12.5% of the cells.

Not checked
-----------

- The clocks are ideal, so the root and lane-group gates' insertion delay
  and the skew between gated branches are not in these figures yet.
- Hold is not repaired at placement. Place-4 left 12 hold misses at the fast
  corner, the worst -7.2 ps on scan inputs and on macro address pins, which
  the repair after the clock tree must close.
