Idle and partial-load power on the first routed layout
======================================================

The requirement holds idle standard-cell power to 15% of full load and
single-stage partial load (16 weights a cycle) to 50%. We needed an early
figure to decide whether the clock gating must change while the RTL is still
open. The routed layout already existed when this was run, so the estimate
was made on it and not on the placed netlist.

All figures below come from the routed run of commit 1ddd58e
(``6_final.odb``, ``6_final.v`` and ``6_final.spef``, copied into
``build/checks/snapshot`` before the flow was run again). The own estimate
was made with the scripts and testbench of commit e98ff90. Sign-off's power
check ran on the same database shortly before, with a testbench that gives
the same measurement windows. The figures are estimates, for these reasons:

- The three macros have typical-only Liberty views with their own power
  tables, and the requirement's figures for them (1.5 and 2.0 mW each) are
  not in those views. Only the standard-cell power enters the ratios, so this
  matters for the totals and not for the ratios.
- The activity comes from a simulation without cell delays, so glitch power
  is left out.
- Power is taken at the typical corner (TT), as the plan states.

Method
------

Each workload runs the top-level testbench on the routed netlist from a
random start state. A first run gives the measurement window that the bench
prints (``window_start_ns`` and ``window_end_ns``). A second run under the
dump harness in ``tb/power`` writes the activity of every net and cell pin
inside that window. ``scripts/power.tcl`` reads the dump with the layout's
parasitics and the functional SDC, and refuses a result unless at least 95%
of the pins take their activity from the dump. ``scripts/power_ratio.py``
then divides standard-cell power (total less macro power) by that of full
load. The target is ``make power-estimate``.

Sign-off's own power check can be run once per workload as well, with the
workload taken from a ``[vars]`` entry (``make check-power``). We ran it on
the same database from a copy of the configuration with those lines added.
Both sets of figures are in the table.

Results
-------

.. list-table::
   :header-rows: 1

   * - Workload
     - Window (ns)
     - Total (mW)
     - Macros (mW)
     - Standard cells (mW)
     - Ratio
     - Limit
   * - full load (``test=workload``)
     - 13211 to 15091
     - 71.18
     - 40.35
     - 30.83
     -
     -
   * - idle (``test=idle``)
     - 14164 to 16164
     - 13.51
     - 12.31
     - 1.20
     - 3.9%
     - 15%
   * - partial (``test=partial``)
     - 8544 to 10080
     - 53.53
     - 39.02
     - 14.51
     - 47.0%
     - 50%
   * - sign-off, full load
     - 13211 to 15091
     - 90.35
     - 60.30
     - 30.05
     -
     -
   * - sign-off, idle
     - 14164 to 16164
     - 33.44
     - 32.31
     - 1.13
     - 3.8%
     - 15%
   * - sign-off, partial
     - 8544 to 10080
     - 73.10
     - 59.01
     - 14.09
     - 46.9%
     - 50%

Sign-off's macro power adds the requirement's 1.5 and 2.0 mW per macro to the
Liberty figures, which is why its totals are 20 mW higher.

Where the partial-load power goes
---------------------------------

``scripts/power.tcl`` also sums the power by unit. Synthesis leaves most
combinational cells without a hierarchical name and the layout adds its
buffers at the top, so those are grouped by kind.

.. list-table::
   :header-rows: 1

   * - Group
     - Full load (mW)
     - Partial (mW)
     - Partial / full
   * - clock tree
     - 4.72
     - 3.14
     - 67%
   * - unnamed logic
     - 8.57
     - 3.09
     - 36%
   * - ``u_hadamard``
     - 4.75
     - 2.31
     - 49%
   * - ``u_bf16``
     - 1.73
     - 0.96
     - 55%
   * - ``u_decode``
     - 2.78
     - 0.89
     - 32%
   * - ``u_gather``
     - 1.85
     - 0.89
     - 48%
   * - other buffers
     - 1.87
     - 0.87
     - 46%
   * - hold buffers
     - 1.53
     - 0.70
     - 46%
   * - ``u_signflip``
     - 1.16
     - 0.60
     - 52%
   * - ``u_outbuf``
     - 0.98
     - 0.52
     - 53%
   * - ``u_intake``, ``u_ctrl``, ``u_clkrst``, ``u_bist``
     - 0.89
     - 0.55
     - 61%

Conclusions
-----------

- Idle is far inside its limit. What remains is mostly the clock tree ahead
  of the root gates (0.41 mW), the hold buffers (0.29 mW) and the control
  and intake units (0.15 and 0.14 mW).
- The two FIFO macros draw 11.0 mW by their Liberty in idle, as much as at
  full load, so their clock pins see every edge while the slice waits. This
  is outside the ratios, which count standard cells only, but it is most of
  the idle total.
- Partial load meets its limit with about 3 points of margin. The clock tree
  is the largest single share and falls least, to 67% of its full-load
  power, because the units' root gates stay open at one beat every four
  cycles and only the second-level gates close between beats. If the margin
  must grow, the tree between the root and the lane-group gates is where to
  look first.
- The register and combinational power of the datapath units falls to about
  half, as the rate does, which is what the lane-group gates should give.

What was not done: no estimate on the placed netlist with RTL activity (the
routed layout was available), no run at the slow or fast corner, and no
glitch power.
