Release 3.2: reset hold in spare cells
======================================

Releases 1.0 to 3.1 rely on the integrator to hold ``core_rst_n`` for 8
core_clk cycles and ``cfg_rst_n`` for 8 cfg_clk cycles. Release 3.2 holds
each domain in reset for that minimum length after any shorter low level
that its synchronizer passes, and reads revision ``0x5644_0002`` in the
``ID`` register. It is a metal-only change of both parts of release 3.1:
the RTL and bench changes are patches in ``eco/`` (``reset_hold_rtl`` and
``reset_hold_bench``), and the layout change is a scripted stage on each
part's release 3.1 routed database that uses its spare cells and adds no
cell. The specification's section Reset hold (release 3.2) gives the rule,
the hold logic and the change in each part; this record covers the failing
tests, the layout stage, the new paths, equivalence, masks, sign-off and
the own checks.

The final layouts are those of commit cef978e's flow: flow variants ``eco2``
(final DEF sha256 5582d2ac...) and ``eco2_1100`` (1864b0f6...), on release
3.1's spare-3 and spare1100-3 (f1558b57... and 2ade43bb...). The stage's
later clean-ups (commits 5162e58 and 9133881, a table of the cluster's gates
and one shared library file) rebuilt the same two DEFs.

Bench, failing tests and mutants
--------------------------------

Release 3.2's bench is release 3.1's with the patch ``reset_hold_bench``.
Its reset windows follow the hold: a reset seen low at one edge is counted
on through 8 edges of its clock, a low level inside the hold does not
restart it, and the reset ends at the first edge that sees the port high
once 8 edges have passed. For 8 edges and more the windows are those of
release 3.1. The locked cases are unchanged except for the ID value, which
is now 0x5644_0002 in the reads of runs control, reset_core and reset_cfg.
The bench stays at twelve runs, so the new cases join the reset run of
their domain:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
   * - core reset of 1 to 12 cycles at a random beat of a stream, both
       cfg_clk phases, DESC_ARM and the stream offered in the first cycle
       after the reset ends
     - ``test=reset_core``
   * - STATUS reads from 5 cycles before to 6 after the end of 20 core reset
       patterns (single pulses of 1 to 12 cycles, second pulses inside the
       hold, at its end and after it), both phases, each against a reset of
       8 cycles
     - ``test=reset_core``
   * - one-action case of the gather rules: a core reset of one cycle in
       each cycle of DESC_ARM, both phases, set 0 free afterwards
     - ``test=reset_core``
   * - core reset of one cycle in the March test, sign load in the first
       cycle after it, bist_after decoded
     - ``test=reset_core``
   * - cfg reset of 1 to 12 cfg_clk cycles in each phase at a random beat of
       a stream, ID read raised inside the reset and timed against a reset
       of 8, a write and a read after it
     - ``test=reset_cfg``
   * - both resets short, together and overlapping (9 pairs), the first
       access and a stream after both end
     - ``test=reset_cfg``

``make eco2-before`` runs the patched bench on release 3.1's RTL. It
passes only if each run below fails with its line, and if the same three
runs pass on the patched RTL:

.. list-table::
   :header-rows: 1

   * - Run on release 3.1
     - First lines of the failure
   * - ``test=control``
     - ``ID: read 0x0000 gave 0x56440001, expected 0x56440002``
   * - ``test=reset_core``
     - ``core reset 1, gap 0, 0 from cfg phase 0, read raised -5 cycles
       from its end: taken at edge -1 from the end and not refused``;
       ``bist_after beat 0: weight 2 0x40be expected 0xc0be; ... 16 weights
       differ``
   * - ``test=reset_cfg``
     - ``s_axil_arready not low at cfg_clk edge 6 of cfg reset``; ``cfg reset
       of 1 cfg_clk cycles from phase 0: ID read taken at cfg_clk edge 6 of
       the reset, where a reset of 8 cycles takes it at 13``

On release 3.1, 85 reads around a short core reset are served where they
must be refused, each also against its 8-cycle response: every single pulse
of 1 to 7 cycles and the pairs 1+1+1, 1+3+3, 1+8+1, 8+1+2 and 9+1+1 (first,
gap, second). bist_after fails on beats 0, 1, 8, 9, 16, 17, 24 and 25, so
the sign words of blocks 0, 4, 8 and 12 were not those loaded. In the cfg
runs the ID read is taken at cfg_clk edge L+5 instead of 13 for every length
L from 1 to 7 in both phases, and the readies rise inside the held window
(edges 6 to 8) for lengths 1 to 3. The streams cut by short core resets
and the pairs of short resets pass on release 3.1, because a core reset of
any length empties the datapath and frees both sets.

The one-action case passes on release 3.1 as well. Its control side
samples the early and the registered core reset together, which span two
core cycles even after a one-cycle pulse, so a cfg_clk edge always sees it.
To see the case fail, ``eco2-before`` also runs it on a copy of release
3.1's RTL whose control side sees only the registered reset:

::

    BENCH FAIL reset_core at cycle 41987: set 0 free after a core reset of 1 cycle 0 cycles into its DESC_ARM (response 0): STATUS 0x001, expected 0x000 under mask 0x003

Each new check also failed on its wrong expectation (``+inject=pulse_read``,
``one_action``, ``bist_reset`` and ``cfg_pulse``) on the patched RTL.

``make eco2-mutants`` builds six copies of the patched reset logic and runs
both reset runs on each. Every mutant made a run fail:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
     - First line
   * - ``core_hold[1]`` stuck at 0 (hold of 2 cycles)
     - ``test=reset_core``
     - ``core reset 1, gap 0, 0 from cfg phase 0, read raised -5 cycles from
       its end: taken at edge -1 from the end and not refused``
   * - ``cfg_hold[2]`` stuck at 0 (hold of 4 cfg_clk cycles)
     - ``test=reset_cfg``
     - ``s_axil_arready not low at cfg_clk edge 1 after cfg_rst_n rose``
   * - core hold term removed
     - ``test=reset_core``
     - as for ``core_hold[1]``
   * - cfg hold term removed
     - ``test=reset_cfg``
     - ``s_axil_arready not low at cfg_clk edge 6 of cfg reset``
   * - core hold restarted by a low level at its end
     - both
     - ``out_data or out_last changed while out_valid was low`` (start-up
       reset lengthened); in reset_core also ``DESC_ARM in the first cycle
       after a core reset of 9 cycles: write 0x010c response 2, expected 0``
   * - cfg hold restarted by a low level at its end
     - ``test=reset_cfg``
     - ``cfg reset of 9 cfg_clk cycles from phase 0: ID read taken at cfg_clk
       edge 21 of the reset, where a reset of 9 cycles takes it at 14``

``signoff run signoff/gurkha_vqd-eco2.toml --only
design,bench,mutants,coverage``, the command of ``make signoff-eco2-ci``
run by hand with 3 threads, gave SIGNOFF PARTIAL with all four groups
passing: 12 runs passed, 30 of 30 mutants caught and 19 of 20 in control
(the survivor is release 3.1's ``~loading`` in ``pipe_empty``, which is
not shown harmless: ``make prove-mutant`` fails on it), 99.89% of lines and 99.47% of branches. One
drawn mutant was in the new logic (a constant bit of ``core_hold + 3'd1``)
and was caught by ``test=partial``.

.. list-table:: Times
   :header-rows: 1

   * - Step
     - Release 3.1
     - Release 3.2
   * - bench, 12 runs together (sign-off's Verilator, wall)
     - 21.4 s
     - 21.7 s
   * - ``test=reset_core`` cycles / wall
     - 23,694 / 0.78 s
     - 49,240 / 1.11 s
   * - ``test=reset_cfg`` cycles / wall
     - 29,387 / 0.98 s
     - 35,156 / 1.09 s
   * - ``signoff-eco2-ci`` command (3 threads)
     - \-
     - 541 s
   * - ``make eco2-before``
     - \-
     - 37 s
   * - ``make eco2-mutants``
     - \-
     - 43 s

The three steps run in CI as a sixth lane of three threads (see CI).

Not checked:

- A short pulse in the first cycles after power-up. The hold counts have
  no reset, so one that powers up mid-count can end a pulse that arrives
  within its first 7 cycles early. The bench always starts with resets of
  20 and 22 cycles, and gate-level runs from random starts do the same, so
  the bench does not exercise this case. (``make check-reset-hold`` starts
  the reset logic alone from every count.)
- The stream port is not timed exactly at the end of a short core reset:
  after any core reset both sets are free and ``s_axis_tready`` stays low
  until a set is armed. The end of a core reset is timed at the control
  port instead, by the STATUS reads against a reset of 8 cycles.
- The one-action case cannot fail on release 3.1 or 3.2 as built; it is
  seen to fail only on the changed copy above.

Gather model
------------

The control model's core reset can now pass through a hold that keeps it
applied for a set number of core cycles (``CORE_RESET_HOLD``, 0 for the
level as it is). ``make model`` (Rumur 2025.02.02, 11.8 minutes on a shared
machine) gave every run its expected result:

::

    control                        control  pass           3196      3  pass
    short_core_reset               control  pass           4840      3  pass
    short_core_reset_no_hold       control  fails           252      3  second action on one req
    short_core_reset_hold1         control  fails           252      3  second action on one req
    every model check gave its expected result (summary in build/murphi/summary.txt)

short_core_reset is the one-cycle core reset held to 8 cycles, as release
3.2 does. short_core_reset_no_hold is the former short_core_reset, release
3.1's one-cycle reset, and a hold of one cycle fails the same way. The other
control runs keep their state counts, since with no hold the applied reset
is the level itself.


The layout stage
----------------

``flow/reset_hold_eco.tcl`` reads the part's release 3.1 final database and
takes every object by query: the synchronizers' second stages and the
registered resets by name, the cluster nearest each synchronizer whose
flops are on that synchronizer's clock, and for the ID the cluster with the
least total distance to the read data register's bits 0 and 1, the drivers
of their inputs and the drivers of the ID select and its inverse. The
select is found before the stage by ``scripts/eco2_plan.py``, which picks
candidates in the base netlist by their signature over 4,096 random states
and proves the chosen one exhaustively over the 19 registers that define
the select (28 inputs in its cone in both parts: ``_016440_``, an AND3, and
its inverter ``_016441_`` in the 1.0 GHz part; ``_048797_`` and
``_048798_`` in the grade).

Used spare inputs leave their ties, the functional loads of each
synchronizer's output move to the new early reset, and only the changed
nets lose their wires. The global router runs incrementally and the
detailed router routes those nets with the reserved M7 tracks still blocked
(931 obstructions in the base). The stage then compares every cell's
master, place and orientation and every net's wiring with the base:

::

    eco reset hold: 24 spare cells used, 0 cells added, 0 cells changed
    eco reset hold: 39 nets rerouted, 123.32 um of wire added, 1 other nets with moved wires
    eco reset hold: 0 pins unreached, router DRC markers 0
    (grade) eco reset hold: 25 spare cells used, 0 cells added, 0 cells changed
    (grade) eco reset hold: 43 nets rerouted, 146.06 um of wire added, 0 other nets with moved wires

.. list-table::
   :header-rows: 1

   * - Part
     - Clusters (core, cfg, ID)
     - Spares used
     - Nets rerouted
     - Wire added
     - Neighbours moved
     - Stage time
   * - 1.0 GHz
     - ``spare_c57``, ``spare_c56``, ``spare_c02``
     - 24
     - 39
     - 123.3 um
     - 1
     - 8 s
   * - grade
     - ``spare_c60``, ``spare_c59``, ``spare_c46``
     - 25
     - 43
     - 146.1 um
     - 0
     - 8 s

In the 1.0 GHz part the router shifted one jog of the neighbour net
``_000112_`` by one M3 track (36 nm) beside the cfg cluster, where a new pin
access needed the room. The stage allows up to six such neighbours and
lists each with its lost and gained shapes. The grade's core synchronizer
drives its scan link and three logic loads through three repair buffers
(``rebuffer7400`` to ``7402``). The first version of the stage moved the
first buffer whole, which would have put the hold term into the scan chain;
the stage now keeps each buffer that leads to a scan input on the
synchronizer's output and moves only the logic loads, two of them through
the cluster's second NOR2 (``rst_early`` inverted). The grade's ID select
drives 37 um of new wire, since its driver lies far from every cluster near
the read data register.

Every new path runs through a new net (``make eco2-timing``, func, worst
path over every clock group):

.. list-table::
   :header-rows: 1

   * - Part
     - Setup at SS, 909 ps, placed / routed
     - Setup at SS, own period, routed
     - Hold at FF, routed
   * - 1.0 GHz
     - -78.5 / -31.5 ps
     - +59.5 ps at 1,000 ps
     - +44.8 ps
   * - grade
     - +0.4 / +39.9 ps
     - the same
     - +40.3 ps

The worst new setup path runs from a core hold flop through ``hold``,
``rst_early`` and the root gates' reset opening into a root gate's enable.
The first version of the timing script kept one clock group's path per net
and read +76.4 and +101.1 ps there; the review found it (design review
H6). The 1.0 GHz part is held to its own period.

Equivalence
-----------

``make eco2-equivalence`` and ``make eco2-grade-equivalence`` prove each
final netlist, scan outputs off and ``scan_en`` at 0, equal to the patched
RTL:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
    (not paired one to one), assuming inputs held at constants: scan_en=0; the golden powers up in whatever state serves

The hold flops keep their cluster names in the layout, so the checked copy
gives the six flops their RTL names from the stage's map
(``scripts/eco2_names.py``). The first attempts, with release 3.1's
synthesis hints, ended inconclusive after 30 minutes (no relation between
the registers found), with and without a named reset; the patched RTL's own
synthesis hints proved each part in under a minute. Sign-off's ``equiv``
and ``rtl`` checks proved the same independently (12,117 registers' next
states against the resynthesized netlist, 12,116 against the RTL, in the
1.0 GHz part).

Masks
-----

``make check-masks`` compares each part's GDS with its release 3.1 GDS layer
by layer, from the top cell's shapes, its instances and every cell
definition:

::

    masks: 789937 and 790066 top-cell instances, 515 instance differences
    PASS masks: only metal and via layers differ: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
    masks: 799585 and 799712 top-cell instances, 427 instance differences
    PASS masks: only metal and via layers differ: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

The instance differences are the router's via cells. M1 differs only
through the VIA12 cells' landing shapes. ``make check-masks-case`` compares
release 3.0's 1.0 GHz GDS with release 3.1's, whose cells all moved, and
fails on 16 base layers, as it must.


Sign-off
--------

Runs eco2-1 and eco2_1100-1 are ``signoff run signoff/gurkha_vqd-eco2.toml
--record`` and ``signoff run signoff/gurkha_vqd-1100-eco2.toml --record``
on the layouts above, recorded in commit 71f1712. Both configurations
include their part's locked limits unchanged. Their ``[frozen]`` tables hold
ports, pins, pin order, outline, base layers, the clock tree and the layers
V7 to M9 to the part's release 3.1 final DEF, and their goals allow no cell
added, removed, moved or resized and at most 45 rerouted nets. Each names
three faults, a missing hold in either domain and the old ID, which the
bench must catch.

Both gave SIGNOFF PASS with 30 checks passed and none pending (antenna,
rebuilt, levels and record not applicable):

::

    PASS  frozen       10 of 10 items passed, 304 s
    PASS  faults       3 of 3 items passed
    PASS  goals        11 of 11 items passed, 0 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=40
    SIGNOFF PASS gurkha_vqd-eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS gurkha_vqd-1100-eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, spare-3
     - 1.0 GHz, eco2-1
     - Grade, spare1100-3
     - Grade, eco2_1100-1
   * - Setup at SS, func and bist
     - +17.1 ps
     - +17.1 ps
     - +9.5 ps
     - +8.2 ps
   * - Hold at SS and FF
     - +30.8, +14.5 ps
     - +30.8, +14.5 ps
     - +32.3, +13.4 ps
     - +32.3, +13.9 ps
   * - Port register skew, clock skew, clock latency
     - 19.9, 42.5, 379.7 ps
     - 19.9, 42.5, 380.1 ps
     - 16.6, 35.9, 368.8 ps
     - 16.6, 35.9, 368.8 ps
   * - Static IR drop at full load
     - 1.39%
     - 1.39%
     - 1.53%
     - 1.53%
   * - Power in the full-load window
     - 81.166 mW
     - 81.166 mW
     - 90.382 mW
     - 90.382 mW
   * - Wire length
     - 385,862 um
     - 385,985 um
     - 397,829 um
     - 397,975 um
   * - Cells added, removed, moved, resized; nets rerouted
     - \-
     - 0, 0, 0, 0; 40
     - \-
     - 0, 0, 0, 0; 43

Runs eco2-2 and eco2_1100-2 are the same configurations with ``--release``
on the same layouts at commit 1b0cff9, after the record: SIGNOFF PASS with
31 checks passed each, the record's 21 figures equal, the three faults
caught and nothing open.

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gurkha_vqd-eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gurkha_vqd-1100-eco2: 31 passed; not applicable: antenna, rebuilt, levels

The grade's worst setup path is still the one-wire input from ``cfg_rst_n``
into its synchronizer, whose slack is the port budget against its reference
register's clock. That register's clock and the input wire each arrive
1.4 ps later after the change, from the extraction around the new wires
beside the cfg synchronizer (+9.5 to +8.2 ps). Sign-off's mutants caught 30
of 30 and 19 of 20 in control in each part; the survivor is release 3.1's
``~loading`` in ``pipe_empty``.


Own checks
----------

``make -k checks check-spares PART=1000-eco2`` and ``PART=1100-eco2`` on the
same layouts, with sign-off's parasitics. Every check passed on both parts,
and ``make check-cases`` saw each fail on its bad input, the new ones among
them (a used spare gate's input put back on its tie, a hold map naming the
wrong flop, a hold flop's D tied low in the scan case and in the sweep, and
RTL copies without the core hold term and with ``cfg_hold[2]`` stuck).

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0 GHz, 3.1
     - 1.0 GHz, 3.2
     - Grade, 3.1
     - Grade, 3.2
   * - Flops behind clock gates
     - 99.19% of 12,205
     - 99.19% of 12,205
     - 99.26% of 12,217
     - 99.26% of 12,217
   * - SLVT share of logic cells
     - 8.25% of 64,023
     - 8.25% of 64,023
     - 8.55% of 65,128
     - 8.55% of 65,128
   * - Macro clock pins from their unit's mean at SS
     - -4.1 to +6.1 ps
     - -4.1 to +6.1 ps
     - -5.8 to +5.0 ps
     - -5.8 to +5.0 ps
   * - Root gate enables, worst setup at SS (own clock-tree report)
     - +155.1 ps
     - +70.1 ps
     - +182.0 ps
     - +46.3 ps
   * - Full load, total and cells
     - 81.2, 30.8 mW
     - 81.166, 30.837 mW
     - 90.4, 35.2 mW
     - 90.382, 35.151 mW
   * - Idle and partial against full load
     - 10.5%, 47.7%
     - 10.5%, 47.7%
     - 10.6%, 48.0%
     - 10.6%, 48.0%
   * - Macros idle, residual banks (goal 1%)
     - 5.1%, 5.2%
     - 5.1%, 5.2%
     - 4.7%, 4.8%
     - 4.7%, 4.8%
   * - Macro enables and edges
     - 0 faults
     - 0 faults
     - 0 faults
     - 0 faults
   * - Scan shift
     - 16 chains
     - 16 chains, 12,205 flops, both hold cases
     - 16 chains
     - 16 chains, 12,217 flops, both hold cases
   * - Four-state reset
     - 13 outputs known
     - 13 known from each of 8 start counts
     - 13 outputs known
     - 13 known from each of 8 start counts
   * - Reset hold sweep (RTL and final netlist)
     - \-
     - passes
     - \-
     - passes
   * - Views in a top, func SS setup and FF hold
     - +35.3, +18.9 ps
     - +35.7, +18.9 ps
     - +22.5, +18.1 ps
     - +24.4, +18.1 ps
   * - Spares
     - passed
     - 24 used in 3 clusters, 1,426 left
     - passed
     - 25 used in 3 clusters, 1,500 left

The root gates' enable slack fell by the hold's new path from a spare flop
(``spare_c60_flop1`` to ``g_root[6]`` in the grade), and stays positive.
The clock-tree check and the abstract crossing (5 bus wires), the
worst-path report and the proof (6 covers) passed on both parts as before.
The spares' power, now with 24 and 25 of them in use, is 263.5 and
313.6 uW at full load.

The four-state reset check forces the six hold flops' D pins to a start
count from time 0 (core k, cfg k + 3 modulo 8, for k from 0 to 7) and
releases a domain's flops at the first falling edge of core_clk at which
its synchronizer, registered reset and count are known; every other flop
starts unknown. ``make check-reset-hold`` sets every state of each domain
(count, registered reset, both synchronizer stages) on the patched RTL and
on the final netlist, beside release 3.1's reset block: a reset of 8 cycles
from each of the 64 start states ends at release 3.1's edge 11 with the
count at 0, pulses of 1 to 12 cycles from idle apply 8, 8, 8, 8, 8, 8, 8,
8, 9, 10, 11 and 12 cycles, and 280 pairs of pulses a domain follow the
rule at the ports cycle by cycle. The scan check shifts twice more to leave
the counts at core 1 and cfg 6, then core 4 and cfg 1, and each domain
leaves reset in exactly 8 - count cycles after ``scan_en`` falls.

A sweep in a scratch copy, with the ports held high from every start
state, found that a count of 0 with a shifted 0 in the synchronizer holds
the domain for the full 8 cycles (4 of 64 start states a domain). The
specification first gave 7 cycles as the bound; it now gives the minimum
length. ``make check-reset-hold`` now runs that sweep as well: each domain
from all 64 start states with the port high must have its registered
reset high for at most 8 edges, be out of reset by the 10th edge and stay
out with the count at 0. Run on the RTL and on both final netlists (the
layouts above, in the build of the commit that added it), it passed with
the registered reset high for at most 8 edges (4 start states a domain)
and out by edge 10 in both domains of both parts. On the bad input of
``make check-cases`` (the netlist with ``core_hold[0]``'s D on its tie) it
fails from count 1 with the registered reset high for all 40 edges
watched.

::

    reset hold: core with the port high, 64 start states: registered reset high at most 8 edges (4 states hold 8), out of reset by edge 10 (bound 8 edges, by edge 10), 0 faults
    reset hold: cfg with the port high, 64 start states: registered reset high at most 8 edges (4 states hold 8), out of reset by edge 10 (bound 8 edges, by edge 10), 0 faults

Views
-----

``make views`` wrote both parts' views from the new layouts (Liberty at SS
and FF for func and shift, one corner a session) and compared the LEFs:

::

    cmp build/views-spare/gurkha_vqd.lef build/views-eco2/gurkha_vqd.lef
    cmp build/views-1100-spare/gurkha_vqd.lef build/views-1100-eco2/gurkha_vqd.lef
    PASS abstract pins: 802 pins with 835 shapes and the outline 178.752 BY 149.31 are the same in both abstracts
    PASS views: release 3.2's LEFs equal release 3.1's byte for byte

``make check-views`` timed both in the top at their clocks (table above).

Release 3.1's later clock
-------------------------

The run record *Clock latency of release 3.1* separates it on release 3.1's
own global-route databases: the root gate trim moves the block's mean
arrival by 0.2 and 1.2 ps only; the tree as built is later, with a BUFx5 at
the trunk's root and a deeper gather tree. A metal-only release can't
change it, and release 3.2 keeps it (clock latency 380.1 and 368.8 ps).

Review
------

The design review's rows H1 to H14 hold the review of the change. It found
the new-path timing read from one clock group only (H6), a short reset
absorbed by a count left running by a scan shift (H5), edge counts given
from the wrong origin (H7), the model run misnamed (H8) and unsampled sub-
cycle cfg pulses (H9). The timing script, the specification and the
interface note were corrected; H5 has no metal-only fix and stands as a
rule that the first reset after power-up and scan is of the minimum length.


CI
--

A dry run of ``.ci/run`` on a clean clone of commit 71f1712 passed its 16
steps in 639 s (10.7 minutes) in six lanes of 21 threads, while nothing else
ran on the machine. Once the proof read release 3.2's RTL, a dry run on a
clean clone of commit c31075a passed the same 16 steps in 547 s, with
``make views-3.1`` running beside it (``prove`` 28 s, ``prove-cases``
13 s). The release 3.2 lane (``signoff-eco2-ci``,
``eco2-before``, ``eco2-mutants``) took 574, 31 and 28 s on three threads.

::

    signoff-eco2-ci          PASS    574 s on 3 threads
    eco2-before              PASS     31 s on 3 threads
    eco2-mutants             PASS     28 s on 3 threads
    === total: 639 s, 6 lanes of 21 threads in all
    16 passed, 0 failed

Proof
-----

Until this release ``make prove`` read release 1.0's files, and it assumed
that every core reset holds ``core_rst_n`` low for at least two sampled
edges, since with one the wrappers could keep the test select of a March
test cut by the reset. It now reads release 3.2's patched copy (reset hold,
ID, wrappers with the macro clock gate and ``scan_en``), and only the first
core reset is assumed to be of the minimum length. Every later core reset
is free, down to one sampled edge. The properties count from the first
reset seen at the port. ``make prove-cases`` runs a second bad input,
release 3.1's reset logic, which must give a counterexample.

.. list-table::
   :header-rows: 1

   * - Task
     - Result
   * - ``prove``, depth 30
     - both properties proved by k-induction (induction succeeds at step 27)
   * - ``cover``, depth 60
     - 7 covers reached, among them a one-edge core reset while both
       wrappers hold the test select, then a codebook load (step 43)
   * - ``refuse`` (codebook loads taken during the test)
     - counterexample, ``drain_ends_without_load`` at step 20
   * - ``nohold`` (release 3.1's reset logic)
     - counterexample, ``no_load_while_test_owns`` at step 28: a one-edge
       core reset in the March test leaves the codebook wrapper's test
       select set with its root gate shut, and a codebook load is taken
   * - ``mutant`` (``~loading`` stuck at 1)
     - counterexample, ``drain_ends_without_load`` at step 20, with the
       load completions free; the mutant is still not shown harmless

``make prove prove-cases prove-mutant`` took 54 s from an empty build
folder. The proof does not need the first-reset assumption to pass (a
trial without it passed as well), because its properties count only from
two cycles of registered reset. The macros are empty in the proof, so the
macro clock gate's own effect is not part of it, and ``cfg_rst_n``,
``scan_en`` and ``cfg_phase`` stay free as before.

Shift power
-----------

``make shift-power PART=1000-eco2`` and ``PART=1100-eco2`` (commit a7d2309,
after the release commit, on the same two layouts) dump the scan shift
check's random patterns on the final netlist over 60 shift cycles at the
5 ns shift period, from the second edge after the longest chain is full,
and take their power at TT with the layout's parasitics; every pin of the
design is annotated from the dump. Random fill toggles each flop at about
half its shift edges, so this is an upper figure for shift, not a test
program's.

.. list-table::
   :header-rows: 1

   * - Shift at 200 MHz, TT
     - 1.0 GHz part
     - Grade
   * - Total
     - 19.95 mW
     - 20.21 mW
   * - Macros (none enabled)
     - 9.09 mW
     - 9.09 mW
   * - Cells
     - 10.86 mW
     - 11.12 mW
   * - Clock tree
     - 1.64 mW
     - 1.66 mW
   * - Spare flops (232 and 244, in the chains)
     - 0.090 mW
     - 0.094 mW
   * - Spare gates
     - 0.001 mW
     - 0.002 mW

The spare flops take 0.8% of the cells' shift power. ``make
shift-power-case`` reads the same dump one scope above the slice, where it
annotates no pin, and the run fails (``FAIL power: the activity annotation
report could not be read``).

Release run
-----------

Run release-3.2 is the release run of commit dcc357f (tag v3.2): ``make
signoff SIGNOFF_OPTIONS=--release THREADS=8``, one command, on a clean clone
with an empty build folder, from 06:05 to 09:25 (3 hours 20 minutes, its largest
process 8.5 GB), with other runs of at most 8 threads on the machine beside it. It
built release 3.0's floorplans, both parts of release 3.1 and both parts of
release 3.2, signed off each part of release 3.2 as a release, ran every
own check on it, wrote both parts' views and compared views and masks with
release 3.1, timed the new paths and proved each ECO'd netlist equal to the
patched RTL. The make exit status was 0, with 120 PASS lines and no FAIL
line in its log.

::

    SIGNOFF PASS gurkha_vqd-eco2: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS gurkha_vqd-1100-eco2: 30 passed; not applicable: lock, antenna, rebuilt, levels
    PASS  record       21 of 21 items passed, 0 s
    PASS views: release 3.2's LEFs equal release 3.1's byte for byte
    PASS masks: only metal and via layers differ: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
    PASS proof: no load pending while the memory test holds the macros, 7 covers reached

The lock check is not applicable in a clone outside the project's folder,
as in release 3.1's release run; it passed in runs eco2-2 and eco2_1100-2.
Both passed the record (21 of 21 items), so every recorded figure came out
within its tolerance, and the final DEFs are those of the record: release
3.1's f1558b57... and 2ade43bb..., release 3.2's 5582d2ac... and
1864b0f6....

.. list-table::
   :header-rows: 1

   * - Figure (release-3.2)
     - 1.0 GHz part
     - Grade
   * - Setup at SS, func
     - +17.1 ps
     - +8.2 ps
   * - Hold at FF, func
     - +14.5 ps
     - +13.9 ps
   * - Views in a top, func SS setup and FF hold
     - +35.7, +18.9 ps
     - +24.4, +18.1 ps
   * - New paths at 909 ps SS, extracted
     - -31.5 ps (held to 1,000 ps: +59.5 ps)
     - +39.9 ps

Earlier releases' targets
-------------------------

Release 3.1's whole target, ``make signoff-3.1 THREADS=4``, ran once in the
working build, started on commit e08935d (the commits made while it ran
changed release 3.2's checks only). Both configurations gave SIGNOFF PASS
with 31 checks (lock included) and the record's 21 figures equal, and every
own check passed (102 PASS lines, no FAIL), spare check and picture
included. Release 3.0's grade, ``make signoff-1100 THREADS=4``, ran on
commit 7658b7e in the clean build described below and gave SIGNOFF PASS
with 30 checks, record 21 of 21, and every own check passed, the proof on
release 3.2's RTL among them (53 PASS lines, no FAIL). Release 2.0's
target, ``make signoff-2.0 THREADS=4``, ran on commit 7658b7e in the
working build: SIGNOFF PASS with 31 checks, record 21 of 21, every own
check passed (50 PASS lines, no FAIL). ``make views-3.1`` then wrote
release 3.0's and 3.1's views again and found the four abstracts' 802 pins,
835 shapes and outline the same.

::

    SIGNOFF PASS gurkha_vqd-spare: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gurkha_vqd-1100-spare: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gurkha_vqd-1100: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS gurkha_vqd-gates: 31 passed; not applicable: antenna, rebuilt, levels

Earlier layouts
---------------

``make final eco gates grade THREADS=8`` on a clean clone of commit 7a62fc9
with an empty build folder took 18 minutes and rebuilt the final DEFs of
releases 1.0, 1.1 and 2.0 and of release 3.0's grade with their recorded
hashes (sha256 f8de5c08..., 894207e9..., 3ed861f3... and 02b1f05b...). The
commits after 7a62fc9 change no layout script or setting.

What was not run
----------------

- ``make signoff-1.0`` and ``make signoff-1.1``, whose recipes and
  configurations have not changed since release 3.1's release run, were
  not run again.
- Short resets from every start state rest on a scratch sweep, not a
  committed check; the committed sweep starts short pulses from idle. The
  bench drives no reset during a sign load, no short reset during a
  codebook load and no cfg pulse shorter than a cfg_clk cycle.
- The new path of the 1.0 GHz part misses the grade's 909 ps; that part is
  held to its own 1,000 ps.
- An antenna check and device-level LVS (the kit has neither) were not
  run, as in release 3.1.
