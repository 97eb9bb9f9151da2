Clock tree of route-4
=====================

core_clk enters at the middle of the south edge and feeds ten gates in
``u_clkrst``: the nine unit root gates ``g_root[0]`` to ``g_root[8]`` (intake,
gather, decode, hadamard, signflip, bf16, outbuf, ctrl, bist) and the gate
``u_cfg_icg`` that makes cfg_clk. The lane-group gates of each unit hang below
its root gate. Each macro clock pin has a BUFx4 of its own, on the parent net
of a leaf buffer of the unit's flops, which the flow's clock-tree hook adds
after the tree is built.

``scripts/clock_tree.tcl`` reports the tree of the final layout at one corner
a session. ``make check-clock-tree`` runs it at SS and then at FF on
``6_final.odb``, with the parasitics that sign-off extracted from that layout
(``build/signoff/gurkha_vqd/parasitics/SS.spef`` and ``FF.spef``) and the
functional constraints with ``::clock_tree_built`` set. The figures below
come from that run after rc-1, the release candidate's sign-off on commit
0cca1c4, on the route-4 layout.

How it is measured
------------------

- An arrival is that of the clock's rising edge at the pin, midway between
  the early and the late arrival, as the port budgets take it. The 5%
  derates of the constraints stay in.
- Port registers are the flops whose D pin an input port reaches through
  logic and the flops that reach an output port. The scan ports are left
  out, because only the shift mode times them.
- The flops of a unit are those found by walking down from its root gate's
  output through buffers, inverters and lane-group gates. The unit's name is
  that of most of its flops.
- Skew is the latest less the earliest arrival of a group. The block's skew
  is taken over every flop of the clock.
- The enable slack of a gate is the setup and hold slack of its ENA pin
  against the gate's own clock pin.
- A macro's partners are the flops outside its wrapper on the worst setup
  path into its address and enable pins (launch) and out of its read data
  (capture). The wrapper's own flops serve only the memory test. The
  difference is the partner's arrival less the macro's. The hold column is
  the worst hold path into the same pins, from any of the launch flops.

The script fails when a figure is missing: a root or cfg_clk gate not found,
a gate whose walk finds no flops, a flop or gate output or macro clock pin
without a clock arrival, a clock without port registers, a macro without a
launch or capture partner, an enable or macro path without its check, a
clock net without parasitics (which also catches a SPEF of another layout),
or fewer or more than 12 macros. A negative slack fails it too.

Results
-------

::

    PASS clock tree at SS (ps): core_clk port registers 665 at 339.7 mean, skew 32.9, block skew 37.7;
      cfg_clk port registers 93 at 334.1 mean, skew 14.5, block skew 14.5; 10 gates at 120.6 to 264.5;
      unit skew at most 26.1 in u_signflip (g_root[4]); enable slack at least 230.3 setup and 220.9 hold;
      12 macros at 378.8 to 408.4, partners -82.8 to -19.9
    PASS clock tree at FF (ps): core_clk port registers 665 at 183.4 mean, skew 27.3, block skew 28.3;
      cfg_clk port registers 93 at 179.9 mean, skew 7.9, block skew 12.2; 10 gates at 67.5 to 143.6;
      unit skew at most 16.5 in u_signflip (g_root[4]); enable slack at least 614.2 setup and 102.0 hold;
      12 macros at 202.9 to 215.5, partners -45.2 to -10.0

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - FF
   * - core_clk port registers (665), mean arrival
     - 339.7
     - 183.4
   * - core_clk port register skew
     - 32.9
     - 27.3
   * - cfg_clk port registers (93), mean arrival
     - 334.1
     - 179.9
   * - cfg_clk port register skew
     - 14.5
     - 7.9
   * - core_clk skew over 11,788 flops
     - 37.7
     - 28.3
   * - cfg_clk skew over 185 flops
     - 14.5
     - 12.2
   * - root gate outputs
     - 120.6 to 264.5
     - 67.5 to 143.6
   * - largest skew within a unit
     - 26.1 (u_signflip)
     - 16.5 (u_signflip)
   * - least enable slack, setup and hold
     - 230.3 and 220.9
     - 614.2 and 102.0
   * - macro clock pins
     - 378.8 to 408.4
     - 202.9 to 215.5
   * - partner less macro
     - -82.8 to -19.9
     - -45.2 to -10.0

The units at SS:

::

    gate       unit         flops    GCLK     min    mean     max   skew   setup    hold
    g_root[0]  u_intake       332   202.3   340.0   353.0   362.8   22.8   378.3   283.3
    g_root[1]  u_gather      3829   126.3   328.1   338.7   351.2   23.2   315.4   354.9
    g_root[2]  u_decode      1498   146.5   332.4   342.7   354.9   22.5   350.9   386.4
    g_root[3]  u_hadamard    2862   120.6   331.9   340.9   346.6   14.8   308.9   375.5
    g_root[4]  u_signflip     709   167.0   325.4   336.4   351.6   26.1   230.3   456.6
    g_root[5]  u_bf16        1028   168.0   333.6   341.5   346.9   13.3   312.1   316.0
    g_root[6]  u_outbuf      1027   168.6   330.7   336.8   341.7   11.0   293.9   326.5
    g_root[7]  u_ctrl         371   192.3   334.6   339.6   346.5   11.8   414.2   279.2
    g_root[8]  u_bist          49   264.5   339.2   340.6   341.6    2.4   494.5   220.9
    u_cfg_icg  u_ctrl         185   168.7   325.0   335.2   339.5   14.5   395.0   457.8
    no gate    core_clk        83       -   325.1   329.1   336.1   11.0

The root gate outputs lie between 120.6 and 264.5 ps, because the tree
builder balances the flops below the gates, not the gates themselves. All
core_clk flops then lie within 37.7 ps of each other. The 83 flops without a
gate are clocked every cycle: the root enable, valid and handshake registers
of the units, the 32-bit cycle counter, and the synchronizers and registers
of ``u_clkrst``.

The macros at SS, with the partner arrival, the difference and the path
slacks:

::

    macro                                        gate         clock   launch    diff   setup    hold  capture    diff   setup
    u_gather.g_stage[0].g_bank[0].u_ram.u_macro  g_root[1]    385.5    346.0   -39.5   267.7   114.3    335.5   -50.1   475.4
    u_gather.g_stage[1].g_bank[2].u_ram.u_macro  g_root[1]    388.4    335.4   -53.0   418.9    98.8    336.9   -51.4   431.7
    u_intake.u_fifo_high.u_macro                 g_root[0]    395.2    337.6   -57.6    54.3   118.8    349.8   -45.3   566.1
    u_intake.u_fifo_low.u_macro                  g_root[0]    378.8    337.6   -41.2   120.0   112.7    358.9   -19.9   552.6
    u_signflip.u_sign0.u_macro                   g_root[4]    392.9    325.5   -67.3   308.0   104.0    333.5   -59.4   246.6
    u_signflip.u_sign1.u_macro                   g_root[4]    408.4    325.5   -82.8   275.9    97.4    332.6   -75.8   415.1

Every macro hangs on its unit's root gate. At SS the launch partners are
the codebook load register ``u_ctrl.cl_valid`` or a register of the bank's
queue for the gather banks, ``u_gather.load_wait[0]`` for the FIFO halves and
``u_outbuf.adv`` for the sign memories. The capture partners are entries of
``u_gather.u_window``, bits of ``u_intake.issue_data`` and lane registers of
``u_signflip``.

Macro clock pins arrive late
----------------------------

Every macro clock pin arrives after both of its partners: by 19.9 to
82.8 ps at SS and 10.0 to 45.2 ps at FF. Against the mean of its unit's
flops a macro is 26 to 72 ps late at SS. The hook meant the macros to be
clocked at the level of their unit's flops. The cause is the macro's own
BUFx4, which takes 77 to 89 ps at SS to drive the 25.8 fF of the macro pin
and its wire, where the leaf buffers on the same parent nets take 27 to
54 ps. These delays were read with ``report_arrival`` in a session of its
own on the same layout and parasitics, not by the script. For the second
sign memory::

    clkbuf_macro_13/A                (core_clk ^) r 288.0:341.5
    clkbuf_macro_13/Y                (core_clk ^) r 370.8:435.1
    u_signflip.u_sign1.u_macro/clk   (core_clk ^) r 375.9:440.8
    clkbuf_leaf_1__012716_/A         (core_clk ^) r 286.9:340.3

The lateness helps setup into the macros and costs the read paths, which
still keep 246.6 ps of setup slack or more at SS. Hold into the address and
enable pins keeps 17.3 ps or more at FF. Nothing fails, so the layout is not
changed. A stronger buffer in the hook would bring the macros back to the
level of the flops, and it is a layout change for a later run.

The least slack of a macro path is 54.3 ps, into the address and enable
pins of ``u_intake.u_fifo_high`` at SS. The macros have typical-only
views, so all macro path slacks are estimates. The clock pin arrivals do not
rest on the macro views.

Bad input
---------

``tests/cases/clock_tree/macro_clock_open.tcl`` takes the clock pin of
``u_signflip.u_sign0.u_macro`` off its net. ``make check-cases`` runs the
report on it at SS, and it fails::

    FAIL macro clock pin u_signflip.u_sign0.u_macro/clk has no clock arrival
    FAIL macro u_signflip.u_sign0.u_macro has no launch partner with a clock arrival
    FAIL macro u_signflip.u_sign0.u_macro has no capture partner with a clock arrival
    FAIL clock tree at SS: 3 missing figures or faults

Not covered
-----------

- Only the functional constraints are read. The tree is the same in the
  other modes, but their enable slacks are not reported.
- TT is not run. SS and FF are the corners of the timing targets.
- The parasitics are sign-off's. The flow's own ``6_final.spef`` moved the
  four pins that we compared by 0.4 to 3.3 ps, and is not used.
- The partners are found again at each corner, so a macro can have another
  partner at FF than at SS. On route-4 the FIFO halves, the first sign
  memory and some gather banks do.
- The report needs sign-off's extraction of the same layout, so it runs in
  ``make checks`` after ``make signoff`` and fails before it.
