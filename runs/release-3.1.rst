Release 3.1: spare cells
========================

Neither part of release 3.0 holds a spare cell, so a fix after tapeout
would need every mask again. Release 3.1 lays out both parts again with
clusters of spare gates and scan flops, on the same floorplans and under
the same abstract, with release 3.0's RTL and function. The specification's
section on spare cells gives the fixes they are for, the mix, names,
connections, clock, scan and places. This record covers the layout runs,
the sign-off of both parts and their own checks beside release 3.0's.

The layouts of runs spare-3 and spare1100-3 are release 3.1's, commit
d4fed43 (tag v3.1). Both gave SIGNOFF PASS with the record, and every own
check, the spare check among them, passed on both; run release-3.1 repeated
all of it from an empty build on a clean clone (Release run).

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

After routing and extraction the own clock-tree check read the grade's 14
pins at -14.0 to +7.1 ps and the 1.0 GHz part's at -6.4 to +13.1 ps in
spare1100-2 and spare-2. The 1.0 GHz part's worst, the upper intake FIFO's
read clock, hangs on the input unit's root net with no tap of its own, so
the trim could only size its gate; the smallest size left it +7.2 ps late
at global route.

Layouts placed again: spare-3 and spare1100-3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs spare-2 and spare1100-2 gave SIGNOFF PASS with the record but left
three faults, which commit 82372b4 fixed in the flow, and both parts were laid out again from placement to GDS
(runs spare-3 and spare1100-3, flow of commit 82372b4):

- The spare check measured a few cells beyond the reaches (below). The
  spare step now picks its logic and control sites 2.5 um inside the 30 and
  15 um reaches.
- The placement stage's repair had sized six of the 1.0 GHz part's spare
  flops (``spare_c44``'s four to SDFHx4 in LVT, two of ``spare_c08``'s to
  SDFHx2), in its timing repair after detailed placement. The spare flops
  are now dont_touch from the scan stitch until the tree hook, which frees
  them for the tree builder. None was sized in either part.
- The 1.0 GHz part's sign-off port skew had risen from release 2.0's
  29.2 ps to 32.0 ps, set by ``u_intake.ir_last`` at 383 ps against a mean
  of 351 ps. The input unit's root gate, the wrapper's ICGx1, drove its
  whole branch late: at global route its flops' mean lay 18.8 ps (1.0 GHz)
  and 26.7 ps (grade) after the core clock's. A root gate trim now runs at
  global route ahead of the macro gate trim: each root gate of the core
  clock takes the size, from its own upwards, that brings its unit's mean
  nearest the core clock's mean, where that gains 2 ps or more. The input
  unit's macro clock pins, whose gates hang on that root's net, then come
  nearer their unit's mean too.

Root gate trim at global route, unit mean from the core clock's mean at SS
(from the stage's log):

.. list-table::
   :header-rows: 1

   * - Root gate (unit)
     - 1.0 GHz, before
     - 1.0 GHz, after
     - Grade, before
     - Grade, after
   * - g_root[0] (u_intake)
     - +18.8 ps
     - +11.0 ps, ICGx2
     - +26.7 ps
     - +9.0 ps, ICGx4DC
   * - g_root[1] (u_gather)
     - +2.9 ps
     - -0.4 ps, ICGx2p67DC
     - +4.3 ps
     - +0.3 ps, ICGx4DC
   * - g_root[2] (u_decode)
     - -0.9 ps
     - kept
     - +4.4 ps
     - +0.3 ps, ICGx4
   * - g_root[4] (u_signflip)
     - -5.1 ps
     - +0.7 ps, ICGx5
     - -1.1 ps
     - kept
   * - g_root[7] (u_ctrl)
     - -3.1 ps
     - -0.4 ps, ICGx5
     - +6.3 ps
     - +1.5 ps, ICGx2
   * - g_root[8] (u_bist)
     - -6.3 ps
     - -4.0 ps, ICGx5
     - +12.1 ps
     - +8.1 ps, ICGx2
   * - the other three
     - -1.2 to +0.8 ps
     - kept
     - -5.6 to -2.8 ps
     - kept

Placement with the new sites, from each run's placement report (ideal
clocks):

.. list-table::
   :header-rows: 1

   * - Run
     - Clusters (grid, logic, control, reset)
     - Spare flops, chains
     - Setup WNS
     - Hold WNS at FF
     - Cells
   * - spare-3
     - 58 (28, 17, 11, 2)
     - 232, 763 to 764 flops
     - +28.8 ps
     - -6.8 ps
     - 52,823
   * - spare1100-3
     - 61 (28, 16, 15, 2)
     - 244, 764 to 765 flops
     - +47.6 ps
     - -8.3 ps
     - 55,019

The margin adds logic sites where a grid square's corners lie more than
27.5 um from its centre, so each part has 12 to 15 clusters more than
before. Both runs reached the GDS with one track of overflow left at global
route and no violation after detailed routing. The flow's own final report
of the 1.0 GHz part shows -15.75 ps from ``scan_en`` to the SE pin of the
gather unit's root gate, whose larger size takes longer to reach; that path
exists only in the flow's mode, which leaves ``scan_en`` free at 1.0 GHz.
Sign-off holds ``scan_en`` constant in every mode. The grade's final report
shows +2.7 ps.

After routing and extraction the own clock-tree check reads the macro
clock pins at -4.1 to +6.1 ps from their units' means in the 1.0 GHz part
(release 2.0: -11.9 to +4.8) and -5.8 to +5.0 ps in the grade (release 3.0:
-18.4 to +19.6).

Sign-off
--------

Runs spare-3 and spare1100-3 are ``signoff run
signoff/gurkha_vqd-spare.toml --record`` and ``signoff run
signoff/gurkha_vqd-1100-spare.toml --record`` on the layouts of commit
82372b4 (final DEF sha256 f1558b57... and 2ade43bb...), recorded in
commit d4fed43. Both configurations include their part's locked limits
unchanged, and their ``[frozen]`` tables hold ports, pins, pin order and
outline to the part's release 3.0 final DEF.

Both gave SIGNOFF PASS with 30 checks passed and none pending. Antenna,
rebuilt, levels and record were not applicable: with ``--record`` the
record check writes the run's figures to ``runs/signoff.csv`` and compares
nothing. Beside release 3.0's parts, from their sign-off reports (gates-2
and g1100-3), with the first layouts' figures (spare-2, spare1100-2) in
brackets:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, release 3.0
     - 1.0 GHz, spare-3
     - Grade, release 3.0
     - Grade, spare1100-3
   * - Setup at SS, func and bist
     - +14.1 ps
     - +17.1 ps (+17.2)
     - +19.2 ps
     - +9.5 ps (+20.4)
   * - Hold at SS and FF
     - +39.2, +14.4 ps
     - +30.8, +14.5 ps (+30.7, +8.6)
     - +28.7, +13.2 ps
     - +32.3, +13.4 ps (+35.2, +14.7)
   * - Port register skew (sign-off's figure; bound 5% of the period)
     - 29.2 ps
     - 19.9 ps (32.0)
     - 23.4 ps
     - 16.6 ps (29.8)
   * - Clock skew (sign-off's figure)
     - 46.6 ps
     - 42.5 ps (49.9)
     - 44.7 ps
     - 35.9 ps (49.8)
   * - Clock latency (sign-off's figure)
     - 349.3 ps
     - 379.7 ps
     - 338.5 ps
     - 368.8 ps
   * - Static IR drop at full load (limit 2.4%)
     - 1.39%
     - 1.39%
     - 1.53%
     - 1.53%
   * - Power in the full-load window, typical corner
     - 80.2 mW
     - 81.2 mW (81.1)
     - 90.2 mW
     - 90.4 mW (90.4)
   * - Standard-cell area
     - 9,369.7 um2
     - 9,652.5 um2 (9,609.1)
     - 9,573.7 um2
     - 9,823.1 um2 (9,817.8)
   * - Wire length
     - 381,598 um
     - 385,862 um
     - 393,882 um
     - 397,829 um

Die area (26,689.5 um2), throughput (32, 26.14 and 16 weights a cycle) and
latency (17 cycles) are release 3.0's in both parts, from the same bench
runs. The worst setup path of the 1.0 GHz part runs from a decode lane
register into the Hadamard's cross stage
(``u_decode.g_group[1].g_lane[1].lane_q[0]`` to
``u_hadamard.g_stride1[8].crossed_q[15]``). The grade's is the cfg reset
input ``cfg_rst_n`` into the first stage of its synchronizer, a path of one
wire whose slack is the port budget against that register's clock
(+9.5 ps); its worst paths between registers, into the Hadamard's cross
stage, have +22.8 ps, the macro gates' enables +23.5 ps, and the west
stream's ``s_axis_tvalid`` into the intake's root enable, release 3.0's
worst path, +25.4 ps (``make report-paths``).

The grade's setup slack fell from +20.4 to +9.5 ps and stays met. The
clock now reaches the registers about 30 ps later in both parts (sign-off's
clock latency): the root gates' outputs switch about 30 ps later at SS (the
gather unit's at 147.7 ps against 119.2 ps in spare-2). The tree is built
for the root gates' ICGx1 clock pins, and the trim then enlarges up to six
of them on the nets that it built, which is the likely cause; it was not
separated. The timing views carry the new arrivals, and the views check
times both parts in the top with them (below).

The 1.0 GHz part was to keep its port-register skew and macro clock pins at
least as good as release 2.0's: the port skew is now 19.9 ps against 29.2,
and the macro pins lie within 6.1 ps of their units' means against 11.9.

Own checks
----------

``make -k checks check-spares spares-picture PART=1000-spare`` and
``PART=1100-spare`` on the same layouts, with sign-off's parasitics, run
in parts side by side (the proof of the 1.0 GHz part ran again alone, since
both parts' proofs write the same folder and the first attempt met the
other's):

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0 GHz, release 3.0
     - 1.0 GHz, spare-3
     - Grade, release 3.0
     - Grade, spare1100-3
   * - Flops behind clock gates (at least 92%)
     - 99.31% of 11,973
     - 99.19% of 12,205
     - 99.31% of 11,973
     - 99.26% of 12,217
   * - SLVT share of logic cells (at most 32%)
     - 7.40%
     - 8.25% of 64,023
     - 12.42%
     - 8.55% of 65,128
   * - Macro clock pins from their unit's mean at SS (bound 20 ps)
     - -11.9 to +4.8 ps
     - -4.1 to +6.1 ps
     - -18.4 to +19.6 ps
     - -5.8 to +5.0 ps
   * - Core clock port registers, spread at SS (own clock-tree report)
     - 40.9 ps
     - 31.4 ps
     - 44.2 ps
     - 30.5 ps
   * - Idle against full load, output stalled (at most 15%)
     - 9.2%
     - 10.5% (3.25 of 30.84 mW)
     - 9.0%
     - 10.6% (3.72 of 35.15 mW)
   * - Partial load against full load (at most 50%)
     - 46.9%
     - 47.7%
     - 46.9%
     - 48.0%
   * - Macro power idle against full load (goal 1% for the residual banks)
     - macros 5.1%, residual banks 5.2%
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
     - 16 chains, 12,205 flops
     - 16 chains, 11,973 flops
     - 16 chains, 12,217 flops
   * - Views timed in a top, worst setup and hold
     - passed (gates-2)
     - +35.3 ps (func SS), +18.9 ps (func FF)
     - +16.0, +18.2 ps
     - +22.5 ps (func SS), +18.1 ps (func FF)
   * - Spare check
     - \-
     - passed
     - \-
     - passed

Each part also passed the clock-tree check at SS and FF, the four-state
reset check (13 control outputs known), the abstract crossing (5 bus wires
over a column of two copies), the worst-path report, the proof (6 covers
reached) and the clock gating and Vt structure. ``make check-cases
PART=1000-spare`` and ``PART=1100-spare``, run after the release, saw every
own check fail on its bad input, the spare check's (a cluster with its
gates removed) among them. The grade's SLVT share
fell from 12.42% to 8.55%, because its repairs add no SLVT cell from the
tree on: its hold repair added none (release 3.0's added 724). The
placement stage applies no dont-use list, so its repairs may still give a
buffer SLVT there.

Spares as placed
----------------

``make check-spares`` reads each final layout. Every cluster is complete,
every gate input sits on a tie of its own cluster with its output open,
every spare flop is an SDFHx1 in RVT with D on a tie, SE on ``scan_en``,
SI on a chain and a clock that traces to ``core_clk``, and no spare lies in
a macro halo.

Largest Manhattan distance from a logic cell of each unit to the centre of
its nearest cluster, and clusters whose nearest register is in the unit
(logic cells take the unit of a register they feed), with the first
layouts' worst distances in brackets:

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.0 GHz: clusters
     - 1.0 GHz: worst
     - Grade: clusters
     - Grade: worst
   * - u_intake
     - 6
     - 18.52 um (18.93)
     - 4
     - 18.23 um (18.25)
   * - u_gather
     - 12
     - 26.34 um (26.42)
     - 16
     - 26.51 um (25.55)
   * - u_decode
     - 10
     - 26.49 um (28.97)
     - 8
     - 25.99 um (26.30)
   * - u_hadamard
     - 10
     - 26.49 um (29.99)
     - 12
     - 24.27 um (29.64)
   * - u_signflip
     - 0
     - 18.32 um (28.50)
     - 2
     - 21.01 um (29.34)
   * - u_bf16
     - 10
     - 22.64 um (29.91)
     - 8
     - 21.24 um (30.07)
   * - u_outbuf
     - 0
     - 25.20 um (25.36)
     - 0
     - 25.02 um (25.09)
   * - u_ctrl
     - 8
     - 20.42 um (22.28)
     - 9
     - 21.96 um (21.62)
   * - u_bist
     - 2
     - 18.28 um (17.95)
     - 1
     - 12.56 um (13.71)
   * - u_clkrst
     - 0
     - 16.68 um (20.72)
     - 1
     - 15.01 um (17.20)
   * - port buffers
     - \-
     - 26.64 um
     - \-
     - 26.72 um
   * - control registers (reach 15 um)
     - \-
     - 12.66 um (15.69)
     - \-
     - 13.24 um (16.14)

Clusters by floorplan region, as the check names them (the macro bands
hold the channels between the codebook banks):

.. list-table::
   :header-rows: 1

   * - Region
     - 1.0 GHz part
     - Grade
   * - centre
     - 16
     - 18
   * - centre west
     - 9
     - 10
   * - west strip (beside the intake FIFOs)
     - 2
     - 3
   * - north band, west half
     - 9
     - 8
   * - south band, west half
     - 13
     - 14
   * - south, middle
     - 4
     - 2
   * - east strip
     - 5
     - 6
   * - all
     - 58
     - 61

By function, each cluster has the planned 25 cells:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz part
     - Grade
   * - clusters
     - 58
     - 61
   * - gates (18 a cluster)
     - 1,044, 109.1 um2
     - 1,098, 114.7 um2
   * - flops, all SDFHx1 in RVT
     - 232, 84.6 um2
     - 244, 88.9 um2
   * - ties
     - 174, 7.6 um2
     - 183, 8.0 um2
   * - all spares
     - 1,450 cells, 201.3 um2, 2.06% of the standard-cell area
     - 1,525 cells, 211.7 um2, 2.13%
   * - fast pair
     - LVT
     - SLVT

The cluster list with centres, regions and clock nets is in the check's
output (``make check-spares PART=1000-spare`` or ``PART=1100-spare``). The
clusters beside the reset synchronizers lie where placement put the
synchronizers, and take their clocks.

The first layouts failed the check. Their sites were measured to the
planned points, and detailed placement then moved a cluster's cells by up
to about 1 um, and the repairs added logic cells after the spare step: the
worst control register lay 15.69 um (1.0 GHz, ``u_bf16.norm_last``) and
16.14 um (grade, ``u_hadamard.middle_first``) from its nearest cluster, and
one grade logic cell 30.07 um. Six of the 1.0 GHz part's spare flops had
also been sized by the placement stage's repair. The margin of 2.5 um and
the hold on the flops fixed both, at the cost of 12 and 11 clusters more.

The picture shows the grade's placed layout with each cluster numbered at
its centre (``make picture-spares PART=1100-spare``).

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
     - 1.0 GHz, spare-3
     - Grade, release 3.0
     - Grade, spare1100-3
   * - full load, total
     - 80.2
     - 81.2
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
     - 27.3
   * - starved input (idle), total
     - not kept
     - 22.8
     - not kept
     - 25.0
   * - single-stage (partial), total
     - not kept
     - 42.6
     - not kept
     - 47.4
   * - leakage of the cells, full load
     - not kept
     - 0.069
     - not kept
     - 0.053

The spares' own power, from the power by instance of the same runs
(``scripts/power_summary.py``), in uW:

.. list-table::
   :header-rows: 1

   * - Run
     - 1.0 GHz: gates and ties
     - 1.0 GHz: flops, leakage and clock pins
     - 1.0 GHz: share of cell power
     - Grade: gates and ties
     - Grade: flops
     - Grade: share
   * - full load
     - 0.20
     - 0.06 and 263.2
     - 0.85%
     - 0.97
     - 0.06 and 312.6
     - 0.89%
   * - output stalled
     - 0.20
     - 0.06 and 263.6
     - 8.12%
     - 0.97
     - 0.06 and 313.1
     - 8.44%
   * - input starved
     - 0.20
     - 0.07 and 72.7
     - 5.97%
     - 0.97
     - 0.07 and 61.5
     - 4.41%
   * - single-stage
     - 0.20
     - 0.06 and 259.3
     - 1.77%
     - 0.97
     - 0.06 and 307.4
     - 1.83%

The spare gates and ties, whose inputs are tied, only leak, and the grade's
SLVT fast pair leaks most of their 0.97 uW. Nearly all of the spares'
power is the spare flops' clock pins, about 1.1 uW a flop at full load: they
hang on their units' root clocks and run whenever their unit runs, ahead of
the lane-group gates. With the output stalled the units keep their clocks,
so the spares add 0.26 and 0.31 mW there, which raises the idle ratio
from 9.2% to 10.5% (1.0 GHz) and from 9.0% to 10.6% (grade), within the
limit of 15%. The clock buffers that drive the spare flops are counted in
the clock figure, not here.

The stalled slice draws 24.8 mW in the 1.0 GHz part and 27.3 mW in the
grade, 0.40 and 0.44 W for 16 slices, which the integration notes give as
the idle budget.

CI
--

CI's product lane places release 3.1's 1.0 GHz part with its spares
and runs equivalence, the early sign-off and the floorplan and scan rules
on it. A dry run of ``.ci/run`` on a clean clone of commit a68f498, with an
empty build folder and no other work on the machine, passed its 13 steps in
8.3 minutes (499 s), against 29.3 minutes for release 3.0's 12 steps one
after another. No step was dropped or merged: the steps run in five lanes
side by side. CI of commit 4fba00d passed in 597 s. On release 3.1's flow,
a dry run of ``.ci/run`` on a clean clone of commit 0ee5a51, with an empty
home folder and about three cores held by other runs, passed its 13 steps
in 11.2 minutes (670 s; the product's placement 219 s, its early sign-off
413 s).

Views
-----

``make views``, run as one command on the layouts of spare-3 and
spare1100-3, wrote all four parts' hand-off views (release 3.0's in
``build/views`` and ``build/views-1100``, release 3.1's in
``build/views-spare`` and ``build/views-1100-spare``) and compared the LEF
abstracts: 802 pins with 835 shapes and the outline 178.752 by 149.310 um
are the same in all four, and the four LEF files are byte for byte the
same. ``make check-views`` timed each part in the top at its own clock
(table above).

Release run
-----------

Run release-3.1 is the release run of commit d4fed43 (tag v3.1): ``make
signoff SIGNOFF_OPTIONS=--release THREADS=8``, one command, on a clean
clone with an empty build folder and the machine shared with other runs.
It built releases 1.0, 1.1 and 2.0, the grade of release 3.0 and both
parts of release 3.1, then signed off each part of release 3.1 as a release
and ran every own check on it, the spare check and its picture included.

::

    SIGNOFF PASS gurkha_vqd-spare: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS gurkha_vqd-1100-spare: 30 passed; not applicable: lock, antenna, rebuilt, levels

Both passed the record (21 of 21 items: no figure outside its tolerance,
none missing) and the faults, with setup +17.1 and +9.5 ps at SS, hold
+14.5 and +13.4 ps at FF and port skew 19.9 and 16.6 ps, as spare-3 and
spare1100-3. ``lock`` has nothing to compare in a clone; it passes in the
working repository. Every own check passed, 0 of 110 result lines failing,
with the same figures as the runs above (clock gating 99.19% and 99.26%,
SLVT 8.25% and 8.55%, idle 10.5% and 10.6%, partial 47.7% and 48.0%, 58 and
61 clusters). The six final DEFs equal the earlier runs': release 1.0
f8de5c08..., release 1.1 894207e9..., release 2.0 3ed861f3..., release
3.0's grade 02b1f05b..., and release 3.1's parts f1558b57... (spare-3)
and 2ade43bb... (spare1100-3). The make ran 3 h 34 min with at most 9.3 GB
resident.

Releases 1.0 to 3.0 again
-------------------------

In the working repository, on the layouts that make rebuilds (the same
DEFs as above), each make of an earlier release's sign-off ran once on
the flow of commit d4fed43 (later commits change documents only), with 2 or
3 threads beside the release run:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Setup at SS, hold at FF
     - Record
   * - ``make signoff-1.0``
     - SIGNOFF PASS, 30 passed
     - +17.7 ps, +12.4 ps
     - 21 of 21
   * - ``make signoff-1.1``
     - SIGNOFF PASS, 31 passed
     - +17.7 ps, +12.4 ps
     - 21 of 21
   * - ``make signoff-2.0``
     - SIGNOFF PASS, 31 passed; own checks: every one passed (0 failing, idle 9.2%, CG 99.31%, SLVT 7.40%)
     - +14.1 ps, +14.4 ps
     - 21 of 21
   * - ``make signoff-1100``
     - SIGNOFF PASS, 31 passed; own checks: every one passed (0 failing, idle 9.0%, CG 99.31%, SLVT 12.42%)
     - +19.2 ps, +13.2 ps
     - 21 of 21

What was not run
----------------

- The spares were not placed by the sites' own legalized positions: the
  step keeps 2.5 um of margin instead, which costs 12 and 11 clusters more
  than the first layouts had.
- The cause of the 30 ps later clock of release 3.1's layouts was not
  separated (see Sign-off).
- Shift power of the spare flops was not measured; the power runs are the
  four workloads of the limits.
- No ECO stage on the routed databases was written or run: both layouts
  met every sign-off check as routed.
