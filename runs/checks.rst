Own checks
==========

The scripts in ``scripts/`` measure the targets that sign-off does not. Each
prints a PASS or FAIL line with its figure and exits non-zero on a FAIL or
when it cannot run (a missing file, an unparsed line, a report section that
is not there). Each was seen to fail on a bad input kept in ``tests/cases``,
and ``make check-cases`` repeats those failures.

The figures below come from the route-4 layout (``6_final`` of the flow
settings of e8b2456), in ``make checks`` after rc-1, the release
candidate's sign-off on commit 0cca1c4, unless a line names another run.
The first run of these checks, on the route-1 layout of commit 1ddd58e, is
kept in the sections below where it showed something that has changed
since. Every ratio is taken over logic cells only: the SLVT share leaves out
the 4,443 taps, 32,723 fill cells and 34,658 decaps, the clock-gating share
counts flops, and the power ratios use standard-cell power, to which taps,
fill and decaps add nothing because the kit has no power model for them.

.. list-table::
   :header-rows: 1

   * - Target
     - Make target
     - Figure
     - Verdict
   * - Clock gating, at least 92% of flops behind a gate, root and lane-group
       levels
     - ``check-cg``
     - 99.31% of 11,973 flops; every datapath unit on its root gate in
       ``u_clkrst``; 4 to 152 second-level gates in each datapath unit
     - PASS
   * - SLVT at most 32% of cells
     - ``check-vt``
     - 6.97% of 62,651 logic cells (LVT 13.12%, RVT 79.91%)
     - PASS
   * - Idle at most 15% and partial load at most 50% of full-load
       standard-cell power
     - ``check-power``
     - idle 9.8% with the output stalled and 4.2% with the input starved,
       partial 47.5% (2.92, 1.25, 14.22 and 29.93 mW of standard-cell power)
     - PASS
   * - Macro enables only on accesses, residual banks off in single-stage
       mode
     - ``check-enables``
     - 12 macros in the workload and partial runs, enable cycles equal to
       accesses, reads equal to lookups, 0 residual enables in the partial run
     - PASS
   * - Scan shift through every chain
     - ``check-scan``
     - 16 chains of 748 or 749 flops, 11,973 flops, at least 64 bits out of
       each
     - PASS
   * - No control output unknown after reset
     - ``check-xprop``
     - 13 of 13 control outputs known in each of 200 cycles after reset
     - PASS
   * - Reserved M7 tracks open in the abstract
     - ``check-abstract``
     - 5 bus wires straight across a column of two copies and beside it, no
       violation
     - PASS
   * - Clock tree reported in full
     - ``check-clock-tree``
     - SS and FF, see `clock-tree.rst`_
     - PASS
   * - Views meet every port budget in a top
     - ``check-views``
     - 6 of 6 mode and corner runs, see `views-check.rst`_
     - PASS
   * - No load pending while the memory test holds the macros
     - ``prove``
     - proved by induction, 6 covers reached
     - PASS
   * - Worst path of each timing class
     - ``report-paths``
     - a report, see `worst-paths.rst`_
     - no verdict

.. _power-estimate.rst: power-estimate.rst
.. _clock-tree.rst: clock-tree.rst
.. _views-check.rst: views-check.rst
.. _worst-paths.rst: worst-paths.rst

Clock gating
------------

``scripts/clock_gating.tcl`` walks back from each flop's clock pin through
buffers, inverters and clock gates to ``core_clk`` and counts the gates on
the way. A walk that ends anywhere else is a fault. It prints, for each unit,
the share of flops behind one gate, behind two, and behind a root gate of
``u_clkrst``.

::

    unit           flops   gated % 2 gates %    root %  inner  root
    u_ctrl           587      94.2      79.0      63.2      9  u_clkrst.g_root[7].u_root_icg.u_gate
    u_decode        1502      99.7      99.7      99.7     20  u_clkrst.g_root[2].u_root_icg.u_gate
    u_gather        3832      99.9      94.4      99.9    152  u_clkrst.g_root[1].u_root_icg.u_gate
    u_hadamard      2867      99.8      99.8      99.8     20  u_clkrst.g_root[3].u_root_icg.u_gate
    PASS clock gating: 99.31% of 11973 flops behind a clock gate (at least 92%), 0 structure or trace faults

The cfg_clk gate counts as a gate. Without it the share is 98.78%. The
cfg-domain flops of ``u_ctrl`` hang on that gate and on the control port's own
gates, not on the unit's root gate, which is why only 63.2% of ``u_ctrl`` is
behind its root. The lane-group rule is checked as a count: each datapath
unit must have at least 4 second-level gates, one for each group of 8 of the
32 lanes. Which lanes each gate drives is not checked.

Bad input: ``tests/cases/clock_gating/ungated_gather.tcl`` moves every
gather flop onto ``core_clk``.

::

    FAIL u_gather has no root gate in u_clkrst
    FAIL u_gather has 0 second-level gates, fewer than its 4 lane groups
    FAIL clock gating: 67.33% of 11973 flops behind a clock gate (at least 92%), 2 structure or trace faults

Vt mix
------

``scripts/vt_mix.tcl`` counts logic cells by the threshold in their master
name, leaving out taps, fill, decaps and macros by LEF class and by name. A
master without a threshold suffix is a fault. Bad input:
``tests/cases/vt_mix/slvt_swap.tcl`` swaps every RVT cell that may be changed
for its SLVT twin.

::

    FAIL vt mix: SLVT 86.83% of 62651 logic cells (taps, fill and decaps left out; at most 32%), LVT 13.12%, RVT 0.05%

Power ratios
------------

``make check-power`` runs sign-off's power check once for each workload and
``scripts/power_ratio.py`` divides standard-cell power (total less macro) by
that of full load. It refuses a report whose power check did not pass, one
that ran another workload than asked, and three reports from different
layouts. The configuration takes the workload from ``[vars]`` and the window
from the figures that each run prints.

On route-4 the first ``make check-power`` ran without the window, so each
figure averaged the whole run, codebook loading included, and it failed::

    full         38.432    32.289     6.143  build/power-workload/report.json
    idle         32.924    31.312     1.611  build/power-idle/report.json
    partial      36.396    32.441     3.955  build/power-partial/report.json
    FAIL power ratio idle: standard-cell power 26.2% of full load (at most 15%)
    FAIL power ratio partial: standard-cell power 64.4% of full load (at most 50%)

With ``from_ns`` and ``to_ns`` set to the bench's window figures, and the
output-stalled idle run ``idle_full`` beside the input-starved one, the worse
of the two is held to the idle target (after rc-1)::

    full          90.272    60.343    29.929  build/power-workload/report.json
    idle          33.554    32.307     1.247  build/power-idle/report.json
    idle_full     62.129    59.207     2.922  build/power-idle_full/report.json
    partial       73.256    59.039    14.217  build/power-partial/report.json
    idle: standard-cell power 4.2% of full load
    idle_full: standard-cell power 9.8% of full load
    PASS power ratio idle (idle_full): standard-cell power 9.8% of full load (2.922 of 29.929 mW, at most 15%)
    PASS power ratio partial (partial): standard-cell power 47.5% of full load (14.217 of 29.929 mW, at most 50%)

``make power-estimate`` gives the same ratios without sign-off, from a
gate-level dump of each workload read by ``scripts/power.tcl``.

Bad inputs: ``tests/cases/power_ratio`` holds power lines in which partial
load takes 65% of full load, and a second set in which the output-stalled
idle takes 20% while the input-starved one stays within its target.

::

    FAIL power ratio partial (partial): standard-cell power 65.2% of full load (21.977 of 33.708 mW, at most 50%)
    FAIL power ratio idle (idle_full): standard-cell power 20.0% of full load (6.743 of 33.708 mW, at most 15%)

Two other failures were seen on real inputs. A dump written from one routed
netlist and read on the next one, whose synthesized net names differ, left a
third of the pins without activity, and ``scripts/power.tcl`` refused it::

    FAIL power: total_mw 74.054 macro_mw 40.346 cells_mw 33.707 annotated_pct 64.1

Given the full-load report in place of the idle one, the ratio script
stopped with ``the power check ran another workload``.

Macro enables
-------------

``scripts/macro_enables.py`` reads the ``MACRO`` lines that the macro models
print at the end of the bench's workload and partial runs on the RTL. Each
single-port macro must have as many enable cycles as reads and writes. The
models count every enabled cycle as a read or a write, so this alone shows
only that the write enable was never unknown while the macro was enabled.
The stronger figure is the read count of each group, which must equal the
lookups of the case: four stage-1 and four residual codes for each two-stage
beat, eight stage-1 codes for each single-stage beat, and one sign word for
each 64-weight block. In the single-stage run the residual banks must have no
enable cycle at all. The 1R1W FIFO macros count a cycle with both ports
once, so for them the enable cycles must lie between the larger count and
the sum, and reads must equal writes.

::

    workload: build/checks/rtl/workload.log, 2048 beats in, two-stage
    stage1 reads 8192, lookups 8192: ok
    residual reads 8192, lookups 8192: ok
    sign reads 1024, lookups 1024: ok
    partial: build/checks/rtl/partial.log, 512 beats in, single-stage
    u_gather.g_stage[1].g_bank[0].u_ram.u_macro                      0       0       0  ok
    stage1 reads 4096, lookups 4096: ok
    residual reads 0, lookups 0: ok
    sign reads 512, lookups 512: ok
    PASS macro enables: 2 runs, 0 faults

Bad input: ``tests/cases/macro_enables/partial_residual_on.log`` is the
partial run's output with residual bank 2 enabled for 40 cycles and read 32
times.

::

    FAIL partial: gurkha_vqd_tb.dut.u_gather.g_stage[1].g_bank[2].u_ram.u_macro: 8 enable cycles without an access
    FAIL partial: gurkha_vqd_tb.dut.u_gather.g_stage[1].g_bank[2].u_ram.u_macro: residual bank enabled in a single-stage run
    FAIL partial: residual macros read 32 times for 0 lookups

Scan shift
----------

``scripts/scan_shift/chains.tcl`` traces each chain on the database from its
``scan_in`` port through SI pins, buffers and inverters to a ``scan_out``
port, and fails on a net that leads to no SI pin or to two, a chain that ends
at another chain's output, and a flop on no chain. It counts the
inversions: each SDFH flop gives QN only, and an inverter may sit on the
path. ``scripts/scan_shift/vqd_scan_shift_tb.sv`` then runs the netlist with
``scan_en`` high at the 5 ns shift period, shifts a random pattern into all
16 chains, and compares each ``scan_out`` with the bit driven a chain length
earlier, inverted where the chain inverts.

::

    chain  7:  748 flops, inverting, 66 bits compared, 0 wrong
    chain  9:  749 flops, inverting, 65 bits compared, 0 wrong
    PASS scan shift: 16 chains, 11973 flops, at least 64 bits out of each chain

The first trace counted functional output ports on a flop's QN net as chain
ends and failed on nine chains. It now takes only ``scan_out`` ports.

Bad input: ``tests/cases/scan_shift/flop_se_low.tcl`` ties the scan enable of
one gather flop low, so the trace still finds the chain but the flop takes
its D pin.

::

    chain 2: scan_out is 0 after 748 edges, expected 1
    chain  2:  748 flops, not inverting, 66 bits compared, 37 wrong
    FAIL scan shift: 1 of 16 chains (11973 flops) shift wrongly

The macro models count reads and writes during the shift, because the
macros' enables follow the scanned flops. The shift therefore changes the
memory contents. The specification asks nothing of this, and no check covers
it.

Reset from an unknown state
---------------------------

``scripts/xprop_reset/vqd_xprop_reset_tb.sv`` runs the netlist in four
states from all-unknown, with both resets asserted from time zero for their
minimum lengths (8 and 16 core_clk cycles), every data input idle and
``scan_en`` low. Every output but ``out_data`` and ``scan_out`` must then be
known in each of the 200 following cycles.

::

    s_axil_bresp unknown in 200 of 200 cycles after reset
    s_axil_rdata unknown in 200 of 200 cycles after reset
    s_axil_rresp unknown in 200 of 200 cycles after reset
    FAIL xprop reset: 3 of 13 control outputs unknown after reset

This was a miss of the design on route-1. The control port's response
registers were clocked only on a response and had no reset, so they stayed
unknown until the first access. Since 7761686 they are reset with the cfg
domain, and on route-4 the check passes::

    PASS xprop reset: 13 control outputs known in each of 200 cycles after both resets

Bad input: ``tests/cases/xprop_reset/out_valid_held.tcl`` feeds the flop
behind ``out_valid`` its own output, so no reset reaches it.

::

    out_valid unknown in 200 of 200 cycles after reset
    FAIL xprop reset: 4 of 13 control outputs unknown after reset

Only one reset sequence is run (both resets together from power-up). Each
reset alone and a reset in mid-traffic are left to the testbench.

What is open
------------

- The power figures are estimates, as `power-estimate.rst`_ says. In the
  input-starved idle run the two FIFO macros still draw 5.5 mW each. The
  intake root gate stays open while ``s_axis_tready`` is high, and the
  macros' clock pins hang on that root. In the output-stalled run the gather
  and sign-flip roots stay open too, and the macros draw 59.2 of the 60.3 mW
  they draw at full load. The targets count standard-cell power only, so
  this is not a miss.
- The macro enable counts come from the RTL with the macro models, not from
  the netlist.

Abstract crossing
-----------------

``scripts/abstract_crossing.tcl`` stacks two copies of the LEF abstract in a
small top and has the router take bus nets from the north edge to the south
edge on M7 alone: on the first, a middle and the last reserved track over
the copies and on the nearest reserved track west and east of them. It
passes only when every wire runs straight on its track from pin to pin, the
global route finishes, the detailed route leaves no violation and the
abstract is a whole number of reserved periods wide. Route-4's record tells
how it found two faults of the abstract.

::

    bus_0 west of the column at x 4.816 um: M7 from the south pin up to 308.620 um, 0 shapes off the track, crosses
    bus_4 east of the column at x 183.760 um: M7 from the south pin up to 308.620 um, 0 shapes off the track, crosses
    PASS abstract crossing: 5 bus wires cross a column of two copies on reserved M7 tracks and beside it

Bad inputs, written from the real abstract by the scripts in
``tests/cases/abstract_crossing``: the M7 obstruction over the whole block,
the block one M7 pitch wider, and the last obstruction run on to the east
edge.

::

    FAIL abstract crossing: global route stopped with GRT-0116, 8 violations in build/abstract-check/m7_blocked/drc.rpt
    FAIL abstract crossing: the abstract is 178.816 um wide, not a whole number of reserved pitches of 0.192 um
    FAIL abstract crossing: 2 violations in build/abstract-check/east_edge/drc.rpt
