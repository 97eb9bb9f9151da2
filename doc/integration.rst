Integration notes
=================

gurkha_vqd is placed 16 times, once beside each matrix engine, as a flat hard
macro. These notes list what the accelerator top must provide and what it
gets. Port behaviour and registers are in the interface note.

Placement and abutment
----------------------

* The east edge abuts the engine: ``out_*`` pins are in lane order, lane 0 at
  the north end.
* The west edge faces weight fetch, one hop away: ``s_axis_*`` pins.
* The south edge carries the control port, scan, BIST, the clock, both
  resets and ``cfg_phase``, with ``core_clk`` at the middle.

Routing over the block
----------------------

Signal routing inside the block uses M1 to M7. Every third M7 track is left
free for the engine result buses that cross the block. The LEF abstract
blocks the other two thirds of M7 and leaves the reserved tracks open, so
the top's router can use them and nothing else on M7. M8 and M9 carry the
block's power mesh.

The block's M7 tracks lie at x = 0.016 + 0.064k um from its west edge, and
the reserved ones are those with k a multiple of 3. The top's M7 grid must
have the same pitch and put a reserved track at 0.016 um from each copy's
west edge, so each copy's x origin must lie on the top's 0.192 um reserved
period. The die is 178.752 um wide, a whole number of those periods, so the
reserved grid runs on in the same phase over the engine that abuts the east
edge. The openings carry the minimum-width rule, the block's own M7 wires are
all of minimum width, and the last M7 obstruction ends with the block's last
M7 track, 0.032 um inside the east edge.

``make check-abstract`` stacks two copies of the abstract in a column and
routes bus wires on M7 alone across both: on the first, a middle and the
last reserved track over them and on the nearest reserved track west and
east of them. It fails unless every wire runs straight from edge to edge
with no violation, or if the abstract is not a whole number of reserved
periods wide.

Copies can't abut side by side. The outputs ``out_valid``, ``out_ready`` and
``out_last`` on the east edge lie at the same heights as ``s_axis_tvalid``,
``s_axis_tready`` and ``s_axis_tlast`` on the west edge, and would short on
M4. Each slice's engine stands against its east edge, so this is not a
placement the accelerator uses.

Power
-----

The block is fed from bumps on a 50 um pitch, VDD and VSS in a checkerboard,
starting 25 um from the lower-left corner of the block, landing on its M9
straps. The block's static drop budget is 2.4% of the supply at full-load
power (3% at 1.25 times full load), and it covers only the block's own grid
below the bumps.

Clocks and timing budgets
-------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Requirement from the top
   * - ``core_clk``
     - 1.0 GHz, one tree for the block's whole clock pin
   * - ``cfg_phase``
     - high in every core_clk cycle that begins with a rising edge of the
       top's 500 MHz cfg_clk, from a register at the divider, 500 ps budget
   * - code stream
     - 450 ps of core_clk each way on the west edge
   * - weight output
     - 400 ps of core_clk each way on the east edge
   * - control port
     - 1,100 ps of cfg_clk each way on the south edge
   * - resets, ``bist_run``
     - asynchronous; held low for the minimum lengths of the interface note

The Liberty views (SS and FF) time every port against the block's mean clock
arrival at its port registers.

Test
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]`` at 200 MHz
with ``scan_en`` high. The chains invert, since the ASAP7 scan flops give only
QN. The March C- BIST is started by a rising edge of ``bist_run`` or by the
``BIST`` register, and reports on ``bist_done`` and ``bist_pass``. After a
BIST run the codebooks and sign memories hold zeros and must be loaded again.
Scan shift also writes the memories, because their enables follow the
shifted flops, so they must be loaded again after any scan test as well.

Software sequence
-----------------

1. Release ``cfg_rst_n`` and ``core_rst_n`` (either order), after their
   minimum lengths.
2. Load the codebooks through the codebook window and the sign words of set 0
   through the sign window.
3. Write ``DESC_MODE``, ``DESC_SCALE`` and ``DESC_ROWLEN`` of set 0 and arm
   it with ``DESC_ARM``.
4. Stream the tensor's codes. While it runs, load the sign memory of set 1
   and any codebook that set 0 does not read, then write and arm set 1.
5. Poll ``STATUS.ACTIVE`` before re-arming a set for the tensor after next.

Hand-off views
--------------

``make views`` writes the routed GDS, the LEF abstract, Liberty timing views
for SS and FF (each written in a session with one corner loaded), the routed
netlist, the SPEF and the functional SDC. The macros are empty cells in the
GDS, since the kit's SRAMs come without a layout. ``make check-power`` writes
the three power reports (full load, idle and partial load) from the routed
netlist with the bench's activity, in ``build/power-workload``,
``build/power-idle`` and ``build/power-partial``.
