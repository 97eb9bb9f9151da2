Release 3.0: the 1.1 GHz speed grade
====================================

Release 2.0 met 1.0 GHz with 14.1 ps of setup slack at SS and only 7.40% of
its logic cells in SLVT, against a limit of 32%. Release 3.0 adds a faster
grade of the same slice: release 2.0's function, RTL and floorplan, laid
out again for a 909 ps core clock, under the same abstract. Release 2.0
stays the 1.0 GHz part. The grade's limits keep every port delay in ps, so
the block takes the whole 91 ps by which the cycle shrinks.

The specification's section on the grade gives the clocks, the port and
path budgets at 909 ps, what each class of release 2.0 must gain, the Vt
plan and the expected power. This record covers the trial at placement and
its decision, the layout runs that shaped the grade's flow, its sign-off
and own checks, and its power beside release 2.0's.

Run rc3-1 is ``make signoff SIGNOFF_OPTIONS=--record`` on commit 2ecf732. It
signed off the 1.0 GHz part (release 2.0's layout, final DEF sha256
3ed861f3..., as make rebuilds it) and the grade (layout g1100-2, final DEF
sha256 2402ba26...), each with its own views and every own check. The
trial runs g1100-t1 to g1100-t3 ran with flow files that were not
committed in that form; g1100-1 is commit f5508bf.

Trial at placement
------------------

Synthesis maps release 2.0's patched RTL for 909 ps as it does for 1.0 GHz,
and reports the clock missed by 1 ps by its own estimate (49,130 cells,
against 47,835 at 1.0 GHz). The netlist was placed on the frozen floorplan
with scan flops, clock gates, the 5% derates and the 30 ps uncertainty in,
and ``scripts/worst_paths.tcl`` with ``PLACED=1`` read the worst path of
each class in func at SS, with wires estimated from placement and ideal
clocks.

Run g1100-t1 placed the netlist with release 2.0's flow, whose repair sizes,
buffers and swaps thresholds by its own measure. Run g1100-t2 added the Vt
script (``flow/vt_assign.tcl``) ahead of that repair: each round moves the
LVT and RVT logic cells on the worst path to every end point under 40 ps to
SLVT. Three rounds moved 3,351 cells and took the worst end point from
-100.2 to -18.1 ps; the repair then left -10.0 ps. Run g1100-2 is the
grade's final flow at the same point, where the repairs swap no threshold.
Slack in ps, func at SS:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 2.0, routed, 1.0 GHz
     - g1100-t1, placed
     - g1100-t2, placed, Vt script
     - g1100-2, placed
   * - hadamard_cross
     - 21.4
     - -42.3
     - -10.0
     - 71.4
   * - hadamard_middle
     - 21.8
     - -50.1
     - 10.1
     - 59.8
   * - hadamard_last
     - 14.1
     - -25.5
     - 2.6
     - 67.5
   * - decode_add
     - 40.6
     - -5.3
     - 15.8
     - 55.3
   * - decode_multiply
     - 97.2
     - 93.4
     - 20.0
     - 59.4
   * - bf16
     - 75.8
     - 62.8
     - 25.4
     - 77.0
   * - west_stream
     - 57.7
     - 73.1
     - 57.5
     - 95.6
   * - macro_gates
     - 70.3
     - 157.8
     - 112.9
     - 142.4
   * - other_gates
     - 108.6
     - 139.8
     - 117.9
     - 137.9
   * - reset_tree
     - 202.4
     - 173.5
     - 143.5
     - 122.0
   * - codebook_read
     - 453.4
     - 343.1
     - 343.8
     - 299.2
   * - block
     - 14.1
     - -50.1
     - -10.0
     - 55.3

The placed figures have ideal clocks. In release 2.0 the tree costs the
worst Hadamard path 36.8 ps, net of the reconvergence credit. Even so the decision is clear. In
g1100-t1 the Hadamard's middle stage is 50.1 ps short, 5.5% of the period,
but its worst path holds a dozen LVT and RVT full adders whose carry is 6
to 15 ps slower than SLVT's. With the Vt script no class is more than
10.0 ps (1.1%) short after Vt and sizing at placement, far inside the 5%
that would call for an RTL change. The grade therefore has no RTL patch: its
RTL and bench are release 2.0's patched copies, its latency stays 17 cycles
and its throughput per cycle that of the 1.0 GHz part, and no review of a
changed pipeline was needed.

The layout
----------

The grade is the flow variant ``g1100`` (``flow/g1100.mk``), which takes
release 2.0's floorplan, pin, macro and grid scripts and clock-tree hooks
unchanged and adds the Vt script before the placement repair, after the
tree and at global route. Three runs shaped it.

- Run g1100-t3 built the tree on g1100-t2's placement. The tree's repair,
  still free to swap thresholds, moved 27,665 cells between thresholds and
  took SLVT from 10,872 cells after placement down to 6,968, undoing the
  script's moves, and setup ended 121.9 ps short on a Hadamard path. The
  repair also chased the paths from ``scan_en`` to the SE pins of the clock
  gates near the root, 182.8 ps short. At 909 ps the 500 ps budget of
  ``scan_en``, counted from the mean register arrival (about 395 ps at SS),
  ends about 15 ps after the root gates' clock, so no buffer tree can meet
  them. Sign-off times ``scan_en`` only as a constant. The fix was to turn
  the repairs' threshold swaps off in the grade (``SKIP_VT_SWAP``, and
  ``-skip_vt_swap`` in the placement hook) and to hold ``scan_en`` at 0 in
  the grade's layout mode (``FLOW_SCAN_EN_HELD``), as func does.
- The same run showed that ``bist_run`` and the resets could not meet a
  bound of one period to their first synchronizer stage: their 500 ps
  outside count from the mean arrival too, so they reach the port 895 ps
  after the edge. The bound is a wire bound, not a cycle, so it is now
  1,000 ps in both parts, the shift period in shift. The 1.0 GHz part's
  constraints are unchanged by it.
- Run g1100-1, the flow with both fixes, passed every sign-off check but the
  record, which had no row yet. The views of its layout missed hold at
  ``scan_en`` in a top at 200 MHz (-49.5 ps at SS, -33.0 ps at FF), because
  holding ``scan_en`` in the layout's mode had also taken away the hold
  repair of its tree. Run g1100-2 repairs that hold after the tree with
  ``scan_en`` free and ``-allow_setup_violations``, which added 38 hold
  buffers on the ``scan_en`` tree and left every other slack as it was.
- Run rc3-1 signed off g1100-2 with SIGNOFF PASS, but the own clock-tree
  check on its sign-off parasitics found the clock of sign memory 1
  32.6 ps before its unit's mean at SS, beyond the 20 ps bound. Release
  2.0's hook had hung that macro's gate on a tap four levels up its branch,
  placed beside the branch's root 64 um from the gate, where the placement
  estimate had put the macro on the mean (-0.0 ps). Run g1100-3 allows taps
  at most three levels up (``MACRO_TAP_LEVELS``, four in release 2.0). The
  hook's estimate for sign memory 1 is then +26.8 ps, and the sign-off
  parasitics give +12.3 ps; every macro pin lies from -18.4 to +19.6 ps of
  its unit's mean.

The router's logs of these runs are excerpted in
``tools/logs/g1100_layout.txt``. In g1100-2 and g1100-3 the script moved 1,425 cells at
placement (worst end point -11.1 to +33.8 ps), 37 after the tree and none
at global route. The flow's final report gives +13.1 ps of setup, and the
detailed router left no violation. No ECO stage was needed.

Sign-off
--------

Run g1100-3 is ``signoff run signoff/gurkha_vqd-1100.toml --record`` on
commit 882d027, on the layout that the flow of that commit builds (final
DEF sha256 02b1f05b...). It gave SIGNOFF PASS with 30 checks passed and none
pending, the record written:

::

    SIGNOFF PASS gurkha_vqd-1100: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table:: Sign-off figures, release 2.0 (gates-2) and the grade (g1100-3)
   :header-rows: 1

   * - Figure
     - 1.0 GHz part
     - 1.1 GHz grade
   * - Setup at SS, func and bist
     - +14.1 ps
     - +19.2 ps
   * - Setup at SS, shift (200 MHz)
     - +1.95 ns
     - +1.96 ns
   * - Hold at SS and FF
     - +39.2 ps, +14.4 ps
     - +28.7 ps, +13.2 ps
   * - Port register skew (sign-off's figure)
     - 29.2 ps
     - 23.4 ps, bound 45.5 ps
   * - Clock skew (sign-off's figure)
     - 46.6 ps
     - 44.7 ps
   * - Static IR drop at full load
     - 1.39%
     - 1.53% (10.7 mV)
   * - Cells after synthesis, placed logic cells
     - 47,823, 61,848
     - 49,118, 62,742
   * - Standard-cell area
     - 9,369.7 um2
     - 9,573.7 um2
   * - Power in the full-load window, typical corner
     - 80.2 mW
     - 90.2 mW

The fault ``sign_gate_open_1100`` (a sign memory's gate held open in the
grade's copy) fails the bench, and the bench, the mutants and coverage ran
on the grade's copy at 909 ps with the figures of release 2.0 (throughput
32, 26.14 and 16 weights a cycle, latency 17 cycles, 99.89% of lines).

Worst paths
-----------

``make report-paths PART=1100`` on g1100-3's layout and parasitics (setup
at SS, before and after, in ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 2.0 at 1,000 ps
     - Grade at 909 ps
   * - west_stream
     - 57.7
     - 19.2
   * - hadamard_cross
     - 21.4
     - 24.9
   * - bf16
     - 75.8
     - 40.9
   * - hadamard_middle
     - 21.8
     - 41.4
   * - hadamard_last
     - 14.1
     - 41.4
   * - decode_add
     - 40.6
     - 42.6
   * - decode_multiply
     - 97.2
     - 46.2
   * - other_gates
     - 108.6
     - 49.4
   * - macro_gates
     - 70.3
     - 51.3
   * - synchronizers (1,000 ps bound in both)
     - 56.0
     - 60.6
   * - codebook_read
     - 453.4
     - 271.4

Every class gained what the specification asked of it, and more. The
worst path is now the west stream's ``s_axis_tvalid`` into the intake's
root enable, 317.4 ps inside the block through 10 cells, against the 429 ps
that the port leaves; the Hadamard's three stages have 24.9 to 41.4 ps.
Worst hold is 13.2 ps at FF, into the scan input of a Hadamard hold
register. The
report is ``build/paths-1100/worst_paths.txt``.

Vt share
--------

``make check-vt PART=1100`` on g1100-3: 12.42% of 62,742 logic cells are
SLVT, 11.06% LVT and 76.52% RVT, against the limit of 32% and 7.40% in
release 2.0 (12.34% on g1100-2 in run rc3-1). Most SLVT cells are the adder
chains' full adders (1,850) and majority gates (1,055) and the inverters
between them. Synthesis mapped 4,841 of its 49,118 cells to SLVT for
909 ps, the Vt script moved 1,425 cells at placement and 37 after the tree
(g1100-2), and most of the rest are cells that the repairs added, among
them 724 SLVT hold buffers. Their leakage is in the power tables below.

Clock tree
----------

``make check-clock-tree PART=1100`` on g1100-3's sign-off parasitics:

::

    PORT REGISTERS
    clock     registers      min     mean      max    skew
    core_clk        665    317.6    340.0    361.8    44.2
    cfg_clk          93    327.9    334.2    344.7    16.8

The 14 macro clock pins lie from 18.4 ps before (the FIFO's high half,
write clock) to 19.6 ps after (first-stage bank 2) their units' mean
arrival at SS, within the 20 ps bound; at FF the check passes as well.
Sign-off's port skew figure, which holds each port register to the mean,
is 23.4 ps against its bound of 45.5 ps (5% of the period), and release
2.0's is 29.2 ps (run release-3.0). An earlier version of this record gave
release 2.0's figure as 40.9 ps, which is the spread of its core_clk port
registers in the own clock-tree report, not sign-off's figure. The gate enables have at least 177.5 ps of setup slack.

Views
-----

``make check-views PART=1100`` timed the grade's views in a top at 1.1 GHz
with the same budgets: worst setup +16.0 ps (func at SS,
``s_axis_tvalid``), worst hold +18.2 ps (shift at FF, ``scan_out[9]``),
every mode at SS and FF passing. ``make views`` found both parts' LEF
abstracts equal in 802 pins, their 835 shapes and the outline.

Power
-----

``make check-power PART=1100`` runs sign-off's power check on the grade for
each of the four workloads, with the bench at 909 ps, at the typical corner
(run release-3.0; the 1.0 GHz part's figures are gates-2's, which
release-3.0 gave again). In mW:

.. list-table::
   :header-rows: 1

   * - Workload
     - Slice, 1.0 GHz
     - Slice, 1.1 GHz
     - Standard cells, 1.0 / 1.1 GHz
     - Macros' Liberty power, 1.0 / 1.1 GHz
   * - full load
     - 80.2
     - 90.2
     - 29.92 / 34.99
     - 30.32 / 33.23
   * - input starved (idle)
     - 22.6
     - 24.8
     - 1.07 / 1.29
     - 1.55 / 1.55
   * - output stalled (idle_full)
     - 24.3
     - 26.7
     - 2.75 / 3.16
     - 1.55 / 1.55
   * - single-stage (partial)
     - 42.0
     - 47.0
     - 14.04 / 16.42
     - 7.93 / 8.56

Each slice figure includes the limits' fixed figure for the macros' arrays,
20 mW at 1.0 GHz and 22 mW at 1.1 GHz. Full load rose by 12.4%, close to
the 10% of the clock and the 88 mW that the specification expected; the
rest is the grade's larger cells and added hold buffers. The own ratios
hold: the worse stall draws 9.0% of the full-load standard-cell power
(limit 15%) and single-stage mode 46.9% (limit 50%). The macros draw 4.7%
of their full-load Liberty power in both stalls (goal 10%). The residual
banks draw 0.516 of 10.769 mW in single-stage mode, 4.8%, and miss the 1%
goal for the reason given in release 2.0's record: the whole figure is their
constant leakage.

Standard-cell leakage by threshold, in uW at the typical corner, from the
power of each instance:

.. list-table::
   :header-rows: 1

   * - Workload
     - RVT
     - LVT
     - SLVT
     - All, 1.1 GHz
     - All, 1.0 GHz
   * - full load
     - 6.8
     - 5.5
     - 55.6
     - 67.8
     - 63.3
   * - input starved
     - 8.4
     - 8.1
     - 106.6
     - 123.0
     - 90.2
   * - output stalled
     - 8.5
     - 8.5
     - 110.7
     - 127.8
     - 92.2
   * - single-stage
     - 7.5
     - 6.7
     - 81.4
     - 95.6
     - 76.9

Leakage depends on the cells' input states, so it differs by workload.
SLVT cells give most of it (80% at 1.0 GHz, 82 to 87% in the grade), and the grade's extra SLVT
costs about 36 uW in a stall, 0.1% of the stalled slice. The grade's idle
budget is in the integration notes: 27 mW a stalled slice, 0.43 W for 16.

Release run
-----------

Run release-3.0 is the release run of commit 3da0104 (tag v3.0) from an
empty build folder on a clean clone, 12 and 6 threads:

- ``make signoff SIGNOFF_OPTIONS=--release`` built releases 1.0, 1.1 and
  2.0, signed off the 1.0 GHz part as a release and ran every own check on
  it, all passing with gates-2's figures.
- ``make signoff-1100 SIGNOFF_OPTIONS=--release`` was started beside it on
  the same build once release 2.0's layout stood, to finish in time. It
  built the grade (final DEF sha256 02b1f05b..., g1100-3's), signed it off
  as a release and ran the own checks.
- The first make was stopped by a script as it turned to the grade, which
  the second was signing off. Before it was stopped, it had started a
  second sign-off of the grade, which emptied the grade's sign-off folder.
  The grade's own checks that read that folder's parasitics had already
  passed, except the worst-path report, which then had no parasitics. A
  parasitics-only sign-off run of the same layout wrote them again, and
  ``make report-paths prove PART=1100`` finished the grade's checks; the
  grade's ``report.json`` of the release run is lost, and its log is the
  record.

::

    SIGNOFF PASS gurkha_vqd-gates: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS gurkha_vqd-1100: 30 passed; not applicable: lock, antenna, rebuilt, levels

Both passed the record (21 of 21 items) and the faults. ``lock`` has
nothing to compare in a clone; it passes in the working repository. The
four final DEFs equal those of the earlier runs: release 1.0 f8de5c08...,
release 1.1 894207e9..., release 2.0 3ed861f3... and the grade 02b1f05b....
The make of the 1.0 GHz part ran 79 minutes until it was stopped, the
make of the grade 90 minutes, and the parasitics, worst-path report and proof 14
minutes more.

Releases 1.0, 1.1 and 2.0 again
-------------------------------

The constraints now read the period from a variable, and the asynchronous
inputs' bound is written as 1,000 ps rather than one period, which is the
same value at 1.0 GHz. Run release-1.0-again-3, ``make signoff-1.0`` on
commit 2ecf732, gave SIGNOFF PASS with 30 checks passed (setup +17.7 ps at
SS, hold +12.4 ps at FF, as before). Run release-1.1-again-2, ``make
signoff-1.1`` on commit 54761a4, gave SIGNOFF PASS with 31 checks passed,
the fault ``sign_enable_ungated`` and the record among them. Release 2.0's
part of rc3-1 passed with the figures of gates-2, which it wrote to the
record again unchanged. From an empty build on a clean clone, make rebuilt
release 1.0's final DEF (sha256 f8de5c08...), release 1.1's (894207e9...)
and release 2.0's (3ed861f3...), after the tree hook gained its tap-level
variable, whose default keeps release 2.0's four levels.

What was not run
----------------

- The trial runs g1100-t1 to g1100-t3 ran with flow files that were not
  committed in that form, and their figures are the flow's own.
- The placed trial tables have ideal clocks and placement estimates of the
  wires; they judge Vt and sizing, not the final slack.
- No review of the pipeline was run, because the RTL did not change.
- CI's time target is missed. A dry run of ``.ci/run`` on a clean clone
  of commit a380448, alone on the machine with 4 threads and an empty home
  folder, passed its 12 steps in 29.3 minutes, against 20 asked and 17.5
  for release 2.0's 11 steps. The time of each step was not logged, so how
  much of the rise is the grade's synthesis and early sign-off is not
  known.
- The grade's bench runs at 909 ps in sign-off. Its own RTL runs (``make
  check-enables PART=1100``) pass ``+period_ns=0.909`` as well; the bench
  cases (``make check-bench-cases``) ran on the RTL at 1.0 ns only, since
  the RTL is release 2.0's.
- The macros' views are typical only, so every figure through them is an
  estimate, as in release 2.0.
