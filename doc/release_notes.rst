Release notes
=============

gurkha-vqd has kept release 1.0's floorplan, pins and outline in every
release. The RTL was frozen at commit 7761686, and every later change to it
is a patch in ``eco/`` that make applies to a copy. Each release was signed
off as a release from an empty build folder on a clean clone of its commit,
and each stays buildable with a sign-off target of its own. Run
release-3.1 rebuilt every final layout from an empty build, each equal to
the DEF that its release recorded:

.. list-table::
   :header-rows: 1

   * - Layout
     - Run that made it
     - Final DEF sha256
   * - Release 1.0
     - route-4, release-1.0
     - f8de5c08...
   * - Release 1.1 (ECO 1 on release 1.0)
     - eco-1, release-1.1
     - 894207e9...
   * - Release 2.0, which is release 3.0's 1.0 GHz part
     - gates-2, release-2.0
     - 3ed861f3...
   * - Release 3.0's 1.1 GHz grade
     - g1100-3, release-3.0
     - 02b1f05b...
   * - Release 3.1's 1.0 GHz part
     - spare-3, release-3.1
     - f1558b57...
   * - Release 3.1's 1.1 GHz grade
     - spare1100-3, release-3.1
     - 2ade43bb...

Each earlier release's sign-off target then ran once in the working
repository on the flow of commit d4fed43 (the later commits of that time
changed documents only) and gave SIGNOFF PASS with its recorded figures. The run
records in ``runs/`` hold the full figures, and the run table in
Runs lists every run with its commit. Every timing and power figure that
involves the SRAM macros is an estimate, because their views are typical
only.

Release 3.2
-----------

Release 3.2 holds each reset domain in reset for its minimum length after a
shorter low level, and reads revision ``0x5644_0002`` in the ``ID``
register. It is a metal-only change of both parts of release 3.1, made of
release 3.1's spare cells: every base mask, the clock tree and the abstract
stay as they were, and only M1 to M7 and V1 to V6 change. The RTL and bench
changes are the patches ``eco/reset_hold_rtl.patch`` and
``eco/reset_hold_bench.patch`` on release 3.1's copies. The specification's
section Reset hold (release 3.2) gives the rule and the change, and the run
record *Release 3.2: reset hold in spare cells* holds the runs and sets both
parts' figures beside release 3.1's.

.. list-table::
   :widths: 25 75

   * - Layouts
     - flow variants ``eco2`` and ``eco2_1100``, the stage
       ``flow/reset_hold_eco.tcl`` on release 3.1's final databases
   * - Sign-off runs
     - eco2-1 and eco2_1100-1, with ``--record`` (recorded in 71f1712),
       and eco2-2 and eco2_1100-2 with ``--release``
   * - Release run
     - release-3.2, commit dcc357f (tag v3.2), 3 hours 20 minutes
   * - Configurations
     - ``signoff/gurkha_vqd-eco2.toml``, ``signoff/gurkha_vqd-1100-eco2.toml``
   * - Make targets
     - ``make eco2`` and ``make eco2-grade`` build the layouts, ``make
       signoff`` signs off both parts with every own check and compares
       views and masks with release 3.1, ``make signoff-eco2`` and ``make
       signoff-1100-eco2`` one part each, ``PART=1000-eco2`` or
       ``PART=1100-eco2`` selects the part for the own checks, and ``make
       eco2-before`` and ``make eco2-mutants`` run the failing tests

What changed from release 3.1:

- A reset seen low at 1 to 7 edges of its domain's clock acts as one of 8
  cycles; 8 or more act cycle for cycle as in release 3.1. The first reset
  after power-up and after a scan test must still be of the minimum length.
- ``ID`` reads ``0x5644_0002`` (release 3.1: ``0x5644_0001``).
- ``make prove`` reads release 3.2's RTL and leaves every core reset
  after the first free down to one sampled edge; release 3.1's reset logic
  is one of its bad inputs.
- The 1.0 GHz part uses 24 spare cells in clusters ``spare_c57``,
  ``spare_c56`` and ``spare_c02`` and reroutes 39 nets; the grade uses 25
  in ``spare_c60``, ``spare_c59`` and ``spare_c46`` and reroutes 43.

Release 3.1
-----------

Release 3.1 lays out both parts of release 3.0 again with clusters of spare
gates and scan flops in the base layers, so that a later fix can be made in
metal alone. Function, RTL, floorplans and abstract are release 3.0's. The
flow variants are ``spare`` and ``spare1100``, and the specification's
section Spare cells gives the plan. The run record *Release 3.1: spare
cells* holds the runs and sets both parts' figures beside release 3.0's.

.. list-table::
   :widths: 25 75

   * - Commit
     - d4fed43 (tag v3.1), on the flow of commit 82372b4
   * - Sign-off runs
     - spare-3 and spare1100-3, with ``--record`` on the layouts of 82372b4,
       recorded in d4fed43
   * - Release run
     - release-3.1
   * - Configurations
     - ``signoff/gurkha_vqd-spare.toml``, ``signoff/gurkha_vqd-1100-spare.toml``
   * - Make targets
     - ``make spare`` and ``make spare-grade`` build the layouts, ``make
       signoff-3.1`` (``make signoff`` until release 3.2) signs off both
       parts with every own check, ``make signoff-spare`` and ``make
       signoff-1100-spare`` one part each, ``make views-3.1`` writes release
       3.0's and 3.1's views, and
       ``PART=1000-spare`` or ``PART=1100-spare`` selects the part for the
       own checks and ``make check-spares``

What changed from release 3.0:

- The 1.0 GHz part holds 58 spare clusters (1,450 cells, 201.3 um2, 2.06%
  of the standard-cell area) and the grade 61 (1,525 cells, 211.7 um2,
  2.13%). Every logic cell has a cluster within 27 um and every control
  register one within 13.3 um.
- Each unit's root clock gate and each macro clock gate is sized again at
  global route on that stage's parasitics. The 1.0 GHz part's port-register
  skew fell from 29.2 to 19.9 ps and its macro clock pins moved from -11.9
  to +4.8 ps of their units' means to -4.1 to +6.1 ps. The grade's macro
  clock pins moved from -18.4 to +19.6 ps to -5.8 to +5.0 ps.
- The grade's repairs use no SLVT cell from the clock tree on, and its SLVT
  share fell from 12.42% to 8.55%.
- The registers are clocked about 30 ps later in both parts, which the
  timing views carry.
- The scan chains are longer by the spare flops (764 and 765 flops at
  most).
- Each part has its own sign-off configuration, which includes that part's
  locked limits unchanged and freezes ports, pins, pin order and outline
  against the part's release 3.0 final layout as make rebuilds it.
- CI runs its steps in five lanes side by side, and its product lane places
  release 3.1's 1.0 GHz part with its spares. Release 2.0's placement left
  CI, since it is no longer the product, and ``make`` still builds it.

Run release-3.1 was ``make signoff SIGNOFF_OPTIONS=--release THREADS=8``, one
command, from an empty build folder on a clean clone of d4fed43. It rebuilt
releases 1.0, 1.1 and 2.0, release 3.0's grade and both parts of release
3.1, every final DEF equal to its record. Both parts gave SIGNOFF PASS as a
release with 30 checks passed, the record among them, and none pending, and
every own check passed with the figures of spare-3 and spare1100-3. The run
took 3 h 34 min.

.. list-table:: Main figures of release 3.1
   :header-rows: 1

   * - Figure
     - 1.0 GHz part, spare-3
     - Grade, spare1100-3
   * - Setup at SS, func and bist
     - +17.1 ps
     - +9.5 ps
   * - Hold at FF
     - +14.5 ps
     - +13.4 ps
   * - Port-register skew (sign-off)
     - 19.9 ps
     - 16.6 ps
   * - SLVT share of logic cells
     - 8.25%
     - 8.55%
   * - Static IR drop at full load
     - 1.39%
     - 1.53%
   * - Power in the full-load window, typical corner
     - 81.2 mW
     - 90.4 mW
   * - Idle and partial-load standard-cell power against full load
     - 10.5%, 47.7%
     - 10.6%, 48.0%

Full-load power rose from release 3.0's 80.2 to 81.2 mW in the 1.0 GHz part
and from 90.2 to 90.4 mW in the grade. The spares draw 0.26 mW in the
1.0 GHz part's full-load window, nearly all of it the spare flops' clock
pins, and 0.26 mW with the output stalled, where it is 8.1% of the
standard-cell power. That raised the idle ratio from release 3.0's 9.2% to
10.5%. The grade's setup slack at SS fell from +19.2 to +9.5 ps. Its worst
path is now the input ``cfg_rst_n`` into its synchronizer, and the west
stream's ``s_axis_tvalid``, release 3.0's worst path, has +25.4 ps.

CI times, each on a clean clone with an empty build folder:

.. list-table::
   :header-rows: 1

   * - Commit
     - Steps, time
     - Longest parts
   * - 80f176e, no other work on the machine
     - 13 in 8.8 minutes (526 s), against 29.3 minutes for release 3.0's 12
       steps one after another
     - sign-off runs 458 to 489 s, the grade's early sign-off 325 s, the
       product's lane 522 s (placement 156 s, equivalence 21 s, early
       sign-off 341 s)
   * - a68f498, product's lane on release 3.1's placement
     - 13 in 8.3 minutes (499 s)
     - placement 170 s, equivalence 24 s, early sign-off 297 s
   * - 0ee5a51, release 3.1's flow, empty home folder, about three cores
       held by other runs
     - 13 in 11.2 minutes (670 s)
     - placement 219 s, equivalence 28 s, early sign-off 413 s

CI at release 3.1 runs sign-off's lock, design, bench, mutant and coverage
checks for release 1.0 and, on the patched copies, for ECO 1 and release
2.0, the failing tests of ECO 1 and release 2.0 on the RTL before each, the
proof and its bad input, and, on release 2.0's netlist, the flow through the
placement of release 3.1's 1.0 GHz part with its spare cells and constraint
checks, equivalence of the placed netlist with the patched RTL, the early
sign-off and the floorplan and scan rules. It also runs the grade's
synthesis with the early sign-off on its synthesized netlist. It leaves out
the layouts past placement, every whole sign-off, the own checks, the views
and the grade's bench at its own period. A first step makes the patched
copies and cell models, and the lanes then run with three threads for each
of the three sign-off runs (ECO 1's lane then runs the failing tests before
ECO 1 and release 2.0), three for the grade's early sign-off and the proof,
and six for the product's placement and the checks on it, whose early
sign-off is the longest step. Each step's log is printed whole as it ends,
with its wall time, and the log ends with the times, the total and the
tally. No step was dropped or merged when the lanes came in.

Open at release 3.1:

- The goal for the residual banks in single-stage mode, at most 1% of their
  full-load Liberty power, is missed in both parts, with 0.516 of 9.837 mW
  (5.2%) and 0.516 of 10.774 mW (4.8%). The banks see no clock edge and no
  input change in the window, and the whole figure is the constant leakage
  that the kit's view gives each bank (129 uW), which only a switched
  supply could take. Neither the block nor the macros have one. The macros'
  idle goal (10%) is met at 5.1% and 4.7%.
- The capture cycles of a scan test, and the clock edges between
  ``scan_en`` falling and the core reset taking hold, can still write any
  macro, so software must load the memories again after a scan test. On the
  final netlist ``test=scan_keep`` therefore loads them again and checks
  recovery. That shift itself keeps them rests on the RTL run, the
  synthesized netlist's runs and the shift-window count.
- Every equivalence check holds ``scan_en`` at 0, so ECO 1's gate and the
  test enables of the macro gates are shown by simulation and by the scan
  shift check, not by proof. No sign-off mode times the paths from
  ``scan_en``, which each mode holds constant. In the 1.0 GHz part the
  flow's own mode leaves it free and repairs them, and its final report
  shows -15.75 ps from ``scan_en`` to the SE pin of the gather unit's root
  gate, which the root gate trim made larger (-7.8 ps in release 3.1's
  first layout). In the grade that mode holds it at 0, since at 909 ps no
  tree can meet the SE pins of the gates near the root, and only its hold
  is repaired after the tree. The shift views carry its arcs to the top,
  and ``make check-views`` times them at 200 MHz.
- The grade's setup slack at SS is +9.5 ps, against +19.2 ps in release
  3.0, on the one-wire path from ``cfg_rst_n`` to the first stage of its
  synchronizer, whose slack is its port budget against that register's
  clock. Its paths between registers keep +22.8 ps or more (the Hadamard's
  cross stage), and the macro gates' enables +23.5 ps.
- The registers are clocked about 30 ps later than in release 3.0
  (sign-off's clock latency 379.7 against 349.3 ps at 1.0 GHz, 368.8
  against 338.5 ps in the grade). The root gates' outputs switch later.
  That the larger root gates load the tree built for ICGx1 clock pins was
  taken as the likely cause, which was not separated at the release. The
  timing views carry it, and the views check passes in a top with them. A
  later run (run record *Clock latency of release 3.1*) found that the root
  gate trim moves the block's mean by 1.2 ps at most, and that the later
  clock was already in the tree as built, with a BUFx5 at the trunk's root
  and a deeper gather tree. How much of the deeper tree is due to the spare
  flops and how much to the new placement was not separated.
- The grade's repairs may use no SLVT cell from the tree on, and its hold
  repair added none. Its final netlist still holds 25 SLVT buffers (23 setup
  rebuffers and 2 input port buffers), which the placement stage's repair
  or the Vt script's later rounds gave SLVT, because the placement stage
  does not apply the dont-use list.
- ``make prove`` reads release 1.0's memory wrappers. ECO 1's gate and the
  macro gates lie after the test select that the proof reads.
- The March test writes and reads solid words, so in production test a read
  edge that a macro gate drops is seen only at the first read of an element,
  and a gate held open is not seen at all (review finding G2). In
  simulation, the bench's data checks and edge counts see both. The bench
  counts macro clock edges in zero-delay simulation, in the first March test
  of ``test=bist`` only, and counts the shift edges of ``test=scan_keep``
  without bounding them.
- One control mutant survives, ``~loading`` stuck at 1 in the
  pipeline-empty term of ``vqd_ctrl``, which would let the memory test leave
  its drain while a load is pending. The bench's load-wait sweep passes on
  the design and on the mutant, and the proof fails on the mutant in a model
  whose loads may wait while no beat is owed, so the mutant is not shown
  harmless (run record *Release 1.0*, section The surviving mutant).
- A core reset of one cycle during the March test, shorter than the
  specified 8 cycles, can leave the sign memory wrapper's test select set,
  so a sign load right after could lose its word. It was found by a probe
  of the proof and not run on the full design.
- Copies of the block can't abut side by side, because three east-edge
  output pins lie at the heights of three west-edge input pins. Each slice's engine
  stands against its east edge, so the accelerator does not place them so.
- The bench holds twelve runs, the most that sign-off takes.
- Not run: an antenna check (the kit has none), device-level LVS (the kit
  has no LVS deck, and sign-off traces metal and vias to the cells' pins),
  setup at FF and TT and the shift mode in the worst-path report, a
  ``[[rebuilt]]`` comparison of committed views (none are committed), the
  shift power of the spare flops, and an ECO stage on the routed databases,
  since both layouts met every sign-off check as routed.

Release 3.0
-----------

Release 3.0 has two parts with one abstract, so that chip integration picks
one GDS for each part:

- The 1.0 GHz part is release 2.0's layout, unchanged, with its lower
  leakage. It clocks each of the twelve macros only in cycles that read or
  write it, through a clock gate of its own in the memory wrapper.
- The 1.1 GHz speed grade is the same function and RTL laid out again for a
  909 ps core clock (flow variant ``g1100``) on release 2.0's floorplan,
  grid and macro placement. A Vt script moves logic cells on paths short of
  a margin to SLVT at placement, after the tree and at global route, and
  the flow's own repairs swap no threshold. The trial at placement left no
  class more than 10 ps short with that script, so the grade needed no RTL
  change. Latency (17 cycles) and weights per cycle are those of the
  1.0 GHz part.

The specification's section Speed grade of 1.1 GHz gives the plan, and the
run record *Release 3.0: the 1.1 GHz speed grade* holds the runs. The
constraints are the same files for both parts, with the core clock's period
as a variable.

.. list-table::
   :widths: 25 75

   * - Commit
     - 3da0104 (tag v3.0)
   * - Sign-off runs
     - g1100-3 (the grade, with ``--record`` on commit 882d027), gates-2
       (the 1.0 GHz part) and rc3-1 (both parts again, on commit 2ecf732)
   * - Release run
     - release-3.0
   * - Configurations
     - ``signoff/gurkha_vqd-gates.toml`` for the 1.0 GHz part, frozen
       against release 1.1, and ``signoff/gurkha_vqd-1100.toml`` for the
       grade, which includes the grade's limits unchanged and freezes ports,
       pins, pin order and outline against release 2.0's final layout
   * - Make targets
     - ``make grade`` builds the grade to GDS, ``make grade-equivalence``,
       ``make grade-early`` and ``make grade-check-floorplan`` check its
       placement and synthesized netlist, ``make signoff-2.0`` and ``make
       signoff-1100`` sign off one part each with every own check, and
       ``PART=1000`` (the default) or ``PART=1100`` selects the part for the
       own checks.
       ``make views`` writes their views in ``build/views`` and
       ``build/views-1100``

Run release-3.0 signed off commit 3da0104 from an empty build folder on a
clean clone. ``make signoff SIGNOFF_OPTIONS=--release`` built the layouts of
releases 1.0, 1.1 and 2.0 and signed off the 1.0 GHz part with every own
check. ``make signoff-1100 SIGNOFF_OPTIONS=--release`` was started beside it
on the same build once release 2.0's layout stood, and built the grade and
signed it off with every own check. The first make was stopped when it
reached the grade, which the second had already signed off. Both parts gave
SIGNOFF PASS as a release with 30 checks passed, the record among them, and
none pending. Every own check passed, the grade's worst-path report and
proof after its parasitics were written again (the record's section Release
run says why). The four final DEFs equal those of the runs before. On the
flow of release 3.1 (commit d4fed43), ``make signoff-1100`` gave SIGNOFF
PASS with 31 checks passed, the record among them, and every own check
passed. The 1.0 GHz part is signed off by release 2.0's target, ``make
signoff-2.0``.

.. list-table:: Main figures of release 3.0
   :header-rows: 1

   * - Figure
     - 1.0 GHz part, gates-2
     - Grade, g1100-3
   * - Setup at SS, func and bist
     - +14.1 ps
     - +19.2 ps at 909 ps
   * - Hold at FF
     - +14.4 ps
     - +13.2 ps
   * - Port-register skew (sign-off)
     - 29.2 ps
     - 23.4 ps
   * - SLVT share of logic cells
     - 7.4%
     - 12.4%
   * - Power in the full-load window, typical corner
     - 80.2 mW
     - 90.2 mW
   * - A stalled slice, typical corner
     - 24.3 mW
     - 26.7 mW

The power figures include the limits' fixed figures for the macros, 20 mW
at 1.0 GHz and 22 mW at 1.1 GHz.

Open at release 3.0, besides every item of release 2.0 below:

- In the grade, macro clock pins lay from 18.4 ps before to 19.6 ps after
  their unit's mean at SS, within the 20 ps bound by 0.4 ps at worst. The
  tree hook picks each macro gate's size and tap by placement estimates,
  which were up to 33 ps off for a tap far from its gate (run g1100-2).
  Release 3.1 trims the gates again at global route.
- The grade's SLVT cells come from synthesis's own mapping for 909 ps, the
  Vt script's moves and the buffers the flow's repairs add. 724 of them
  were SLVT hold buffers.
- The grade's core_clk port registers spread over 44.2 ps in the own
  clock-tree report at SS, and sign-off's port skew figure is 23.4 ps
  against its bound of 45.5 ps (5% of 909 ps). The 1.0 GHz part's figures
  are release 2.0's.
- The grade's layout mode holds ``scan_en`` at 0, since at 909 ps no tree
  can meet the SE pins of the gates near the root, and only its hold is
  repaired after the tree.
- CI missed its 20-minute aim. A dry run on a clean clone of commit
  a380448 passed its 12 steps in 29.3 minutes.

Release 2.0
-----------

Release 1.1 clocked each macro whenever its unit's root gate was open, so
the macros drew 97% and 31% of their full-load Liberty power in the two
stalls. Release 2.0 puts a clock gate of its own in front of each of the
14 macro clock pins, enabled by that macro's access after the BIST select,
with ``scan_en`` as test enable. It is a new layout of the patched netlist
on release 1.1's floorplan, not an ECO, with clock-tree hooks of its own
(flow variant ``gates``). The run record *Release 2.0: macro clocks gated
with their accesses* holds the runs, the run record *Worst paths by timing
class* its worst paths, and the design review's section Release 2.0 its
findings.

.. list-table::
   :widths: 25 75

   * - Commit
     - 582f922, no tag named
   * - Sign-off runs
     - gates-1 on commit 7dc5829, gates-2 with ``--record`` on commit
       af50f5f
   * - Release run
     - release-2.0
   * - Configuration
     - ``signoff/gurkha_vqd-gates.toml``, frozen against release 1.1
   * - Make targets
     - ``make gates`` builds the layout to GDS, ``make gates-equivalence``,
       ``make gates-early`` and ``make gates-check-floorplan`` check its
       placement, ``make gates-before`` runs the bench's idle run on
       release 1.1's RTL, which must fail, and ``make signoff-2.0`` signs it
       off with every own check

Run release-2.0 was ``make signoff SIGNOFF_OPTIONS=--release`` from an empty
build folder on a clean clone of 582f922. It built the three layouts,
signed off release 2.0 as a release with 30 checks passed and ran every own
check, in 59 minutes. On the flow of release 3.1 (commit d4fed43), ``make
signoff-2.0`` gave SIGNOFF PASS with 31 checks passed, the record among
them, and every own check passed.

.. list-table:: Main figures of release 2.0
   :header-rows: 1

   * - Figure
     - Release 2.0, gates-2
     - Release 1.1, eco-1
   * - Setup at SS, func and bist
     - +14.1 ps
     - +17.7 ps
   * - Hold at FF
     - +14.4 ps
     - +12.4 ps
   * - Static IR drop, worse rail
     - 1.39%
     - 1.56%
   * - Macro clock pins from their units' mean at SS
     - -11.9 to +4.8 ps
     - +25.4 to +70.7 ps
   * - Macros' Liberty power in both stalls against full load
     - 5.1%
     - 97% and 31%
   * - A stalled slice, typical corner
     - 24.3 mW
     - 62.1 mW
   * - Idle and partial-load standard-cell power against full load
     - 9.2%, 46.9%
     - 9.8%, 47.5%
   * - SLVT share of logic cells
     - 7.40%
     - 6.97%

In the release 1.1 column, the macro clock pins come from the clock-tree
report on release 1.1's layout with the flow's own parasitics, and the
macro power and the stalled slice from run rc-1 on release 1.0, as the
release 2.0 record gives them.

Open at release 2.0:

- The goal for the residual banks in single-stage mode, at most 1% of their
  full-load Liberty power, is missed. They draw 0.516 of 9.834 mW, 5.2%
  (gates-2). The whole figure is the constant leakage of the kit's views
  (129 uW a bank), which only a switched supply could take. Both idle goals
  (10%) are met at 5.1%.
- The core_clk port registers spread over 40.9 ps in the own clock-tree
  report (32.9 ps in release 1.1), and sign-off's port skew figure is
  29.2 ps. The setup slack at SS is 14.1 ps (17.7 ps in release 1.1).
- The March test writes and reads solid words, so in production test a read
  edge that a macro gate drops is seen only at the first read of an
  element, and a gate held open is not seen at all (review finding G2).
- The bench counts macro clock edges in zero-delay simulation, in the first
  March test of ``test=bist`` only, and counts the shift edges of
  ``test=scan_keep`` without bounding them.
- Equivalence holds ``scan_en`` at 0, so the macro gates' test enables,
  like ECO 1's gate, are shown by simulation and the scan shift check, not
  by proof. They lie after the test select that ``make prove`` reads.
- ECO 1's slack report of the macro enable pins was not run on release
  2.0's layout, which has no ECO.
- The items of release 1.1 stayed open, except the DRC windows of ECO 1's
  stage, which release 2.0's layout does not have.

Release 1.1
-----------

Release 1.0 let every macro enable follow the shifted flops, so a scan test
read and wrote all twelve macros at random. Release 1.1 is release 1.0 with
ECO 1, which holds every macro enable low while ``scan_en`` is high. The RTL
patch gates the enables in the three memory wrappers, and a scripted stage
adds the gates to release 1.0's routed layout without moving a cell. The
bench gained ``test=scan_keep``, and to stay within the twelve runs that
sign-off takes, the test of both resets together now runs inside
``test=reset_cfg``. The run record *ECO 1: macro enables held low in scan
shift* holds the runs.

.. list-table::
   :widths: 25 75

   * - Commit
     - 3a8a9aa, no tag named
   * - Sign-off run
     - eco-1, with ``--record`` on commit 3c9a284
   * - Release run
     - release-1.1
   * - Configuration
     - ``signoff/gurkha_vqd-eco1.toml``, frozen against release 1.0
   * - Make targets
     - ``make eco`` runs the layout stage, ``make eco-slack`` reports the
       slack of the 14 macro enable pins before and after it in each mode
       and corner, ``make eco-equivalence`` proves it equal to the patched
       RTL, ``make eco-before`` runs its bench run on release 1.0's RTL,
       which must fail, and ``make signoff-1.1`` signs it off

Run release-1.1 was ``make signoff SIGNOFF_OPTIONS=--release`` from an empty
build folder on a clean clone of 3a8a9aa. It rebuilt release 1.0's layout,
applied the ECO with eco-1's final DEF, signed off the ECO as a release with
30 checks passed and passed every own check, in 54 minutes. On the flow of
release 3.1 (commit d4fed43), ``make signoff-1.1`` gave SIGNOFF PASS with 31
checks passed, the record among them.

.. list-table:: Main figures of release 1.1, run eco-1
   :header-rows: 1

   * - Figure
     - Release 1.1
   * - Cells added, cells moved, nets rerouted
     - 26, 0, 52
   * - Setup at SS and hold at FF
     - +17.7 ps and +12.4 ps, as release 1.0
   * - Tightest macro enable pin, setup at SS
     - +16.0 ps (+46.8 ps before the ECO)
   * - Standard-cell area
     - 9,468.2 um2
   * - Full-load power, typical corner
     - 90.28 mW

Open at release 1.1, besides the items of release 1.0 that it did not fix:

- Every equivalence check holds ``scan_en`` at 0, so ECO 1's gate is shown
  by simulation and the scan shift check, not by proof.
- The capture cycles of a scan test can still write any macro, so software
  must load the memories again after a scan test. ``test=scan_keep``
  checks that recovery on the final netlist.
- No sign-off mode times the new paths from ``scan_en``. The flow's own
  mode gives them +8.9 ps of hold at FF, and the shift views carry them to
  the top.
- ``make prove`` reads release 1.0's memory wrappers. ECO 1's gate lies
  after the test select that the proof reads.
- The kit's DRC deck ran on 54 of the 270 windows of ECO 1's layout, which
  sign-off draws. The router found 0 markers on the 52 rerouted nets.
- The mutant draw put no mutant on the new gate.

Release 1.0
-----------

Release 1.0 is the first hand-off to chip integration, with a view of
every mode and corner, the three power reports and the closure record. Its
layout is that of run route-4 (flow settings of commit e8b2456, RTL of
7761686). The run records *Release 1.0*, *Frozen outline* and *Own checks*
hold its figures.

.. list-table::
   :widths: 25 75

   * - Commit
     - 8f5dfc3, no tag named
   * - Sign-off run
     - rc-1, with ``--record`` on commit 0cca1c4
   * - Release run
     - release-1.0
   * - Configuration
     - ``signoff/gurkha_vqd.toml``
   * - Make targets
     - ``make final`` builds the layout to GDS, and ``make signoff-1.0``
       signs it off

Run release-1.0 was ``make signoff SIGNOFF_OPTIONS=--release`` from an empty
build folder on a clean clone of 8f5dfc3. It gave the same final DEF as
route-4, SIGNOFF PASS as a release with 30 checks passed, and every own
check passed, in 42 minutes 26 seconds. On the flow of release 3.1 (commit
d4fed43), ``make signoff-1.0`` gave SIGNOFF PASS with 30 checks passed, the
record among them.

.. list-table:: Main figures of release 1.0, run rc-1
   :header-rows: 1

   * - Figure
     - Release 1.0
   * - Setup at SS, hold at SS and FF
     - +17.7 ps, +34.8 ps and +12.4 ps
   * - Standard-cell area, logic cells
     - 9,466.5 um2, 62,651
   * - Full-load power, typical corner, and static drop
     - 90.3 mW, 1.56%
   * - Throughput and latency
     - 32, 26.14 and 16 weights a cycle, 17 cycles
   * - Idle and partial-load standard-cell power against full load
     - 9.8%, 47.5%

Open at release 1.0:

- The memories were written during scan shift, since no macro enable was
  held by ``scan_en``. Release 1.1 fixed it.
- The macro clock pins arrived 20 to 83 ps after their partner flops at SS
  (run record *Clock tree of route-4*). Release 2.0's macro gates brought
  them within 12 ps of their units' means.
- One control mutant survives: ``~loading`` stuck at 1 in the
  pipeline-empty term of ``vqd_ctrl``. Neither the bench's load-wait sweep
  nor the proof shows it harmless (record *Release 1.0*, section The
  surviving mutant).
- A core reset of one cycle during the March test, shorter than the
  specified 8 cycles, can leave the sign memory wrapper's test select set,
  so a sign load right after could lose its word. It was found by a probe
  of the proof and not run on the full design.
- The bench holds twelve runs, the most that sign-off takes. The
  output-stalled idle run took the place of the second random start of
  ``reset_core``.
- The R9 power estimate was made on the first routed layout, not on the
  first placed netlist as the plan asked.
- The gather RTL was written while its model was still being checked, not
  strictly after it.
- Not run: setup at FF and TT and the shift mode in the worst-path report,
  the shift and bist constraints in the clock-tree report, antenna rules
  (the kit has none) and device-level LVS (the kit has no LVS deck).
