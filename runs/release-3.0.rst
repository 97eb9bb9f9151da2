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
  parasitics give +12.3 ps; every macro pin lies from -3.3 to +19.6 ps of
  its unit's mean.

The router's logs of these runs are excerpted in
``tools/logs/g1100_layout.txt``. In g1100-2 and g1100-3 the script moved 1,425 cells at
placement (worst end point -11.1 to +33.8 ps), 37 after the tree and none
at global route. The flow's final report gives +13.1 ps of setup, and the
detailed router left no violation. No ECO stage was needed.

