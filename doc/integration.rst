Integration notes
=================

gurkha_vqd is placed 16 times, once beside each matrix engine, as a flat hard
macro. These notes list what the accelerator top must provide and what it
gets. Port behaviour and registers are in the interface note.

Release 3.2
-----------

Release 3.2 is a metal-only change of both parts of release 3.1: each reset
is held inside the block for its minimum length after a shorter low level,
and ``ID`` reads ``0x5644_0002``. For the top:

* The first reset after power-up and after a scan test must still be of
  the minimum length. After that a shorter reset is held inside the block
  (interface note, Resets).
* The abstract is unchanged: ``make views`` writes both parts' LEF files,
  which equal release 3.1's byte for byte. Timing views, SDC, SPEF and the
  netlist are written again, in ``build/views-eco2`` and
  ``build/views-1100-eco2``, and ``make check-views`` passes both parts in
  the top at their clocks (1.0 GHz: setup +35.7 ps, hold +18.9 ps; grade:
  +24.4 and +18.1 ps at the worst port). Clock latency and port budgets are
  release 3.1's.
* Masks: only M1 to M7 and V1 to V6 change from release 3.1 (``make
  check-masks``). V0, the base layers, V7, M8, V8 and M9 stay as they are,
  and the reserved M7 tracks stay free.
* The scan chains are release 3.1's, flop for flop.

Spares used and left, by floorplan region (ties counted as left), from
``make check-spares`` on each part:

.. list-table::
   :header-rows: 1

   * - Region
     - 1.0 GHz: clusters, used, left
     - Grade: clusters, used, left
   * - centre
     - 16, 0, 400
     - 18, 0, 450
   * - centre west
     - 9, 0, 225
     - 10, 0, 250
   * - east strip
     - 5, 0, 125
     - 6, 0, 150
   * - north band, west half
     - 9, 0, 225
     - 8, 0, 200
   * - south band, west half
     - 13, 24 (18 gates, 6 flops), 301
     - 14, 25 (19 gates, 6 flops), 325
   * - south, middle
     - 4, 0, 100
     - 2, 0, 50
   * - west strip
     - 2, 0, 50
     - 3, 0, 75
   * - all
     - 58, 24, 1,426
     - 61, 25, 1,500

The used clusters are ``spare_c57`` and ``spare_c56`` (11 used and 14 left
each) and ``spare_c02`` (2 used, 23 left) in the 1.0 GHz part, and
``spare_c60`` (12 used, 13 left), ``spare_c59`` (11 used, 14 left) and
``spare_c46`` (2 used, 23 left) in the grade, beside the two reset
synchronizers and the control port's read data register.

Release 3.1
-----------

Release 3.1 lays out both parts of release 3.0 again with clusters of spare
gates and scan flops in the base layers, so that a later fix can be made in
metal alone. Function, RTL, latency and throughput are those of release
3.0. For the top:

* The abstract is unchanged. Pins, pin order, outline, macro placement,
  power grid, routing layers and the reserved M7 tracks are release 3.0's,
  and ``make views`` compares each part's LEF abstract with release 3.0's.
* Timing views, SDC and SPEF are written again from the new layouts, in
  ``build/views-spare`` and ``build/views-1100-spare``.
* The 16 scan chains are longer by the spare flops (764 flops at most in
  the 1.0 GHz part and 765 in the grade, against 749), so shift takes
  about 16 more cycles.
* The registers are clocked about 30 ps later than in release 3.0
  (sign-off's clock latency at SS: 379.7 ps in the 1.0 GHz part against
  349.3 ps, 368.8 ps in the grade against 338.5 ps). The port budgets still
  count from the mean register arrival, which the Liberty views' comments
  give, so a top balanced to release 3.0's views must take release 3.1's.
  With them, ``make check-views`` passes both parts in the top at their
  clocks (1.0 GHz: setup +35.3 ps, hold +18.9 ps; grade: +22.5 and
  +18.1 ps at the worst port).
* A later metal-only release keeps every cell where it is, so its GDS
  differs from release 3.1's in M1 to M7 and their vias alone.

Release 3.0
-----------

Release 3.0 comes in two parts with one abstract. The 1.0 GHz part is
release 2.0's layout, unchanged. The 1.1 GHz grade is the same function and
RTL laid out again for a 909 ps core clock on the same floorplan. Chip
integration picks one GDS for each part. For the top:

* Pins, pin order, outline, macro placement, power grid, routing layers and
  the reserved M7 tracks are the same in both parts. ``make views`` checks
  that the two LEF abstracts have the same pins, shapes and size.
* Port behaviour, registers, latency in cycles (17) and weights per cycle
  are the same. At 1.1 GHz the latency is 15.5 ns and a conflict-free
  stream gives 35.2 G weights a second.
* The port budgets are the same in ps (Clocks and timing budgets below), so
  the top's wires and neighbours keep their delays and the block takes the
  whole of the shorter cycle.
* Each part has its own timing views, SDC and SPEF, in ``build/views`` and
  ``build/views-1100``.
* The grade leaks more: 12.4% of its logic cells are SLVT against 7.4% in
  the 1.0 GHz part. Its power is in Idle power budget below.

Release 2.0
-----------

Release 2.0 gates each macro's clock pin with that macro's accesses, so an
idle slice no longer clocks its twelve memories. It is a new layout of the
patched netlist on release 1.1's floorplan. For the top:

* Pins, pin order, outline, macro placement, power grid, routing layers and
  the reserved M7 tracks are those of release 1.1, so the LEF abstract has
  the same pins and obstructions.
* Timing views are written again from the new layout. The port budgets are
  unchanged, but every arc's figures change with the new tree and placement.
  In the views check of run gates-2 the worst setup is +50.7 ps (func at
  SS, ``s_axis_tvalid``) and the worst hold +21.5 ps (shift at FF,
  ``s_axil_awaddr[5]``), against +40.4 and +11.1 ps in release 1.1.
* Idle power falls by the macros' clock power (see Idle power budget).

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1 applied to its routed layout. The ECO
holds every macro enable low while ``scan_en`` is high. For the top:

* Pins: none change. The outline, pins, pin order, placement, clock tree and
  LEF abstract are those of release 1.0.
* Timing views: func and BIST hold ``scan_en`` at 0, so their arcs are those
  of release 1.0 within extraction noise. The shift views leave ``scan_en``
  free, and it now also reaches the 14 macro enable pins through the new
  gates. Its hold arc rises from 231.3 to 249.3 ps at SS and from 115.5 to
  145.3 ps at FF, and its setup arc at FF from 42.5 to 49.0 ps (rising edge,
  smallest slew). In the views check, shift at FF now has its worst hold at
  ``scan_en``, +11.1 ps.
* Memories after a scan test: shift leaves them as they were, but capture
  cycles can still write them (see Test below).

Placement and abutment
----------------------

* The east edge abuts the engine: ``out_*`` pins are in lane order, lane 0 at
  the north end.
* The west edge faces weight fetch, one hop away: ``s_axis_*`` pins.
* The south edge carries the control port, scan, BIST, the clock, both
  resets and ``cfg_phase``, with ``core_clk`` at the middle.

Routing over the block
----------------------

Signal routing inside the block uses M1 to M7. Every third M7 track is left
free for the engine result buses that cross the block. The LEF abstract
blocks the other two thirds of M7 and leaves the reserved tracks open, so
the top's router can use them and nothing else on M7. M8 and M9 carry the
block's power mesh.

The block's M7 tracks lie at x = 0.016 + 0.064k um from its west edge, and
the reserved ones are those with k a multiple of 3. The top's M7 grid must
have the same pitch and put a reserved track at 0.016 um from each copy's
west edge, so each copy's x origin must lie on the top's 0.192 um reserved
period. The die is 178.752 um wide, a whole number of those periods, so the
reserved grid runs on in the same phase over the engine that abuts the east
edge. The openings carry the minimum-width rule, the block's own M7 wires are
all of minimum width, and the last M7 obstruction ends with the block's last
M7 track, 0.032 um inside the east edge.

``make check-abstract`` stacks two copies of the abstract in a column and
routes bus wires on M7 alone across both: on the first, a middle and the
last reserved track over them and on the nearest reserved track west and
east of them. It fails unless every wire runs straight from edge to edge
with no violation, or if the abstract is not a whole number of reserved
periods wide.

Copies can't abut side by side. The outputs ``out_valid``, ``out_ready`` and
``out_last`` on the east edge lie at the same heights as ``s_axis_tvalid``,
``s_axis_tready`` and ``s_axis_tlast`` on the west edge, and would short on
M4. Each slice's engine stands against its east edge, so this is not a
placement the accelerator uses.

Power
-----

The block is fed from bumps on a 50 um pitch, VDD and VSS in a checkerboard,
starting 25 um from the lower-left corner of the block, landing on its M9
straps. The block's static drop budget is 2.4% of the supply at full-load
power (3% at 1.25 times full load), and it covers only the block's own grid
below the bumps.

Clocks and timing budgets
-------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Requirement from the top
   * - ``core_clk``
     - 1.0 GHz, or 1.1 GHz for the grade, one tree for the block's whole
       clock pin
   * - ``cfg_phase``
     - high in every core_clk cycle that begins with a rising edge of the
       top's cfg_clk (500 MHz, or 550 MHz for the grade), from a register at
       the divider, 500 ps budget. It must toggle, with ``core_clk``
       running, through every reset of either domain, so the divider must
       not be held in reset with the slices
   * - code stream
     - 450 ps of core_clk each way on the west edge
   * - weight output
     - 400 ps of core_clk each way on the east edge
   * - control port
     - 1,100 ps of cfg_clk each way on the south edge
   * - resets, ``bist_run``
     - asynchronous; held low for the minimum lengths of the interface
       note at power-up and after a scan test (the cfg minimum counts
       cfg_clk edges, 16 core_clk cycles only while ``cfg_phase``
       toggles). From release 3.2 a shorter reset after that is held to
       its minimum length inside the block. ``bist_run`` high for at least
       2 core_clk cycles and low for at least 2 before the next start; an
       edge during a core reset is ignored

The Liberty views time every port against the block's clock at its
reference register, as the hand-off views section below gives. The budgets
are the same in ps for both parts. The resets and ``bist_run`` are bounded
at 1,000 ps to their first synchronizer stage in both parts.

Test
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]`` at 200 MHz
with ``scan_en`` high. The chains invert, since the ASAP7 scan flops give only
QN. The March C- BIST is started by a rising edge of ``bist_run`` or by the
``BIST`` register, and reports on ``bist_done`` and ``bist_pass``. After a
BIST run the codebooks and sign memories hold zeros and must be loaded again.
Since release 1.1 every macro enable is held low while ``scan_en`` is high,
so scan shift leaves the memories as they were. The capture cycles run with
``scan_en`` low and can write any macro, so after a scan test both domains
must be reset and the codebooks and sign words of both sets loaded again.
Shift with random fill at 200 MHz takes about 20 mW a slice at TT (release
3.2: 19.95 mW in the 1.0 GHz part and 20.21 mW in the grade, 9.09 mW of it
in the macros, none of them enabled, and 0.09 mW in the spare flops; ``make
shift-power``), so 0.32 W for 16 slices shifting together.

Software sequence
-----------------

1. Release ``cfg_rst_n`` and ``core_rst_n`` (either order), after their
   minimum lengths, with ``core_clk`` running and ``cfg_phase`` toggling
   throughout.
2. Load the codebooks through the codebook window and the sign words of set 0
   through the sign window.
3. Write ``DESC_MODE``, ``DESC_SCALE`` and ``DESC_ROWLEN`` of set 0 and arm
   it with ``DESC_ARM``.
4. Stream the tensor's codes. While it runs, load the sign memory of set 1
   and any codebook that set 0 does not read, then write and arm set 1.
5. Poll ``STATUS.ACTIVE`` before re-arming a set for the tensor after next.

Hand-off views
--------------

``make views`` writes the 1.0 GHz part's views into ``build/views`` and the
1.1 GHz grade's into ``build/views-1100``, each from its routed layout, with
the same file names.
Each mode and corner is written in a session of its own, with only that
corner's libraries loaded and no port drivers. The power reports and the
netlist runs come from ``make signoff``. Nothing here is committed: every
file is built again from the repository.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 14 34

   * - File
     - Mode
     - Corner
     - Make target
     - Estimates
   * - ``gurkha_vqd.gds``, routed layout
     - all
     - all
     - ``views``
     - none; the macros are empty cells, since the kit's SRAMs come without
       a layout
   * - ``gurkha_vqd.lef``, abstract with the reserved M7 tracks open
     - all
     - all
     - ``views``
     - none
   * - ``gurkha_vqd.v``, routed netlist without taps, fill and decaps
     - all
     - all
     - ``views``
     - none
   * - ``gurkha_vqd.spef``, parasitics of the routed layout
     - all
     - the kit's one RC corner
     - ``views``
     - none
   * - ``gurkha_vqd_func.sdc``, ``gurkha_vqd_shift.sdc``,
       ``gurkha_vqd_bist.sdc``
     - that mode
     - reference register chosen at SS
     - ``views``
     - none
   * - ``gurkha_vqd_func_SS.lib``, ``gurkha_vqd_func_FF.lib``
     - func and bist
     - SS, FF
     - ``views``
     - every arc through a macro (the read paths into the window and the
       sign flip, and the macros' setup and hold), which lie behind the port
       registers and so show only in the minimum period
   * - ``gurkha_vqd_shift_SS.lib``, ``gurkha_vqd_shift_FF.lib``
     - shift
     - SS, FF
     - ``views``
     - as for func
   * - ``build/power-workload``, ``build/power-idle``,
       ``build/power-idle_full``, ``build/power-partial``, power reports
       from the routed netlist (``build/power-1100-*`` for the grade)
     - func
     - TT
     - ``check-power``
     - all macro power: Liberty's clock-pin energy and the fixed figures of
       the limits; the standard-cell figures are not estimates
   * - ``build/signoff/gurkha_vqd-gates/gatesim/final`` and
       ``build/signoff/gurkha_vqd-1100/gatesim/final``, the bench on the routed
       netlist, the BIST run with its planted faults among them
     - func, bist
     - no delays
     - ``signoff``
     - none; the macro models are our own
   * - ``build/checks/scan/shift.log`` and
       ``build/checks-1100/scan/shift.log``, scan shift through all 16 chains of
       the routed netlist
     - shift
     - no delays
     - ``check-scan``
     - none

BIST uses the func Liberty. Its case analysis only turns the memory
wrappers to their BIST side, behind the port registers, so its arcs equal
func's at both corners. Shift has its own Liberty because ``scan_en`` is left
free in the shift views and the shift SDC, so that the top can time its
change between shift and capture at 200 MHz. A top that wants sign-off's
shift mode holds it at 1. All other shift arcs equal func's, and its minimum
period is longer (1,331.9 ps at SS) because cfg_clk is core_clk in shift.

Clock balance
~~~~~~~~~~~~~

The Liberty arcs include the block's clock tree. The port budgets count
from the clock at the block's register nearest the mean register arrival,
early for hold and late for setup. The top's tree must reach ``core_clk``
early by the mean below, so that the block's registers tick with the top's.
Each view's library comment gives the same early and late arrivals.

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk, early to late
     - core_clk mean
     - cfg_clk, early to late
     - cfg_clk mean
   * - SS, 1.0 GHz part
     - 299.8 to 358.2 ps
     - 329.0 ps
     - 307.3 to 358.6 ps
     - 332.9 ps
   * - FF, 1.0 GHz part
     - 163.6 to 190.8 ps
     - 177.2 ps
     - 163.9 to 191.7 ps
     - 177.8 ps
   * - SS, 1.1 GHz grade
     - 304.4 to 356.1 ps
     - 330.2 ps
     - 303.8 to 358.9 ps
     - 331.3 ps
   * - FF, 1.1 GHz grade
     - 161.8 to 190.6 ps
     - 176.2 ps
     - 163.0 to 191.1 ps
     - 177.0 ps

Using the views in a top
~~~~~~~~~~~~~~~~~~~~~~~~

- Time the top with propagated clocks. With ideal clocks OpenSTA moves the
  block's clock pin early by the view's clock tree path instead.
- The clock to output arcs carry no OCV derate, while the setup and hold
  arcs do. Derate the block's cell delays by the top's own derate (5% for
  the block's figures) and not its checks, as ``set_timing_derate`` without
  ``-cell_check`` does.
- The output tables count the pin's own capacitance (about 0.46 fF) in their
  load, which OpenSTA leaves out. Add it to the net's load, or outputs read
  about 5 ps early at SS.
- The view relates the control port to ``core_clk``. The block's control
  registers take only the edges of cfg_clk, so transfers between the top's
  cfg_clk registers and these ports get two core_clk cycles, with the hold
  check on the launching edge.
- ``core_rst_n``, ``cfg_rst_n`` and ``bist_run`` have setup arcs only, and
  ``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]`` have no arcs, since they
  are never read.
- ``scan_en`` at 200 MHz is timed only in a top with the shift views. The
  block's own sign-off holds it constant in every mode.

Views against a top
~~~~~~~~~~~~~~~~~~~

``make check-views`` puts the block's Liberty cell in a small top with a
DFFHQNx1 on every port bit, on cfg_clk for the control port, and gives the
top side of each path the rest of the port's budget, with the BUFx2 driver
and 5 fF load that the budgets assume. Its tree is balanced as above. It
times the top in each mode at SS and FF and passes when every port meets
setup and hold. The results are in the release record.

The check reads outputs lower than sign-off does, by the reference
register's early-to-late spread (56 ps at SS, 28 ps at FF), and control
inputs lower by the reconvergence credit that sign-off takes on tree that a
top register does not share. Input hold can read up to 18.5 ps higher than
in sign-off, because the check's driver sees the view's lumped pin
capacitance and not the port's wire.

Idle power budget
-----------------

From release 2.0 the macros are clocked only on their accesses. We planned
that in each of the two stalls the macros draw at most 10% of their
full-load Liberty power and the residual banks at most 1% of theirs during
single-stage tensors. Run gates-2 measured, at the typical corner:

.. list-table::
   :header-rows: 1

   * - Workload
     - Slice, release 1.1
     - Slice, release 2.0
     - 16 slices, release 2.0
     - Macros' Liberty power, release 2.0
   * - full load
     - 90.3 mW
     - 80.2 mW
     - 1.28 W
     - 30.3 mW
   * - output stalled
     - 62.1 mW
     - 24.3 mW
     - 0.39 W
     - 1.55 mW (5.1%)
   * - input starved
     - 33.6 mW
     - 22.6 mW
     - 0.36 W
     - 1.55 mW (5.1%)
   * - single-stage, 16 weights a cycle
     - 73.3 mW
     - 42.0 mW
     - 0.67 W
     - 7.9 mW

The accelerator should budget 25 mW for each stalled slice, or 0.4 W for 16.
Each slice figure includes the fixed 20 mW that the limits add for the
macros' arrays, which the stalls do not use, so the real idle figure is
likely lower. What remains of the macros' Liberty power in a stall is their
leakage. The residual banks draw 5.2% of their full-load figure in
single-stage mode, all of it leakage, and so miss the 1% planned.

The 1.1 GHz grade, run release-3.0, at the typical corner with the bench
at 909 ps:

.. list-table::
   :header-rows: 1

   * - Workload
     - Slice, 1.1 GHz grade
     - 16 slices
     - Macros' Liberty power
   * - full load
     - 90.2 mW
     - 1.44 W
     - 33.2 mW
   * - output stalled
     - 26.7 mW
     - 0.43 W
     - 1.55 mW (4.7%)
   * - input starved
     - 24.8 mW
     - 0.40 W
     - 1.55 mW (4.7%)
   * - single-stage, 16 weights a cycle
     - 47.0 mW
     - 0.75 W
     - 8.6 mW

An accelerator built with the grade should budget 27 mW for each stalled
slice, or 0.43 W for 16, of which the limits' fixed figure for the arrays
is 22 mW a slice. The grade's added SLVT leakage is about 36 uW a stalled
slice. Its residual banks draw 4.8% of their full-load figure in
single-stage mode, all of it leakage.

Release 3.1's parts with their spare cells, runs spare-3 and spare1100-3,
at the typical corner:

.. list-table::
   :header-rows: 1

   * - Workload
     - Slice, 1.0 GHz
     - 16 slices
     - Slice, 1.1 GHz grade
     - 16 slices
   * - full load
     - 81.2 mW
     - 1.30 W
     - 90.4 mW
     - 1.45 W
   * - output stalled
     - 24.8 mW
     - 0.40 W
     - 27.3 mW
     - 0.44 W
   * - input starved
     - 22.8 mW
     - 0.36 W
     - 25.0 mW
     - 0.40 W
   * - single-stage, 16 weights a cycle
     - 42.6 mW
     - 0.68 W
     - 47.4 mW
     - 0.76 W

The budgets are 25 mW a stalled slice (0.4 W for 16) for the 1.0 GHz part
and 28 mW (0.44 W) for the grade. The spare flops are clocked whenever
their unit runs: their clock pins take 0.26 mW (1.0 GHz) and 0.31 mW
(grade) of a stalled slice, and the spare gates and ties leak under 1 uW.

Releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~

The rest of this section is release 1.1's record.

The idle targets count standard-cell power only, and the block meets them
in both stalls. The macros, whose clock pins follow their units' root gates,
do not idle in the same way. With the input starved the FIFO macros draw
5.5 mW each, because the intake root stays open while ``s_axis_tready`` is
high. With the output stalled and codes waiting, the gather and sign-flip
roots stay open as long as the window holds beats, and every macro is
clocked as at full load. The accelerator should therefore budget, for each
slice at the typical corner, the output-stalled figure of the release record
(about 62 mW, against 90 mW at full load), not the input-starved one (about
34 mW). Both include the fixed 20 mW that the limits add for the macros, and
all macro power is an estimate from the kit's typical views.
