Release 1.0
===========

Release 1.0 hands the block to chip integration with a view of every mode
and corner, the three power reports and the closure record. The layout is
that of route-4: the same flow settings (e8b2456) and RTL (7761686) gave the
same final DEF again (sha256 f8de5c08...), so every figure of route-4 holds
and the changes since are to the bench, the views and the checks.

Two runs make the release:

- rc-1, the release candidate: ``signoff run --record`` on commit 0cca1c4,
  on the route-4 build, then ``make checks`` on the same build. It wrote
  ``runs/signoff.csv``, whose figures came out equal to route-4's, so the
  file did not change.
- release-1.0: ``make signoff SIGNOFF_OPTIONS=--release`` from an empty build
  folder on the release commit 8f5dfc3, in a clean clone. Its result is at
  the end of this record.

Sign-off
--------

rc-1 passed every check that applies, with nothing pending, in 19 minutes
on 8 threads.

::

    PASS  bench        15 of 15 items passed, 514 s
    PASS  mutants      2 of 2 items passed, 843 s
            note: survivor 102 (control): rtl/vqd_ctrl.sv:372: '~loading' stuck at 1 in '(owed == 10'd0) & ~beat_in & ~loading', in the logic of u_ctrl.pipe_empty
    PASS  gatesim      24 of 24 items passed, 853 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 39 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gurkha_vqd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table:: rc-1, commit 0cca1c4
   :header-rows: 1

   * - Figure
     - func
     - shift
     - bist
   * - Setup slack at SS
     - +17.7 ps
     - +1,967.6 ps
     - +17.7 ps
   * - Hold slack at SS
     - +34.8 ps
     - +33.4 ps
     - +34.8 ps
   * - Hold slack at FF
     - +12.4 ps
     - +12.4 ps
     - +12.4 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - rc-1
   * - Die and core
     - 26,689 um2 (goal 26,680 to 26,700), core 25,976 um2
   * - Standard-cell area
     - 9,466.5 um2, 62,651 logic cells
   * - Cells after synthesis
     - 47,936
   * - Clock latency, skew and port skew at SS
     - 340.0 ps, 37.8 ps and 18.0 ps
   * - Full-load power and static drop
     - 90.3 mW, 1.56% (10.9 mV)
   * - Bench figures
     - 32, 26.14 and 16 weights a cycle (goal for single-stage: 16), latency
       17 cycles
   * - Mutants
     - 30 of 30, and 19 of 20 in control
   * - Coverage
     - 99.89% of lines, 99.46% of branches

The bench holds twelve runs, the most that sign-off takes. The
output-stalled idle workload ``idle_full`` took the place of the second
random start of ``reset_core`` (``+seed=5``), so the reset sweep of that run
now draws its random reset points from one seed. The load-wait sweep for the
surviving mutant runs at the end of the ``bist`` run, which made that run
last 197 s on the final netlist instead of 24 s.

Own checks
----------

``make checks`` after rc-1, on the same build, passed every check:

::

    PASS clock gating: 99.31% of 11973 flops behind a clock gate (at least 92%), 0 structure or trace faults
    PASS vt mix: SLVT 6.97% of 62651 logic cells (taps, fill and decaps left out; at most 32%), LVT 13.12%, RVT 79.91%
    PASS power ratio idle (idle_full): standard-cell power 9.8% of full load (2.922 of 29.929 mW, at most 15%)
    PASS power ratio partial (partial): standard-cell power 47.5% of full load (14.217 of 29.929 mW, at most 50%)
    PASS macro enables: 2 runs, 0 faults
    PASS scan shift: 16 chains, 11973 flops, at least 64 bits out of each chain
    PASS xprop reset: 13 control outputs known in each of 200 cycles after both resets
    PASS abstract crossing: 5 bus wires cross a column of two copies on reserved M7 tracks and beside it
    PASS views func SS: worst setup +39.1 ps at s_axis_tvalid, worst hold +45.8 ps at scan_in[1]
    PASS proof: no load pending while the memory test holds the macros, 6 covers reached

The clock tree, the worst paths and the views against a top have records of
their own, whose figures come from this run: `clock-tree.rst`_,
`worst-paths.rst`_ and `views-check.rst`_.

Power reports
-------------

Sign-off's power check ran once for each workload on the routed netlist, at
the typical corner with the layout's parasitics, inside each run's window
(``make check-power``). ``scripts/power_summary.py`` splits each report:

::

    workload              total    cells  internal  switching  leakage    clock  clock %   macros
    test=workload         90.27    29.93     17.91      11.95    0.073     4.89    16.3%    60.34
    test=idle             33.55     1.25      0.79       0.36    0.100     0.41    32.9%    32.31
    test=idle_full        62.13     2.92      1.74       1.08    0.102     1.79    61.1%    59.21
    test=partial          73.26    14.22      8.76       5.37    0.088     3.31    23.3%    59.04

    workload               intake FIFO  codebook banks   sign memories    fixed
    test=workload                11.11           23.62            5.61    20.00
    test=idle                    11.02            1.03            0.26    20.00
    test=idle_full               11.02           22.55            5.64    20.00
    test=partial                 11.02           22.89            5.13    20.00

All figures are in mW. ``cells`` is standard-cell power (total less the
macros), split into internal, switching and leakage, and ``clock`` is the
clock network's part of it, with its share. The macro columns give the
Liberty power of each kind, which is the energy of the clock pin for every
enabled or disabled edge, and ``fixed`` the 20 mW that the limits add for the
twelve macros. All macro figures are estimates from typical-only views.

The idle target is held by the worse of the two stalls. ``idle`` starves the
input; ``idle_full`` holds ``out_ready`` low until the output buffer, the
pipeline and the intake FIFO are full and a beat waits at the port, then
takes a window of 2,000 cycles. Its standard-cell power is 9.8% of full load,
against 4.2% for the starved input, both within 15%. Its macro power is 98%
of full load, because the gather and sign-flip root gates stay open while
the window holds beats and every macro's clock pin keeps toggling. The
integration notes give the idle budget that follows.

Netlist simulations
-------------------

Sign-off's gate-level runs use the final netlist of rc-1, written from the
final DEF (sha256 f8de5c08...), with the kit's cell models and our macro
models. The BIST run passed from three random starts and from all ones,
about 197 s each. Its pass lines, from the first seed:

::

    bist: March C- took 2588 cycles
    bist: fault planted in u_sign1 word 5 bit 3, bist_pass 0 after 2583 cycles
    bist: fault planted in u_fifo_low word 77 bit 40, bist_pass 0 after 2583 cycles
    bist: fault planted in u_fifo_high word 0 bit 5, bist_pass 0 after 2588 cycles
    bist: fault planted in g_stage[0].g_bank[1] word 200 bit 17, bist_pass 0 after 2583 cycles
    bist: fault planted in g_stage[1].g_bank[3] word 3 bit 31, bist_pass 0 after 2588 cycles
    bist: fault planted in u_sign0 word 100 bit 63, bist_pass 0 after 2583 cycles
    bist: intake stopped after 52 beats of bist_load
    bist_load_wait: a load with idle banks answers 17 cycles after its request is raised, bound 34
    bist_load_wait:    held output, cfg phase 0: pin at -6 to 14 of a 13-cycle load, refused to 1, taken from 2, longest taken 13 cycles
    bist_load_wait:    held output, cfg phase 1: pin at -6 to 15 of a 14-cycle load, refused to 2, taken from 3, longest taken 14 cycles
    bist_load_wait: flowing output, cfg phase 0: pin at -6 to 30 of a 29-cycle load, refused to 1, taken from 2, longest taken 29 cycles
    bist_load_wait: flowing output, cfg phase 1: pin at -6 to 31 of a 30-cycle load, refused to 2, taken from 3, longest taken 30 cycles
    bist: 418596 cycles
    BENCH PASS

Each planted fault is checked further by the bench: the fail bit of the
faulty macro in the ``BIST`` register, and ``bist_done`` across a start by
the pin or the register. The scan shift ran on the same netlist with
``make check-scan`` at the 5 ns shift period, through all 16 chains:

::

    chain  0:  748 flops, not inverting, 66 bits compared, 0 wrong
    chain  9:  749 flops, inverting, 65 bits compared, 0 wrong
    chain 15:  749 flops, inverting, 65 bits compared, 0 wrong
    PASS scan shift: 16 chains, 11973 flops, at least 64 bits out of each chain

The surviving mutant
--------------------

Sign-off's mutant 102 holds ``~loading`` at 1 in the pipeline-empty term of
``vqd_ctrl``, so the memory test could leave its drain while a codebook or
sign load is still pending. Two new pieces of work tried it.

The bench's load-wait sweep, above, raises a first-stage codebook load
(bank 0, behind a stream of index-0 codes) in both cfg_clk phases, with the
output held low and then released, and with the output flowing so that the
load waits behind a busy bank queue. In each case ``bist_run`` rises in
every cycle from 6 cycles before the load's request to one cycle after its
response, 122 starts in all. Each start checks the load's response and
bound, the test's result and the BIST register, the stream's data, and a
tensor that decodes the loaded entry afterwards. Every start passes on the
RTL, and every start passes on a copy with the mutant applied, so the
mutant is still not caught.

``make prove`` proves by induction, on the control unit, the memory test,
the clock and reset unit and one codebook and one sign-memory wrapper, with
the datapath's events and both load completions left free, that no load is
pending when the drain ends or while the test holds the macros. It passes
on the design and fails on a copy that accepts codebook loads during the
test (``make prove-cases``). With the mutant (``make prove-mutant``) the same
properties fail, because in that model a load can be held back eight cycles
while no beat is owed. Whether the mutant is harmless therefore rests on one
link that is not proved: a lookup waiting in a gather bank queue means that
a beat is owed. That link runs through the intake and output units, which
the proof leaves out. The mutant stays listed.

A probe of the proof found one more case. With a core reset of one cycle
during the March test, shorter than the 8-cycle minimum of the interface
note, the sign memory wrapper keeps its test select behind a closed root
gate, and a sign load right after could lose its word. This was not run on
the full design, and it cannot happen within the specified reset length.

The release run
---------------

release-1.0 ran ``make signoff SIGNOFF_OPTIONS=--release`` on a clean clone
of the release commit 8f5dfc3, with an empty build folder and 8 threads. It
synthesized, placed, routed and wrote the views again, and gave the same
final DEF (sha256 f8de5c08...). The GDS differs in its bytes from rc-1's,
from the merge, and passed DRC and LVS again.

::

    PASS  mutants      2 of 2 items passed, 1032 s
    PASS  gatesim      24 of 24 items passed, 1044 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 37 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gurkha_vqd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report marks the run as a release. Every own check then passed, with
the same lines as after rc-1: the worst-path table, the power summary and
the BIST run's lines above came out the same, line for line. The whole
target took 42 minutes 26 seconds.

What was not run
----------------

- Setup at FF and TT and the shift mode in the worst-path record, and the
  shift and bist constraints in the clock-tree record.
- The macro clock pins arrive 20 to 83 ps after their partner flops at SS
  (`clock-tree.rst`_). Nothing fails, but the flow meant them to sit at the
  level of their unit's flops. The layout was not changed for it.
- Antenna rules (the kit has none) and device-level LVS (the kit has no
  LVS deck).

.. _clock-tree.rst: clock-tree.rst
.. _worst-paths.rst: worst-paths.rst
.. _views-check.rst: views-check.rst
