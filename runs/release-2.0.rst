Release 2.0: macro clocks gated with their accesses
====================================================

Release 1.1 clocked each macro whenever its unit's root gate was open. With
the output stalled the gather and sign-flip roots stay open while the window
holds beats, and with the input starved the intake root stays open while
``s_axis_tready`` is high, so the macros drew 97% and 31% of their full-load
Liberty power in the two stalls (run rc-1: 39.21 and 12.31 of 40.34 mW). A
stalled slice needed about 62 mW at the typical corner, about 1 W across
the 16 slices.

Release 2.0 puts a clock gate of its own in front of each of the 14 macro
clock pins, enabled by that macro's access after the BIST select, with
``scan_en`` as test enable. A gate in front of a routed tree can be neither
balanced nor timed well, so release 2.0 is a new layout of the patched
netlist on release 1.1's floorplan, not an ECO. The record covers the
failing test, the patch, the layout runs that decided the clock-tree hooks,
the sign-off and own checks of run gates-2, and the power before and after.

Run gates-2 is ``make signoff SIGNOFF_OPTIONS=--record`` on commit af50f5f,
on a build whose release 1.0 and 1.1 layouts came from the earlier runs
(final DEFs sha256 f8de5c08... and 894207e9...). Run gates-1, the same
sign-off without ``--record`` on commit 7dc5829 and the same layout, had
passed every check but ``record``, which had no rows yet.

The failing test
----------------

``eco/macro_gates_bench.patch`` goes onto the bench after ECO 1's patch. The
macro models now report every rising edge at each of the 14 clock pins, with
the pin's enable, to the fault package, which counts them while the bench
holds its window open. The window of each power run is the window the run
prints, ``bist`` counts its first March test, and every other run counts from
the end of start-up to the end of the test. Edges while ``scan_en`` is high
are counted apart, as the gates' test enable passes them. A run fails on an
edge whose enable is low or unknown, on a residual-bank edge in
``test=partial``, and on fewer or more than 14 pins. ``make check-enables``
tabulates the lines of six runs and ``make gates-before`` runs ``test=idle``
on release 1.1's RTL, where it must fail, and on the gated RTL.

On release 1.1's RTL every one of the 12 runs fails. Edges without an access
over edges in the window, by pin (the bad input of the check,
``tests/cases/macro_enables/ungated_*.log``):

.. list-table::
   :header-rows: 1

   * - Pin
     - workload
     - idle
     - idle_full
     - partial
     - bist
     - scan_keep
   * - FIFO halves, ``wclk``
     - 277 / 1880
     - 2000 / 2000
     - 2000 / 2000
     - 1536 / 1536
     - 1935 / 2575
     - 526 / 526
   * - FIFO halves, ``rclk``
     - 346 / 1880
     - 2000 / 2000
     - 2000 / 2000
     - 1536 / 1536
     - 1935 / 2575
     - 526 / 526
   * - first-stage banks
     - 282 to 395 / 1880
     - 0 / 0
     - 2000 / 2000
     - 746 to 786 / 1536
     - 15 / 2575
     - 6030 / 6670
   * - residual banks
     - 324 to 363 / 1880
     - 0 / 0
     - 2000 / 2000
     - 1536 / 1536
     - 15 / 2575
     - 6030 / 6670
   * - sign memory, set 0
     - 1097 / 1864
     - 0 / 0
     - 2000 / 2000
     - 1003 / 1387
     - 1295 / 2575
     - 1035 / 1291
   * - sign memory, set 1
     - 1864 / 1864
     - 0 / 0
     - 2000 / 2000
     - 1387 / 1387
     - 1295 / 2575
     - 1035 / 1291

On the gated RTL all 12 runs pass, with no edge without an access on any pin
and no residual-bank edge in ``test=partial``. The macros see 0 edges in both
idle runs, and the BIST counts equal the March test's accesses exactly
(2,560 a bank, 1,280 a sign memory, 640 a FIFO port). Sign-off's fault
``sign_gate_open`` ties one sign memory's gate enable high, and the bench
failed on it (``BENCH FAIL stream at cycle 19201: ...u_sign0.u_macro clk: 852
of 1492 clock edges without an access``).

The RTL patch
-------------

``eco/macro_gates_rtl.patch`` changes only the three memory wrappers. Each
takes the access after the BIST select (``macro_access``, or ``macro_write``
and ``macro_read`` in the FIFO wrapper) and feeds it to a ``vqd_icg`` whose
output clocks the macro. The enable pins keep ECO 1's ``scan_en`` term. The
wrapper's own flops stay on the unit clock. No enable had to be taken a
cycle earlier: with the gates at their final places, the 14 enable paths
keep 70.0 ps or more of setup slack at SS (see Clock tree).

Layout runs
-----------

The floorplan, pin, macro, grid and placement scripts are those of release
1.0, and the variant ``gates`` (``flow/gates.mk``) has clock-tree hooks of
its own. These runs decided them. The first four ran on the gated netlist
with hook versions that were not committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Hooks
     - Result
     - Decision
   * - gates-t1
     - macro pins held out of the tree and joined to their gates after it,
       gates on their leaf nets as ``ICGx1``
     - at the tree, macro pins 190 to 210 ps after their units' means:
       ``ICGx1`` takes about 195 ps into the 26 fF pin
     - size the gates, and clock them earlier than the flops
   * - gates-t2
     - the macro pins left on their gates, gates as ``ICGx8DC``, the tree
       builder balancing through them
     - tree latency 292 to 447 ps, skew 155 ps, setup -82.7 ps after
       repair
     - keep the pins out of the tree
   * - gates-t3
     - each gate moved up to two nets above its leaf and sized from
       ``ICGx2`` to ``ICGx8DC``, in two passes
     - routed: pins -14.7 to +18.9 ps from their means, but ``u_signflip``
       skew 77.4 ps and block skew 83.2 ps, since the long wires to the
       upper nets slowed their branches
     - leave the tree's nets unloaded
   * - gates-t4
     - each gate behind a ``BUFx4`` of its own beside the driver of a net up
       to four levels above its leaf, or on the leaf, and sized
     - routed: pins -12.0 to +4.5 ps, unit skew at most 27.0 ps, setup
       +9.9 ps in the flow's own report
     - committed (cafc88f)

In the committed hooks the CTS hook holds the 14 macro pins out of the tree,
and the post-CTS hook joins them to their gates, tries each gate on its leaf
and behind a buffer on each net above it, with nine gate sizes, and keeps
the pair that puts the macro pin nearest its unit's mean at SS. Two leaf
buffers that then clocked nothing were removed. The hook's lines for the
product layout (all 14 gates, with the tree stage's slack and the global
route, are in ``tools/logs/gates_layout.txt``):

::

    macro gate u_signflip.u_sign0.u_macro_gate.u_gate: ICGx8DC_ASAP7_75t_R behind a buffer 3 levels up, -0.4 ps from the unit mean 355.3
    macro gate u_signflip.u_sign1.u_macro_gate.u_gate: ICGx6p67DC_ASAP7_75t_R behind a buffer 3 levels up, +1.5 ps from the unit mean 356.8
    Macro gates behind buffers of their own: 14
    Clock buffers left without loads and removed: 2

The gates take sizes from ``ICGx3`` to ``ICGx8DC`` and sit behind buffers two
to four levels above their leaves. After repair the tree stage left +7.3 ps
of setup and +20.0 ps of hold in the flow's own mode, and global routing
ended with no overflow after four extra iterations.

Clock tree
----------

``make check-clock-tree`` ran the report at SS and FF on the final layout of
gates-2, with sign-off's parasitics. At SS each macro clock pin now lies
within 12 ps of its unit's mean, inside the 20 ps bound that the report now
holds at SS. Release 1.1's layout, run through the same report with its own
flow parasitics as the report's bad input, lies 25.4 to 70.7 ps late.

::

    PASS clock tree at SS (ps): ... unit skew at most 28.2 in u_gather (g_root[1]); enable slack at least 210.2 setup and 228.1 hold;
      12 macros at 334.7 to 364.0, partners -17.7 to +11.4; 14 macro clock pins -11.9 to +4.8 from their units' means (limit 20);
      14 macro gates, enable slack at least 70.0 setup and 209.6 hold
    PASS clock tree at FF (ps): ... 14 macro clock pins -9.4 to +0.1 from their units' means; 14 macro gates, enable slack at least
      472.6 setup and 99.6 hold

.. list-table:: Macro clock pins at SS against their units' mean arrival, in ps
   :header-rows: 1

   * - Pins
     - Release 1.1
     - gates-2
   * - first-stage banks
     - +46.2 to +50.9
     - -9.1 to +3.0
   * - residual banks
     - +44.8 to +49.3
     - -3.4 to +4.8
   * - FIFO halves
     - +25.4 to +42.9
     - -11.9 to -1.3
   * - sign memories
     - +53.5 and +70.7
     - -1.5 and -1.5

The tightest gate enable is the high FIFO half's read enable, +70.0 ps of
setup at SS, which starts at the gather's dispatch ready. Core_clk port
registers have 40.9 ps of skew (32.9 in rc-1), and the largest unit skew is
28.2 ps (26.1).

Sign-off
--------

The configuration ``signoff/gurkha_vqd-gates.toml`` includes the same
locked limits and shared settings, takes the patched copies as its design,
and freezes ports, pins, pin order and outline against release 1.1's final
DEF. No exception was added.

::

    PASS  frozen       4 of 4 items passed, 173 s
    PASS  equiv        6 of 6 items passed, 262 s
    PASS  slack        54 of 54 items passed, 323 s
    PASS  bench        15 of 15 items passed, 483 s
    PASS  ir           2 of 2 items passed, 988 s
    PASS  drc          3 of 3 items passed, 989 s
    PASS  mutants      2 of 2 items passed, 1250 s
            note: survivor 104 (control): .../vqd_ctrl.sv:372: '~loading' stuck at 1 in '(owed == 10'd0) & ~beat_in & ~loading', in the logic of u_ctrl.pipe_empty
    PASS  gatesim      24 of 24 items passed, 1356 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 118 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gurkha_vqd-gates: 30 passed; not applicable: antenna, rebuilt, levels, record

The gate-level runs of all 12 tests on the synthesized and the final netlist
include ``test=bist`` and ``test=scan_keep``, from three random starts and
from all ones. After sign-off, ``make checks`` stopped at the worst-path
report, whose gate classes did not hold the two sign memory gates. The
report got a class for the macro gates (commit e858a6d) and was run
again on the same build with the proof, both passing. Every other own check
passed in gates-2:

::

    PASS clock gating: 99.31% of 11973 flops behind a clock gate (at least 92%), 0 structure or trace faults
    PASS vt mix: SLVT 7.40% of 61848 logic cells (taps, fill and decaps left out; at most 32%), LVT 12.91%, RVT 79.69%
    PASS macro enables: 2 runs and the scan shift window and the macro clocks of 6 runs, 0 faults
    PASS scan shift: 16 chains, 11973 flops, at least 64 bits out of each chain
    PASS xprop reset: 13 control outputs known in each of 200 cycles after both resets
    PASS abstract crossing: 5 bus wires cross a column of two copies on reserved M7 tracks and beside it
    PASS views func FF: worst setup +264.2 ps at s_axis_tvalid, worst hold +21.9 ps at s_axil_awaddr[5]
    PASS views shift FF: worst setup +2205.3 ps at scan_en, worst hold +21.5 ps at s_axil_awaddr[5]

.. list-table:: Worst slack in ps, release 1.1 (eco-1) and release 2.0 (gates-2)
   :header-rows: 1

   * - Check
     - eco-1
     - gates-2
   * - setup, func and bist at SS
     - +17.7
     - +14.1
   * - hold, func at SS
     - +34.8
     - +39.2
   * - hold, func at FF
     - +12.4
     - +15.6
   * - hold, shift at FF
     - +12.4
     - +14.4
   * - setup, shift at SS
     - +1970
     - +1951
   * - static drop, worse rail
     - 1.56%
     - 1.39%

The worst setup path is still the Hadamard butterfly's last stage
(``u_hadamard.g_stride4[7].middle_q[0]`` to
``u_hadamard.g_stride16[23].result_q[19]``).

Power
-----

``make check-power`` ran sign-off's power check once for each workload on
the new layout, at the typical corner, inside each run's window. Liberty
power of the macros in mW, by kind, with the fixed 20 mW of the limits left
out:

.. list-table::
   :header-rows: 1

   * - Workload
     - FIFO, rc-1
     - FIFO, 2.0
     - banks, rc-1
     - banks, 2.0
     - signs, rc-1
     - signs, 2.0
     - all, rc-1
     - all, 2.0
     - share of full load, 2.0
   * - full load
     - 11.11
     - 9.32
     - 23.62
     - 19.62
     - 5.61
     - 1.38
     - 40.34
     - 30.32
     - 100%
   * - input starved (idle)
     - 11.02
     - 0.26
     - 1.03
     - 1.03
     - 0.26
     - 0.26
     - 12.31
     - 1.55
     - 5.1%
   * - output stalled (idle_full)
     - 11.02
     - 0.26
     - 22.55
     - 1.03
     - 5.64
     - 0.26
     - 39.21
     - 1.55
     - 5.1%
   * - single-stage (partial)
     - 11.02
     - 0.26
     - 22.89
     - 6.73
     - 5.13
     - 0.94
     - 39.04
     - 7.93
     - 26.1%

Both idle runs meet the job's goal of 10%. In each, the 1.55 mW left is the
macros' leakage, which their Liberty views give as a constant (129 uW a
bank), since no macro sees an edge in the window.

The residual banks draw 0.516 mW in the single-stage run against 9.834 mW at
full load, 5.2%, and miss the job's goal of 1%. The whole 0.516 mW is the
four banks' constant leakage: they see no clock edge in the window, and no
input of theirs switches. A gate, an earlier enable or quieter inputs can
therefore take nothing more, and only a switched supply for the banks, which
neither the block's single supply nor the kit's macro views provide, would.
The miss is listed in the README.

Standard-cell power, the limits' own targets, with the whole slice:

::

    workload    total mW  macro mW  cells mW
    full          80.245    50.324    29.922
    idle          22.613    21.547     1.066
    idle_full     24.298    21.547     2.751
    partial       41.969    27.929    14.040
    PASS power ratio idle (idle_full): standard-cell power 9.2% of full load (2.751 of 29.922 mW, at most 15%)
    PASS power ratio partial (partial): standard-cell power 46.9% of full load (14.040 of 29.922 mW, at most 50%)

A stalled slice now needs 24.3 mW at the typical corner (62.1 mW in rc-1),
20 mW of it the limits' fixed macro figure, or 0.39 W for 16 slices
(0.99 W before).

Release run
-----------

Run release-2.0 is ``make signoff SIGNOFF_OPTIONS=--release`` from an empty
build folder on a clean clone of commit 582f922, with 8 threads. It built
the three layouts, signed off release 2.0 as a release and ran every own
check, in 59 minutes:

::

    PASS  faults       1 of 1 items passed, 100 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gurkha_vqd-gates: 30 passed; not applicable: lock, antenna, rebuilt, levels

``lock`` has nothing to compare in a clone without the locked files; it
passes in the working repository. Every own check passed with the figures of
gates-2, since the final DEF is the same. A dry run of ``.ci/run`` on a
clean clone of the same commit, with 4 threads and an empty home folder,
passed its 11 steps in 17.5 minutes.

Releases 1.0 and 1.1 again
--------------------------

Both older releases stay buildable with their own sign-off targets. Run
release-1.0-again-2, ``make signoff-1.0`` on commit af50f5f, gave SIGNOFF
PASS with 30 checks passed and its record within bounds. Run
release-1.1-again, ``make signoff-1.1`` on commit e858a6d, gave SIGNOFF PASS
with 31 checks passed, the fault ``sign_enable_ungated`` and its record
among them (setup +17.7 ps at SS, hold +12.4 ps at FF, as eco-1). The
models' new edge counters leave the benches of both releases unchanged,
since those never open the count window. From an empty build on a clean
clone, make rebuilt release 1.0's final DEF (sha256 f8de5c08...), release
1.1's (894207e9...) and release 2.0's (3ed861f3..., the same as gates-2's).

What was not run
----------------

- The trial runs gates-t1 to gates-t4 ran with hook
  versions that were not committed. Their figures are from the flow's own
  parasitics, not sign-off's.
- The bench's edge counts are taken in zero-delay simulation, so glitches
  and the enable's timing at the gate are left to sign-off's timing. The
  ``bist`` run counts its first March test only, and the shift edges of
  ``scan_keep`` are counted, not bounded.
- The March test writes and reads solid words, so a read edge that a gate
  drops in production is seen only at the first read of an element, and a
  gate held open not at all (review finding G2). Scan does not test the
  macros.
