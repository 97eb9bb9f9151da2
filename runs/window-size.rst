Reorder window size
===================

The requirements plan a reorder window of 8 beats and allow up to 12 after
trial synthesis, with the block at about 50,000 placed cells. We measured
the cell count and the sustained rate at 8, 10 and 12 beats on the RTL of
commit e8b2456, and kept ``REORDER_BEATS`` at 8.

Method
------

For 10 and 12 beats, the default of ``REORDER_BEATS`` in ``vqd_gather`` was
changed in a copy of the checkout outside the repository, then ``make synth``
and ``signoff run signoff/gurkha_vqd.toml --only bench`` ran in that copy.
The 8-beat figures come from the same commands on the checkout itself. The
cell counts are the synthesis summary's, before scan and layout. The placed
count is only known at 8 beats: 52,252 standard cells after detailed
placement, not counting 4,443 tap cells, with scan flops and placement
repair in.

Results
-------

.. list-table::
   :header-rows: 1

   * - ``REORDER_BEATS``
     - Cells after synthesis
     - Registers
     - Cell area (um2)
     - Sustained (weights a cycle)
     - Bench
   * - 8
     - 47,948
     - 11,973
     - 11,487.4
     - 26.14
     - 15 of 15 passed
   * - 10
     - 50,744
     - 12,723
     - 11,943.3
     - 27.08
     - 15 of 15 passed
   * - 12
     - 52,951
     - 13,391
     - 12,322.2
     - 27.25
     - 15 of 15 passed

Each extra pair of beats adds about 2,500 cells and 350 registers, mostly
window entries of 128 result bits a stage, and gains less than one weight a
cycle. The placement adds about 4,300 cells to the synthesized count (scan
muxes do not add cells, but setup repair and port buffers do), so 8 beats
gives 52,252 placed cells and 10 beats would give about 55,000.

Decision
--------

8 beats is nearest to 50,000 placed cells and meets the sustained target of
24 weights a cycle with a margin of 2.1. At the smallest allowed window the
block is 4.5% over the estimate of 50,000 placed cells, so the specification
gives the measured count as the planned size. Synthesis alone gives fewer
cells (47,948) and far fewer registers (11,973) than the plan's estimate of
about 50,500 cells and 14,500 registers; the difference to the placed count
is repair and port buffering.
