gurkha-vqd specification
========================

gurkha-vqd is one slice of the accelerator's weight path. It takes lattice
vector-quantized weights from weight fetch at 4 bits a weight, looks each code
up in two stages of banked codebooks, adds the scaled residual, undoes the
randomized Hadamard rotation, and hands 32 BF16 weights a cycle to its matrix
engine. The slice is hardened flat in ASAP7 at 1.0 GHz, from release 3.0
also as a 1.1 GHz speed grade (see Speed grade of 1.1 GHz), and placed 16
times, once beside each matrix engine. When the slice stalls, its engine stalls.

The level and the RTL top module are both ``gurkha_vqd``. The ports,
registers and resets are specified in the interface note, which this
document does not repeat. The reference model (``model/vqd_model.py``) is
bit exact to this document.

Number formats
--------------

Codes
~~~~~

A code is 16 bits and covers 8 weights.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - ``index``
     - entry of the half-lattice base table
   * - [14:8]
     - ``sign[6:0]``
     - sign of elements 0 to 6, 1 for negative
   * - [15]
     - ``shift``
     - 1 for +1/4, 0 for -1/4

The sign of element 7 is implied by even parity: ``sign[7]`` is the XOR of
``sign[6:0]``, so every decoded vector has an even number of sign flips.

Base vectors
~~~~~~~~~~~~

A base vector is a 32-bit word of eight 4-bit unsigned elements, element i in
bits ``[4i+3:4i]``, each in units of 1/2. Each stage holds four codebooks of
256 vectors. The vector of (codebook c, index x) lives in bank ``x[1:0]`` of
its stage, at row ``{c[1:0], x[7:2]}``, so each 256x32 bank holds 64 vectors
of each of the four codebooks.

Decode
~~~~~~

With base element b (0 to 15), sign s and shift h, the decoded element in
units of 1/4 is

.. code-block:: text

   v = (s ? -2b : 2b) + (h ? +1 : -1)          range -31 to +31

A first-stage vector v1 and a residual vector v2 give the lane value, in
units of 2^-10,

.. code-block:: text

   w = 256 * v1 + SCALE * v2                   two-stage, SCALE 0 to 255
   w = 256 * v1                                single-stage

so ``|w| <= 31*256 + 255*31 = 15,841`` and w fits 16 bits signed.

Inverse Hadamard
~~~~~~~~~~~~~~~~

A block is 64 consecutive columns of one row, w[0] to w[63]. The butterfly
computes the unnormalized Walsh-Hadamard transform in natural order,

.. code-block:: text

   y[i] = sum over j of (-1)^popcount(i & j) * w[j]

with ``|y| <= 64 * 15,841 = 1,013,824``, which fits 21 bits signed. The
normalization of 1/8 is left to ``EXP_OFFSET``. The cross-beat stage (stride
32) comes first, then strides 1, 2, 4, 8 and 16 inside each half.

Column signs
~~~~~~~~~~~~

Each set has a sign memory of 128 words of 64 bits. The blocks of a tensor are
counted from 0 at its first block, and the count wraps to 0 after ``ROWLEN - 1``.
Block b of a row reads word b, and bit j of that word negates column j:
``z[j] = sign ? -y[j] : y[j]``.

BF16 conversion
~~~~~~~~~~~~~~~

The weight is ``z * 2^(EXP_OFFSET - 10)``, with ``EXP_OFFSET`` from -32 to
+31. For z = 0 the result is ``0x0000``. Otherwise, with ``m = |z|`` and p the
position of the leading one of m (0 to 19, since m is below 2^20):

* the biased exponent is ``127 + p - 10 + EXP_OFFSET``, between 85 and 167
  (168 after a rounding carry), so no weight overflows or underflows;
* for p of 7 or less the 8-bit significand ``m << (7 - p)`` is exact;
* for larger p, m is shifted right by ``p - 7`` and rounded to nearest, ties to
  even; a carry out of the significand raises the exponent by one;
* the result is ``{sign, exponent[7:0], significand[6:0]}``.

Tensors, beats and blocks
-------------------------

A two-stage beat carries 32 weights and two beats make a block. A
single-stage beat carries 64 weights, which intake splits into two half-beats
of four first-stage codes on consecutive cycles. From intake onward every
beat is therefore 32 weights, four lookups a stage and half a block, and the
residual lookups, window slots and lanes stay idle in a single-stage tensor.

Every beat carries its set index, a first-beat flag, a last-beat flag and its
half of the block from intake to the output, so each stage reads its own
tensor's shadow fields and sign memory while the next tensor is already in
the pipe.

Descriptor sets
~~~~~~~~~~~~~~~

Intake holds a set pointer, 0 after a core reset. A tensor starts on the set
it points to, and only once that set is armed: its first accepted beat moves
the set from armed to active, and its accepted ``s_axis_tlast`` moves the
pointer to the other set. The set turns free when the output beat with
``out_last`` is taken. Arming copies the cfg-domain descriptor into the set's
own core-domain shadow, so that neither a cfg reset nor a later write of the
descriptor can change an armed or running tensor. Arming, loads into the
codebooks a set reads and loads into its sign memory are refused while the
set is in use (interface note, Conflicts between requests).

Pipeline
--------

Data moves west to east through the units below. The 512-bit datapath is 32
lanes of one weight each, in four lane groups of 8.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Function
     - Macros
   * - Intake
     - ``u_intake``
     - input register, 128-deep FIFO with a fall-through bypass when empty,
       half-beat split, set pointer, tensor boundary
     - 2 x fakeregfile_128x64
   * - Gather
     - ``u_gather``
     - dispatch, 8 bank request queues, bank arbitration with load writes,
       return muxes, reorder window
     - 8 x fakeram7_256x32
   * - Decode
     - ``u_decode``
     - sign flips with implied parity, shift, residual scale and add
     - none
   * - Hadamard
     - ``u_hadamard``
     - 64-point butterfly over two beats
     - none
   * - Sign flip
     - ``u_signflip``
     - column signs from the set's sign memory
     - 2 x fakeram7_128x64
   * - BF16
     - ``u_bf16``
     - conversion with exponent offset, round to nearest even
     - none
   * - Output
     - ``u_outbuf``
     - output register and one skid register
     - none
   * - Control
     - ``u_ctrl``
     - AXI4-Lite slave, descriptors and shadows, load sequencing, counters,
       BIST start and status
     - none
   * - BIST
     - ``u_bist``
     - March C- on all twelve macros in parallel
     - none
   * - Clock and reset
     - ``u_clkrst``
     - cfg_clk gate, reset synchronizers, unit root clock gates
     - none

The stages from window retire to the output buffer advance together on one
registered advance signal from the output buffer, which is high while its
skid register is empty. Back-pressure on ``out_ready`` therefore freezes the
whole datapath behind the output within one cycle, bubbles included, and the
skid register absorbs the beat in flight. The gather's queues and banks keep
working behind a frozen datapath until the window is full, and intake and
its FIFO then take up the rest.

Latency
~~~~~~~

Latency is counted in cycles from the cycle in which a block's first beat is
accepted to the cycle in which ``out_valid`` first shows that block's first
output beat. It is measured with an empty pipeline, ``out_ready`` high and
input offered at the block's own rate (one beat a cycle for two-stage codes,
one beat every two cycles for single-stage ones), so that a FIFO filled by a
faster source does not count.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - input register
     - 1
   * - FIFO bypass when empty (through the macros: 3)
     - 1
   * - dispatch into the bank queues
     - 1
   * - bank address register at the queue head
     - 1
   * - bank read, four-to-one return mux and capture
     - 1
   * - window retire
     - 1
   * - decode
     - 3
   * - wait for the block's second beat
     - 1
   * - Hadamard, cross-beat stage then five in-beat stages
     - 3
   * - column sign flip
     - 1
   * - BF16 conversion
     - 2
   * - output register
     - 1
   * - total
     - 17 (19 through the macros)

The requirement is at most 20 cycles. The measured figure is in the README.

Throughput and the reorder window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stage has four banks that each serve one read a cycle, and a beat brings
four reads a stage, so a conflict-free stream (the four indices of each stage
in four different banks) runs at 32 weights a cycle. With uniformly random
indices a beat often puts two or more reads on one bank. The per-bank queues
of 8 requests absorb these bursts, and the window, which holds whole beats
from dispatch to in-order retire, sets the sustained rate. A queueing model
with the dispatch-to-retire delay of the latency table gives about 23 weights
a cycle for a 6-beat window and 24.7 for 7. With uniformly random indices the
RTL sustains 26.14 weights a cycle at 8 beats, 27.08 at 10 and 27.25 at 12
(the table in Size and outline).
The window depth is the parameter ``REORDER_BEATS``, planned at 8 and allowed
from 8 to 12. The gather rules, as model-checked, are in the gather rules
note.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Wrapper
   * - fakeregfile_128x64 (1R1W)
     - 2
     - intake FIFO, 128 entries of 128 bits
     - ``vqd_fifo_ram``
   * - fakeram7_256x32 (1RW)
     - 8
     - codebook banks, four a stage
     - ``vqd_codebook_ram``
   * - fakeram7_128x64 (1RW)
     - 2
     - sign memories, one a set
     - ``vqd_sign_ram``

Each wrapper holds the multiplexer that gives the macro to the BIST, and
after it the gate that holds the macro's enables low while ``scan_en`` is
high. From release 2.0 each wrapper also gates its macro's clock (see Macro
clock gates below). A macro's enable is high only in a cycle in which it is read or written: the
FIFO macros only when the bypass is not taken, each bank once a lookup or a
load write, and each sign memory once a block. No residual lookup is issued
for a beat of a single-stage tensor, so the residual banks stay disabled
while only single-stage tensors run and no residual codebook is loaded. The kit's views of these
macros are typical only, so their timing figures are estimates and they
carry a 10% derate.

Macro clock gates
~~~~~~~~~~~~~~~~~

From release 2.0 every macro clock pin has a ``vqd_icg`` of its own in the
memory wrapper, so that a macro sees a clock edge only in a cycle that reads
or writes it. The codebook and sign wrappers gate ``clk`` with the macro's
chip enable, and the FIFO wrapper gates ``wclk`` with the write enable and
``rclk`` with the read enable, which makes 14 gates for the 12 macros. Each
gate's enable is taken after the BIST multiplexer and before the ``scan_en``
term of the scan section, so it is the functional request or the memory
test's registered command. Each gate's test enable is ``scan_en``. The gates
are fed from their unit's root-gated clock, the clock of the wrapper's own
flops (the test command and read check registers), and not from a lane-group
gate. They have no reset term, because no flop sits behind them.

A macro does nothing on an edge with its enables low: its contents and read
data stay as they were, as in the simulation models. The macros therefore
behave as before at their pins in every cycle, and the change is invisible at
the block's ports. The FIFO never reads and writes one address in one cycle,
since a full FIFO takes no write and the memory test uses one port a cycle,
so the two gated clocks of a FIFO macro need no relation beyond the timing
of each port.

The gates take the macros' clock power with the accesses. The following hold
in steady state, once a stall has filled the FIFO and the window or the
input has drained the pipeline, over the bench's power window of each run:

* With the output stalled no bank, sign memory or FIFO port is accessed, so
  no macro is clocked.
* With the input starved the FIFO halves are neither written nor read, and
  no bank or sign memory is accessed.
* No residual lookup is issued for a beat of a single-stage tensor. In a run
  of single-stage tensors with no load into a residual codebook, the four
  residual banks get no clock edge at all.

The enable is the same signal that drives the macro's enable pin. It must be
valid at the gate's enable pin before the rising edge at the gate's clock pin,
less the gate's setup time, in the cycle before the access edge. The macro
pin is placed at the level of its unit's flops, within 20 ps of their mean
arrival at SS, and the gate sits one gate delay (60 to 100 ps at SS into the
macro's 26 fF clock pin, by its size) ahead of it. At 1 GHz at SS an enable
path from a flop at its unit's mean arrival therefore has the period less the
30 ps uncertainty, up to 120 ps of lead and the gate's setup time, which
leaves about 820 ps before the 5% derate. A launching flop that is late
against the mean costs its lateness on top. The sign memory enables start at
the output buffer's advance register, in another unit, and the FIFO read
enable at the gather's dispatch ready, so their skew counts too. Sign-off
times every enable path, and an enable that misses is mended in the RTL
patch, never by a constraint.

In BIST mode the units' root gates are open as in release 1.0, and the macro
gates open for exactly the cycles in which the March test reads or writes
each macro. A 128-word macro that has finished waits without a clock. In scan
shift every gate passes the clock, as every clock gate of the block does,
while the enable pins stay low, so shift neither reads nor writes a macro.
These edges are the only ones without an access. Capture cycles run with
``scan_en`` low, and each gate then follows the scanned-in state of its
enable, as the enable pin does.

BIST
~~~~

The BIST runs one pass of March C- on all twelve macros in parallel, writing
and reading solid words (all zeros or all ones):

.. code-block:: text

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

The 128-word macros finish first and wait. Each macro has a fail bit, which a
mismatch in any read sets. The test ends with every word 0.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Definition
   * - ``core_clk``
     - port clock, 1.0 ns in ``func`` and ``bist``, 5.0 ns in ``shift``
   * - ``cfg_clk``
     - core_clk gated by ``u_clkrst`` with the registered ``cfg_phase``,
       2.0 ns with edges {1 2 5} of core_clk

The divider is at the accelerator top. A core_clk register in the south strip
takes ``cfg_phase`` and drives the enable of the cfg_clk gate, so the block's
cfg_clk rises on the same edges as the top's. The same register qualifies
every transfer between the domains. Since cfg_clk is a gated core_clk, paths
between the domains are ordinary timed paths of one master, and neither
reset changes the other domain's clock.

Transfers between the domains follow one rule. A cfg-domain request is a
level held with its payload until its completion is seen, and the core domain
acts on it once, in a cycle qualified by the phase. A core-domain completion
stays asserted until the cfg side drops the request. Each domain's reset is
passed to the other as a level, so a core reset completes an outstanding
access with SLVERR and a cfg reset cancels a pending one and clears its
completion. Counters live in the core domain and are read through a snapshot.

Every register has a synchronous reset or none (data registers behind a
valid), because the ASAP7 scan flops have no asynchronous reset. The
synchronizer's second stage already forces the port readies and valids low,
one cycle before the reset tree reaches the logic, and the synchronized reset
is ORed into the enable of every clock gate with flops behind it, so that a
reset reaches flops behind a closed gate. The macro gates of release 2.0
have no flops behind them and no reset term. The minimum lengths in the interface note cover the
synchronizer, the reset tree, the gate opening and the pipeline flush.

.. list-table::
   :header-rows: 1

   * - Mode
     - Held
   * - ``func``
     - ``scan_en`` 0
   * - ``shift``
     - ``scan_en`` 1: every clock gate passes the clock, and cfg_clk is
       core_clk itself
   * - ``bist``
     - ``scan_en`` 0, memory wrappers on the BIST side

Clock gating
~~~~~~~~~~~~

Each unit has a root clock gate in ``u_clkrst`` whose enable comes from a
register in the unit, set one cycle ahead of the work. Inside each unit, each
pipeline stage of each lane group has a second gate enabled by that stage's
incoming valid (and the advance signal), which is registered and therefore
known a cycle ahead. Clock power then follows the data rate, which the
partial-load target needs. From release 2.0 each macro clock pin has a third
gate of its own, enabled by that macro's access (see Macro clock gates).
Every gate is a ``vqd_icg`` with its test enable on ``scan_en``.

Scan
~~~~

Scan is full. After the floorplan every flop is swapped for its SDFH twin, and
after the first global placement 16 chains are stitched by location, balanced
to within one flop, with no chain ending on a synchronizer's first stage. The
scan flops give QN only, so the chains invert. ``scan_en`` gets a buffer
tree.

While ``scan_en`` is high no macro is enabled. Each memory wrapper ANDs its
macro's enables with the inverse of ``scan_en`` after the BIST multiplexer,
so the chip enable of every codebook bank and sign memory and the write and
read enables of both FIFO register files stay low, whatever the functional
port or the memory test asks. Scan shift therefore leaves every macro's
contents and read data as they were.

The capture cycles of a scan test run with ``scan_en`` low, so the enables
then follow the flops' scanned-in state. Each capture clock can read or write
one word of every macro, at a scanned-in address and with scanned-in data,
and a scan test with capture cycles can change any macro's contents. After a
scan test, software must reset both domains and load the codebooks and the
sign words of both sets again before the next tensor, as after a BIST run.
The FIFO needs nothing, because the core reset empties it.

Size and outline
----------------

The plan estimated about 50,500 cells and 14,500 registers. Synthesis of
the frozen RTL, at the planned window of 8 beats, gives 47,948
cells and 11,973 registers, and detailed placement gives 52,252 standard
cells without the 4,443 tap cells. Every window depth adds cells and only a
little throughput.

.. list-table::
   :header-rows: 1

   * - ``REORDER_BEATS``
     - Cells after synthesis
     - Registers
     - Sustained (weights a cycle)
   * - 8
     - 47,948
     - 11,973
     - 26.14
   * - 10
     - 50,744
     - 12,723
     - 27.08
   * - 12
     - 52,951
     - 13,391
     - 27.25

We keep 8 beats, which is nearest to 50,000 placed cells and still leaves 2.1
weights a cycle above the sustained target. At that setting the block is
4.5% over the estimate, so the planned size is 52,250 placed standard cells.
The figures and the method are in the run record of the window size.

The outline follows from the scan-mapped area of the frozen RTL:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells after synthesis
     - 7,497.2 um2
   * - scan swap of 11,973 flops
     - +872.8 um2
   * - macros
     - 4,093.1 um2
   * - core at 48% and 1.2:1
     - 176.526 x 147.150 um (25,975.8 um2)
   * - die, with margins of four rows
     - 178.752 x 149.310 um

The core width is a whole number of sites and its height a whole number of
rows. The die is 931 periods of the reserved M7 tracks (0.192 um) wide, so
the top's reserved grid runs on in the same phase over the engine east of
the block. The east margin takes the extra 0.066 um.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit 7761686, the last change to ``rtl/``, and the
outline above is fixed with it. A later RTL change needs a reason from a
report, a review or a failing test, and is recorded with that reason.

Release 1.0's RTL and testbench stay as they were released. A change after
release is a patch in ``eco/`` that make applies to a copy. A change that
leaves the clock structure alone is an ECO, with its layout built as a
scripted stage on release 1.0's routed database. ECO 1
(release 1.1) adds the ``scan_en`` gate to the three memory wrappers and the
wire from each unit's ``scan_en`` to its wrappers, as the scan section above
gives. Its reason is finding E1 of the design review, a bench run that fails
on release 1.0.

Release 2.0 adds a second patch, applied after ECO 1's, which puts a clock
gate in front of each macro clock pin (see Macro clock gates). Its reason is
the power record of release 1.0: the macros drew 97% of their full-load
power with the output stalled and 31% with the input starved. A gate in
front of a routed tree can be neither balanced nor timed well, so release
2.0 is a new layout of the patched netlist on release 1.1's floorplan, not
an ECO. Ports, pins, pin order, outline, macro placement, power grid, routing
layers and the reserved M7 tracks stay as they are. Its sign-off holds the
ports, pins, pin order and outline to release 1.1's final layout, and the
floorplan check holds the rest to the same scripts and settings.

Floorplan
---------

The floorplan follows the data flow from west to east. The outline is a
rectangle at 1.2:1 (width to height), sized so that the standard-cell area
after the scan swap plus the macro area is 48% of the core, as derived above.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - west strip
     - code stream pins, input register, the two FIFO macros mirrored so their
       pins face east
   * - north band, west half
     - first-stage banks as two mirrored pairs, the pin edges of each pair
       facing a shared channel of about 12 um that holds the queue heads,
       address registers and return muxes
   * - south band, west half
     - residual banks, placed the same way
   * - centre west
     - dispatch, queues and reorder window between the bank bands
   * - centre
     - decode, then the Hadamard lanes stacked north to south
   * - north and south, east third
     - the two sign memories beside the sign flip stage
   * - east strip
     - BF16, output register and output pins in lane order
   * - south, middle
     - control, BIST, clock and reset, with their pins

Macros keep 5 um halos, and channels between macros that carry no planned
logic get soft blockages. In this floorplan the backs of the bank pairs meet
at their halos, so no such channel is left and the floorplan script creates
no blockage. Signal routing uses M1 to M7. Every third M7 track
is kept free for the engine result buses that cross the block: the
floorplan draws obstructions on those tracks while the block is routed. The
LEF abstract shows the opposite, with the reserved tracks open and the other
two thirds of M7 blocked, so that the top's router can use exactly the
reserved tracks.

Power grid
~~~~~~~~~~

Rails are on M1 and M2. M5 and M6 straps join them to a mesh of M8 and M9,
which carry power alone. M7 carries no straps. Each M8 strap lies over an M6
strap and joins it through via stacks on free M7 tracks. Bumps stand on a
50 um grid, VDD and VSS in a checkerboard, starting 25 um from the lower-left
corner of the die. The static drop limit is 3% at 1.25 times full-load power,
so 2.4% at full-load power. This limit is the block's whole share: the top's
own drop between the bumps and the M9 mesh is not counted in it.

Speed grade of 1.1 GHz
----------------------

From release 3.0 the slice comes in two parts that share one abstract: the
1.0 GHz part, which is release 2.0's layout, and a 1.1 GHz speed grade. The
grade is release 2.0's function, RTL and floorplan, laid out again for a
909 ps core clock. Chip integration picks one GDS for each part. The 1.0 GHz
part keeps its lower leakage; the grade trades leakage for speed.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - 1.0 GHz part
     - 1.1 GHz grade
   * - ``core_clk`` in ``func`` and ``bist``
     - 1.0 ns
     - 0.909 ns
   * - ``cfg_clk``, core_clk divided by two
     - 2.0 ns
     - 1.818 ns
   * - ``core_clk`` in ``shift``
     - 5.0 ns
     - 5.0 ns

The constraints are the same files for both parts. They read the core
clock's period in ps from the variable ``CORE_PERIOD_PS`` (1000 when it is
not set), which synthesis and each layout stage of the grade take from the
environment and its sign-off from its modes.

The port budgets are times on the top's wires and in the neighbours, which
a faster clock does not shorten, so the top keeps the same delays in ps and
the block takes the whole of the shorter cycle. With 30 ps of setup
uncertainty, counted from the mean register clock arrival:

.. list-table::
   :header-rows: 1

   * - Port group
     - Outside the block
     - Inside, 1.0 GHz
     - Inside, 1.1 GHz
   * - code stream, west edge (core_clk)
     - 450 ps
     - 520 ps
     - 429 ps
   * - weight output, east edge (core_clk)
     - 400 ps
     - 570 ps
     - 479 ps
   * - control port, south edge (cfg_clk)
     - 1,100 ps
     - 870 ps
     - 688 ps
   * - phase, scan and BIST pins (core_clk)
     - 500 ps
     - 470 ps
     - 379 ps
   * - resets and ``bist_run`` to the first synchronizer stage
     - 500 ps
     - 1,000 ps bound
     - 1,000 ps bound

A register-to-register path has 879 ps from the launching clock edge to the
capture edge less its setup time, against 970 ps in the 1.0 GHz part. Every
path therefore loses 91 ps, the cfg_clk paths 182 ps, and the port paths
the whole 91 ps (182 ps on the control port), since the outside part stays.

The asynchronous inputs are the exception. Their wire to the first
synchronizer stage is bounded, not timed against a capture edge, and the
bound stays at 1,000 ps in both parts, since the wire and the top's reset
tree do not change with the clock. Bounded by one period, as in the 1.0 GHz
part, the path could not meet at 909 ps: the 500 ps outside the block count
from the mean register clock arrival (about 395 ps at SS), so the signal
reaches the port 895 ps after the edge.

What each class must gain
~~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.0's worst paths at SS with its sign-off parasitics (run
record on worst paths), each class with less than 91 ps of setup slack must
gain the difference:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 2.0 slack
     - To gain at 909 ps
   * - Hadamard last stage (strides 8 and 16)
     - 14.1 ps
     - 76.9 ps
   * - Hadamard middle stage (strides 2 and 4)
     - 21.8 ps
     - 69.2 ps
   * - Hadamard cross-beat stage and stride 1
     - 21.4 ps
     - 69.6 ps
   * - decode add
     - 40.6 ps
     - 50.4 ps
   * - ``bist_run`` and the resets to their first synchronizer stage
     - 56.0 ps
     - none (bound unchanged)
   * - west stream into the intake's root enable
     - 57.7 ps
     - 33.3 ps
   * - macro clock gate enables
     - 70.3 ps
     - 20.7 ps
   * - BF16 conversion
     - 75.8 ps
     - 15.2 ps
   * - decode multiply
     - 97.2 ps
     - none (6.2 ps left)
   * - other clock gate enables
     - 108.6 ps
     - none (17.6 ps left)

Every other class has over 150 ps. The Hadamard stages add twice in a
cycle through ripple chains of full adders 23 to 26 cells deep, with over
99% of the delay in cells. A full adder's carry at SS takes 46.3 ps in RVT,
37.2 ps in LVT and 31.4 ps in SLVT, so a chain of a dozen LVT and RVT adders
moved to SLVT gains about 100 ps. The RTL is changed only where a class is
still more than about 5% of the period (45 ps) short after Vt and sizing at
placement. The trial at placement (run record of release 3.0) left every
class within 10 ps of meeting 909 ps with the plan below, so the grade has
no RTL change: its latency is 17 cycles, 15.5 ns, and its throughput per
cycle that of the 1.0 GHz part.

Vt plan
~~~~~~~

Synthesis maps the RTL for the grade's period with all three thresholds, as
it does for the 1.0 GHz part. From there on only the grade's Vt script
moves a cell to SLVT: a logic cell (no register, clock gate, tie cell, clock
buffer or macro) on the worst path to an end point whose setup slack at SS
is under a margin, 40 ps at placement with ideal clocks, 15 ps after the
clock tree and 10 ps at global route. The flow's own timing repairs size
and buffer cells but swap no threshold. In release 3.0 the buffers they add
take whichever threshold the repair picks, SLVT included, and from release
3.1 they take no SLVT cell (see Spare cells). SLVT stays at most 32% of the
logic cells, the specification's limit. At the typical corner, where
power is taken, an SLVT cell leaks about ten times its LVT twin and a
hundred times its RVT twin (a full adder 10.2, 1.0 and 0.11 nW in the kit's
Liberty, averaged over its input states). Each thousand cells moved to SLVT
from RVT therefore costs about 5 uW, which the idle runs carry in full,
since a stalled slice's cells still leak: well under 1% of the idle budget.

Layout mode at the grade's period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout's own mode leaves ``scan_en`` free. At 909 ps its 500 ps budget,
counted from the mean register arrival, ends about 15 ps after the clock
reaches the gates near the root, whose SE pins no buffer tree can reach in
that time. Sign-off times ``scan_en`` only as a constant (0 in func and
bist, 1 in shift at 5 ns), so the grade's layout mode holds it at 0 as func
does. The scan data paths keep their setup and hold repair.

Power at 1.1 GHz
~~~~~~~~~~~~~~~~

Dynamic power scales with the clock. From release 2.0's full load (80.2 mW
at the typical corner: 29.9 mW of standard cells, 30.3 mW of the macros'
Liberty power and the limits' fixed 20 mW for the arrays) the grade is
expected at about 32.9 mW of cells plus the added SLVT leakage, 33.3 mW of
macro Liberty power and 22 mW fixed (the limits scale the arrays' figures
with the clock), about 88 mW a slice. A stalled slice is expected at about
26 mW (24.3 mW at 1.0 GHz), 22 mW of it the fixed figure.

Spare cells
-----------

From release 3.1 both parts carry clusters of spare gates and scan flops in
their base layers, so that a fix after tapeout can be made in metal alone.
Release 3.1 has release 3.0's RTL and function, floorplan, grid, macro
placement and abstract, and every target of each part.

Likely fixes
~~~~~~~~~~~~

The mix follows the fixes that this design is most likely to need.

.. list-table::
   :header-rows: 1

   * - Fix
     - Cells it takes
   * - a reset-length counter beside a reset synchronizer (3 bits,
       saturating, ORed into the synchronized reset)
     - 3 flops on the synchronizer's clock, XOR2, XNOR2, AND2, NAND3, OR2,
       INV
   * - a term in a handshake or an enable of control or gather
     - AND2, OR2, NAND2, NOR2, AO21, OAI21, AOI22, INV
   * - a register's read value (a term into the read multiplexer, or a
       register bit with its hold path)
     - AO22, AND2, a flop with AO22 and INV for the hold path
   * - one bit of one lane's datapath (an inverted or exchanged bit, a
       select)
     - XOR2, XNOR2, AO22, BUFx4 to drive a long new wire, the fast pair

Cluster
~~~~~~~

Every cluster holds the same 25 cells. All are RVT, the threshold of most
of the logic, except the fast pair (NAND2 and INV), which is LVT in the
1.0 GHz part and SLVT in the grade, for a fix on a path near its limit.
A threshold can't change in a metal-only fix, so both are placed now.

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - Count
     - Width (um)
   * - NAND2, NOR2, INV
     - NAND2x1, NOR2x1, INVx2
     - 2 each
     - 1.728
   * - AND2, OR2, XOR2, XNOR2
     - AND2x2, OR2x2, XOR2x1, XNOR2x1
     - 1 each
     - 1.944
   * - AO22, AOI22, OAI21, AO21, NAND3
     - AO22x1, AOI22x1, OAI21x1, AO21x1, NAND3x1
     - 1 each
     - 2.376
   * - buffer
     - BUFx4
     - 1
     - 0.378
   * - fast pair
     - NAND2x1, INVx2 (LVT or SLVT)
     - 1 each
     - 0.540
   * - scan flop
     - SDFHx1
     - 4
     - 5.400
   * - tie
     - TIELOx1
     - 3
     - 0.486

A cluster is 12.852 um of row, 3.47 um2. With about 58 to 61 clusters
(the count follows the placement, see Places) the spares take about
200 to 212 um2, 2.1% of the standard-cell area, and add 232 to 244
flops to the chains.

Names and connections
~~~~~~~~~~~~~~~~~~~~~

Cluster n is ``spare_c<nn>`` (two digits, in the order of creation below),
and its cells are ``spare_c<nn>_<function><k>``: ``nand20``, ``nand21``,
``inv0``, ``fast_nand20``, ``flop0`` to ``flop3``, ``tie0`` to ``tie2``
and so on. Sign-off prints them as ``spare*``, so a later ``[frozen]``
table can name them.

- Gate inputs go to two of the cluster's tie cells, at most 20 pins a tie,
  and gate outputs are left open. Gates, ties and tie nets are kept from
  the repairs.
- Each flop's D goes to the third tie, SE to the ``scan_en`` net of its
  neighbours and SI onto a scan chain. QN drives the next flop of its chain
  and nothing else.
- Flops are kept from the placement stage's repairs, which would size a
  flop on its shift path (six in the first 1.0 GHz layout), and are left
  free for the tree builder, which connects their clock pins. They take the clock of the
  nearest register at the root of that register's unit: the output of the
  unit's root gate in ``u_clkrst``, ``cfg_clk`` for a cfg-domain neighbour,
  and ``core_clk`` itself beside the root-enable registers and the core
  reset synchronizer. A spare flop thus lies on the same tree as the logic
  around it, balanced with it, and runs whenever that unit runs, ahead of
  its lane-group gates, so that a fix can use it for any stage of the unit
  with an enable built from spare gates. The clusters beside the two reset
  synchronizers take the synchronizer's own clock, which runs while the
  domain is held in reset. A spare flop's D is constant, so its clock pin
  is its only power beyond leakage.

Scan
~~~~

The clusters are created after global placement and ahead of the scan
stitch, so the stitch puts every spare flop on a chain with the rest and the
16 chains stay balanced to within one flop (for example 763 to 764 flops
in the 1.0 GHz part). Full scan therefore holds once a fix uses a spare
flop, as long as its SI and SE stay as they are.

Places
~~~~~~

Sites are taken from the placement in four steps, by query:

1. a grid of 30 um over the core, starting 15 um in;
2. a site at every logic cell still more than 27.5 um (Manhattan) from a
   site;
3. a site at every control register still more than 12.5 um from a site,
   control registers being every register of control, memory test and
   clock and reset (the counters aside) and every single register at the
   top of a datapath unit (valid, first, last and set flags, root enables
   and the like);
4. a site 5 um east of the last stage of each reset synchronizer.

Steps 2 and 3 keep 2.5 um inside the distances below, because detailed
placement moves a cluster's cells by a micron or so and the repairs add
logic cells after this step: with the full distances, the first layouts
missed them by 0.07 to 1.14 um.

A site inside a macro's 5 um halo (widened by half a cluster) moves to the
nearest free point, and a moved site within 10 um of one already taken is
dropped. The cells of a cluster go into rows of at most 4 um around their
site, and detailed placement legalizes them with the rest. No spare lies
inside a macro halo. Every logic cell of each unit has a cluster within
30 um, and every control register one within 15 um, which the spare check
measures on the final layout.

What a metal-only fix can do
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later release that keeps ``base_layers`` can rewire any pin of any cell,
spares included, on M1 to M7 and their vias. It can't add, move, resize or
change the threshold of a cell, add a port, move a pin or touch a macro
pin, and it must keep off the reserved M7 tracks, which the floorplan
blocks while the block is routed, so that the engine buses still cross.
M8 and M9 carry the grid and stay as they are. A new wire costs timing like
any other, so a fix on a path near its limit uses the fast pair and the
nearest cluster.

Layout of release 3.1
~~~~~~~~~~~~~~~~~~~~~

Each part is its release 3.0 flow with the spares: flow variant ``spare``
from release 2.0's netlist and hooks, and ``spare1100`` from ``g1100``,
each from its own part's floorplan. In the grade, the repairs may use no
SLVT cell, so that SLVT goes only where the Vt script puts it (release 3.0's
hold repair added 724 SLVT buffers). In both parts the macro clock gates
are sized again on the global-route parasitics, ahead of that stage's
repair, to bring each macro clock pin nearest its unit's mean arrival at
SS, because the tree's estimate had left release 3.0's grade at 19.6 ps of
the 20 ps bound. Just before that, each unit's root clock gate (the
wrapper's ICGx1) may take a larger size that brings its unit's mean clock
arrival nearest the mean of all the core clock's flops: in the first
1.0 GHz layout with spares the input unit was clocked 27 ps after that
mean, and its port registers set the port register skew. The abstract, ports, pins and outline are release 3.0's,
which the sign-off's ``[frozen]`` table holds.

Reset hold (release 3.2)
------------------------

Release 3.2 closes the short-reset hazards of releases 1.0 to 3.1, which
relied on the integrator to hold ``core_rst_n`` for 8 core_clk cycles and
``cfg_rst_n`` for 8 cfg_clk cycles. A core reset of one cycle during the
March test could leave the sign memory wrapper's test select set, so that a
sign load right after lost its word. The gather model showed a one-cycle
core reset inside a phase-high cycle that made the core act on one control
request twice (now its run short_core_reset_no_hold). Release 3.1's RTL
does not show that one, because its control side samples the early and the
registered reset together, which span two cycles. Release 3.2 holds
each domain in reset for its minimum length after any low level that its
synchronizer passes, and reads a new revision in the ``ID`` register. It is
a metal-only change of release 3.1: both parts keep every base mask, and
the fix is made of release 3.1's spare cells. The RTL and testbench changes
are patches that make applies to copies, as for releases 1.1 and 2.0.

The rule at the ports
~~~~~~~~~~~~~~~~~~~~~

Each domain is judged at the rising edges of its own clock (core_clk for
``core_rst_n``, cfg_clk for ``cfg_rst_n``), at the output of its two-stage
synchronizer. Edges are counted from the first edge at which the reset is
seen low.

- A low level seen at 1 to 7 edges acts exactly as a reset of the minimum
  length: the domain is in reset at edges 1 to 8 and leaves it as if the
  reset had been seen high again at edge 9.
- A low level seen at 8 edges or more acts cycle for cycle as in release
  3.1, so every case of release 3.1's testbench and the interface's edge
  counts hold unchanged.
- A second low level while the hold runs does not start it again. The
  domain leaves reset at the later of edge 9 and the first edge after the
  last low one. A low level first seen at edge 9 continues the reset, which
  then ends at edge 10 at the earliest. A low level first seen at edge 10 or
  later is a new reset and starts a new hold.
- The two domains hold independently, so both resets together, or
  overlapping, act as each alone. A short cfg reset holds for 8 cfg_clk
  cycles, 16 core_clk cycles while ``cfg_phase`` toggles, in either cfg_clk
  phase.

The hold logic
~~~~~~~~~~~~~~

Each domain has a 3-bit count beside its synchronizer, on the
synchronizer's own clock, which reads only the synchronizer's output
(``seen``) and the domain's existing registered reset (``core_rst`` or
``cfg_rst``, the reset one cycle before). Nothing is added between the
synchronizer's stages.

.. list-table::
   :header-rows: 1

   * - State
     - Count
     - Registered reset
     - Reset applied
     - Next
   * - idle
     - 0
     - 0
     - ``seen``
     - holding 1 if ``seen``, else idle
   * - holding 1 to 7
     - 1 to 7
     - 1
     - 1
     - count + 1, and 0 after 7
   * - after 8 low cycles
     - 0
     - 1
     - ``seen``
     - stays while ``seen``, then idle

The hold needs nine states, not eight. The state after 8 low cycles must
release at once, as release 3.1 does, and yet must not start a new hold on
a ninth low cycle. The count therefore starts only at the first low cycle,
which the registered reset tells apart: a 3-bit saturating counter alone
either ends a 9-cycle reset 7 cycles late or lengthens every reset by 7.

::

    hold       = count != 0
    rst_early  = seen | hold
    count_next = hold ? count + 1 : {2'b00, seen & ~rst}

``rst_early`` takes the place of the synchronizer's output everywhere it was
read, so the registered reset, the port readies and valids and the root
gates' reset opening follow it as before.

Power-up and scan
~~~~~~~~~~~~~~~~~

The count's flops are spare scan flops, which have no reset. From any value
the count reaches 0 within 7 cycles, and the domain is held in reset while
it is not 0. A count c other than 0 holds the domain for 8 - c cycles. A
count of 0 with a 0 in a synchronizer stage (as power-up or a shift can
leave it) starts a full hold of 8 cycles as that 0 reaches the output. So,
whatever the port does, the domain is held for at most the minimum length
after power-up, or after ``scan_en`` falls at the end of a scan test, and
leaves reset by the 10th edge of its clock with the count known. A reset of
the minimum length at power-up, which the integration notes ask for, ends
with the count at 0 from every start state and releases exactly as release
3.1. Both domains are reset after a scan test in any case.

The hold stretches short resets only once its count is idle. A count left
running by a scan shift (or a power-up state) can reach 0 in the cycle in
which a short low level reaches the synchronizer's output while the
registered reset is still 1, and then no hold starts, so that reset may act
for as little as 3 cycles. No metal-only design avoids this, since any
state that tells a leftover count from a real hold can itself be left set
by the shift. The first reset after power-up and after a scan test must
therefore still be of the minimum length, as in releases 1.0 to 3.1. From
then on every low level that the synchronizer passes is held.

Four-state simulation can't take a flop without a reset out of X while the
reset port is constant (the count's next value is X + 1). The chosen design
does not resolve the count during a reset, so the project's four-state
reset check keeps every other flop unknown and starts the six hold flops
from each of their states in turn. Each of its eight runs forces the hold
flops' D pins to a start count (core k, cfg k + 3 modulo 8) and releases a
domain's flops at the first falling edge of core_clk at which its
synchronizer, registered reset and count are known, which must come before
its reset port rises. A two-valued sweep, on the RTL and on the final
netlist, shows the hold idle after one reset of the minimum length from
every start state, and, with the port held high from every start state,
the domain out of reset within the minimum length, by the 10th edge.
The proof that no load is pending while the March test holds the macros
runs on release 3.2's RTL with only the first core reset of the minimum
length and every later one free, down to a single sampled edge.

ID revision
~~~~~~~~~~~

The ``ID`` register reads ``0x5644_0002`` in both parts of release 3.2
(release 3.1: ``0x5644_0001``). The low half is the revision. In the layout
the read data register's bit 0 input is ANDed with the inverse of the ID
select and bit 1's is ORed with the select, where the select is the net
that is 1 exactly when the register takes an ID read (the access in its
accept state, a read, outside the cfg reset, at address 0). The plan
script finds that net in each part's netlist by its function and proves it
over every register it depends on.

The change in each part
~~~~~~~~~~~~~~~~~~~~~~~

The metal-only stage takes, for each domain, the cluster nearest the
synchronizer's second stage whose flops are on the synchronizer's clock,
and for the ID the cluster nearest the read data register, the drivers of
its two inputs and the select. It uses these cells of each domain's
cluster:

.. list-table::
   :header-rows: 1

   * - Spare
     - Inputs
     - Output
   * - ``flop0`` to ``flop2``
     - D from ``next0`` to ``next2`` (off the third tie)
     - QN gives the inverted count ``q0`` to ``q2``
   * - ``nand30``
     - ``q0``, ``q1``, ``q2``
     - ``hold``
   * - ``or20``
     - ``seen``, ``hold``
     - ``rst_early``
   * - ``nor21`` (only where an inverted load is moved)
     - ``seen``, ``hold``
     - ``rst_early_n``
   * - ``xor20``
     - ``q0``, ``q1``
     - ``next1``
   * - ``nor20``
     - ``q0``, ``q1``
     - ``carry`` (c0 and c1)
   * - ``xnor20``
     - ``q2``, ``carry``
     - ``next2``
   * - ``nand20``
     - ``q1``, ``q2``
     - ``upper`` (c1 or c2)
   * - ``ao210``
     - ``seen``, inverse of the registered reset, ``upper``
     - ``start``
   * - ``and20``
     - ``q0``, ``start``
     - ``next0``

Every used input leaves its tie. The functional loads of ``seen`` move to
``rst_early`` (or ``rst_early_n`` where they read it inverted). The scan
chain's link from the synchronizer's second stage stays on ``seen``: where
a repair buffer drives both the chain and logic, the buffer keeps the chain
and its logic loads move. The ID uses the cluster's ``and20`` (read data
bit 0's old input and the inverted select) and ``or20`` (bit 1's old input
and the select).

.. list-table:: Clusters and loads moved
   :header-rows: 1

   * - Part
     - Core domain
     - Cfg domain
     - ID
   * - 1.0 GHz
     - ``spare_c57``, 4.5 um from the synchronizer. Moved: the inverter
       ``_053941_`` and ``core_rst``'s D.
     - ``spare_c56``, 6.3 um. Moved: ``_056011_`` and ``cfg_rst``'s D.
     - ``spare_c02``
   * - 1.1 GHz grade
     - ``spare_c60``, 4.9 um. Moved: ``core_rst``'s D, ``_082064_``, and
       through ``nor21`` the inverted loads ``_071496_`` and ``_072530_``;
       the repair buffers ``rebuffer7400`` to ``7402`` keep the chain.
     - ``spare_c59``, 2.0 um. Moved: ``_062361_`` and ``cfg_rst``'s D.
     - ``spare_c46``

Each hold cluster keeps 14 of its 25 cells: one NAND2, one NOR2 (none in
the grade's core cluster, whose ``nor21`` is used, so 13 there), both INVs,
AO22, AOI22, OAI21, BUFx4, the fast pair, the fourth flop and the three
ties. Each ID cluster keeps 23.

Every path that the change adds runs through one of its new nets. We timed
the worst path through each new net over every clock group in func, setup
at SS at the grade's 909 ps in both parts (and at 1,000 ps in the 1.0 GHz
part) and hold at FF, first from the placed positions of release 3.1's
layouts (wires estimated from the placement), then on the routed result
(``make eco2-timing``).

.. list-table:: Worst new paths (ps)
   :header-rows: 1

   * - Part, group
     - Setup at SS, placed
     - Setup at SS, routed
     - Hold at FF, placed
     - Hold at FF, routed
   * - 1.0 GHz, core hold, 909 ps
     - -78.5
     - -31.5
     - +43.6
     - +44.8
   * - 1.0 GHz, core hold, 1,000 ps
     - +12.5
     - +59.5
     -
     -
   * - 1.0 GHz, cfg hold, 909 ps
     - +204.9
     - +203.1
     - +45.1
     - +44.9
   * - 1.0 GHz, ID, 909 ps
     - +209.7
     - +202.7
     - +77.5
     - +79.0
   * - grade, core hold, 909 ps
     - +0.4
     - +39.9
     - +39.7
     - +40.3
   * - grade, cfg hold, 909 ps
     - +208.5
     - +219.4
     - +42.2
     - +42.6
   * - grade, ID, 909 ps
     - +326.6
     - +332.4
     - +67.0
     - +65.7

The tightest new paths run from a core hold flop through ``hold``,
``rst_early`` and the root gates' reset opening to a root gate's enable:
the gather unit's in the 1.0 GHz part and the output buffer's in the grade.
The spare flop's QN (134 ps into five loads at SS) and the NAND3 and OR2
add about 110 ps to the synchronizer's own path there. The 1.0 GHz part is
held to its own period, at which the path has +59.5 ps routed, above the
part's worst path of +17.1 ps. At 909 ps it misses by 31.5 ps, as do many
of that part's own paths, which were never laid out for 909 ps. The grade
meets 909 ps with +39.9 ps routed, and its placement estimate of +0.4 ps was
the closest call. The cfg hold's paths into the core domain get one core
period. The hold paths at FF are the count's own loops and, in the grade,
the synchronizer to the registered reset through ``rst_early``. No path
needed another cluster or the fast pair. The change adds
123.3 um of wire in the 1.0 GHz part and 146.1 um in the grade, where the
ID select's driver lies 37 um from the nearest cluster.
