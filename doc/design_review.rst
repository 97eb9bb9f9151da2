Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, and a second set of cases was raised later from the same two
documents. Each finding below has its failing case, its severity, the fix that
the specification now carries (or the reason for none), and the test or run
that covers it. The status column gives the run in which the covering test
last passed. Route-4 is the whole sign-off run on commit 304b81d, whose bench
and gate-level runs include every bench run named below. The models ran with
``make model`` on commit 58d1fbd, where all 39 checks gave their expected
result. In the bench of release 1.1 the test of both resets together runs
inside the run ``test=reset_cfg``, so that the scan run below fits in the
twelve runs that sign-off takes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 19 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A row of four 256x32 banks turned 90 degrees to face the window is
       about 208 um long in a 172 um core, with M4 pins across M4's
       direction. Unturned, each bank's pins face the next bank's halo.
     - high
     - Banks stay R0 or mirrored, two mirrored pairs a stage, the pin edges
       of a pair facing a shared 12 um channel with the queue heads, address
       registers and return muxes.
     - floorplan check (macro orientation, pin edge toward a channel); placed
       timing of the bank return path
     - passes in route-4: floorplan check, and setup +17.7 ps at SS
   * - R2
     - Sizing the core at 48% from the synthesized netlist leaves out about
       1,060 um2 of scan flops, so placement starts at about 52%.
     - high
     - The core is sized from the scan-mapped cell area plus the macros.
     - floorplan check (utilization on the placed, scan-swapped design)
     - passes in route-4: 48.0% on the scan-swapped floorplan
   * - R3
     - With the FIFO full behind back-pressure about 148 beats of tensor A are
       in flight when its tlast is accepted. Rewriting set 0 then corrupts A's
       last blocks.
     - high
     - Every beat carries its set to the output; a set stays in use until its
       ``out_last`` is taken; writes to its sign memory or codebooks and
       re-arming it are refused with SLVERR.
     - bench run ``test=switch``
     - passes in route-4: 147 beats in flight at the switch, every load into
       the busy set refused
   * - R4
     - A core reset alone returned the set pointer to 0 while the control side
       still showed set 1 in use; a cfg reset alone cleared the descriptors
       under a running tensor.
     - high
     - Set pointer, flags and shadows live in the core domain; a core reset
       frees both sets; a cfg reset leaves them alone.
     - bench runs ``test=reset_core`` and ``test=reset_cfg``
     - passes in route-4
   * - R5
     - The synchronized reset clears the ready register at edge k, but the
       ready shown before edge k lets a beat transfer at edge k, which the
       clearing input register loses.
     - high
     - Port readies and valids are cleared by the synchronizer's second stage,
       one cycle ahead of the logic, and released one cycle after it.
     - bench assertions in ``test=reset_core``, ``test=reset_cfg`` and
       ``test=reset_both``
     - passes in route-4
   * - R6
     - A core-side pulse raised at edge 2n and dropped at 2n+1 is missed by
       the cfg side; a cfg request held over two core edges acts twice.
     - medium
     - Requests are levels acted on once in the phase-qualified cycle;
       completions stay high until the request drops; counters live in the
       core domain behind a snapshot.
     - bench run ``test=control`` (accesses in both phases, counters against
       beats); crossing model in the gather rules note
     - passes in route-4 and in the crossing model
   * - R7
     - In a conflict-free stream every bank queue is always busy, so a load
       that waits for an empty queue waits until the tensor ends.
     - medium
     - A load that has waited 16 cycles takes the next bank cycle ahead of
       the queue head (see S5).
     - bench run ``test=control`` (load during a conflict-free stream, with
       its bound)
     - passes in route-4: slowest load 26 cycles, bound 34
   * - R8
     - The latency table left out the bank address register, and a
       single-stage stream offered every cycle fills the FIFO and reports
       about 275 cycles.
     - medium
     - The table counts the address register (17 cycles, 19 through the
       macros), and latency is measured at the block's own rate.
     - goal ``bench_latency_cycles``; single-stage check in ``test=stream``
     - passes in route-4: 17 cycles
   * - R9
     - With gates only at the unit root and per lane group, decode, Hadamard
       and BF16 clock every cycle at partial load, which puts the ratio near
       55%.
     - medium
     - Stage-level gates per lane group on each stage's incoming valid, and
       single-stage beats split so the residual half stays gated.
     - power estimate of the three workloads on the first placed netlist
       (runs/)
     - passes: idle 3.9% and partial 47.0% on the route-1 layout, estimated
       there and not on the placed netlist because the routed one existed
       first; sign-off's figures for route-4 are in the README
   * - R10
     - ``cfg_phase`` drove the cfg_clk gate straight from the port, about
       250 ps ahead of the port registers' mean arrival.
     - medium
     - A south-strip core_clk register takes ``cfg_phase`` and drives the
       gate.
     - sign-off clocks and slack on the ``cfg_phase`` port and the crossing
       paths
     - passes in route-4: port skew 18 ps
   * - R11
     - With every third M7 track reserved only minimum-width M7 wires fit, so
       no M7 strap layer can be built, and M8 and M6 both run horizontally.
     - medium
     - No M7 straps; each M8 strap over an M6 strap, joined by via stacks on
       free M7 tracks; M5 and M6 density derived from the drop budget.
     - floorplan check (routing layers, reserved tracks); static drop at the
       bump sites
     - passes in route-4: drop 1.56% at full load, limit 2.4%

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 19 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A cfg reset after set 1 was armed cleared set 1's descriptor, and the
       shadow was copied from the cleared registers at the tensor's first
       beat.
     - high
     - Arming copies the descriptor into the set's core-domain shadow, and
       arming is refused while the set is in use.
     - bench run ``test=reset_cfg`` (set armed before the reset)
     - fixed, passes in route-4
   * - S2
     - A LEF abstract that keeps the routing obstructions on the reserved M7
       tracks blocks exactly the tracks the engine buses need, over all 16
       placements.
     - high
     - The obstructions serve only while the block is routed. The abstract
       leaves the reserved tracks open and blocks the other two thirds of
       M7.
     - abstract check with a bus wire routed across the abstract (with the
       hand-off views)
     - fixed in route-4: the abstract check failed on route-3's abstract with
       5 spacing violations and passes on route-4's
   * - S3
     - Flops behind a closed clock gate get no edge during reset, so a
       Hadamard beat-phase flag left at 1 survives the reset and misaligns
       every later block.
     - high
     - The synchronized reset is ORed into the enable of every root and stage
       gate, and the minimum reset length counts the gate opening.
     - bench runs ``test=reset_core`` and ``test=reset_both`` (reset with the
       pipeline paused mid-block)
     - fixed, passes in route-4
   * - S4
     - A core reset during a codebook load left the control port without a
       response; a cfg reset left a completion that the next access took as
       its own.
     - high
     - Each reset is seen by the other domain as a level. A core reset ends
       an outstanding access with SLVERR; a cfg reset cancels the pending
       request and clears its completion.
     - crossing model in the gather rules note; bench runs
       ``test=reset_core`` and ``test=reset_cfg``
     - fixed, passes in route-4 and in the crossing model
   * - S5
     - Holding dispatch for one cycle does not empty a bank queue when every
       index is 0, so a load into bank 0 waits until the stream pauses.
     - medium
     - After 16 cycles of waiting the load takes the next bank cycle ahead of
       the queue head, and the queue holds for that cycle.
     - gather model; bench run ``test=control`` (load during an all-zero
       index stream, with its bound)
     - fixed, passes in route-4 (slowest load 26 cycles, bound 34) and in the
       gather model

After release 1.0
-----------------

Release 1.0 listed the memories as written during scan shift. We took that
up as ECO 1. The change stays inside the three memory wrappers, with only
the wire from each unit's ``scan_en`` to them added, so it does not touch
the architecture beyond the wrappers and had no second review of its own.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 19 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - Every macro enable follows the flops while ``scan_en`` is high, so a
       scan test reads and writes all twelve macros at random and leaves the
       codebooks and signs changed. In the bench run ``test=scan_keep`` on
       release 1.0's RTL, the loads and the March test that the shift window
       asks for overwrite the banks, and all 512 output beats after the
       resets are wrong. In release 1.0's final netlist, shifting alone
       enables each macro on 51 to 416 of 813 shift edges.
     - medium
     - Each memory wrapper ANDs the macro enables with the inverse of
       ``scan_en`` after the BIST select (ECO 1). The specification says what
       the capture cycles can still do and that software loads the memories
       again after a scan test.
     - bench run ``test=scan_keep`` and ``make eco-before``; the shift-window
       count of ``make check-enables``
     - fixed in eco-1: the run fails on release 1.0's RTL and passes on the
       patched RTL and in the gate-level runs, and every macro is enabled on
       0 of 813 shift edges


Release 2.0
-----------

Release 2.0 gates each macro's clock with its accesses. The clock structure
changes, so the changed specification had a fresh review of its own, from the
requirements and the specification only, before the RTL patch. It found no
case of wrong data or a hang. Its ten findings and what we did with each:

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 19 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The enable budget did not follow from its own terms (1000 - 30 - 80
       is 890 ps, not 850) and left out the 20 ps placement term, the gate's
       setup, launch skew and the derate. Enables launched in another unit
       (the sign memories' advance register) had no term at all. An 800 ps
       enable path would pass the written budget and fail sign-off.
     - medium
     - The specification gives every term, about 820 ps before the derate,
       names the enables launched outside their unit, and says that a miss
       is mended in the RTL patch.
     - sign-off timing of every enable pin; the enable slack of the clock
       tree report
     - fixed in the specification; gates-2: every enable pin met sign-off, the macro gates' enables keep 70.0 ps or more at SS
   * - G2
     - A read that loses its edge returns the word of the read before. With
       solid words every read in a March element expects that word, so a
       lost read edge is seen only at the first read of an element (4 of 640
       reads a macro). A gate held open is not seen by the March test or by
       scan at all.
     - medium
     - None in the design: the March test is release 1.0's and stays. The
       bench's data checks see a lost edge in function, and its edge counts
       see a gate held open (sign-off fault ``sign_gate_open``). The escape
       in production test is listed.
     - bench runs with edge counts; sign-off fault ``sign_gate_open``
     - listed in the README; gates-2: the bench failed on ``sign_gate_open``
   * - G3
     - A residual codebook load, or the residual lookups of a two-stage
       tensor that follows, reaches the residual banks while a single-stage
       tensor is still in use, so "no edge during a single-stage tensor" can
       fail in a correct design.
     - medium
     - The rule is stated per beat, and the count is taken in a run of
       single-stage tensors with no residual load, over its power window.
     - bench run ``test=partial`` with edge counts; ``make check-enables``
     - fixed in gates-2: 0 residual-bank edges in ``test=partial`` (1,536 of 1,536 without an access on release 1.1)
   * - G4
     - "With the output stalled no bank is read" holds only once the FIFO
       and window have filled, and the idle window and the macros' power
       figure were not defined, so the saving could not be shown.
     - medium
     - The specification states the claims in steady state over the bench's
       power window, and the release record gives the macros' Liberty power
       per kind in each power run before and after.
     - power runs ``idle``, ``idle_full``, ``partial`` and ``workload``
     - fixed in gates-2: macros at 5.1% of full load in both stalls, against 97% and 31% in rc-1
   * - G5
     - The reset term ORed into "every clock gate" would clock every macro
       in reset, or raise an enable pin, if applied to the macro gates.
     - low
     - The rule is narrowed to gates with flops behind them. The macro gates
       have no reset term.
     - specification; the RTL patch adds none
     - fixed in the specification
   * - G6
     - The macro gate's clock source and the root gates in BIST were not
       given. Fed from a lane-group gate, a sign load while the datapath is
       idle would lose its edge, and BIST would clock no macro.
     - low
     - Each macro gate is fed from its unit's root-gated clock, and the
       roots are open in BIST as in release 1.0.
     - bench runs ``test=control`` (loads while idle) and ``test=bist``
     - fixed in gates-2: ``test=control`` and ``test=bist`` pass, with every BIST access clocked
   * - G7
     - The FIFO's two gated clocks may be 40 ps apart, and a read and a
       write of one address in one cycle would have no defined result.
     - low
     - No such cycle occurs: a full FIFO takes no write and the memory test
       uses one port a cycle. The macro model returns X for it, so a bench
       run would show it.
     - every bench run with the macro models
     - fixed: no X read in any bench run of gates-2
   * - G8
     - The macro's behaviour on an edge with its enables low was not stated,
       and the claims about scan shift and idle read data rest on it.
     - low
     - Stated: contents and read data stay. The edge check counts edges in
       shift apart.
     - scan shift check; ``test=scan_keep``
     - fixed in gates-2: the shift window of ``make check-enables`` has 0 enabled edges, and ``test=scan_keep`` passes
   * - G9
     - "An all-zero and an all-one word as backgrounds" read as two passes,
       the second of which would leave every word 1.
     - low
     - The text says one pass writing solid words, which ends with every
       word 0, as the design does.
     - bench run ``test=bist``
     - fixed in the specification
   * - G10
     - The specification said every change after release is a scripted
       stage on release 1.0's routed database, which release 2.0 is not.
     - low
     - The rule now covers changes that keep the clock structure. Release
       2.0 is named a new layout, with what it keeps and how that is checked.
     - sign-off ``frozen``; ``make gates-check-floorplan``
     - fixed in gates-2: sign-off's ``frozen`` holds ports, pins, pin order and outline, and the floorplan check passes

Release 3.2 reset hold
----------------------

Release 3.2 changes the reset architecture: each domain's reset is held for
its minimum length after a shorter low level, in spare cells of release
3.1's layout. The changed specification had a review of its own, from the
requirements, the specification and the interface note, with the patched
RTL, each part's layout stage report and its new-path timing. H1 to H4 are
the cases found while the release was planned. H5 to H9 came from this
review, and H10 to H14 are cases that were worked through and hold.

The cases were worked in simulations of the patched RTL (the clock and reset
block alone, and the whole block at its control port) and in timing sessions
on each part's placed and final database with the constraints of
``make eco2-timing``, reading the worst path of every path group through each
new net. These simulations and sessions are not make targets. The bench runs
named below passed on the patched RTL in ``make signoff-eco2-ci`` and in
``make eco2-before``. The hold cases of ``make check-reset-hold``,
``make check-scan`` and ``make check-xprop`` passed on both parts
(``PART=1000-eco2`` and ``PART=1100-eco2``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 19 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H1
     - The hold needs nine states: idle, holding 1 to 7, and after 8 low
       cycles. A 3-bit saturating count alone either ends a 9-cycle reset 7
       cycles late or lengthens every reset by 7.
     - medium
     - The count starts only in the first low cycle, which the registered
       reset tells apart, and wraps to 0 after 7. A reset of 8 cycles or
       more then ends as in release 3.1.
     - bench runs ``test=reset_core`` and ``test=reset_cfg`` (pulses of 1
       to 12 cycles in each domain); the two-valued sweep
       ``make check-reset-hold``; ``make eco2-mutants`` (a hold restarted by
       a low level at its end)
     - bench runs pass; the sweep passes on both parts, with pulses of 1 to
       12 applied for 8, 8, 8, 8, 8, 8, 8, 8, 9, 10, 11 and 12 cycles
   * - H2
     - The hold flops are spare scan flops without a reset. In four-state
       simulation their next value is X + 1 while the reset port is
       constant, so a check that starts every flop unknown never clears
       them.
     - low
     - The four-state reset check starts the six hold flops from each count
       in turn, with every other flop unknown. The two-valued sweep shows the
       hold idle after one reset of the minimum length from all 64 start
       states of each domain.
     - ``make check-xprop`` on both release 3.2 parts (start counts 0 to 7);
       ``make check-reset-hold``
     - passes on both parts for all eight start counts
   * - H3
     - The bench expects ``ID`` to read ``0x5644_0001`` in the runs
       ``test=control``, ``test=reset_core`` and ``test=reset_cfg``, so the
       new revision fails them.
     - low
     - The bench patch changes the expected value to ``0x5644_0002`` and
       nothing else of the ID checks.
     - bench runs ``test=control``, ``test=reset_core`` and
       ``test=reset_cfg``; ``make eco2-before``
     - ``test=control`` fails on release 3.1's RTL with 6 failures, all of
       them ID reads, and the three runs pass on the patched RTL
   * - H4
     - A scan shift leaves the count and the synchronizer at any value. With
       the port high, the domain may then stay in reset after ``scan_en``
       falls: 8 - c cycles for a count c, and 8 cycles where the count is 0
       and a synchronizer stage holds a 0 (found by a sweep of the 64 start
       states with the port high, in a scratch copy). The first statement of
       the bound, 7 cycles, was wrong for those 4 start states per domain.
     - low
     - The specification and the interface note bound it at the minimum
       length, leaving reset by the 10th edge, inside the rule that both
       domains are reset after a scan test.
     - ``make check-scan`` on both release 3.2 parts, whose extra shifts
       leave each hold mid-count (core 1 and cfg 6, then core 4 and cfg 1)
       before ``scan_en`` falls; ``make check-reset-hold``, whose sweep
       with the port high starts each domain from all 64 states
     - passes on both parts; the sweep finds at most 8 cycles (4 start
       states a domain) and every state out of reset by the 10th edge
   * - H5
     - A short reset that starts while a leftover count from a scan shift
       still runs is not held. The shift leaves the core count at 6 with the
       synchronizer and registered reset idle, and ``core_rst_n`` is low for
       the first cycle after ``scan_en`` falls. The count reaches 0 as the
       synchronizer passes the low level, the registered reset is then 1,
       so no hold starts and the core is in reset for 3 cycles. A registered
       reset left at 1 with the synchronizer at 0 gives the same. Of 4,928
       cases (every start state, pulses of 1 to 7 cycles starting 0 to 10
       cycles after ``scan_en`` falls) 585 apply less than 8 cycles, in each
       domain alike. A short reset at power-up, which the integration notes
       do not allow, acts the same way.
     - medium
     - None in the metal, since any state that tells a leftover count from a
       real hold can itself be left set by the shift. The specification and
       the interface note now require the first reset after power-up and
       after a scan test to be of the minimum length, as releases 1.0 to 3.1
       required of every reset.
     - ``make check-reset-hold`` (a reset of the minimum length from each of
       the 64 start states ends idle at release 3.1's edge)
     - closed by the rule; listed as open in the README
   * - H6
     - The new-path timing takes the first path that the timer returns
       through each net, which is the worst of one path group only. In the
       1.0 GHz part at 909 ps the worst routed path from a core hold flop
       runs through ``hold``, ``rst_early`` and the root gates' reset
       opening to the enable of the gather unit's root gate, at -31.5 ps
       (-78.5 ps placed), and not to the response gate at +76.4 ps. At its
       own period of 1,000 ps the path has +59.5 ps. The grade's worst core
       path is +39.9 ps to the output buffer's root gate (+0.4 ps placed),
       not +101.1 ps. The cfg paths into the core domain get one core period
       and have +203.1 ps and +219.4 ps, not +936.3 ps and +978.2 ps. At FF
       the grade's worst core path is the synchronizer to the registered
       reset through ``rst_early`` at +40.3 ps, not a count loop at +46.0 ps.
     - medium
     - The timing script reads the worst path over every path group, and
       the specification's table and its tightest path follow. The 1.0 GHz
       part is held to its own period (+59.5 ps routed, +12.5 ps placed);
       at 909 ps it misses by 31.5 ps, as do many of that part's own paths.
     - ``make eco2-timing``
     - closed
   * - H7
     - The interface note counts release 3.2's edges from the first edge at
       which the synchronized reset is seen low, yet gives edges 12 and 13,
       which are counts from the input's first low edge. From the
       synchronized reset, after a cfg reset of 1 to 8 cfg_clk cycles in
       either phase, the control port's readies rise at edge 10 and the
       first read is taken at edge 11. The core domain's reset terms give
       the same counts for core pulses of 1 to 8 cycles.
     - low
     - The interface note counts from the reset input's first low edge, as
       the release 3.1 paragraph does, with edges 12 and 13.
     - bench run ``test=reset_cfg`` times the first access against a reset
       of 8 cycles, not against a stated edge
     - closed
   * - H8
     - The specification says that the gather rules' run short_core_reset
       showed a one-cycle core reset acting twice on one request. That run
       passes. The failing run is short_core_reset_no_hold, and release
       3.1's RTL passes the bench case, because its control side samples the
       early and the registered reset together.
     - low
     - The text names the run short_core_reset_no_hold and says that the
       double action is a finding of the model and not of release 3.1's RTL.
     - ``make model``; bench run ``test=reset_core`` (one action a request)
     - closed
   * - H9
     - The interface says that any reset shorter than its minimum length
       acts as one of the minimum length. A ``cfg_rst_n`` pulse of one core
       cycle in the cycle without a cfg_clk edge is never seen and has no
       effect, while the same pulse in the other cycle holds the cfg domain
       for 8 cfg_clk cycles. The bench drives only whole cfg_clk cycles.
     - low
     - The interface note says that a ``cfg_rst_n`` level that no cfg_clk
       edge samples has no effect.
     - none in the bench, which drives whole cfg_clk cycles; the pulse was
       worked in the reset block alone
     - closed in the documents; not in the bench
   * - H10
     - Core pulses of 1 to 7 cycles in mid-traffic on the code stream and
       the output, in either cfg_clk phase, and a second low level while the
       hold runs. No fault: each pulse applies the early and registered
       reset of a reset of 8 cycles, and a second low level ends the reset
       at the later of edge 9 and the first edge after it. A pulse that
       starts exactly as a hold ends lengthens that reset by its own length
       (9 cycles for one cycle), and one a cycle later is a new reset.
     - none
     - None needed.
     - bench run ``test=reset_core`` (pulses of 1 to 12 in a stream, 21
       patterns of one or two pulses at the control port, gaps of 7 and 8
       among them); ``make check-reset-hold`` (280 pairs a domain)
     - passes
   * - H11
     - Cfg pulses of 1 to 12 cfg_clk cycles in either phase in mid-traffic,
       and both resets short, together and overlapping. No fault: the
       domains hold on their own counts, the stream is untouched by a cfg
       reset, and the first access after the later reset is served.
     - none
     - None needed.
     - bench run ``test=reset_cfg`` (cfg pulses in a stream, 9 pairs of
       short resets)
     - passes
   * - H12
     - A core pulse of one cycle during the March test, then a sign load.
       No fault: the held reset keeps the root gates open for 9 cycles, so
       the sign wrapper's test select is cleared and the load writes its
       word.
     - none
     - None needed.
     - bench run ``test=reset_core`` (sign load after a one-cycle reset in
       the March test); ``make eco2-before`` (the run fails on release
       3.1's RTL); ``make prove`` with every core reset after the first
       free down to one edge, and ``make prove-cases``, in which release
       3.1's reset logic gives a counterexample
     - passes; the proof fails on release 3.1's reset logic as it must
   * - H13
     - Short core and cfg pulses during a codebook load and a sign load. No
       fault by reasoning: a pulse of 1 to 7 cycles applies exactly the
       early and registered reset of a reset of 8, and in both parts every
       functional load of each synchronizer's output moved to the early
       reset, leaving only the scan links and the hold logic on it. The
       bench has no reset during a sign load at any length, and no short
       reset during a codebook load.
     - none
     - None needed. The weakness in the bench is listed.
     - bench runs ``test=reset_core`` and ``test=reset_cfg`` (resets of 8
       in each cycle of a codebook load); ``make check-reset-hold``
     - passes; no sign-load case
   * - H14
     - Power-up with the hold flops unknown and a reset of the minimum
       length. No fault: from each of the 64 start states of a domain the
       reset ends at release 3.1's edge with the count at 0.
     - none
     - None needed.
     - ``make check-reset-hold``; ``make check-xprop``
     - passes on both parts
