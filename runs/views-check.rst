Views by mode, timed against a top
==================================

We wrote the hand-off views of route-4 by mode and timed them against a
small top. ``make views`` now writes an SDC for each mode and Liberty at SS
and FF for func and shift, and ``make check-views`` times the block's
Liberty cell in a top of registers in every mode at both corners. Every
figure below comes from one run of both targets on the route-4 layout with
the scripts of this change, unless a line names another run. ``make
checks`` after rc-1 (commit 0cca1c4) gave the same results.

Views by mode
-------------

Each mode and corner is written in a session of its own from
``constraints/views_<mode>.sdc``, which gives no port drivers. The files are
named ``gurkha_vqd_<mode>_<corner>.lib`` and ``gurkha_vqd_<mode>.sdc``.
Nothing in the repository read the old names (``gurkha_vqd_slow.lib``,
``gurkha_vqd_fast.lib``, ``gurkha_vqd.sdc``).

BIST shares the func Liberty. We wrote a BIST Liberty at both corners once
for the comparison, and every table in it equalled the func one. The BIST
case analysis only turns the memory wrappers' selects, which lie behind the
port registers. BIST keeps its own SDC.

Shift written with ``scan_en`` held at 1, as sign-off's shift mode holds it,
gave exactly the func arcs at every port: the case analysis disables no
scan-in or data check. The shift views therefore leave ``scan_en`` free, so
that it gets setup and hold arcs to the scan flops and clock gates. Shift
then differs from func in those arcs and in its minimum period (1,331.9 ps
at SS against 988.4 ps, because cfg_clk is core_clk in shift).

Three faults of the old views were found on the way and fixed:

- ``set_clock_latency -source 0`` on every clock also cut the tree from
  core_clk to the cfg_clk gate out of cfg_clk's arrival. The Liberty came
  out the same, but the hand-off SDC carried the cut, so flat timing of a top
  would see cfg_clk about 150 ps early. Only core_clk gets it now.
- The SDC was read before the parasitics, so the budgets' reference register
  was chosen on unextracted arrivals. With the SPEF read, its arrival lay
  2.1 ps off the mean at SS and its early arrival 4.9 ps before that of the
  register chosen now. The SPEF now goes first, as in sign-off.
- At FF the library glob also read the kit's later SIMPLE RVT release. The
  arcs came out the same, and the libraries are now exactly the flow's.

.. list-table:: Views before and after
   :header-rows: 1

   * - File
     - Before
     - After
   * - LEF abstract, netlist
     - ``gurkha_vqd.lef``, ``gurkha_vqd.v``
     - byte-identical
   * - func Liberty, SS and FF
     - ``gurkha_vqd_slow.lib``, ``gurkha_vqd_fast.lib``
     - every table identical, new name and comment
   * - shift Liberty, SS and FF
     - none
     - ``scan_en`` arcs and minimum period differ from func
   * - SDC
     - ``gurkha_vqd.sdc``, func only, cfg_clk source latency 0
     - one for each mode, cfg_clk propagated from core_clk

The views use ``6_final.spef`` at both corners. The kit's extraction rules
have one RC corner, sign-off's SS, FF and TT parasitics are the same file,
and sign-off runs after the views. Written from sign-off's extraction
instead, the views moved the port slacks below by -12.2 to +10.6 ps at SS and
-6.1 to +4.9 ps at FF (``s_axil_rready`` both ways), and all six runs still
passed.

Three properties of the timing model that the router writes are left as
they are and handled in the top:

- Its clock to output arcs carry no OCV derate, while its checks do. The
  late ``out_valid`` arc is 526.0 ps at SS, the block's underated path 525.4
  ps, and the ``s_axis_tvalid`` setup arc of 114.59 ps equals the derated
  path's. The top derates the block's cell delays by the block's 5%.
- Its clock to output tables count the pin's own capacitance into their
  load (0.458 fF at ``out_valid``), which OpenSTA leaves out of the lookup. At
  5 fF that reads ``out_valid`` 4.6 ps early at SS. The top adds it.
- With ideal clocks OpenSTA moves the block's clock pin early by the view's
  clock tree path (296 ps at SS), so the top is timed with propagated clocks.

The top
-------

``scripts/check_views/top_timing.tcl`` takes the ports from the hand-off
netlist and the budgets, clocks, uncertainty, loads, case analysis and hold
exceptions from the mode's hand-off SDC. It puts a DFFHQNx1 on every port
bit, on cfg_clk (a generated clock with edges 1 2 5 on a divider) for the
control port and on core_clk for the rest. The block's clock pin takes
core_clk from the port, and the top's registers take it through a tree
whose early and late delays are those of the block's reference register,
which the view's library comment gives. Each input register's clock to
output is the input delay less the unloaded delay of the BUFx2 it drives,
which is how OpenSTA counts the budgets' driving cell, and each output
register asks the output delay as its setup time and the negated minimum as
its hold time. A top path then meets setup and hold exactly when the view's
arc meets the budget. Transfers with the control port get two core_clk
cycles, because the block's control registers take only the edges of
cfg_clk.

Results
-------

.. list-table:: make check-views, route-4 views
   :header-rows: 1

   * - Mode
     - Corner
     - Liberty
     - Worst setup
     - Worst hold
     - Result
   * - func
     - SS
     - func SS
     - +39.1 ps, ``s_axis_tvalid``
     - +45.8 ps, ``scan_in[1]``
     - PASS
   * - func
     - FF
     - func FF
     - +259.1 ps, ``s_axis_tvalid``
     - +20.5 ps, ``scan_in[1]``
     - PASS
   * - shift
     - SS
     - shift SS
     - +1,971.2 ps, ``s_axil_awvalid``
     - +44.1 ps, ``scan_en``
     - PASS
   * - shift
     - FF
     - shift FF
     - +2,208.8 ps, ``s_axis_tvalid``
     - +20.1 ps, ``scan_in[1]``
     - PASS
   * - bist
     - SS
     - func SS
     - +39.1 ps, ``s_axis_tvalid``
     - +45.8 ps, ``scan_in[1]``
     - PASS
   * - bist
     - FF
     - func FF
     - +259.1 ps, ``s_axis_tvalid``
     - +20.5 ps, ``scan_in[1]``
     - PASS

Each run writes ``build/views-check/<mode>_<corner>/ports.rpt`` with the
worst bit of every port, and the two worst paths beside it::

    Port             Dir     Clock        Setup ps  at                    Hold ps  at
    out_valid        output  core_clk        260.9  out_valid               138.4  out_valid
    s_axil_awaddr    input   cfg_clk         588.0  s_axil_awaddr[13]        60.8  s_axil_awaddr[5]    unread: s_axil_awaddr[0], s_axil_awaddr[1]
    s_axis_tdata     input   core_clk        137.7  s_axis_tdata[52]        135.8  s_axis_tdata[33]
    scan_en          input   held at 0 by the mode

The control port's address bits 1 and 0 have no arcs, since they are never
read, and the check fails if either gains one. The resets and ``bist_run``
have no hold arc, as their hold is excepted in the block's SDC.

We compared each port's worst slack with sign-off's table of route-4
(``timing/<mode>/<corner>/sta.tsv``), which lists the worst path to each
endpoint:

- Outputs read 47 to 69 ps lower at SS and 25 to 33 ps lower at FF. Sign-off's
  timer takes the reference register's late arrival for an output's setup
  and its early arrival for hold. The check clocks the top register early
  for setup and late for hold, as the top's own timing will. That register's
  spread is 56.3 ps at SS and 28.2 ps at FF.
- Control inputs in func and bist read 12 to 30 ps lower. Sign-off takes
  reconvergence credit on the tree that the reference register and the port
  register share through the cfg_clk gate, which a top register does not
  share. At ``s_axil_awvalid`` at SS the check gives 377.8 ps, and sign-off's
  timer 405.7 ps with the credit and 377.4 ps without it.
- The core_clk inputs read within 11 ps of sign-off in func and bist and
  within 12.2 ps in shift, either way. The control inputs in shift read from
  47.7 ps lower (``s_axil_rready`` setup, with 2.1 ns of slack) to 18.5 ps
  higher (``s_axil_rready`` hold at SS, 126.7 ps against 108.2 ps, of which
  11 ps comes from the extraction). The other causes are the reference
  register and the driver, which drives the view's lumped pin capacitance
  where sign-off's drives the port's RC net. Input hold can therefore read up
  to 18.5 ps better here than in sign-off.
- ``s_axis_tlast`` reads 94 to 147 ps lower in setup, because its worst path
  ends at ``u_intake.root_en``, where sign-off lists only the worse path from
  ``s_axis_tvalid``. Timed in the block with the views' constraints, which
  have no input driver, that path has 70.8 ps at SS, and the check 56.8 ps
  with the driver.

Bad input
---------

``tests/cases/check_views/late_output.tcl`` raises the late clock to output
of ``out_valid`` by 500 ps in a copy of the func SS view, and the check fails
on it::

    FAIL views func SS: out_valid misses setup by 264.1 ps; worst setup -264.1 ps at out_valid, worst hold +45.8 ps at scan_in[1]

The same copy raised by 248.0 ps passed with +0.5 ps at ``out_valid``, and by
248.6 ps failed by 0.1 ps, as 260.9 ps of slack less 1.05 times the raise
predicts. A view without the clock comment, one without the hold arc of
``out_ready``, one without the pin ``s_axis_tlast``, and an address bit
wrongly listed as unread each failed too.

Not run or not checked
----------------------

- ``make check-cases`` ran in full after rc-1 and failed every check on its
  bad input, this one among them.
- The top was first timed in OpenSTA and then in the router's own timer,
  which gave the same worst setup and hold in all six runs and the same
  report for every port at func SS, and now runs it.
- The asynchronous inputs are timed on their 500 ps input delay like the
  others. The block's own bound on them ignores clock latency and can't be
  seen in a view.
- The clock edge at the block's pin has no slew, as when the views were
  written.
- ``scan_en`` is timed at 200 MHz only here: sign-off holds it in all three
  modes. It has +2,032.9 ps of setup and +44.1 ps of hold at SS, and +31.8 ps
  of hold at FF.
- ``check-views`` is part of ``make checks``, and so of ``make signoff``, but
  not of CI, which builds no routed layout.
