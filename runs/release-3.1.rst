Release 3.1: spare cells
========================

Neither part of release 3.0 holds a spare cell, so a fix after tapeout
would need every mask again. Release 3.1 lays out both parts again with
clusters of spare gates and scan flops, on the same floorplans and under
the same abstract, with release 3.0's RTL and function. The specification's
section on spare cells gives the fixes they are for, the mix, names,
connections, clock, scan and places. This record covers the layout runs,
the sign-off of both parts and their own checks beside release 3.0's.

Release 3.1 is not yet released. Both parts gave SIGNOFF PASS with the
record, but the spare check fails on both (see Spares as placed), and the
release run from an empty build on a clean clone has not been made.

Layout runs
-----------

Run spare-1 and spare1100-1 laid out the 1.0 GHz part (flow variant
``spare``) and the grade (``spare1100``) from their release 3.0 floorplans
with the flow of commit b439c25 and the spare flops' QN nets added
(committed as 7d8103c). The first attempt of each stopped at global placement because
the scan stitch met a spare flop without a QN net. Both then reached the
GDS. The spare step made 46 clusters in the 1.0 GHz part and 50 in the
grade (the logic and control steps follow each placement):

.. list-table::
   :header-rows: 1

   * - Sites
     - 1.0 GHz part
     - Grade
   * - grid, 30 um
     - 28
     - 28
   * - logic beyond 30 um
     - 2
     - 3
   * - control registers beyond 15 um
     - 14
     - 17
   * - reset synchronizers
     - 2
     - 2
   * - spare flops added to the chains
     - 184 (chains of 759 to 760)
     - 200 (chains of 760 to 761)

At placement the spares cost nothing in timing. Placed setup at SS with
ideal clocks, from each run's placement report:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - Hold WNS at FF
     - Cells
     - SLVT share
   * - release 2.0 (gates)
     - +19.8 ps
     - -6.9 ps
     - 52,040
     - 8.9%
   * - spare-1
     - +21.4 ps
     - -7.0 ps
     - 53,353
     - 10.9%
   * - release 3.0 grade (g1100-3)
     - +55.3 ps
     - -8.2 ps
     - 53,250
     - 15.6%
   * - spare1100-1
     - +49.8 ps
     - -8.3 ps
     - 54,738
     - 10.1%

The grade's placement takes 5.5 points less SLVT, because its repairs may
now use no SLVT cell and only the Vt script moves cells there.

Macro gate trim
~~~~~~~~~~~~~~~

In spare1100-1 the macro gate trim at global route could only size the
gates, and two first-stage banks stayed late at the largest size, as in
release 3.0's tree (+24.2 and +29.5 ps by the tree's own estimate there).
Run spare1100-2 (commit f37cf1f, flow files as in 7d8103c) lets the trim move a gate's tap buffer up
to two levels up its branch when no size brings the pin within 8 ps. Spare-2
reran the 1.0 GHz part from global route on the same commit, where no tap
had to move. Levels at SS on the global-route parasitics, in ps from the
unit's mean:

.. list-table::
   :header-rows: 1

   * - Macro clock pin
     - spare1100-1, sizes only
     - spare1100-2, after the trim
   * - first stage, bank 2
     - +27.5
     - -0.0
   * - first stage, bank 3
     - +39.7
     - -0.6
   * - second stage, bank 3
     - +15.8
     - -0.3
   * - sign memory 1
     - +13.7
     - +4.1
   * - all 14 pins
     - -6.2 to +39.7
     - -6.2 to +6.3

After routing and extraction the own clock-tree check (below) reads the
grade's 14 pins at -14.0 to +7.1 ps and the 1.0 GHz part's at -6.4 to
+13.1 ps.

Sign-off
--------

Runs spare-2 and spare1100-2 are ``signoff run
signoff/gurkha_vqd-spare.toml --record`` and ``signoff run
signoff/gurkha_vqd-1100-spare.toml --record`` on the layouts above
(final DEF sha256 b56686c7... and bd64ed34...). Both configurations include
their part's locked limits unchanged, and their ``[frozen]`` tables hold
ports, pins, pin order and outline to the part's release 3.0 final DEF.

Both gave SIGNOFF PASS with 30 checks passed and none pending. Antenna,
rebuilt, levels and record were not applicable: with ``--record`` the
record check writes the run's figures to ``runs/signoff.csv`` and compares
nothing. Beside release 3.0's parts, from their
sign-off reports (gates-2 and g1100-3):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, release 3.0
     - 1.0 GHz, spare-2
     - Grade, release 3.0
     - Grade, spare1100-2
   * - Setup at SS, func and bist
     - +14.1 ps
     - +17.2 ps
     - +19.2 ps
     - +20.4 ps
   * - Hold at SS and FF
     - +39.2, +14.4 ps
     - +30.7, +8.6 ps
     - +28.7, +13.2 ps
     - +35.2, +14.7 ps
   * - Port register skew (sign-off's figure; bound 5% of the period)
     - 29.2 ps
     - 32.0 ps
     - 23.4 ps
     - 29.8 ps
   * - Clock skew (sign-off's figure)
     - 46.6 ps
     - 49.9 ps
     - 44.7 ps
     - 49.8 ps
   * - Static IR drop at full load (limit 2.4%)
     - 1.39%
     - 1.39%
     - 1.53%
     - 1.53%
   * - Power in the full-load window, typical corner
     - 80.2 mW
     - 81.1 mW
     - 90.2 mW
     - 90.4 mW
   * - Standard-cell area
     - 9,369.7 um2
     - 9,609.1 um2
     - 9,573.7 um2
     - 9,817.8 um2
   * - Wire length
     - 381,598 um
     - 385,593 um
     - 393,882 um
     - 399,311 um

Die area (26,689.5 um2), throughput (32, 26.14 and 16 weights a cycle) and
latency (17 cycles) are release 3.0's in both parts, from the same bench
runs. The worst setup path of the 1.0 GHz part runs from a Hadamard middle
register to the last stage (``u_hadamard.g_stride4[31].middle_q[1]`` to
``g_stride16[7].result_q[19]``), and the grade's from a decode lane
register into the Hadamard's cross stage. The worst hold ends at the input
register of ``s_axis_tdata`` in the 1.0 GHz part and in the output lane
groups in the grade.

The 1.0 GHz part was to keep its port-register skew at least as good as
release 2.0's. Sign-off's figure rose from 29.2 to 32.0 ps (bound 50 ps),
so that target is missed, as is the macro clock pins' (below).

Own checks
----------

``make -k checks check-spares spares-picture PART=1000-spare`` and
``PART=1100-spare`` on the same layouts, with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0 GHz, release 3.0
     - 1.0 GHz, spare-2
     - Grade, release 3.0
     - Grade, spare1100-2
   * - Flops behind clock gates (at least 92%)
     - 99.31% of 11,973
     - 99.22% of 12,157
     - 99.31% of 11,973
     - 99.19% of 12,173
   * - SLVT share of logic cells (at most 32%)
     - 7.40%
     - 8.40% of 63,628
     - 12.42%
     - 8.16% of 65,203
   * - Macro clock pins from their unit's mean at SS (bound 20 ps)
     - -11.9 to +4.8 ps
     - -6.4 to +13.1 ps
     - -18.4 to +19.6 ps
     - -14.0 to +7.1 ps
   * - Idle against full load, output stalled (at most 15%)
     - 9.2%
     - 10.6% (3.28 of 30.78 mW)
     - 9.0%
     - 10.1% (3.57 of 35.24 mW)
   * - Partial load against full load (at most 50%)
     - 46.9%
     - 47.6%
     - 46.9%
     - 47.6%
   * - Macro power idle against full load (goal 1% for the residual banks)
     - goal missed
     - macros 5.1%, residual banks 5.2%
     - macros 4.7%, residual banks 4.8%
     - macros 4.7%, residual banks 4.8%
   * - Macro enables and clock edges
     - 0 faults
     - 0 faults
     - 0 faults
     - 0 faults
   * - Scan chains traced and shifted
     - 16 chains, 11,973 flops
     - 16 chains, 12,157 flops
     - 16 chains, 11,973 flops
     - 16 chains, 12,173 flops
   * - Views timed in a top, worst setup and hold
     - passed (gates-2)
     - +49.4 ps (func SS), +12.0 ps (shift FF)
     - +16.0, +18.2 ps
     - +30.1 ps (func SS), +17.8 ps (shift FF)

Each part also passed the clock-tree check at SS and FF, the four-state
reset check (13 control outputs known), the abstract crossing (5 bus wires
over a column of two copies) and the clock gating and Vt structure. The
grade's SLVT share fell from 12.42% to 8.16%, because its repairs now add
no SLVT cell: its hold repair added none (release 3.0's added 724), and
36 SLVT buffers remain in its netlist, 34 setup rebuffers and 2 port
buffers, which the placement stage's repair (which does not apply the
dont-use list) or the Vt script gave SLVT. The idle ratio rose by 1.1 to
1.4 points in both parts, because the spare flops are clocked whenever
their unit runs; it stays under its limit of 15%.

Spares as placed
----------------

``make check-spares`` reads each final layout. Every cluster is complete,
every gate input sits on a tie of its own cluster with its output open,
every spare flop has D on a tie, SE on ``scan_en``, SI on a chain and a
clock that traces to ``core_clk``, and no spare lies in a macro halo.

Largest Manhattan distance from a logic cell of each unit to the centre of
its nearest cluster, and clusters whose nearest register is in the unit
(logic cells take the unit of a register they feed):

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.0 GHz: clusters
     - 1.0 GHz: worst
     - Grade: clusters
     - Grade: worst
   * - u_intake
     - 5
     - 18.93 um
     - 4
     - 18.25 um
   * - u_gather
     - 9
     - 26.42 um
     - 12
     - 25.55 um
   * - u_decode
     - 9
     - 28.97 um
     - 8
     - 26.30 um
   * - u_hadamard
     - 6
     - 29.99 um
     - 8
     - 29.64 um
   * - u_signflip
     - 0
     - 28.50 um
     - 2
     - 29.34 um
   * - u_bf16
     - 6
     - 29.91 um
     - 5
     - 30.07 um (beyond 30)
   * - u_outbuf
     - 0
     - 25.36 um
     - 1
     - 25.09 um
   * - u_ctrl
     - 9
     - 22.28 um
     - 8
     - 21.62 um
   * - u_bist
     - 2
     - 17.95 um
     - 1
     - 13.71 um
   * - u_clkrst
     - 0
     - 20.72 um
     - 1
     - 17.20 um
   * - control registers (reach 15 um)
     - \-
     - 15.69 um (beyond 15)
     - \-
     - 16.14 um (beyond 15)

By function, each part has one of each gate per cluster as planned, and:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz part
     - Grade
   * - clusters
     - 46
     - 50
   * - gates (18 a cluster)
     - 828, 86.5 um2
     - 900, 94.0 um2
   * - flops
     - 184, 67.4 um2 (178 SDFHx1, 4 SDFHx4 LVT, 2 SDFHx2)
     - 200, 72.9 um2, all SDFHx1
   * - ties
     - 138, 6.0 um2
     - 150, 6.6 um2
   * - all spares
     - 1,150 cells, 160.0 um2, 1.64% of the standard-cell area
     - 1,250 cells, 173.5 um2, 1.74%
   * - fast pair
     - LVT
     - SLVT

The cluster list with centres, regions and clock nets is in the check's
output (``make check-spares PART=1000-spare`` or ``PART=1100-spare``). The
clusters beside the reset synchronizers lie where placement put the
synchronizers, and take their clocks.

The check fails on both parts, for two reasons:

- Distances. The spare step measures its reaches to the planned sites,
  and detailed placement then moves a cluster's cells by up to about 1 um,
  which the plan left no room for. The worst control register lies
  15.69 um from its nearest cluster in the 1.0 GHz part
  (``u_bf16.norm_last``) and 16.14 um in the grade
  (``u_hadamard.middle_first``), against 15 um, and the grade's worst logic
  cell 30.07 um away, against 30 um. The next layout should place sites
  with 2 um less reach than the plan's limits.
- Flop sizes, in the 1.0 GHz part. The spare flops are left free for the
  tree builder, so the placement repair could size them, and it did: the
  four flops of ``spare_c44`` became SDFHx4 in LVT and two of ``spare_c08``
  SDFHx2, against the plan's SDFHx1 in RVT. The grade's flops are all
  SDFHx1. The next layout should hold the spare flops from the repairs
  outside the clock-tree stage, where the tree builder needs them free.

The picture shows the grade's placed layout with each cluster numbered at
its centre (``make spares-picture PART=1100-spare``).

.. image:: ../doc/spares.png
   :alt: placed layout of the grade with the spare clusters numbered

Power
-----

``make check-power`` on each part, in mW at the typical corner, from the
power runs of the own checks (the macros' fixed figures included):

.. list-table::
   :header-rows: 1

   * - Run
     - 1.0 GHz, release 3.0
     - 1.0 GHz, spare-2
     - Grade, release 3.0
     - Grade, spare1100-2
   * - full load, total
     - 80.2
     - 81.1
     - 90.2
     - 90.4
   * - full load, standard cells
     - 29.9
     - 30.8
     - 35.0
     - 35.2
   * - stalled output (idle_full), total
     - 24.3
     - 24.8
     - 26.7
     - 27.1
   * - leakage of the cells, full load
     - not kept
     - 0.069
     - not kept
     - 0.052

The stalled slice draws 24.8 mW in the 1.0 GHz part and 27.1 mW in the
grade, 0.40 and 0.43 W for 16 slices, which the integration notes give as
the idle budget. The power tables do not separate the spares: their
leakage and clock power were not measured on their own. By the Liberty
figures the 1,150 to 1,250 spare cells, mostly RVT, leak well under 1 uW,
and the clock power that the spare flops add is within the 0.5 mW by which
the stalled slice rose.

CI
--

CI's product lane now places release 3.1's 1.0 GHz part with its spares
and runs equivalence, the early sign-off and the floorplan and scan rules
on it (chains of 759 to 760 flops). A dry run of ``.ci/run`` on a clean
clone of commit a68f498, with an empty build folder and no other work on
the machine, passed its 13 steps in 8.3 minutes (499 s), against 29.3
minutes for release 3.0's 12 steps one after another. No step was dropped
or merged: the steps now run in five lanes side by side.

Views
-----

``make part-views`` wrote each part's hand-off views in
``build/views-spare`` and ``build/views-1100-spare``, and
``scripts/lef_pins.py`` compared each LEF abstract with its release 3.0
part's (written by the same script from release 3.0's layouts as make
rebuilds them): 802 pins with 835 shapes and the outline 178.752 by
149.310 um are the same in all four. ``make check-views`` timed each part
in the top at its own clock (table above).

What was not run
----------------

- The release run, ``make signoff SIGNOFF_OPTIONS=--release`` from an empty
  build on a clean clone of a release commit, and ``signoff run
  --release`` on either configuration.
- ``make signoff-2.0``, ``make signoff-1100``, ``make signoff-1.0`` and
  ``make signoff-1.1`` were not run again in this release's work. Their
  final DEFs were not rebuilt either, so their hashes are not confirmed on
  the commits of this record.
- ``make views`` was not run as one command. Its parts ran one by one,
  as Views says.
- A second layout with the fixes that the spare check calls for (sites
  placed 2 um inside the plan's reaches, spare flops held from the
  repairs) was not made, nor the fix of the 1.0 GHz part's port skew and
  macro clock pins.
