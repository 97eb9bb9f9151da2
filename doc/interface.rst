Interface
=========

gurkha_vqd has four interfaces: the code stream from weight fetch, the BF16
weight output to the matrix engine, the AXI4-Lite control port, and the test
pins. This note gives what is seen at the ports and in the registers, fully
enough to verify the block from. Numbers that the datapath computes are
defined in the specification, section Number formats.

Every release from 3.0 on has the same ports, pins and abstract in both of
its parts. Release 3.1 adds spare cells inside the block and changes
nothing that is seen at the ports or in the registers, except that each
scan chain holds up to a dozen more flops. Release 3.2 holds each domain in
reset for its minimum length after a shorter reset (see Resets) and reads
a new revision in ``ID``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - 1.0 GHz, or 1.1 GHz in the speed grade. Every register of the block
       is clocked by it or by a gated copy of it.
   * - ``cfg_phase``
     - in
     - High in each core_clk cycle that begins with a rising edge of the
       accelerator's cfg_clk, core_clk divided by two (500 or 550 MHz). It must toggle every cycle while the
       block is in use and through every reset of either domain.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous at the port.
   * - ``cfg_rst_n``
     - in
     - Configuration reset, active low, asynchronous at the port.

The block makes its own cfg_clk from core_clk with a clock gate enabled by the
registered ``cfg_phase``. The control port is sampled on its rising edges,
which fall on the same core_clk edges as those of the accelerator's cfg_clk.
The control port's inputs and outputs are therefore timed against cfg_clk.
The cfg domain, its reset synchronizer and its reset hold run only on these
edges, so ``core_clk`` must run and ``cfg_phase`` must toggle through every
reset of either domain: with ``cfg_phase`` held low, a cfg reset has no
effect.

Code stream
-----------

An AXI4-Stream slave, 128 bits wide, on the west edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``s_axis_tvalid``
     - in
     - Beat offered.
   * - ``s_axis_tready``
     - out
     - Beat accepted at the rising edge where both are high.
   * - ``s_axis_tdata[127:0]``
     - in
     - Eight 16-bit codes, code k in bits ``[16k+15:16k]``.
   * - ``s_axis_tlast``
     - in
     - Last beat of a tensor.

A tensor is a sequence of beats ended by ``s_axis_tlast``. Each tensor is
decoded with one of two descriptor sets. The first tensor after a core reset
uses set 0, and the sets then alternate: every accepted ``s_axis_tlast`` moves
to the other set. ``s_axis_tready`` stays low while the next tensor's set is
not armed.

In a two-stage tensor a beat holds four first-stage codes (codes 0 to 3) and
four residual codes (codes 4 to 7). Residual code k adds to the weights of
first-stage code k. The beat carries 32 weights, code k covering weights
``8k`` to ``8k+7``, and two beats make one 64-column block. In a single-stage
tensor a beat holds eight first-stage codes and 64 weights, which is one
block, and code k covers weights ``8k`` to ``8k+7``.

A two-stage tensor must have an even number of beats. The block takes
``s_axis_tlast`` only on the second beat of a two-stage block. On a first
beat it is ignored and the sticky status bit ``FRAME_ERR`` is set, so that
the blocks stay aligned.

Weight output
-------------

A valid/ready source, 512 bits wide, on the east edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``out_valid``
     - out
     - Beat offered.
   * - ``out_ready``
     - in
     - Beat taken at the rising edge where both are high.
   * - ``out_data[511:0]``
     - out
     - 32 BF16 weights, weight j in bits ``[16j+15:16j]``.
   * - ``out_last``
     - out
     - Last beat of a tensor.

Each output beat holds 32 consecutive columns of one row: the first or the
second half of a 64-column block. Beats leave in the order their codes
arrived. Once ``out_valid`` is high it stays high, with ``out_data`` and
``out_last`` unchanged, until the beat is taken. While ``out_valid`` is low,
``out_data`` and ``out_last`` keep the values of the last beat offered,
except that a core reset clears ``out_last`` and leaves ``out_data``
undefined until the next beat.

A single-stage beat gives two output beats, a two-stage beat one. The output
beat that ends the tensor's last block carries ``out_last``.

Control port
------------

An AXI4-Lite slave on the south edge, with 16-bit byte addresses and 32-bit
data. There is no AxPROT. All control outputs are driven from registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[15:0]``
     - in, out, in
     - Write address.
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     - in, out, in, in
     - Write data.
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     - out, in, out
     - Write response.
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[15:0]``
     - in, out, in
     - Read address.
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - out, in, out, out
     - Read data.

The slave serves one access at a time. A write is taken when both its address
and its data are offered, and ``s_axil_awready`` and ``s_axil_wready`` rise
together for one cycle. When a write and a read are both offered in the same
cycle, the write is served first. The response comes when the access has
taken effect: a codebook or sign load responds after the memory has been
written. Responses are ``OKAY`` (0), ``SLVERR`` (2) for a refused access, and
``DECERR`` (3) for an address that no register or window decodes. A refused
access has no effect. Reads that fail return ``s_axil_rdata`` of 0.

A write whose ``s_axil_wstrb`` is not ``4'hF`` is refused with SLVERR.
Addresses are word aligned; bits 1 and 0 of the address are ignored.

Register map
~~~~~~~~~~~~

Fields not listed read 0 and ignore writes. "Core" marks a register that lives
in the core domain: during a core reset an access to it completes with SLVERR.
A read of a core register returns the value that the register holds in the
core_clk cycle that ends at the edge at which ``s_axil_rvalid`` rises.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - cfg
     - ``0x5644_0002`` from release 3.2. The low half is the revision:
       ``0x5644_0001`` in releases 1.0 to 3.1.
   * - 0x0004
     - ``STATUS``
     - RO
     - core
     - [1:0] ``ARMED`` per set, [3:2] ``ACTIVE`` per set, [4] ``SET_PTR``
       (set of the next tensor), [5] ``BIST_BUSY``, [6] ``BIST_DONE``, [7]
       ``BIST_PASS``, [8] ``FRAME_ERR``
   * - 0x0008
     - ``CONTROL``
     - WO
     - core
     - [0] ``SNAPSHOT``: copy the counters to their read registers; [1]
       ``CLEAR_COUNTERS``: zero the counters; [2] ``CLEAR_ERR``: clear
       ``FRAME_ERR``. A bit written 0 does nothing.
   * - 0x000C
     - ``BIST``
     - RW
     - core
     - Write [0] ``START``. Read [0] ``BUSY``, [1] ``DONE``, [2] ``PASS``,
       [27:16] ``FAIL``, one bit per macro (order below). ``BUSY`` is 1
       from the start, through the drain before the March test, until
       ``DONE`` rises.
   * - 0x0100 + 0x10 n
     - ``DESC_MODE`` (set n)
     - RW
     - cfg
     - [0] ``TWO_STAGE``, [5:4] ``CB1`` (first-stage codebook), [9:8]
       ``CB2`` (residual codebook), [21:16] ``EXP_OFFSET`` (two's
       complement)
   * - 0x0104 + 0x10 n
     - ``DESC_SCALE`` (set n)
     - RW
     - cfg
     - [7:0] ``SCALE``, the residual scale in units of 1/256
   * - 0x0108 + 0x10 n
     - ``DESC_ROWLEN`` (set n)
     - RW
     - cfg
     - [7:0] ``ROWLEN``, the row length in 64-column blocks, 1 to 128.
       A write whose [7:0] is 0 or more than 128 is refused with SLVERR;
       bits [31:8] are ignored (``0x105`` is taken as 5, ``0x100`` is
       refused).
   * - 0x010C + 0x10 n
     - ``DESC_ARM`` (set n)
     - RW
     - core
     - Write [0] = 1 arms the set. Read [0] ``ARMED``, [1] ``ACTIVE``.
   * - 0x0200
     - ``CNT_CYCLES``
     - RO
     - core
     - core_clk cycles
   * - 0x0204
     - ``CNT_BEATS_IN``
     - RO
     - core
     - beats accepted on the code stream
   * - 0x0208
     - ``CNT_BEATS_OUT``
     - RO
     - core
     - beats taken on the weight output
   * - 0x020C
     - ``CNT_OUT_STALL``
     - RO
     - core
     - cycles with ``out_valid`` high and ``out_ready`` low
   * - 0x0210
     - ``CNT_BANK_WAIT``
     - RO
     - core
     - cycles in which a waiting beat could not be dispatched
   * - 0x2000 to 0x3FFF
     - codebook window
     - WO
     - core
     - One base vector a word. Address bit [12] is the stage (0 first, 1
       residual), [11:10] the codebook and [9:2] the index.
   * - 0x4000 to 0x47FF
     - sign window
     - WO
     - core
     - Address bit [10] is the set, [9:3] the block within the row and [2]
       the half: a write with [2] = 0 holds the low 32 signs, and a write
       with [2] = 1 writes them together with the high 32 to the memory.
       One low half is held for all addresses, and a high half writes it
       into the word that the high half's own address names.

Reads of the two load windows and of ``CONTROL``, and writes to read-only
registers, are refused with SLVERR. Every other address is decoded as DECERR,
which takes precedence over a refused ``s_axil_wstrb``. Writing 0 to
``DESC_ARM[0]`` or ``BIST[0]`` does nothing and responds OKAY in any state,
during BIST and for a set in use too; during a core reset it completes with
SLVERR, as every core access does. The ``DESC_*``
registers reset to 0, and arming a set whose ``ROWLEN`` is 0 is refused with
SLVERR. The low half written to the sign window is refused on the same rules
as a sign load, and is held only when it responds OKAY.

Arming copies the set's ``DESC_MODE``, ``DESC_SCALE`` and ``DESC_ROWLEN`` into
core-domain shadow registers. From then on the set decodes with the copied
values, whatever later happens to the ``DESC_*`` registers or to the cfg
domain. The counters count in the core domain and wrap at 2^32. They read the
values of the last ``SNAPSHOT``, and 0 after a core reset. A ``SNAPSHOT`` is
taken at the core_clk edge at which its write's ``s_axil_bvalid`` rises and
holds the port events of the edges up to two before that edge.

A set has three states. It is free after a core reset, armed from a
successful ``DESC_ARM`` write until its tensor's first beat is accepted, and
active from then until the output beat with ``out_last`` of that tensor is
taken. "In use" means armed or active. A set becomes active, and becomes
free, at the core_clk edge after the transfer that changes its state, and
``FRAME_ERR`` is set at the edge after the beat that causes it.

Conflicts between requests
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - ``DESC_ARM[0]`` = 1 for a set that is in use
     - SLVERR, no effect.
   * - Write of ``DESC_*`` of a set that is in use
     - Takes effect in the cfg registers only. The armed copy is not
       changed.
   * - Codebook load into a codebook that an in-use set reads (``CB1`` for
       the first stage, and ``CB2`` for the residual stage of a two-stage
       set)
     - SLVERR, no effect.
   * - Codebook load into another codebook while a tensor streams
     - Allowed. The load waits for a bank cycle in which the bank's request
       queue is empty. Once it has waited 16 cycles, it takes the next bank
       cycle ahead of the queue, which holds for that one cycle. The load
       completes within 20 core cycles of reaching the core domain, and the
       stream's data is unchanged.
   * - Sign load into the sign memory of a set that is in use
     - SLVERR, no effect. The sign memory that a tensor reads is never
       written while the tensor is in use.
   * - Sign load high half without a preceding low half since the last
       cfg reset
     - The word is written with low signs of 0.
   * - ``CONTROL.SNAPSHOT`` while the counters count
     - The snapshot holds the counters' values of one core cycle.
   * - ``SNAPSHOT`` and ``CLEAR_COUNTERS`` in one write
     - The snapshot holds the counts from before the clear.
   * - BIST start while tensors are armed, active or in flight
     - The start is taken at once. Intake stops accepting beats at the next
       block boundary (a two-stage block that has its first beat still takes
       its second), and the March test begins once every accepted beat has
       left the output. Loads
       and ``DESC_ARM[0]`` = 1 writes during BIST are refused with SLVERR. When the
       test ends both sets are free, ``SET_PTR`` is unchanged, and every
       codebook and sign memory word is 0, so codebooks and signs must be
       loaded again.
   * - BIST start while a load taken earlier waits for its memory
     - The load completes OKAY before the test begins, and the test then
       writes its word to 0. A load that reaches the core domain after the
       start is refused with SLVERR.
   * - ``bist_run`` and ``BIST.START`` together, or a start while BIST runs
     - One test runs. A start during a test is ignored.
   * - ``scan_en`` high while a load, a lookup or the memory test asks for a
       macro
     - The macro is not enabled, so nothing is written or read and its
       contents stay as they were. A load taken in that time completes at the
       control port without its word. Both domains must be reset after a
       scan test, and the codebooks and signs loaded again, since capture
       cycles run with ``scan_en`` low and can write any macro.
   * - Any access to a core register or window during a core reset
     - SLVERR, no effect.
   * - A cycle in which a macro is neither read nor written (release 2.0)
     - The macro's clock pin gets no edge, and its read data and contents
       stay as they were. This holds in every mode but scan shift, in which
       the macro is clocked and not enabled. It is seen at no port, only in
       power.

Resets
------

Both resets are asynchronous at the port, are synchronized inside the block,
and are applied as synchronous resets. A reset of one domain clears that
domain only. Neither reset clears the contents of the twelve memories.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Ports during the reset
   * - ``core_rst_n``
     - 8 core_clk cycles
     - intake, FIFO, gather queues and window, the whole datapath, output
       buffer, set pointer, armed and active flags and their shadows,
       counters and snapshot, ``FRAME_ERR``, BIST state
     - ``s_axis_tready`` 0, ``out_valid`` 0, ``out_last`` 0,
       ``bist_done`` 0, ``bist_pass`` 0. Control accesses to core registers
       and windows complete with SLVERR. An access outstanding in the core
       domain when the reset starts completes at once with SLVERR, which
       then means that it is not known to have completed: a register effect
       is cleared by the reset, but a load whose memory write was already
       issued may have written its word.
   * - ``cfg_rst_n``
     - 8 cfg_clk edges (16 core_clk cycles while ``cfg_phase`` toggles)
     - the AXI4-Lite slave, the ``DESC_*`` registers and the low half held
       by the sign window. A core-domain operation that was waiting for its
       memory (a load) is cancelled, and its response is not given. A load
       already granted its memory cycle may still write its word, and its
       completion is dropped.
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
       ``s_axil_bvalid`` and ``s_axil_rvalid`` 0; ``s_axil_bresp``,
       ``s_axil_rresp`` and ``s_axil_rdata`` read 0 from one cfg_clk edge
       after the readies and valids are cleared until the next response

A port's ready and valid outputs go low in the first cycle of the reset and
rise again one cycle after the logic behind them leaves reset, so no transfer
completes while the logic behind the port is in reset. In rising edges of the
port's clock (core_clk for the stream and output ports, cfg_clk for the
control port), counted from the first edge at which the reset input is seen
low, the outputs are cleared at edge 3, so no transfer completes at edge 4
or later. Counted from the first edge at which the reset input is seen high
again, they stay low through edge 4, so the earliest transfer after a reset
completes at edge 5. A transfer that completes at edges 1 to 3 of a reset is
discarded by it; on the control port a response at edges 1 to 3 can still
reach the master, and the access it answers may or may not have taken
effect. Within the minimum
length this covers the two synchronizer stages, the reset tree, one cycle for
the clock gates to open and the pipeline flush. The first access after a reset
ends is served normally.

From release 3.2 a reset shorter than its minimum length acts as one of
the minimum length. Counted as above, in rising edges of the port's clock
from the first edge at which the reset input is seen low, a reset input
seen low at 1 to 7 edges acts as one seen high again at edge 9: the outputs
stay low through edge 12 and the earliest transfer completes at edge 13. A
reset seen low at 8 edges or more acts cycle for cycle as in release 3.1.
A second low level while the domain is held ends the reset at the later of
these and the counts that its own end gives. A low level first seen at edge
9 still continues the reset, which then ends at edge 10 at the earliest; one
first seen at edge 10 or later starts a new hold. The two domains hold
independently. A low level of ``cfg_rst_n`` that no cfg_clk edge samples
(one core_clk cycle between two cfg_clk edges) has no effect.

The first reset after power-up and after a scan test must still be of the
minimum length, because the hold stretches short resets only once its own
state is known. After power-up, or after ``scan_en`` falls at the end of a
scan test, the domain may be held in reset for up to 8 cycles of its clock
while the port is high, and leaves it by the 10th edge. In releases 1.0 to 3.1 every reset had to be
of its minimum length.

A core reset alone leaves the cfg registers as they were, but the armed
copies are gone: both sets are free, and the next tensor uses set 0 after
it is armed again. A cfg reset alone leaves every tensor, armed set and
in-flight beat as it was.

Test pins
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable. While it is high every clock gate passes the
       clock, the macros' own gates included, and every macro enable is held
       low, so shift neither reads nor writes the memories. Held at 0 in
       functional and BIST modes.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Sixteen scan chains, stitched in layout. In the RTL ``scan_out`` is 0.
       The scan flops have only an inverting output, so the chains invert.
   * - ``bist_run``
     - in
     - Asynchronous, sampled at core_clk edges. A rising edge starts the
       March test, as ``BIST.START`` does. It must be high for at least 2
       core_clk cycles, and low for at least 2 before the next start. An
       edge seen while the core domain is in reset is ignored, so
       ``bist_run`` held high through a core reset starts no test.
   * - ``bist_done``
     - out
     - High from the end of a test until the next start or a core reset.
   * - ``bist_pass``
     - out
     - Valid while ``bist_done`` is high: 1 when no macro failed.

BIST fail bits, [27:16] of the ``BIST`` register, are in this order: 0 and 1
the FIFO's low and high halves, 2 to 5 the first-stage banks 0 to 3, 6 to 9
the residual banks 0 to 3, 10 and 11 the sign memories of sets 0 and 1.
