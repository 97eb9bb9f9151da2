First routed layout
===================

Route-1 took the flow through the clock tree, routing and the GDS merge and
ran the whole sign-off on it. From placement to GDS took 90 s. Global
routing ended with no overflow (21% of the M2 to M7 tracks used, M7 at 7%)
and detailed routing with no violation.

Results
-------

Timing met in every mode at every corner: setup +23.8 ps at SS in func and
bist, +1.94 ns in shift, and hold +13.2 ps at FF. Equivalence with the
synthesized netlist, the RTL check, crossings, LVS, DRC, routing, the grid
and the drop (0.64% at the workload's 38.4 mW) passed. Three checks failed
on the layout:

- ``clocks``: 76 of 11,973 clock pins over the 60 ps slew limit at TT, the
  worst 203 ps at ``u_intake.u_fifo_high.test_addr[0]``.
- ``electrical``: ``scan_out[10]`` met logic with no buffer between.
- ``structure``: four unread inputs, ``s_axil_awaddr[1:0]`` and
  ``s_axil_araddr[1:0]``.

Cause and fix
-------------

The macro clock pins had been joined to the leaf net of their partner flop
after the tree was built. Each pin loads 25 fF, and a leaf BUFx3 with two of
them and nine flops gave a 205 ps edge. Each macro clock pin now has a BUFx4
of its own on the leaf buffer's parent net, so it is clocked at the level of
its unit's flops without slowing them.

The scan outputs are tied low in the RTL, so no output buffer was put on
them, and the stitched chain's last flop drove the port directly. Each
scan output now has a buffer that repair keeps.

The address bits are byte offsets that the interface ignores, and are listed
under ``[[allow]]`` with that reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-1
     - Route-2
   * - Worst clock pin slew at TT
     - 203.3 ps
     - 52.8 ps
   * - Clock pins over 60 ps
     - 76
     - 0
   * - Setup slack at SS
     - 23.8 ps
     - 18.9 ps
   * - Hold slack at FF
     - 13.2 ps
     - 16.0 ps
   * - Cell area
     - 9471.8 um2
     - 9505.4 um2

Route-2 ran only placement, macros, slack, clocks and electrical. The other
checks were not run again on it.

Not settled
-----------

- The drop read 0.64% at the bench's workload power of 38.4 mW, of which
  32.3 mW is the macros'. The grid was sized for an estimated 100 mW of full
  load, so it is denser than the measured workload needs. It is kept until
  the full-load workload's power is confirmed.
- The bench's memory-test run fails on the RTL, which stops coverage and
  the gate simulation of that run, and the mutants check stops on a refused
  descriptor write.
