Runs
====

Each row is one run of the flow on the full design, at the commit named.
Timing is in ps at the slow corner for setup and the fast corner for hold,
with 5% derates (10% on the macros) and the clock uncertainty. Placed runs
have ideal clocks and placement estimates of the wires; routed runs are
sign-off's figures on extracted parasitics. Overflow is the global router's
and DRC the detailed router's count. The macros have typical views only, so
every figure that crosses them is an estimate. Area is the standard-cell area
without taps.

``signoff.csv`` holds the main figures of the last whole sign-off run of
each configuration, as ``signoff run --record`` wrote them: rc-1 for release
1.0 (``gurkha_vqd``), whose figures equal route-4's, eco-1 for the ECO
(``gurkha_vqd-eco1``), gates-2 for release 2.0 (``gurkha_vqd-gates``),
whose figures rc3-1 wrote again unchanged, g1100-3 for the 1.1 GHz
grade (``gurkha_vqd-1100``), and spare-3 and spare1100-3 for release 3.1's
parts (``gurkha_vqd-spare``, ``gurkha_vqd-1100-spare``), which replaced
spare-2's and spare1100-2's, and eco2-1 and eco2_1100-1 for release 3.2's
parts (``gurkha_vqd-eco2``, ``gurkha_vqd-1100-eco2``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-1
     - 58e63c5
     - placement
     - -98.1
     - not recorded
     - -7.8
     - not routed
     - not routed
     - not recorded
     - `placement-timing.rst`_
   * - place-2
     - a4b6581
     - placement
     - -84.1
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - `placement-timing.rst`_
   * - place-3
     - 4222247
     - placement
     - 20.0
     - 0.0
     - -7.7
     - not routed
     - not routed
     - 8529.1
     - `placement-timing.rst`_
   * - grid
     - 4222247
     - placement
     - as place-3
     - as place-3
     - as place-3
     - not routed
     - not routed
     - 8529.1
     - `power-grid.rst`_
   * - fault
     - 35637c8
     - placement
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - `floorplan-fault.rst`_
   * - place-4
     - 578671a
     - placement
     - 18.8
     - 0.0
     - -7.2
     - not routed
     - not routed
     - 8657.7
     -
   * - route-1
     - 1ddd58e
     - GDS, whole sign-off
     - 23.8
     - 0.0
     - 13.2
     - 0
     - 0
     - 9471.8
     - `route-1.rst`_
   * - route-2
     - 7912f61
     - GDS, sign-off timing
     - 18.9
     - 0.0
     - 16.0
     - 0
     - 0
     - 9505.4
     - `route-1.rst`_
   * - route-3
     - 50dccaf
     - GDS, whole sign-off
     - 21.5
     - 0.0
     - 15.4
     - 0
     - 0
     - 9546.3
     - `route-4.rst`_
   * - window
     - e8b2456
     - synthesis and bench
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - not placed
     - `window-size.rst`_
   * - route-4
     - 304b81d
     - GDS, whole sign-off
     - 17.7
     - 0.0
     - 12.4
     - 0
     - 0
     - 9466.5
     - `route-4.rst`_
   * - release
     - 38010e5
     - GDS, whole sign-off and own checks from an empty build
     - 17.7
     - 0.0
     - 12.4
     - 0
     - 0
     - 9466.5
     - `route-4.rst`_

   * - rc-1
     - 0cca1c4
     - whole sign-off with the record, own checks, on the route-4 build
     - 17.7
     - 0.0
     - 12.4
     - 0
     - 0
     - 9466.5
     - `release-1.0.rst`_, `worst-paths.rst`_, `clock-tree.rst`_,
       `views-check.rst`_
   * - release-1.0
     - 8f5dfc3
     - GDS, release sign-off and own checks from an empty build
     - 17.7
     - 0.0
     - 12.4
     - 0
     - 0
     - 9466.5
     - `release-1.0.rst`_
   * - release-1.0-again
     - 53d28ac
     - release 1.0's sign-off on its layout as make rebuilds it
     - 17.7
     - 0.0
     - 12.4
     - 0
     - 0
     - 9466.5
     - `eco-1.rst`_
   * - eco-1
     - 3c9a284
     - ECO stage on release 1.0's routed database, whole sign-off with the
       record, own checks
     - 17.7
     - 0.0
     - 12.4
     - 0
     - 0
     - 9468.2
     - `eco-1.rst`_
   * - release-1.1
     - 3a8a9aa
     - release 1.0's layout, the ECO, release sign-off and own checks from
       an empty build
     - 17.7
     - 0.0
     - 12.4
     - 0
     - 0
     - 9468.2
     - `eco-1.rst`_
   * - gates-t1
     - not committed
     - clock tree of the gated netlist, gates on their leaf nets
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not recorded
     - `release-2.0.rst`_
   * - gates-t2
     - not committed
     - clock tree built through the gates by the tree builder
     - -82.7
     - not read
     - 1.1
     - not routed
     - not routed
     - not recorded
     - `release-2.0.rst`_
   * - gates-t3
     - not committed
     - GDS, gates moved up their branches, flow's own report
     - 8.7
     - 0.0
     - not read
     - 0
     - 0
     - not recorded
     - `release-2.0.rst`_
   * - gates-t4
     - not committed
     - GDS, gates behind buffers of their own, flow's own report
     - 9.9
     - 0.0
     - not read
     - 0
     - 0
     - not recorded
     - `release-2.0.rst`_
   * - gates-1
     - 7dc5829
     - release 2.0's layout, whole sign-off without the record
     - 14.1
     - 0.0
     - 14.4
     - 0
     - 0
     - 9369.7
     - `release-2.0.rst`_
   * - gates-2
     - af50f5f
     - release 2.0's layout, whole sign-off with the record, own checks
     - 14.1
     - 0.0
     - 14.4
     - 0
     - 0
     - 9369.7
     - `release-2.0.rst`_
   * - release-1.0-again-2
     - af50f5f
     - release 1.0's sign-off on its layout as make rebuilds it
     - 17.7
     - 0.0
     - 12.4
     - 0
     - 0
     - 9466.5
     - `release-2.0.rst`_
   * - release-1.1-again
     - e858a6d
     - release 1.1's sign-off on its layout as make rebuilds it
     - 17.7
     - 0.0
     - 12.4
     - 0
     - 0
     - 9468.2
     - `release-2.0.rst`_
   * - release-2.0
     - 582f922
     - release 1.0's layout, ECO 1, release 2.0's layout, release sign-off
       and own checks from an empty build
     - 14.1
     - 0.0
     - 14.4
     - 0
     - 0
     - 9369.7
     - `release-2.0.rst`_
   * - paths-2.0
     - d29339e
     - worst path of each class on release 2.0's layout, timing-only
       sign-off run for the parasitics
     - 14.1
     - 0.0
     - 15.6
     - not read
     - not read
     - not read
     - `worst-paths.rst`_
   * - g1100-t1
     - not committed
     - 1.1 GHz grade, placement with release 2.0's flow at 909 ps
     - -50.0
     - -684.8
     - -8.0
     - not routed
     - not routed
     - not recorded
     - `release-3.0.rst`_
   * - g1100-t2
     - not committed
     - the same with the Vt script before the placement repair
     - -10.2
     - -33.9
     - -8.0
     - not routed
     - not routed
     - not recorded
     - `release-3.0.rst`_
   * - g1100-t3
     - not committed
     - g1100-t2's placement through the tree, with the repair's threshold
       swaps on and ``scan_en`` free
     - -121.9
     - -31,078.9
     - not recorded
     - not routed
     - not routed
     - not recorded
     - `release-3.0.rst`_
   * - g1100-1
     - f5508bf
     - the grade's layout to GDS, whole sign-off without the record
     - 21.9
     - 0.0
     - 13.0
     - 0
     - 0
     - 9580.3
     - `release-3.0.rst`_
   * - g1100-2, rc3-1
     - 2ecf732
     - ``make signoff`` with the record: release 2.0's layout and the
       grade's (g1100-2), whole sign-off of each part (both passed) and the
       own checks, which stopped at the grade's clock-tree report
     - 20.1
     - 0.0
     - 12.8
     - 0
     - 0
     - 9590.0
     - `release-3.0.rst`_
   * - g1100-3
     - 882d027
     - the grade's layout with macro gate taps at most three levels up,
       whole sign-off with the record
     - 19.2
     - 0.0
     - 13.2
     - 0
     - 0
     - 9573.7
     - `release-3.0.rst`_
   * - release-1.0-again-3
     - 2ecf732
     - release 1.0's sign-off on its layout as make rebuilds it, with the
       constraints' period variable
     - 17.7
     - 0.0
     - 12.4
     - 0
     - 0
     - 9466.5
     - `release-3.0.rst`_
   * - release-1.1-again-2
     - 54761a4
     - release 1.1's sign-off on its layout as make rebuilds it
     - 17.7
     - 0.0
     - 12.4
     - 0
     - 0
     - 9468.2
     - `release-3.0.rst`_
   * - release-3.0
     - 3da0104
     - releases 1.0 to 2.0 and the grade from an empty build, release
       sign-off of both parts and every own check; the grade's figures
     - 19.2
     - 0.0
     - 13.2
     - 0
     - 0
     - 9573.7
     - `release-3.0.rst`_
   * - spare-1, spare1100-1
     - b439c25 with 7d8103c's spare step
     - both parts with spares to GDS; the grade's first-stage banks 2 and
       3 left 27.5 and 39.7 ps late by the macro gate trim (flow report:
       grade setup +8.4 ps)
     -
     -
     -
     -
     - 0
     -
     - `release-3.1.rst`_
   * - spare-2
     - 7d8103c
     - the 1.0 GHz part with spares, rerun from global route with the tap
       moves, whole sign-off with the record
     - 17.2
     - 0.0
     - 8.6
     - 1
     - 0
     - 9609.1
     - `release-3.1.rst`_
   * - spare1100-2
     - 7d8103c
     - the grade with spares, rerun from global route with the tap moves,
       whole sign-off with the record
     - 20.4
     - 0.0
     - 14.7
     - 1
     - 0
     - 9817.8
     - `release-3.1.rst`_
   * - spare-3
     - 82372b4
     - the 1.0 GHz part with spares placed again: sites 2.5 um inside the
       reaches, spare flops held from the placement repairs, root gate trim;
       whole sign-off with the record (d4fed43)
     - 17.1
     - 0.0
     - 14.5
     - 1
     - 0
     - 9652.5
     - `release-3.1.rst`_
   * - spare1100-3
     - 82372b4
     - the grade with spares placed again, as spare-3; whole sign-off with
       the record (d4fed43)
     - 9.5
     - 0.0
     - 13.4
     - 1
     - 0
     - 9823.1
     - `release-3.1.rst`_
   * - clock-latency
     - c697560
     - root gates, trunk and unit means of both parts of releases 3.0 and
       3.1 at global route, as built and with the trimmed root gates at
       ICGx1, analysis only
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - `clock-latency.rst`_
   * - eco2-1
     - cef978e
     - release 3.2's 1.0 GHz part: the reset hold and ID revision in spare
       cells on spare-3's routed layout, metal only; whole sign-off with
       the record (71f1712)
     - 17.1
     - 0.0
     - 14.5
     - not read
     - 0
     - 9652.5
     - `release-3.2.rst`_
   * - eco2_1100-1
     - cef978e
     - release 3.2's grade, the same change on spare1100-3; whole sign-off
       with the record (71f1712)
     - 8.2
     - 0.0
     - 13.9
     - not read
     - 0
     - 9823.1
     - `release-3.2.rst`_
   * - eco2-2
     - 1b0cff9
     - eco2-1's layout and configuration with ``--release``: SIGNOFF PASS,
       31 checks, record 21 of 21
     - 17.1
     - 0.0
     - 14.5
     - not read
     - 0
     - 9652.5
     - `release-3.2.rst`_
   * - eco2_1100-2
     - 1b0cff9
     - eco2_1100-1's layout and configuration with ``--release``: SIGNOFF
       PASS, 31 checks, record 21 of 21
     - 8.2
     - 0.0
     - 13.9
     - not read
     - 0
     - 9823.1
     - `release-3.2.rst`_
   * - release-3.2
     - dcc357f
     - release 3.1's and 3.2's layouts of both parts from an empty build,
       release sign-off of release 3.2's parts and every own check: SIGNOFF
       PASS, 30 checks each, record 21 of 21; the grade's figures
     - 8.2
     - 0.0
     - 13.9
     - not read
     - 0
     - 9823.1
     - `release-3.2.rst`_
   * - spare-4
     - 9133881
     - release 3.1's 1.0 GHz part again, ``signoff run --release`` on the
       layout as make rebuilds it: SIGNOFF PASS, 31 checks, record 21 of 21
     - 17.1
     - 0.0
     - 14.5
     - not read
     - 0
     - 9652.5
     - `release-3.2.rst`_
   * - spare1100-4
     - 9133881
     - release 3.1's grade again, as spare-4: SIGNOFF PASS, 31 checks,
       record 21 of 21
     - 9.5
     - 0.0
     - 13.4
     - not read
     - 0
     - 9823.1
     - `release-3.2.rst`_

.. _placement-timing.rst: placement-timing.rst
.. _power-grid.rst: power-grid.rst
.. _floorplan-fault.rst: floorplan-fault.rst
.. _route-1.rst: route-1.rst
.. _route-4.rst: route-4.rst
.. _window-size.rst: window-size.rst
.. _release-1.0.rst: release-1.0.rst
.. _worst-paths.rst: worst-paths.rst
.. _clock-tree.rst: clock-tree.rst
.. _views-check.rst: views-check.rst
.. _eco-1.rst: eco-1.rst
.. _release-2.0.rst: release-2.0.rst
.. _release-3.0.rst: release-3.0.rst
.. _release-3.1.rst: release-3.1.rst
.. _clock-latency.rst: clock-latency.rst
.. _release-3.2.rst: release-3.2.rst
