Gather and control-port rules
=============================

The gather unit turns each beat into codebook lookups, queues them per bank,
reads the banks and puts the returned vectors back in beat order in the
reorder window. Codebook loads from the control port compete with these reads
for bank cycles. The control port reaches the gather, and every other
core-domain resource, through a four-phase handshake between cfg_clk and
core_clk. We model-checked both sets of rules with two small Murphi models.
These notes give the rules as they now stand, what the models found, the
sizes they ran at and what they leave out.

Gather rules
------------

- A two-stage beat brings four stage-1 and four residual lookups. A
  single-stage half-beat brings four stage-1 lookups. Lookup k goes to bank
  ``index[1:0]`` of its stage and row ``{codebook, index[7:2]}``.
- The reorder window holds ``REORDER_BEATS`` entries (8 planned) in a circular
  buffer. Entries are allocated in order at dispatch. Each entry has eight
  slots, one for each lookup, and a valid bit per slot.
- At allocation every slot that the beat does not use is marked filled. A
  half-beat therefore marks its four residual slots filled and sends no
  residual request.
- Dispatch of a beat is atomic. It needs a free window entry and, in every
  bank queue, room for all of the beat's requests to that bank. All requests
  enter their queues in the same cycle, each tagged with its entry and slot.
- Dispatch may count an entry that retires in the same cycle and a request
  that leaves a queue in the same cycle. The retire credit must include
  ``adv``. The pop credit must be the actual pop, which is low when a load
  write takes the bank.
- Each bank queue is a FIFO of depth 8. It must hold at least the four
  requests that one beat can send to one bank, or such a beat never
  dispatches.
- Each cycle a bank moves its queue head into its address register, unless a
  load write takes that bank cycle. The read is done in the next cycle and the
  data is captured into the tagged slot at its end. In a cycle taken by a load
  the head stays in the queue and the address register carries only the
  write.
- An entry retires, oldest first, in a cycle that starts with all its slots
  filled and ``adv`` high. A stage-1 lookup and a residual lookup of one beat
  retire together. ``adv`` may stay low for any number of cycles.
- One codebook load at a time waits for its bank. It takes a bank cycle when
  that bank's queue is empty. Once it has waited 16 cycles it takes the next
  bank cycle ahead of the queue head. Its completion goes to the control side
  in the cycle its write lands.

Control-port rules
------------------

cfg_clk is core_clk gated to every second cycle. ``cfg_phase`` is high in each
core cycle that begins with a rising edge of cfg_clk, so cfg-domain registers
change at the start of a phase-high cycle and sample core-domain signals at
the end of a phase-low cycle.

- The cfg side raises ``req`` and holds its payload stable.
- The core acts on ``req`` in a cycle with ``cfg_phase`` high, when it holds
  no ``done`` and has no operation in progress, and records that it took it.
- The core raises ``done``, with its error flag, when the operation completes.
  For a codebook or sign load that is the cycle in which the write lands.
  ``done`` stays high until the core sees ``req`` low. The core then drops
  ``done`` and clears its record of the request.
- The cfg side completes the access when it samples ``done``. It raises the
  next ``req`` only at an edge at which it samples ``done`` low.

Core reset:

- The level that the cfg side samples is the same synchronized core reset
  that clears the core registers in that cycle. The handshake needs it to
  last at least 2 core cycles, so that a cfg_clk edge falls inside it. The
  minimum lengths in the Interface note (section Resets) are longer.
- From release 3.2 a core reset seen for a single cycle is applied for its
  minimum length of 8 core cycles (the hold), and a low level inside the
  hold does not start it again. Any pulse at the port then meets the
  handshake's need.
- The cfg side completes an outstanding core-domain access with SLVERR when
  it samples the core reset and no ``done``. While the reset lasts, it answers
  every new core-domain access with SLVERR.
- A register effect of such an access (an arm, a snapshot) is cleared by the
  reset itself. A memory write that was granted its bank cycle may still have
  landed. The row then holds exactly the data of that access, and software
  repeats the load. SLVERR after a core reset therefore means that the access
  is not known to be done, not that it had no effect. This corrects the
  outcome "SLVERR, no effect" for a load that is outstanding when a core
  reset starts.
- The register that holds ``cfg_phase`` is not cleared by the core reset. It
  drives the cfg_clk gate, so clearing it would stop cfg_clk during a core
  reset. The model assumes the phase keeps alternating.

Cfg reset:

- The handshake needs it to last at least one cfg_clk cycle (2 core cycles).
  The cfg side drops ``req`` and forgets its access.
- While the core sees it, the core cancels a load still waiting for its bank,
  clears ``done`` and its record of the request, and takes no ``req``. Tensor
  state is untouched.
- A load write that was granted its bank cycle may still land. Its completion
  is dropped, and the core takes no new ``req`` until the write cycle has
  passed.

The models
----------

Each model advances one core cycle per rule, with every input chosen freely in
every cycle. The gather model chooses the beat presented (held until it
dispatches), ``adv`` and the arrival of a load at any bank. Data is a token per
stage, bank and row, and loads write a row that no lookup reads. The window
keeps the row each slot asked for, so that each capture is checked against it.
Fields that hold no value (free entries, empty queue places, an idle address
register, the absent load) are left undefined, which keeps the states down.

The control model chooses when the cfg side starts an access, the kind of
access the core finds (a register access, a refused access or a load), when a
waiting load is granted its bank, and the reset levels, each with its minimum
length. The core reset level can pass through the hold, which keeps the
applied reset on until it has lasted a set number of core cycles. A granted write under a core reset may land or not. Each access
carries an identity, so a ``done`` can be matched to the access it belongs to.

.. list-table:: Model sizes
   :header-rows: 1

   * - Run
     - Stages
     - Banks a stage
     - Lookups a stage
     - Rows
     - Queue depth
     - Window
     - Load wait
   * - stage
     - 1
     - 2
     - 2
     - 2
     - 2
     - 2
     - 2
   * - reorder
     - 1
     - 2
     - 1
     - 1
     - 2
     - 4
     - 2
   * - two_stage
     - 2
     - 2
     - 1
     - 1
     - 2
     - 2
     - 2
   * - two_stage_window3
     - 2
     - 2
     - 1
     - 1
     - 2
     - 3
     - 2

The two_stage_window3 run leaves out the drain property, whose proof did not
finish in five minutes at that size. Its other properties are checked in
full.

The control model runs at the planned load wait of 16 cycles, with a
granted write that lands one cycle later, a core reset of at least 2 core
cycles and a cfg reset of at least one cfg_clk cycle. Longer resets are a
subset of these behaviours. Run short_core_reset lets the core reset level
last a single cycle and applies it through a hold of 8 cycles, as release
3.2 does.

The gather model checks these properties:

- Every return goes to a busy entry and a used slot, fills that slot once and
  carries the row the lookup asked for.
- No queue overflows and dispatch never allocates a busy entry.
- Entries retire in dispatch order.
- Every slot of an entry is filled within a bound after dispatch, a load is
  written within a bound after it arrives, and a presented beat waits within a
  bound, not counting cycles with a full window and ``adv`` low.
- From every reachable state the gather can drain to an empty window with no
  load pending.

The control model checks these properties:

- Each ``req`` is acted on at most once.
- The cfg side never samples ``done`` while it has no access outstanding, nor
  a ``done`` that belongs to another access.
- ``req`` never rises while ``done`` is high.
- An OKAY access took effect. A refused access took none. An access answered
  SLVERR on a core reset leaves no register effect.
- Every access completes, and the cfg side is idle again, within 21 core
  cycles of ``req`` rising.

Results
-------

The figures below come from one run of ``model/murphi/run.sh`` with Rumur
2025.02.02, and those of the short_core_reset runs from a later run of the
same script, once the control model had the hold. Runs that must pass used 4 threads. Runs that must fail used one
thread, so that the same shortest trace is found each time. Each run that must
fail carries one seeded fault, or a bound one below the one the rules meet, so
every property was seen to fail once. Time is wall time including generation
and compilation.

.. list-table:: Runs that must pass
   :header-rows: 1

   * - Run
     - States
     - Seconds
     - Result
   * - stage
     - 391,056
     - 69
     - pass
   * - reorder
     - 23,792
     - 10
     - pass
   * - two_stage
     - 169,408
     - 53
     - pass
   * - no_credit (stage without the two same-cycle credits)
     - 170,288
     - 33
     - pass
   * - two_stage_window3 (no drain property)
     - 1,099,968
     - 79
     - pass
   * - control
     - 3,196
     - 2
     - pass
   * - control_any_phase (take allowed in either phase)
     - 3,196
     - 2
     - pass
   * - control_reset_first (SLVERR wins over ``done``)
     - 3,076
     - 1
     - pass
   * - control_stated_cancel (completion of a cancelled write not dropped)
     - 3,196
     - 1
     - pass
   * - control_long_write (write lands 3 cycles after grant, bound 23)
     - 4,392
     - 1
     - pass
   * - short_core_reset (core reset of 1 core cycle, held to 8)
     - 4,840
     - 3
     - pass

Each bound run (stage_fill_bound and the like) sets one bound one below the
value in the table of bounds and fails on that bound. Every other run that
must fail is listed here with its fault and the property that caught it.

.. list-table:: Runs that must fail
   :header-rows: 1

   * - Run
     - Fault
     - Property that failed
   * - pop_credit
     - dispatch counts a pop that a load write held
     - queue overflow
   * - hold_dispatch
     - the earlier rule: a waiting load holds dispatch for one cycle
     - load not written within its bound
   * - no_hold
     - the head leaves with the load address
     - wrong row returned
   * - retire_credit
     - dispatch counts a retire without ``adv``
     - allocated a busy entry
   * - early_retire
     - an entry retires once its first slot is filled
     - return into a free entry
   * - sticky_port
     - the address register repeats its last read
     - slot written twice
   * - retire_any
     - any complete entry may retire
     - retired out of order
   * - all_slots
     - an entry waits for unused slots
     - entry not filled within its bound
   * - all_slots_drain
     - the same, bounds off, window 1
     - the gather can drain
   * - half_beat
     - a half-beat sends residual lookups
     - return into an unused slot
   * - shallow_queue
     - queue depth 1 with 2 lookups a beat
     - beat stalled past its bound
   * - strict_slverr
     - no effect demanded of SLVERR on a core reset
     - SLVERR access took effect
   * - short_core_reset_no_hold
     - core reset of 1 core cycle without the hold (release 3.1)
     - second action on one req
   * - short_core_reset_hold1
     - core reset of 1 core cycle with a hold of 1 cycle
     - second action on one req
   * - long_write_no_drop
     - write lands 2 cycles after grant, completion not dropped
     - stale completion
   * - no_taken
     - the core does not record a taken request
     - second action on one req
   * - back_to_back
     - next ``req`` at the edge that completes the last
     - req rose while done was high
   * - refused_writes
     - a refused load still writes
     - refused access took effect
   * - early_done
     - ``done`` at the bank grant
     - OKAY access took no effect
   * - keep_arm
     - core reset keeps the armed flags, SLVERR wins over ``done``
     - SLVERR access left a register effect

.. list-table:: Bounds found (one below each fails)
   :header-rows: 1

   * - Bound
     - stage
     - reorder
     - two_stage
     - two_stage_window3
   * - cycles after dispatch until the last slot is filled
     - 4
     - 4
     - 2
     - 3
   * - cycles a load waits before its write
     - 2
     - 2
     - 2
     - 2
   * - cycles a presented beat stalls
     - 2
     - 1
     - 1
     - 1

The fill bound at stage and reorder size is the queue depth plus one load
cycle plus the read, which gives 10 cycles for the planned depth of 8. That
figure is derived and was not checked. A load waits at most the 16 cycles of
its rule and is written in the next. The control bound of 21 core cycles was
checked at the planned load wait.

What the models found
---------------------

- **SLVERR with effect.** The rule that an access answered SLVERR on a core
  reset has no effect cannot be kept (run strict_slverr). A load granted its
  bank in a phase-high cycle, with the core reset starting in the next cycle,
  writes at the end of that cycle, and the cfg side answers SLVERR at the same
  edge. The rule is restated above, and the refined check passes.
- **Short core reset.** A core reset of one core cycle inside a phase-high
  cycle is never sampled by the cfg side. The core forgets that it took the
  ``req``, sees it still high and acts on it again (run
  short_core_reset_no_hold). The minimum length of 2 core cycles closes this,
  and so does the hold of release 3.2 (run short_core_reset). A hold of one
  cycle does not (run short_core_reset_hold1).
- **Granted write and cfg reset.** The rules as first stated pass while the
  granted write lands within the cfg reset (run control_stated_cancel). If the
  completion takes two cycles after the grant, it arrives after the reset ends
  and the idle cfg side samples a stale ``done`` (run long_write_no_drop).
  Dropping the completion of a cancelled write and holding off new requests
  until it lands removes the dependence on that timing (run
  control_long_write).
- **Half-beats.** Read literally, "an entry retires when all its slots are
  filled" never retires a half-beat (runs all_slots and all_slots_drain).
  Unused slots are marked filled at allocation.
- **Same-cycle credits.** Counting a pop that a load write has held overflows
  the queue (run pop_credit). Counting a retire without ``adv`` allocates a
  busy entry (run retire_credit). Both credits are safe when they follow the
  real events, and the design also passes without them (run no_credit).
- **Queue depth.** With a queue shallower than the lookups one beat sends to
  one bank, such a beat never dispatches (run shallow_queue).
- **Load starvation.** The earlier rule, a load holding dispatch to its bank
  for one cycle, starves the load (run hold_dispatch).
- **Phase and priority.** The core taking ``req`` in either phase, and the cfg
  side preferring SLVERR when it samples ``done`` and the core reset together,
  both pass. The record of a taken request is what prevents a second action.
  We keep the phase qualification so that every take happens in the same
  phase.
- **Reordering at small size.** With a window of 2, entries never complete out
  of order, so the order check could not fail there. The reorder run uses a
  window of 4 with one lookup a beat, where a seeded out-of-order retire is
  caught (run retire_any).

Decisions taken while writing the models:

- ``done`` for a load rises when the write lands. Raising it at the grant gives
  an OKAY access whose write a core reset can still stop (run early_done).
- The retire decision uses the window state at the start of the cycle, so an
  entry retires at the earliest one cycle after its last capture.
- A refused access writes nothing (run refused_writes checks the property).
- The cfg side answers OKAY when it samples ``done`` with the core reset. The
  other order also passes.
- In the gather model a new load may arrive in the cycle after the last one
  was written, which is more often than the control port allows.

Tests for the testbench
-----------------------

Each counterexample becomes a testbench case. The reset lengths are the
specified minimums, except in the short core reset case of release 3.2.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected outcome
     - Bench run
   * - load under core reset
     - A codebook load to a row no armed tensor reads. The synchronized core
       reset starts in the cycle after the load is granted its bank. Repeat
       with the reset one cycle earlier and one later.
     - BRESP is SLVERR when the reset arrives before ``done`` is sampled. The
       row holds the old or the new word. The repeated load after the reset
       gives OKAY and the new word.
     - ``test=reset_core``: a load waiting behind an all-index-0 stream cut by
       a core reset, and a core reset in each cycle of a load
   * - core reset in each cycle of a load access
     - A codebook load with the core reset starting in each core cycle from
       ``req`` rising to the cfg side seeing ``done``, in both phases.
     - Exactly one B response for the access. At most one bank write for it.
     - ``test=reset_core``: a core reset starting in each of 19 cycles of a
       load, in both phases
   * - cfg reset on a granted load
     - A codebook load with the cfg reset first seen by the core in the cycle
       the load is granted its bank, then an AXI4-Lite access in the first
       cfg_clk cycle after the reset ends.
     - No response arrives for the cancelled load, and its row holds the old
       or the new word. The new access gets its own response.
     - ``test=reset_cfg``: a cfg reset in each cycle of a load beside an
       all-index-0 stream, then an access in the first cfg_clk cycle after it
   * - load against a full queue
     - A two-stage stream with ``index[1:0]`` = 0 in all four stage-1 codes of
       every beat, and a codebook load to an unused row of stage-1 bank 0.
     - Output matches the reference model. The load completes OKAY, and the
       handshake is idle again within 21 core cycles of ``req`` rising.
     - ``test=control``: loads into bank 0 during an all-index-0 stream,
       against their bound
   * - half-beats after a two-stage tensor
     - A two-stage tensor followed by a single-stage tensor, and the reverse.
     - Every beat leaves in order with the model's values. The residual bank
       enables stay low during the single-stage tensor.
     - ``test=backpressure`` and ``test=switch``: two-stage and single-stage
       tensors in turn. The residual enables are counted only in
       ``test=partial``, by ``make check-enables``
   * - full window with ``out_ready`` low
     - Enough beats to fill the window, ``out_ready`` held low, more beats
       offered.
     - No beat is lost or repeated when ``out_ready`` returns.
     - ``test=switch``: ``out_ready`` held low until intake is full, and
       ``test=backpressure``
   * - out-of-order completion
     - Beats that load one bank heavily followed by beats on the other banks.
     - Output stays in input order.
     - ``test=workload`` and ``test=backpressure``: uniformly random indices
   * - back-to-back control accesses
     - AXI4-Lite writes and reads to core-domain resources sent with no gap.
     - Each access gets its own response.
     - ``test=control`` and every codebook load: accesses issued one after
       another
   * - short core reset (release 3.2)
     - DESC_ARM with a one-cycle pulse at ``core_rst_n`` starting in each
       core cycle of the access, in both phases.
     - One response, OKAY or SLVERR, and set 0 free once the held reset
       ends, so the core acted on the request at most once.
     - ``test=reset_core``: a core reset of 1 cycle in each of 13 cycles of
       DESC_ARM, both phases. Release 3.1 passes it too, because its control
       side samples the early and the registered core reset together, which
       span two core cycles after a one-cycle pulse

What the models leave out
-------------------------

- The sizes are far below the design. Queues are 2 deep, not 8, the window has
  2 to 4 entries, not 8, there are 2 banks a stage and at most 2 lookups a
  stage. A two-stage run with two lookups a stage (two_stage settings with
  ``LOOKUPS=2 MAX_CHOICE=20 FILL_BOUND=4 STALL_BOUND=2``) had explored 6.87
  million states with no failure when it was stopped at five minutes, so
  the two-stage runs use one lookup a stage. The drain proof of
  two_stage_window3 was stopped at five minutes in the same way and is left
  out of that run.
- Tensor switches, codebook selection, the sign and shift fields, intake,
  decode and everything downstream are left out. ``adv`` is a free input.
- The gather model has no reset and no load cancel. The control model covers
  the cancel.
- The control model starts at ``req``. The AXI4-Lite channels, the payload and
  the in-use check behind a refusal are not modelled.
- The drain property is the reachability form Rumur checks. Fairness is not
  modelled, and the bounds stand in for it.
