Protocol models
===============

The install, removal and counting protocol and the front table pipeline are
model-checked in Murphi before their RTL is written. The models are in
``model/`` and are run with rumur by ``model/run_models.sh`` (``make model``),
outside CI. Each model is built by rumur into C, compiled with
``cc -O2 -mcx16`` and run with two threads, a limit of 300 s, rumur's deadlock
check in ``stuck`` mode and uncompressed states. The verifiers and their logs
are placed in ``build/model/``. The script exits non-zero if rumur is missing,
a verifier does not build, a run times out, a model reports an error, or a
variant that must fail (the no-bypass pipeline and the five broken megaflow
table variants) passes.

The header rewrite adds no protocol model. Its ordering rules are few and
local: a profile is written whole while the read port waits, each copy reads
its profile once when egress reads its header word, and a fence is answered
once every frame marked in the output queues has read its profile. They are
checked at the top level instead, where the reference model keeps the
history of every profile index and the checker accepts for each copy only
the contents that its index can have held while the copy's profile was read
(see *Verification*, order-free checks). The cases ``rw_fence_10m``,
``rw_nofence_10m``, ``rw_profile_queued``, ``rw_reset_core`` and
``rw_reset_core_edit`` cover the fence, a write while frames are queued and
the core reset.

Message model
-------------

``model/message.m`` models the switch agent, the port 4 link in both
directions, host control, the install manager, the megaflow engine and the
front table. Every rule is one atomic step, and the front table operations
are atomic (their cycle timing is the subject of the pipeline model).

Contents
~~~~~~~~

* Agent. Opens a session with a fresh identifier, installs and removes
  megaflows with sequence numbers, keeps up to ``WINDOW`` requests outstanding
  and resends them on timeout. It takes expiry records in sequence order,
  acknowledges them cumulatively, and checks that every record names a
  megaflow it holds.
* Link. One FIFO per direction, ``LINK`` frames deep. Either direction can
  lose its oldest frame at any step. Frames are never reordered.
* Host control. Session register, expected sequence number, replay cache of
  the last ``CACHE`` results, one request executing at a time, expiry record
  buffer of ``RECORDS`` entries with sequence numbers, cumulative
  acknowledgement and go-back retransmission, record credits (reserved by
  megaflow hits, sweeps and removal reports), reset notice.
* Install manager. SRAM write queued on an agent install, valid bit and the
  install's response only on the write acknowledgement, quarantine, the five
  removal steps with the fence over misses in flight, megaflow ageing.
* Megaflow engine. ``MISSES`` misses in flight, each reading the valid bitmap,
  then the SRAM entry, then taking a record credit and forwarding, then
  installing into the front table.
* Front table. Duplicate check, stale-entry replacement, eviction with an
  expiry record, dropped install exporting its count, half-range export,
  sweeps that purge stale entries and age out idle ones.
* Core reset. Clears the front table, the valid, quarantine and used state,
  misses in flight, the record buffer, the replay cache and the session. A
  queued SRAM write may or may not land. Requests wait until the clear pass
  ends, and the reset notice follows it.

Sizes
~~~~~

The model has two configurations, selected by the constant ``FULL_LINK``. One
configuration at full size for both the link and the datapath ran past five
minutes (more than 28 million states), so the link is checked at full size
with one packet, and the datapath at full size with a stop-and-wait agent on
a one-frame link.

.. list-table::
   :header-rows: 1

   * - Constant
     - Link configuration
     - Datapath configuration
   * - Keys
     - 2
     - 2
   * - Megaflow slots (key A matches both, key B only slot 1)
     - 2
     - 2
   * - Front table slots
     - 1
     - 1
   * - Misses in flight
     - 2
     - 2
   * - Expiry record buffer, record sequence space
     - 2, 4
     - 2, 4
   * - Replay cache, request sequence space
     - 2, 8
     - 2, 8
   * - Agent window
     - 2
     - 1
   * - Link depth per direction
     - 2
     - 1
   * - Reinstalls of megaflow slot 0
     - 0
     - 1
   * - Packets offered
     - 1
     - 2
   * - Half-range export threshold
     - 2
     - 2
   * - Session identifiers, core resets
     - 2, 1
     - 2, 0

The front table has one slot because eviction with two ways needs three keys
and three packets, which ran past five minutes. Two ways, and the rule that
no two ways hold one key, are checked in the pipeline model.

Checks
~~~~~~

* A message that the receiving state does not expect is an ``error``. This
  covers a response to a request never sent, a bad-sequence refusal of the
  oldest outstanding request, an install refused with collision or busy, a
  record out of the sequence range, an acknowledgement of a record never
  sent, an expiry record with no session open or no space.
* No packet is forwarded with the action of a megaflow whose removal the
  agent has taken (checked on every forward).
* Every forwarded packet is counted exactly once. The packets forwarded,
  less those seen by the agent in acknowledged records and those lost in a
  core reset, equal the counts held in front entries, installs in flight and
  records not yet delivered.
* A counter update never credits an earlier megaflow of the same slot.
* Record credits are never overdrawn, and quarantine is set exactly while a
  removal is in progress.
* Liveness (from every reachable state a state is reachable where the
  property holds): the card can drain (no record held, no frame on the link,
  no SRAM write, miss or removal pending), and agent and card can reach a
  common open session.
* Cover properties show that the datapath configuration reaches a second
  packet missing behind the first, an install finding a stale entry, an
  eviction, an install dropped for a removed parent and a miss dropped for
  lack of record space, and that the link configuration reaches a core reset
  during a removal.

Left out
~~~~~~~~

* Timeouts are abstracted. An agent retry may be sent while an earlier copy
  is still on the link, but not while a frame is on its way to the agent.
  A record retransmission and a repeated reset notice happen only when both
  directions are empty.
* The choice of victim for an eviction and the ageing of front entries and
  megaflows are nondeterministic, so the used bits are not modelled.
  Placement order is in the pipeline model.
* Batching of records into frames, punt and injection, counter dumps, tuple
  changes and the probe order over more than two tuples.
* An agent restart while the card holds a session, and an SRAM reset.
* Byte counts. Packet counts stand for both.

Front pipeline model
--------------------

``model/front_pipeline.m`` models the front table pipeline cycle by cycle,
stages F0 to F6, with both ways' key words (reduced key, valid bit, parent)
and counter words (packet count, used bit), the megaflow valid bits, and the
stall and bypass of the architecture and no other. One rule is one cycle. The
F2 read of a cycle returns the block RAM content from before that cycle's F6
write.

* Admission at most every fourth cycle, on any cycle after that.
* Modify bubble. While an install is in F0 to F6 nothing is admitted.
* Write history bypass. Each F6 write (counter word and key-word valid bit,
  with slot and way) is held for the next three cycles. At F4 an operation
  replaces the data of each way whose slot and way match a held write, the
  newest first.
* Operations. Lookup (hit adds one, a stale parent is a miss), install
  (dropped with its count exported if its own parent is invalid, counter update
  of a matching entry with a valid parent, in-place replacement of a matching
  entry with an invalid parent, else an empty way, else a way whose used bit
  is clear, else way 1, exporting the counts of a replaced or evicted entry),
  sweep of one slot (clear the used bit of a used entry with a valid parent,
  else invalidate the entry and export its counts), read of one slot.
* A megaflow valid bit can be cleared between any two cycles.

Sizes are three keys, two ways of two slots (keys A and B share a way 0 slot,
keys B and C a way 1 slot), two megaflows, three packets offered, and any
number of sweeps and reads.

A shadow table applies each operation whole, in admission order, at the
cycle the operation reaches F4, with the same valid bits. The model checks
that every F6 write and every export equals the shadow's, that every read
equals the shadow, that the table equals the shadow whenever no write is
pending in F5 or F6, that exports match, and that no key is valid in both of
its ways. Covers show an install replacing a live entry with an export and
a held write being forwarded.

The constant ``BYPASS`` disables the bypass. That variant must fail, and
``run_models.sh`` fails if it passes. Its counterexample is kept as
``build/model/front_pipeline_nobypass.trace`` and as the case
``sweep_after_hit``.

Left out are byte counts, half-range export, reinstalling a megaflow (the
removal fence makes a cleared valid bit stay clear while children exist),
and the hash and compare logic beyond a fixed slot per key and way.

Megaflow table model
--------------------

``model/megaflow.m`` models the bucketed megaflow table: the fingerprint
table, the SRAM entries and their writes, the handle bitmaps (valid,
quarantine, used), the megaflow engine's probes and fence, and the install
manager with its agent requests, relocation, removal queue and ageing walk.
The agent issues one request at a time and checks every response. One rule
is one atomic step of one unit, so any other unit can act between two steps.

Contents
~~~~~~~~

* Fingerprint table. Each slot is free, held or occupied with a fingerprint.
  A probe and a look-up read both candidate buckets' words in one step,
  because the table is banked by bucket bit 0 and port A reads both in one
  cycle.
* SRAM. Each slot holds an entry (key, handle, generation) or words that fail
  their parity (never written, or torn). One write is outstanding at a time.
  It lands and is acknowledged in one step, and an SRAM reset before that may
  tear it and leaves it to be written again. A read takes the entry as it
  stands when the read is answered, which also covers a read issued again
  after a reset.
* Megaflow engine. Each miss reads the fingerprint words, then reads its
  candidates one per step in probe order (B1 slots first) and stops at the
  first entry whose parity is good and whose key matches. A match sets the
  handle's used bit and forwards, and a miss with no match left is punted.
* Agent install. The busy and handle in use checks in the step that takes the
  request, then the look-up (fingerprint words, then one candidate read per
  step), exists with the handle found,
  first free slot of B1 then B2, else relocation, and the response with the
  valid and used bits on the write acknowledgement.
* Relocation. The search starts in B1 or B2 and picks any occupied slot of the
  current bucket that is not on the path, reads its entry, and ends on a
  free slot in the victim's other bucket, on a bad entry or at the move
  limit. Each move reads the victim again and writes it, on the
  acknowledgement marks the target occupied and the source held in one step
  and snapshots the misses in flight, and writes the source (the next move's
  target or the new entry) only after those misses have finished.
* Removal. Step 1 (valid bit, slot occupied, handle word read since the slot
  last changed) by the agent after its look-up, or by the walk. Steps 2 and 3
  as in the specification, step 4 (the front sweep pass) as any later step,
  and step 5 (free the slot, clear quarantine, report) only between agent
  requests.
* Walk. A pass reads each bucket's fingerprint word in one step and each of
  the slots found occupied in one step each, and acts on the entry read.
  Agent requests can run between walk steps, and walk steps between the
  steps of an agent request except during relocation.

Sizes
~~~~~

A move needs a key whose two buckets are full and a victim whose other
bucket has a free slot, so two buckets of any size cannot show one. The
smallest table that can is three buckets of one slot, with keys 0 and 2 on
buckets 0 and 1 with one fingerprint (so one is the other's false candidate)
and key 1 on buckets 1 and 2. An install of key 2 with keys 0 and 1 in place
then moves key 1 (one move) or keys 0 and 1 (two moves). Three megaflows are
then needed at once, and so three handles. One configuration with both the
relocation and the reinstall of a handle ran past five minutes (more than 14
million states), so the constant ``MOVES`` selects one of two.

.. list-table::
   :header-rows: 1

   * - Constant
     - Moves configuration
     - Removal configuration
   * - Buckets, slots per bucket, keys
     - 3, 1, 3
     - 3, 1, 3
   * - Handles
     - 3
     - 2
   * - Keys an install of handle h may name
     - h
     - h or h+1
   * - Agent requests, reinstalls of handle 0
     - 4, 0
     - 5, 1
   * - Move limit
     - 2
     - 2
   * - Misses in flight, packets offered
     - 2, 2
     - 2, 2
   * - Walk passes, SRAM resets
     - 1, 1
     - 2, 1

A removal by the walk needs two passes (the first clears the used bit that
the install set), so the moves configuration has only agent removals, and
the removal configuration holds at most two megaflows and cannot relocate.

Checks
~~~~~~

* No two occupied slots hold one key, and an occupied slot holds a good entry
  of a valid megaflow of the agent's current generation in one of the key's
  buckets, with its fingerprint.
* A valid megaflow occupies exactly one slot at every step, so a probe that
  starts at any time can find it.
* No packet is forwarded with an entry whose megaflow the agent has been told
  is removed, or which is of an older generation or another key.
* A packet is punted only if at some time during its miss no valid megaflow
  held its key.
* A removal is reported at most once, and only for the megaflow the agent
  holds, and a second removal of a megaflow never starts while one is in
  progress.
* Every response is one the agent can expect: a free handle is never refused
  busy or handle in use, exists names a megaflow of the same key that the
  agent holds, and an agent removal of an installed megaflow is answered not
  found only if a removal of it is already in progress or reported.
* A megaflow hit or installed since a walk pass began is not aged out by that
  pass.
* Every packet offered ends in exactly one result, forwarded or punted, or is
  still in flight, and quarantine is set exactly while a removal is in
  progress.
* Deadlock (a state with work pending and no rule enabled) and liveness (the
  table can always drain: no request, walk step, write, miss or removal
  pending).
* Cover properties show a probe holding a moving entry as its candidate, a
  chain of two moves, an SRAM reset while a move's write is outstanding, a
  relocation search that finds no victim, an install look-up about to find
  its key under another handle, and the walk removing a megaflow whose agent
  removal has done its look-up.

Left out
~~~~~~~~

* Tuples, masks, seeds and tuple sets. A key stands for a tuple and masked
  key, so the probe order over tuples, the per-tuple megaflow counts and a
  tuple whose mask changes are not modelled.
* The front table and the record buffer. Forwarding is checked at the miss,
  and step 4 is any step after the fence (the message model checks the front
  table, counts and records).
* Slot order within a bucket, and a victim choice that skips other slots of
  its bucket, because buckets have one slot. Paths longer than two victims.
* A torn SRAM write is a bad entry. A write torn into a good entry of another
  key is not modelled, since parity covers every word.
* Timing. The model does not bound how long a fence, a sweep pass or a walk
  takes, so it also reaches orders that the real timing makes unlikely, such
  as a whole removal between two walk steps.
* Bad argument, full through a bad victim entry, core reset and the clear
  pass.

Variants that must fail
~~~~~~~~~~~~~~~~~~~~~~~

``run_models.sh`` builds five variants from ``megaflow.m``, each breaking one
rule, and fails if any of them passes.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Variant
     - Rule broken
     - Counterexample
   * - ``megaflow_early_clear``
     - a move marks the old slot held when its write is issued, not on the
       acknowledgement
     - a valid megaflow occupies no slot while the write is outstanding; with
       that invariant removed, a packet of the moving key reads neither copy
       and is punted
   * - ``megaflow_no_fence``
     - the old slot of a move is written without the engine fence
     - a probe holding the old slot as its candidate reads the new entry
       written there, does not match, and punts a valid megaflow's packet
   * - ``megaflow_no_step1``
     - removal step 1 does not check the valid bit, the slot and the handle
       word
     - an agent removal has read the slot, the walk reads the bucket word,
       the agent removal takes step 1, and the walk then removes the same
       megaflow a second time (finding M2 of *Design review*)
   * - ``megaflow_move_keeps_used``
     - a move leaves the used bit as it is
     - counterexample 1 below
   * - ``megaflow_walk_unchecked``
     - the walk clears the used bit named by any entry it reads
     - counterexample 2 below

Counterexamples
~~~~~~~~~~~~~~~

The model as first written, to the specification, failed twice. Both
failures are faults of the specification and were reported for it, and the
model carries the fix of each behind a constant.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Failing case
     - Fix
     - Case
   * - A megaflow is installed in bucket 1 during a walk pass. The walk reads
       bucket 1 and clears its used bit. The next install relocates it to
       bucket 2, which the walk has not reached, and the walk then finds its
       used bit clear and removes it. A megaflow can be aged out within a
       pass of its install or its last hit, because relocation runs between
       walk steps and so the walk can read an entry twice.
     - A move sets the used bit of the megaflow it moves. The walk can still
       read a moved entry twice or not at all, which only lengthens that
       megaflow's ageing period by one walk.
     - ``mf_model_walk_after_move``, ``mf_move_sets_used``
   * - The walk reads bucket 0's word, which shows the slot of handle H
       occupied. Before the walk reads that entry, the agent removes H
       (through step 5) and installs H again for a key in bucket 1. The walk
       reads the stale entry in the freed slot, which still names H, and
       clears H's used bit, so when it reaches bucket 1 it removes the new
       megaflow at once.
     - The walk acts on an entry only if the slot is still occupied and its
       handle word was read since the slot last changed, with the valid bit
       set, for the used-bit clear as for step 1.
     - ``mf_model_walk_stale_slot``

The required failures give two more cases, ``mf_model_probe_during_move``
(early clear and no fence) and ``mf_model_agent_removal_meets_walk`` (no
step 1 check). All four are top-level cases of the testbench's case-file
language (see *Verification*). Only ``mf_model_probe_during_move`` is short
enough for CI. The other three run in the release suite, because each needs
several walks. None of them can force the order that the model found,
since the walk and the requests are placed by the card's own timing, so each
repeats the race at several offsets.

Decisions of the model
~~~~~~~~~~~~~~~~~~~~~~

Writing the model needed these decisions. The first two change the
specification, and the others are readings of it that the RTL must keep.

#. A move sets the used bit of the megaflow it moves (counterexample 1).
#. The walk's used-bit clear has the same condition as step 1: the slot is
   occupied, its handle word was read since it last changed and the handle
   is valid (counterexample 2).
#. A probe reads the fingerprint words of both buckets in one cycle. If they
   were read in two cycles, a move from the second bucket to the first
   between the reads would hide the key from the probe (found by reasoning,
   not run).
#. A move marks the target occupied and the source held in one step. The
   fence snapshot is taken in that step, and covers every miss in flight,
   including those that have not yet read their fingerprint words.
#. Step 5 of a removal, which frees the slot and reports the removal, runs
   only between agent requests. A copy of the model without this rule fails:
   an install's look-up reads the fingerprint words, the walk removes the
   megaflow of the candidate slot and step 5 reports it, and the look-up then
   reads the stale entry and answers exists naming the reported megaflow.
#. A walk step is atomic with its own step 1, so a walk removal never acts on
   a read made before another request's step 1.

Rules for the specification
---------------------------

Writing the models needed these rules. The specification must state each.

#. A request whose sequence number is the expected one is executed. A repeat
   of one of the last 16 sequence numbers is answered from the replay cache.
   Any other number, including one ahead of the expected number, is refused
   with status bad sequence and not executed.
#. The agent sends sequence number n only when every request numbered n-16 or
   earlier has been answered. A request refused as ahead of a lost one stays
   outstanding and is sent again after it.
#. A session open carrying the current identifier is an ordinary request. One
   carrying another identifier opens a new session with any sequence number.
#. A core reset closes the session and the card keeps the closed identifier
   (the register is outside the core reset). An open carrying the closed
   identifier is refused with bad session. The agent answers a bad-session
   refusal of its open with a new identifier.
#. While no session is open, the card repeats the reset notice at the
   retransmission timeout. An agent ignores a reset notice while its own open
   is outstanding.
#. Control frames from port 4 wait while the clear pass runs, and no install
   is accepted until it ends. A megaflow write queued before a core reset may
   still reach the SRAM but never sets its valid bit.
#. The response to an agent install is sent on the SRAM write acknowledgement,
   and the next request waits for it, so a removal never overtakes a queued
   write.
#. An install naming a quarantined handle is refused with busy and one
   naming a valid handle with handle in use. A removal of a handle that is
   not valid, including one already being removed, answers not found.
#. Expiry records and removal reports share one sequence-numbered stream. A
   removal is reported to the agent by a removal record, sent after the
   records of every entry purged by the removal's sweep. Records carry the
   session identifier, and the agent drops records of any other session.
#. Acknowledgements are cumulative and carry the next expected record number.
   Retransmission starts again from the oldest unacknowledged record.
#. A record credit is taken by a megaflow hit before it is forwarded, by a
   sweep at admission and by a removal report. An install that makes no
   record returns its credit. A lookup takes no credit and never writes a
   stale entry. It treats the entry as a miss and leaves it to the sweep.
#. Removal step 3 completes at once if no miss was in flight at step 1, and
   otherwise when the last miss that was in flight at step 1 retires (its
   install has left the front pipeline).
#. An install checks, in order, its own parent (invalid means no write and
   its count leaves as a record), then a matching entry (valid parent means a
   counter update, invalid parent means in-place replacement exporting the
   old counts), then placement (empty way, clear used bit, way 1, exporting
   the evicted counts). The count of a counter update goes to the entry's
   parent, which can differ from the install's parent when a key matches
   megaflows of two tuples.
#. A sweep of a slot with a valid entry exports and invalidates it if its
   parent is invalid or its used bit is clear, and otherwise clears the used
   bit.
#. Every F6 write is held with its slot and way for three cycles and forwarded
   into F4. A block RAM read in the cycle of a write to the same address
   returns the old content.

Results
-------

The last run of ``model/run_models.sh`` (``make model`` on the commit that
added the megaflow table model, on a shared machine) gave the following (two
threads, times include the liveness pass but not the build, which takes about
15 s per model).

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
     - Time
   * - ``message``, link configuration
     - no error
     - 8,503,255
     - 236 s
   * - ``message``, datapath configuration
     - no error
     - 5,010,154
     - 114 s
   * - ``front_pipeline``
     - no error
     - 3,505,584
     - 44 s
   * - ``front_pipeline`` without bypass
     - counterexample, as expected
     - 95,239 (stops at the first error)
     - 1 s
   * - ``megaflow``, moves configuration
     - no error
     - 1,600,358
     - 51 s
   * - ``megaflow``, removal configuration
     - no error
     - 3,348,999
     - 93 s
   * - ``megaflow`` variants that must fail (five)
     - counterexample each, as expected
     - 8,523 to 342,963 over two runs (stop at the first error, which
       varies with the timing of the threads)
     - 0 to 6 s each

The whole script took 11 min 14 s, and 10 min 57 s in a second run with the
same counts. A copy of the script that also required the moves configuration
to fail exited with status 1, reporting "megaflow_moves: FAIL (expected a
counterexample, none found)". The liveness pass of rumur runs on one
thread and takes most of the link configuration's time. The message model's
states grew from 7.1 to 8.5 million when a removal of a megaflow already
being removed came to be answered not found, as the specification now says,
because the replay cache then holds more distinct results. A copy of the
message model with the closed-session check of rule 4 removed made the
script exit with status 1 in an earlier run, the link configuration
reporting "packet forwarded with the action of a megaflow reported removed"
after 39,451 states.

Counterexamples
---------------

Each counterexample found while the models were written is listed with its
fix and its directed case in ``tests/cases/model/``.

.. list-table::
   :header-rows: 1
   :widths: 14 50 26 10

   * - Model
     - Failing case
     - Fix
     - Case
   * - message
     - A core reset runs while the agent's open is outstanding, and the reset
       notice reaches the agent before the open's response.
     - Rule 5, the notice is ignored while an open is outstanding.
     - ``reset_notice_during_open``
   * - message
     - The first of two outstanding requests is lost. The second arrives first
       and is refused with bad sequence.
     - Rules 1 and 2.
     - ``request_after_lost_request``
   * - message
     - Two copies of an open are on the link. The first opens session 1 and an
       install follows. A core reset runs, the agent drops its session, and
       the second copy reopens session 1 on the reset card. The stale install
       then executes and forwards with a megaflow the agent holds removed.
     - Rule 4.
     - ``stale_open_after_reset``
   * - message
     - Answers to request 1 are lost while requests 2 and 3 complete. The retry
       of request 1 has left the replay cache and is refused, so its outcome
       is never known.
     - Rule 2, the window is a span of sequence numbers.
     - ``replay_window_span``
   * - message
     - A megaflow ages out with no miss in flight and no packet follows. The
       fence was evaluated only when a miss retired, so the removal never left
       step 3 and the slot stayed quarantined (liveness).
     - Rule 12.
     - ``removal_with_no_miss_in_flight``
   * - message
     - The reset notice is dropped at the end of the clear pass. An idle agent
       never sends a request, so no session is ever opened again (liveness).
     - Rule 5, the notice is repeated.
     - ``reset_notice_lost``
   * - front_pipeline, no bypass
     - A lookup hit is followed four cycles later by a sweep of its slot. The
       sweep's F2 read coincides with the hit's F6 write and clears the used
       bit over the old count, so the hit is lost.
     - Write history bypass (rule 15), kept as the required failure.
     - ``sweep_after_hit``

Three faults in the models themselves were found and fixed on the way. The
first pipeline model admitted operations five cycles apart rather than four,
and then passed with the bypass disabled. The requirement that the
no-bypass variant fail is what exposed it. A cut-down message model that
retried only on an empty link could no longer reach the stale-open case, and
passed with the check of rule 4 removed. Retries were allowed to overlap an
earlier copy again. The first message model also had a front table of two
slots and three keys, which ran past five minutes and was cut down as
described above.

The case ``churn_second_packet`` is not a counterexample. It covers the
second packet of a new flow missing right behind the first, which the model
reaches and which must end as one entry holding both counts.

Directed cases
~~~~~~~~~~~~~~

Each case file starts with one comment line, followed by one step per line.
Steps run in order, and every ``expect`` must be met before the next step.

.. list-table::
   :header-rows: 1

   * - Step
     - Meaning
   * - ``agent open sid=S seq=N``
     - agent sends a session open with identifier S
   * - ``agent install mf=M tuple=T key=K action=A seq=N``
     - agent installs megaflow slot M of tuple T matching key K
   * - ``agent remove mf=M seq=N``
     - agent removes megaflow slot M
   * - ``agent retry seq=N``
     - agent sends request N again
   * - ``link drop up|down next``
     - the next frame in that direction is lost
   * - ``link hold up`` and ``link release up``
     - frames to the card are held, then delivered in order
   * - ``link deliver up N``
     - exactly N held frames are delivered
   * - ``sram ack mf=M``
     - the SRAM controller acknowledges the write of slot M
   * - ``pkt port=P key=K``
     - a good frame with flow key K arrives on port P
   * - ``age mf=M``
     - megaflow ageing removes slot M
   * - ``sweep``
     - one full front sweep pass runs
   * - ``core_reset`` and ``clear_pass_end``
     - core reset is asserted, and its clear pass completes
   * - ``wait timeout``
     - the retransmission timeout expires
   * - ``cycle C front OP ...``
     - front pipeline operation admitted at core cycle C (``lookup key=K``,
       ``install key=K parent=M``, ``sweep way=W slot=S``,
       ``read way=W slot=S``)
   * - ``expect response seq=N status=S [sid=I]``
     - a response with that status (ok, bad_sequence, bad_session, collision,
       busy, not_found)
   * - ``expect record kind=counts|removal mf=M [packets=N]``
     - the next expiry record
   * - ``expect forward port=P``, ``expect punt port=P``
     - the frame leaves on port P, or is punted to the agent
   * - ``expect reset_notice``, ``expect no reset_notice``
     - a reset notice is, or is not, sent
   * - ``expect agent_blocked seq=N until=M``
     - the agent may not send N before M is answered
   * - ``expect counter key=K packets=N used=U``, ``expect front_entries key=K count=N``
     - front table content
