ECO 1: macro enables held low in scan shift
===========================================

Release 1.0 listed the memories as written during scan shift. No macro
enable was held by ``scan_en``, so with the chains shifting every enable
followed the shifted flops, and a scan test read and wrote all twelve macros
at random at the shift clock. ECO 1 gates the enables in the three memory
wrappers and changes release 1.0's routed layout by a scripted stage. The
record covers the failing test, the patch, the layout stage and the ECO's
sign-off, run eco-1: ``make signoff SIGNOFF_OPTIONS=--record`` on commit
3c9a284, on a build whose release 1.0 layout came from the release-1.0 run
(final DEF sha256 f8de5c08...).

The failing test
----------------

``eco/bench.patch`` adds the run ``test=scan_keep`` to a copy of the bench.
It loads four codebooks across all eight banks and all 128 sign words of
both sets, moves core_clk to the 5 ns shift period and holds ``scan_en``
high for 3,200 cycles (twice the longest chain is 1,498) with random
``scan_in``. The RTL has no chains, so the window asks for the macros as the
scrambled flops of a netlist would: a load of other data into one word of
each bank and each sign memory, then a March test started by ``bist_run``,
which writes every word of every macro. It then lowers ``scan_en``, resets
both domains for their minimum lengths and decodes two tensors that read
every loaded word, against the model. To stay within the twelve runs that
sign-off takes, the test of both resets together now runs inside
``test=reset_cfg``.

On release 1.0's RTL the run fails (``make eco-before``, and sign-off's
bench in a scratch configuration with the patched bench):

::

    BENCH FAIL output at cycle 28943: scan_keep beat 0: weight 0 0xbf61 expected 0xbfde; weight 1 0x0000 expected 0x4040; weight 2 0x0000 expected 0xc0d6; weight 3 0x0000 expected 0xc07a; 32 weights differ
    BENCH FAIL scan_keep: 512 failures
    fail run/test=scan_keep: BENCH FAIL output at cycle 28945: scan_keep beat 0: weight 0 0xbf61 expected 0xbfde; ...

On the patched RTL it passes:

::

    scan_keep: 10 of 10 loads in the shift window answered OKAY
    scan_keep: 29543 cycles
    BENCH PASS

The
``+inject=kept`` case of ``make check-bench-cases`` makes the run's own
expectation wrong and fails it. Sign-off's fault ``sign_enable_ungated``
takes the gate out of the sign memory wrapper, and the bench must fail.

The scan-shift run of ``make check-scan`` now counts, for each macro, the
clock edges of its shift window on which an enable is high or unknown, and
``make check-enables`` holds both counts to 0.

.. list-table:: Enable edges in the 813-edge shift window, final netlist
   :header-rows: 1

   * - Macro
     - Release 1.0, enabled
     - Release 1.0, unknown
     - eco-1, enabled and unknown
   * - FIFO low, high
     - 416, 218
     - 361, 555
     - 0, 0
   * - First-stage banks 0 to 3
     - 222, 233, 248, 243
     - 389, 386, 390, 382
     - 0 each
   * - Residual banks 0 to 3
     - 51, 270, 401, 63
     - 728, 384, 110, 699
     - 0 each
   * - Sign memories 0, 1
     - 182, 171
     - 198, 227
     - 0, 0

Release 1.0's window is kept as the check's bad input
(``tests/cases/macro_enables/shift_enabled.log``).

The patch
---------

``eco/rtl.patch`` adds a ``scan_en`` input to ``vqd_codebook_ram``,
``vqd_sign_ram`` and ``vqd_fifo_ram`` and ANDs each macro enable with its
inverse after the BIST select: ``ce`` of the codebook banks and sign
memories, ``wen`` and ``ren`` of the FIFO halves. ``vqd_gather``,
``vqd_intake`` and ``vqd_signflip`` pass their ``scan_en`` to the wrappers.
Make applies it to a copy in ``build/eco/src``, and synthesis of that copy is
the ECO's reference netlist (48,072 cells against 47,936).

The layout stage
----------------

``flow/eco_scan_enable.tcl`` runs on a copy of release 1.0's final database
and writes the variant eco1, whose final report and GDS merge are the
flow's own. For each of the 14 enable pins it places an AND2x2 beside the
macro pin, and for each macro an INVx1 whose input is the nearest driver of
the true ``scan_en`` in its buffer tree. It takes out only the fill and
decap cells under the new cells (28) and puts fill back into the gaps (29
cells), with every cell of release 1.0 locked. It destroys the wires of the
52 changed nets alone, routes them and compares every net's wires with
release 1.0. The stage takes 7 s.

::

    eco scan enable: 26 cells added, 28 fill and decap cells removed, 29 added back
    eco scan enable: 52 nets rerouted, 0 other nets with moved wires, 0 cells of the base moved
    eco scan enable: 0 pins of changed nets unreached, router DRC markers 0
    eco scan enable: enable pins at worst 16.0 ps setup (SS) and 5.6 ps hold (FF), flow mode

The 52 nets are the 14 enable nets that now end at a gate, the 14 gated nets
to the pins, the 12 inverted ``scan_en`` nets and the 12 tree nets that each
gained an inverter. The gates lie 5.4 to 6.5 um from their pins, just past
the 5 um macro halo, and 10.9 um for the low FIFO half, whose nearer rows are
full. ``doc/eco-1.png`` shows the macros, the new cells and the 52 nets
alone.

``make eco-slack`` times the 14 pins of release 1.0 and of eco1 in each mode
at SS and FF, one corner a session, with the final report's parasitics. The
ECO costs 15 to 53 ps of setup at the pins in func at SS, and the tightest
pin is the high FIFO half's write enable at +16.0 ps (+46.8 before), still
above the block's worst path. Hold at the pins in func at FF grows by 5 to
26 ps. In shift ``scan_en`` is held at 1, so the gated enables are constant
and no path reaches the pins. The flow's own mode leaves ``scan_en`` free
and times the new paths from it: at worst +83.3 ps of setup at SS and
+8.9 ps of hold at FF (``scan_en`` to the sign memory of set 1). No repair
was needed.

Sign-off
--------

The ECO has its own configuration, ``signoff/gurkha_vqd-eco1.toml``. It
includes the same locked limits and the settings that it shares with
release 1.0, takes the patched copies as its design and the reference
netlist as ``files.synth``, and freezes ports, pins, pin order, outline,
placement and the clock tree against release 1.0's final DEF. No exception
was needed. eco-1 passed every check that applies, with nothing pending, in
18 minutes on 8 threads, and wrote the ECO's rows of ``runs/signoff.csv``.

::

    PASS  frozen       6 of 6 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 199 s
    PASS  slack        54 of 54 items passed, 262 s
    PASS  bench        15 of 15 items passed, 332 s
    PASS  drc          3 of 3 items passed, 864 s
    PASS  mutants      2 of 2 items passed, 1015 s
            note: survivor 102 (control): .../vqd_ctrl.sv:372: '~loading' stuck at 1 in '(owed == 10'd0) & ~beat_in & ~loading', in the logic of u_ctrl.pipe_empty
    PASS  gatesim      24 of 24 items passed, 1075 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gurkha_vqd-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The fault ``sign_enable_ungated`` was added after eco-1 started. Run alone
(``--only faults``) on the same build, it passed: the bench failed on the
copy without the sign memory's gate.

.. list-table:: Goals of the ECO, eco-1
   :header-rows: 1

   * - Figure
     - Bound
     - eco-1
   * - ``cells_added``
     - at most 52, twice the 26 planned
     - 26
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_removed``
     - 0 (fill is not counted)
     - 0
   * - ``nets_rerouted``
     - at most 52, the changed nets
     - 52

.. list-table:: Worst slack in ps, release 1.0 (run release-1.0-again) and eco-1
   :header-rows: 1

   * - Mode and corner
     - Setup, 1.0
     - Setup, eco-1
     - Hold, 1.0
     - Hold, eco-1
   * - func SS
     - +17.7
     - +17.7
     - +34.8
     - +34.8
   * - func TT
     - +183.8
     - +184.9
     - +20.1
     - +21.2
   * - func FF
     - +262.4
     - +261.6
     - +12.4
     - +12.4
   * - shift SS
     - +1,967.6
     - +1,967.6
     - +33.4
     - +33.4
   * - shift TT
     - +2,133.8
     - +2,132.9
     - +20.0
     - +19.1
   * - shift FF
     - +2,212.5
     - +2,212.5
     - +12.4
     - +12.4
   * - bist SS
     - +17.7
     - +17.7
     - +34.8
     - +34.8
   * - bist TT
     - +183.8
     - +184.9
     - +20.1
     - +21.2
   * - bist FF
     - +262.4
     - +261.6
     - +12.4
     - +12.4

Cell area grew from 9,466.5 to 9,468.2 um2, wire length from 383,442 to
383,522 um and full-load power from 90.27 to 90.28 mW. DRC and LVS pass.
The deck's markers lie in the same 11 rules that stock blocks break (29,200
against release 1.0's 29,199). The deck ran on 54 of the die's 270 windows,
which sign-off draws, so not every new cell was under it. The router's own
check of the stage found 0 markers on the 52 rerouted nets.

In the gate-level runs, ``test=scan_keep`` passes from every start on the
synthesized netlist, where the chains are not stitched and the memories are
held to what was loaded before the window. On the final netlist the chains
shift, the edges between ``scan_en`` falling and the core reset taking hold
capture into every flop, and a capture edge may write a macro, as the
specification allows. There the run sees ``scan_out`` move, loads the
memories again after the resets, as software must after a scan test, and
passes from every start:

::

    scan_keep: scan_out moved in the shift window, so the memories are loaded again
    scan_keep: 55146 cycles
    BENCH PASS

Own checks
----------

``make checks`` on the eco-1 build passed every check. The figures equal
release 1.0's but for the new ones:

::

    PASS macro enables: 2 runs and the scan shift window, 0 faults
    PASS scan shift: 16 chains, 11973 flops, at least 64 bits out of each chain
    PASS vt mix: SLVT 6.97% of 62677 logic cells (taps, fill and decaps left out; at most 32%), LVT 13.11%, RVT 79.92%
    PASS power ratio idle (idle_full): standard-cell power 9.8% of full load (2.922 of 29.932 mW, at most 15%)
    PASS power ratio partial (partial): standard-cell power 47.5% of full load (14.219 of 29.932 mW, at most 50%)
    PASS views shift FF: worst setup +2209.4 ps at s_axis_tvalid, worst hold +11.1 ps at scan_en
    PASS proof: no load pending while the memory test holds the macros, 6 covers reached

The worst shift hold at FF in the views check moved from +20.1 ps at
``scan_in[1]`` to +11.1 ps at ``scan_en``, whose new paths reach the macro
enables. The BIST's gate-level run on the ECO netlist found each of the six
planted faults (``bist_pass 0`` after 2,583 to 2,588 cycles). The equivalence
of the ECO's final netlist with the patched RTL (``make eco-equivalence``)
was proved, with ``scan_en`` held at 0.

Release 1.1
-----------

Release 1.1 is commit 3a8a9aa. Run release-1.1 was ``make signoff
SIGNOFF_OPTIONS=--release`` from an empty build folder in a clean clone of
it, on 8 threads. It rebuilt release 1.0's layout with the same final DEF
(sha256 f8de5c08...), applied the ECO with the same final DEF as eco-1
(sha256 894207e9...), signed off the ECO as a release and passed every own
check, in 54 minutes.

::

    PASS  frozen       6 of 6 items passed, 145 s
    PASS  gatesim      24 of 24 items passed, 1300 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 56 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gurkha_vqd-eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels

The lock check has nothing to compare in a clone outside the project's
folder. It passed in eco-1 and in the working copy (``signoff lock``: 0 of
38 locked files missing or changed). Every own check gave the figures of
eco-1 above. A first try on commit 17c7b51 stopped at sign-off because
``make signoff`` did not build the patched copies and the reference netlist
from an empty folder. Commit 3a8a9aa adds them to its prerequisites.

The CI script, ``.ci/run`` in a clean clone of 17c7b51 with 4 threads,
passed its 9 steps in 11 minutes, the ECO's bench, mutants and coverage and
``make eco-before`` among them.

Not run, and weaknesses
-----------------------

- Every equivalence check holds ``scan_en`` at 0, so the gate itself is shown
  by simulation alone: the RTL run, the shift-window count on the final
  netlist and the sign-off fault.
- On the final netlist ``test=scan_keep`` checks recovery after a scan test,
  not that the memories kept their words. That rests on the RTL run, the
  synthesized netlist's runs and the shift-window count.
- No sign-off mode times the new paths from ``scan_en``, which every mode
  holds constant. The flow's own mode gives them +8.9 ps of hold at FF, under
  the flow's 20 ps hold margin, and the shift views carry them to the top.
- ``make prove`` reads release 1.0's wrappers. The new gate lies after the
  test select that the proof reads, so none of its signals changes.
- The kit's DRC deck covered 54 of 270 windows in eco-1; the router's
  check stands for the rest of the ECO's wires.
- The mutant draw put no mutant on the new gate. The sign-off fault and the
  bench's inject stand in for it.
