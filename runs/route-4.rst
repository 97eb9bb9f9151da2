Frozen outline
==============

Route-4 is the first layout on the frozen outline, and the first whole
sign-off run with nothing pending. The flow settings are those of commit
e8b2456 and the RTL that of 7761686. Sign-off ran on commit ad2a568, and
again on 304b81d with power taken inside the workload's window. The flow was
run again between the two, after a comment in the outline script changed,
and gave the same layout: the same 62,651 cells and the same worst slack in
the final report.

Cause
-----

A new check of the LEF abstract (``make check-abstract``) routes three bus
wires across one copy of the abstract on M7 alone. On the route-3 abstract it
failed. The M7 obstructions between two reserved tracks are merged into
rectangles 0.096 um wide, and the technology's wide-metal spacing of
0.072 um then applies to them. Each opening leaves only 0.032 um beside a
top wire, so the global router had no M7 room over the block and the
detailed router left 5 spacing violations:

::

    FAIL abstract crossing: global route stopped with GRT-0116, 5 violations in build/abstract-check/views/drc.rpt

The same check showed a second fault. The block's reserved tracks lie at
x = 0.016 + 0.192k um from its west edge, but the die was 178.686 um wide,
which is not a multiple of 0.192 um, so copies placed side by side would not
keep one grid of reserved tracks.

Fix
---

- The abstract's M7 obstruction layer carries ``DESIGNRULEWIDTH`` at the M7
  minimum width (9fdf111). The view script stops if any of the block's own M7
  wires is wider, which none is.
- The outline is frozen (e8b2456) at the core that the scan-mapped area and
  the macros give at 48% and 1.2:1, 176.526 x 147.150 um, and the die is
  widened by 0.066 um on the east to 178.752 um, 931 periods of the reserved
  tracks.

After the fix the check passes on the route-4 abstract:

::

    bus_0 at x 5.008 um: M7 from the south pin up to 159.310 um, 0 shapes off the track, crosses
    bus_1 at x 94.288 um: M7 from the south pin up to 159.310 um, 0 shapes off the track, crosses
    bus_2 at x 183.568 um: M7 from the south pin up to 159.310 um, 0 shapes off the track, crosses
    PASS abstract crossing: 3 bus wires cross the block on reserved M7 tracks

Results
-------

Global routing ended with no overflow after three extra iterations, M2 to M7
at 21% of their tracks and M7 at 6%. Detailed routing left no violation.

::

    PASS  slack        54 of 54 items passed, 259 s
    PASS  ir           2 of 2 items passed, 627 s
    PASS  gatesim      24 of 24 items passed, 766 s
    PASS  drc          3 of 3 items passed, 785 s
    PASS  mutants      2 of 2 items passed, 877 s
    SIGNOFF PASS gurkha_vqd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-3
     - Route-4
   * - die (um)
     - 178.686 x 149.310
     - 178.752 x 149.310
   * - setup WNS at SS, func and bist (ps)
     - +21.5
     - +17.7
   * - setup WNS at SS, shift (ns)
     - +1.94
     - +1.97
   * - hold WNS at FF (ps)
     - +15.4
     - +12.4
   * - standard-cell area (um2)
     - 9,546.3
     - 9,466.5
   * - placed cells, taps and fill included
     - 62,136
     - 62,651
   * - wire length (um)
     - 385,208
     - 383,442
   * - static drop in the workload
     - 0.64%
     - 0.64%, and 1.56% inside the full-load window
   * - power in the workload (mW)
     - 38.53
     - 38.43, and 90.27 inside the full-load window
   * - clock latency, skew (ps)
     - not recorded
     - 340, 37.8
   * - verdict
     - FAIL, two stale pending rows
     - PASS

The first sign-off run averaged power over the whole workload run,
codebook loading included. The own power ratios failed on that (idle 26.2%,
partial 64.4%), which showed the missing window. With the window
(304b81d) full load reads 90.27 mW, the ratios pass at 4.2% and 47.5%, and
the static drop, now taken at full-load power, is 1.56% against its 2.4%
limit. Every other figure of the second run equals the first.

Release run
-----------

``make signoff`` then ran from an empty build folder on commit 38010e5:
synthesis, the flow to GDS, the views, the whole sign-off and the own
checks, in 29 min 18 s. It rebuilt the same layout, and every figure equals
the second run's, so the record check passed as well::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gurkha_vqd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS power ratio idle: standard-cell power 4.2% of full load (at most 15%)
    PASS power ratio partial: standard-cell power 47.5% of full load (at most 50%)
    PASS xprop reset: 13 control outputs known in each of 200 cycles after both resets
    PASS abstract crossing: 5 bus wires cross a column of two copies on reserved M7 tracks and beside it

After the release run the bench gained a core reset in each cycle of a
codebook load (commit 6168d6c). Sign-off's gate-level runs, mutants and
coverage ran again on the route-4 netlists with that bench and passed: 24 of
24 gate-level runs, 30 of 30 and 19 of 20 mutants caught (the same survivor
as before), 99.89% of lines and 99.46% of branches.

What is not covered
-------------------

- The three macros have typical-only timing views, so every path through
  them, and their power, is an estimate.
- The antenna check is not applicable, because the kit has no antenna rules.
- The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device.
- The abstract check was at first run on one copy of the abstract. Run
  later on two copies in a column, it found that the last M7 obstruction
  reached the east edge and blocked the top's next reserved track. The view
  script now ends it with the block's last track; the layout is unchanged.
