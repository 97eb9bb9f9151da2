Clock latency of release 3.1
============================

core_clk enters at the middle of the south edge. A short trunk of buffers
feeds the nine unit root gates in ``u_clkrst`` (``g_root[0]`` to
``g_root[8]``), and each root gate drives its unit's tree. The tree builder
treats the root gates as sinks and delays every branch to the level of the
slowest one, so the deepest unit tree sets the latency of the whole block.

Release 3.1's registers are clocked about 30 ps later than release 3.0's
(sign-off's clock latency 379.7 against 349.3 ps in the 1.0 GHz part and
368.8 against 338.5 ps in the grade). The release record left the cause
open. The suspect was the root gate trim at global route, which sizes up to
six root gates above the wrapper's ICGx1 on a tree that was built for ICGx1
clock pins. This run measured the root gates and the unit means at global
route, as built and with the trimmed gates set back to ICGx1, and finds that
the trim is not the cause. The later clock was already in the tree as the
tree builder left it.

Run
---

Run clock-latency is ``make clock-latency THREADS=2`` at commit c697560
(script ``scripts/clock_latency.tcl``), four sessions of about 10 s each in
the router on 2 threads. Each session reads one global-route database as the
build holds it, loads the SS libraries of the three thresholds and the macro
views, sets the platform's layer figures, sources the layout's constraints
with the tree built, as the flow's tree hook does, and estimates the
parasitics from the global routes as the global-route stage does. The router
runs it because the databases are its own and the global routes are needed.

.. list-table::
   :header-rows: 1

   * - Database (``5_1_grt.odb``)
     - Part
     - sha256
     - Final DEF of the same build
   * - ``gates``
     - release 3.0, 1.0 GHz
     - b2d5c6ea...
     - 3ed861f3... (gates-2)
   * - ``spare``
     - release 3.1, 1.0 GHz
     - 42e4a9a2...
     - f1558b57... (spare-3)
   * - ``g1100``
     - release 3.0, grade
     - 293769d9...
     - 02b1f05b... (g1100-3)
   * - ``spare1100``
     - release 3.1, grade
     - 693a878b...
     - 2ade43bb... (spare1100-3)

The global-route stage writes ``5_1_grt.odb`` after the root gate trim, the
macro gate trim and the stage's repairs. Arrivals are the late rising
arrival with the constraints' 5% derate, as the trim measures them. They
are the router's estimates at global route and read 54 to 64 ps above
sign-off's clock latency, which is taken on extracted parasitics. Only
their differences are used here.

For each database the script reports the drivers from the port to each
root gate, each root gate's cell, clock pin capacitance, input slew and
arrivals at CLK and GCLK, and the mean arrival of the flops under each gate.
Where a root gate is larger than ICGx1, the session then replaces it with
ICGx1 in memory, routes its moved pins again globally, estimates the
parasitics again and reports the same figures. Nothing is written back.

Results
-------

The block's core_clk flops, mean arrival at SS on the global routes:

.. list-table::
   :header-rows: 1

   * - Part
     - Release 3.0
     - Release 3.1 as built
     - Release 3.1 with ICGx1 root gates
     - Later by (ICGx1)
   * - 1.0 GHz
     - 402.8 ps (11,788 flops)
     - 443.2 ps (12,004 flops)
     - 443.0 ps
     - 40.2 ps
   * - grade
     - 397.2 ps (11,788 flops)
     - 424.9 ps (12,020 flops)
     - 426.1 ps
     - 28.9 ps

Setting the trimmed gates back to ICGx1 moves the block's mean by 0.2 ps in
the 1.0 GHz part and by 1.2 ps in the grade. Release 3.1 stays 40.2 and
28.9 ps later than release 3.0 without the trim.

Root gates of the 1.0 GHz part (ps, fF; CLK pin capacitance from the
library):

.. list-table::
   :header-rows: 1

   * - Root gate
     - 3.0 slew
     - 3.0 CLK / GCLK
     - 3.1 cell, CLK pin
     - 3.1 slew
     - 3.1 CLK / GCLK
     - ICGx1 slew
     - ICGx1 CLK / GCLK
   * - g_root[0] (u_intake)
     - 24.2
     - 198.0 / 237.3
     - ICGx2, 2.01
     - 13.1
     - 235.0 / 260.6
     - 13.1
     - 233.4 / 262.3
   * - g_root[1] (u_gather)
     - 52.1
     - 115.5 / 157.8
     - ICGx2p67DC, 5.51
     - 71.5
     - 148.6 / 181.0
     - 59.8
     - 144.1 / 180.2
   * - g_root[2] (u_decode)
     - 12.6
     - 147.7 / 173.0
     - ICGx1, 2.01
     - 27.4
     - 181.6 / 212.1
     - 27.3
     - 179.8 / 210.3
   * - g_root[3] (u_hadamard)
     - 56.7
     - 118.5 / 151.1
     - ICGx1, 2.01
     - 27.7
     - 181.7 / 212.0
     - 27.5
     - 179.9 / 210.2
   * - g_root[4] (u_signflip)
     - 21.7
     - 171.1 / 197.2
     - ICGx5, 2.00
     - 56.3
     - 200.5 / 243.1
     - 56.3
     - 198.9 / 232.6
   * - g_root[5] (u_bf16)
     - 20.0
     - 172.1 / 200.3
     - ICGx1, 2.01
     - 14.1
     - 206.8 / 233.6
     - 14.1
     - 205.6 / 232.5
   * - g_root[6] (u_outbuf)
     - 20.1
     - 172.4 / 198.5
     - ICGx1, 2.01
     - 11.2
     - 230.3 / 256.1
     - 11.2
     - 229.2 / 255.0
   * - g_root[7] (u_ctrl)
     - 46.0
     - 202.9 / 236.8
     - ICGx5, 2.00
     - 19.8
     - 245.0 / 275.9
     - 19.9
     - 243.4 / 269.3
   * - g_root[8] (u_bist)
     - 16.4
     - 270.6 / 297.3
     - ICGx5, 2.00
     - 48.3
     - 299.0 / 340.2
     - 48.3
     - 297.5 / 332.1

Root gates of the grade:

.. list-table::
   :header-rows: 1

   * - Root gate
     - 3.0 slew
     - 3.0 CLK / GCLK
     - 3.1 cell, CLK pin
     - 3.1 slew
     - 3.1 CLK / GCLK
     - ICGx1 slew
     - ICGx1 CLK / GCLK
   * - g_root[0] (u_intake)
     - 52.9
     - 188.4 / 226.9
     - ICGx4DC, 5.51
     - 29.7
     - 236.8 / 264.8
     - 22.6
     - 230.5 / 269.5
   * - g_root[1] (u_gather)
     - 82.0
     - 121.9 / 167.7
     - ICGx4DC, 5.51
     - 78.8
     - 141.9 / 175.4
     - 66.2
     - 137.0 / 174.2
   * - g_root[2] (u_decode)
     - 60.5
     - 109.4 / 144.8
     - ICGx4, 2.00
     - 13.3
     - 170.7 / 197.7
     - 13.0
     - 167.4 / 193.9
   * - g_root[3] (u_hadamard)
     - 65.8
     - 112.9 / 148.9
     - ICGx1, 2.01
     - 12.5
     - 161.4 / 187.4
     - 12.4
     - 160.2 / 186.1
   * - g_root[4] (u_signflip)
     - 13.8
     - 154.4 / 180.7
     - ICGx1, 2.01
     - 20.4
     - 179.9 / 213.8
     - 20.3
     - 178.4 / 212.2
   * - g_root[5] (u_bf16)
     - 16.5
     - 157.3 / 183.7
     - ICGx1, 2.01
     - 20.5
     - 180.0 / 208.6
     - 20.3
     - 178.4 / 207.0
   * - g_root[6] (u_outbuf)
     - 16.6
     - 157.6 / 189.6
     - ICGx1, 2.01
     - 20.7
     - 180.3 / 213.3
     - 20.5
     - 178.7 / 211.6
   * - g_root[7] (u_ctrl)
     - 53.6
     - 189.0 / 223.6
     - ICGx2, 2.01
     - 15.8
     - 239.3 / 264.0
     - 15.8
     - 236.9 / 263.2
   * - g_root[8] (u_bist)
     - 39.6
     - 288.8 / 320.6
     - ICGx2, 2.01
     - 26.0
     - 327.6 / 355.4
     - 26.0
     - 322.2 / 351.1

Mean arrival of the flops under each gate (ps), with the spare flops among
them in release 3.1:

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.0 GHz 3.0
     - 1.0 GHz 3.1
     - 1.0 GHz ICGx1
     - Spares
     - Grade 3.0
     - Grade 3.1
     - Grade ICGx1
     - Spares
   * - u_intake
     - 426.8
     - 455.9
     - 462.3
     - 24
     - 425.1
     - 437.0
     - 452.7
     - 12
   * - u_gather
     - 402.5
     - 442.5
     - 446.1
     - 52
     - 407.2
     - 426.5
     - 430.4
     - 68
   * - u_decode
     - 396.9
     - 442.1
     - 440.3
     - 32
     - 392.5
     - 426.6
     - 427.3
     - 40
   * - u_hadamard
     - 402.9
     - 443.8
     - 442.0
     - 36
     - 388.0
     - 422.0
     - 420.7
     - 36
   * - u_signflip
     - 403.6
     - 443.8
     - 436.3
     - 0
     - 395.6
     - 425.4
     - 423.8
     - 12
   * - u_bf16
     - 407.5
     - 441.5
     - 440.3
     - 32
     - 392.7
     - 423.5
     - 421.9
     - 32
   * - u_outbuf
     - 400.3
     - 443.3
     - 442.1
     - 4
     - 386.8
     - 420.6
     - 418.9
     - 0
   * - u_ctrl
     - 403.1
     - 442.4
     - 438.2
     - 12
     - 401.6
     - 427.7
     - 430.1
     - 20
   * - u_bist
     - 401.7
     - 439.0
     - 435.2
     - 8
     - 403.2
     - 433.3
     - 431.9
     - 4
   * - core_clk, no gate
     - 394.1
     - 440.1
     - 438.6
     - 16
     - 396.6
     - 422.8
     - 418.6
     - 8
   * - cfg_clk
     - 407.7
     - 438.0
     - 436.4
     - 16
     - 403.9
     - 426.4
     - 424.0
     - 12

Cause
-----

The trim loads the tree only where it picks a DC size (``ICGx2p67DC`` and
``ICGx4DC``), whose clock pin is 5.51 fF against 2.01 fF for ICGx1 to ICGx5.
On the gather unit's gate that raises the input slew by 11.7 and 12.6 ps and
the CLK arrival by 4.5 and 4.9 ps. The gates further down the trunk arrive
1 to 2 ps later in the 1.0 GHz part, and 1 to 5 ps later in the grade,
where the input unit's gate is a DC size as well (+6.3 ps at its own CLK).
A larger gate wins that back between CLK and GCLK, so the unit means move
by 1 to 16 ps either way and the block's mean by 1.2 ps at most. The trim
did what it was meant to do: the input unit's mean comes 6.4 ps (1.0 GHz)
and 15.7 ps (grade) earlier.

The later clock comes from the tree itself. The trim runs at global route,
and the tree stage's own log, written before it, already puts the units'
means that much later. The macro gate tap lines of the tree stage give the
mean of the first-stage bank 0's unit (gather) on placement estimates, in
release 3.0's 1.0 GHz part, release 3.1's, release 3.0's grade and release
3.1's::

    macro gate u_gather.g_stage\[0\].g_bank\[0\].u_ram.u_macro_gate.u_gate: ICGx6p67DC_ASAP7_75t_R behind a buffer 3 levels up, +0.9 ps from the unit mean 354.6
    macro gate u_gather.g_stage\[0\].g_bank\[0\].u_ram.u_macro_gate.u_gate: ICGx2_ASAP7_75t_R behind a buffer 4 levels up, -1.0 ps from the unit mean 391.0
    macro gate u_gather.g_stage\[0\].g_bank\[0\].u_ram.u_macro_gate.u_gate: ICGx6p67DC_ASAP7_75t_R behind a buffer 3 levels up, -0.5 ps from the unit mean 353.0
    macro gate u_gather.g_stage\[0\].g_bank\[0\].u_ram.u_macro_gate.u_gate: ICGx5p33DC_ASAP7_75t_R behind a buffer 3 levels up, -1.0 ps from the unit mean 383.5

That is 36.4 and 30.5 ps later, close to what sign-off measured on the
routed layouts. The report of this run shows the trunk's first two buffers of the 1.0 GHz
part in release 3.0 and in release 3.1::

    driver                     cell        in_arr in_slew out_arr out_slew net_cap loads
    clkbuf_0_core_clk          BUFx12f       12.5    29.4    46.5    26.0   14.81     1
    clkbuf_leaf_0_core_clk     BUFx16f       58.1    43.0   106.6    46.3   34.60     7

    clkbuf_0_core_clk          BUFx5          5.9    17.0    53.8    55.8   14.91     1
    clkbuf_leaf_0_core_clk     BUFx24        67.9    68.1   128.7    42.2   37.37     4

The gather unit's gate hangs on the first leaf net of the trunk and its tree
is the deepest, so the gather branch sets the latency. Taken with the gate
at ICGx1, that branch is later in two places:

- The trunk's first buffer is a BUFx5 in both parts of release 3.1, where
  release 3.0 had a BUFx12f (1.0 GHz) and a BUFx6f (grade). It drives
  about as much wire to the first leaf buffer as before (14.9 against
  14.8 fF, 12.4 against 11.0 fF in the grade), with an output slew of
  55.8 ps against 26.0 ps in the 1.0 GHz part. The first leaf buffer's
  output then switches at 128.7 ps against 106.6 ps (+22.1), and at
  119.4 ps against 100.0 ps (+19.4) in the grade. The gather gate's CLK
  follows at 144.1 against 115.5 ps (+28.6) and 137.0 against 121.9 ps
  (+15.1). The tree builder chose these cells before the trim runs.
- The gather unit's own tree, from GCLK to the mean of its flops, takes
  265.9 ps against 244.7 ps in the 1.0 GHz part (+21.2) and 256.3 against
  239.4 ps in the grade (+16.9). In the grade it has 7 levels against 6. The
  tree stage's log shows 10 levels against 9 in both parts, and 123 and 80
  clock nets with a fanout of one to four against 28 and 19 in release
  3.0, which fits the clusters of four spare flops on leaf nets of their
  own. Each unit's spare flops arrive between 21 ps before and 9 ps after
  its mean, so they are not late themselves.

Less gate delay (36.1 against 42.3 ps, 37.1 against 45.9 ps) takes a little
back. In sum the gather branch is 43.6 ps later in the 1.0 GHz part and
23.2 ps later in the grade, and the builder delays every other unit to it.
We did not separate how much of the deeper gather tree is due to the spare
flops and how much to the new placement: that needs the tree built again,
which is a layout run.

What a later layout should do
-----------------------------

A metal-only release can't change any of this, because the trunk buffers,
the tree and the root gates are cells in the base layers. A later layout
from placement onwards should:

- give the tree builder its root buffer (``clock_tree_synthesis
  -root_buf``), at least the BUFx12f of release 3.0's 1.0 GHz tree, and
  check the slew at the first leaf buffer. Release 3.0's trunk suggests
  about 20 ps back.
- hold the spare flops' clock pins out of the tree while it is built and
  join each to a leaf net of its unit afterwards, as the macro clock pins
  are, so that the builder balances the logic's flops alone. Whether that
  returns the gather tree to release 3.0's depth is not known until it is
  run.
- keep the root gate trim. It costs the block's mean 1.2 ps at most, and
  it is what brought the input unit back to the block's mean.

Bad input
---------

The script fails unless it finds exactly nine root gates, every gate has
flops below it and every pin that it reads has a rising clock arrival.
``make clock-latency-case`` removes ``g_root[8]`` from a copy of the 1.0 GHz
part's global-route database and runs the report on it, which fails as it
must::

    FAIL clock latency: 8 of the 9 root gates found in build/clock-latency/cases/root_gate_removed.odb

What was not run
----------------

- Only SS was run, on the router's global-route estimates. Hold at FF and
  sign-off's extracted parasitics were not read, so the sizes of the two
  causes at sign-off are not known. Sign-off's difference (30.4 and
  30.3 ps) is smaller than this run's in the 1.0 GHz part (40.2 ps).
- The gates set back to ICGx1 were not legalized. ICGx1 is the smallest
  size, so it overlaps no neighbour.
- The layouts of spare-2 and spare1100-2, which had no trim, are no longer
  in the build, and the release record's comparison with them was not
  repeated.
- The proposals above were not tried.
