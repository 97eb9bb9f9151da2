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
