Design review
=============

Before design work began, the architecture was reviewed against the requirements alone by working concrete cases through it and recomputing its budgets. Each row below is a fault, shown by a failing case where one exists, with its fix and the tests that cover it. Rows 1 to 12 come from the first review and rows 13 to 18 from the second. Row 19 was found while the start threshold was derived, row 20 by the fabric unit testbench, rows 21 and 22 while this specification was compared with the RTL, rows 23 and 24 by the release case ``bar_latency``, and rows 25 and 26 by reading the ingress and MAC RTL. The change to bucketed megaflow placement that answers row 15 was reviewed in the same way after the first build, which gave rows M1 to M5. Rows 27 and 28 are faults of the specification that the megaflow table model found (*Protocol models*, counterexamples).

Unit testbenches are in ``tb/unit/<unit>/`` and run with ``tests/run_unit.sh``. The models are described in *Protocol models*. Top-level cases are files in ``tests/cases/`` and run in the harness of *Verification*, which records their results. Rows 29 to 32 come from the work that registered every core unit at its ports, row 30 from the integration of the install manager and the megaflow engine and the others from the derivation, the records unit and the MAC. Release 1.0 is commit 649688d, and its release run (run 21) was made there. Every test named below was run on its RTL unless a row names another commit. The run passed every unit testbench entry, including the planted-fault scripts, ran 58 top-level cases for line coverage and the release suite on its own, and every case passed but ``mf_model_walk_after_move``, which is listed in the README. ``make derive`` passed with three open figures (rows 15, 24 and 29). The CI cases and ``make mutants`` were run by the fresh-clone CI at commit 1d1f2ca, whose RTL is that of 649688d. ``make model`` was run at commit 615fa27 and no model has changed since, and it passed every model with a counterexample from each of the six variants that must fail. Rows 33 to 35 come from the reading of the routed reports and logs of run 14 and from the integration of the TX skid buffer, and rows 36 and 37 from the routing logs of run 15 and a synthesis run. Row 38 comes from the out-of-context run of the megaflow engine, row 39 from the SRAM controller's own synthesis, and row 40 from the crossings of runs 16 and 17. The header rewrite plan was reviewed in the same way before its RTL was written, which gave rows R1 to R5. Row 41 comes from the top-level case ``rw_reset_core_cut``, and rows 42 and 43 from the MAC's rewrite testbench, which was written from the specification apart from the RTL. The header rewrite tests named below were run at commit 97276c9 (run 24) and in CI. Rows 44 to 47 come from faults found after release 1.1. Their tests were run by the fresh-clone CI at commit 02b1063 and in the release run of commit c9951f7 (run 28), whose RTL and tests are those of 02b1063. Row 48 comes from a measurement of port 4's control share under overload after release 1.2, and row 49 from the review of its fix. Their unit and top-level tests were run at commit 400a761, the release cases in run 29.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Operations are admitted four cycles apart, so the F6 write of one operation meets the F2 read of the next. The bypass compared neighbouring stages only and never fired. A hit followed by the install of the same flow lost a packet, a sweep after a hit lost the hit's count, and a stale entry was exported twice.
     - high
     - A write history holds every F6 write of a counter word and valid bit for three cycles, with way and slot, and forwards it into F4. Invalidations use it. Only installs keep the modify bubble.
     - ``model/front_pipeline.m``, which fails with the bypass off. ``tb/unit/front_table``: counter update followed four cycles later by an install of the same key, and by an ageing sweep, and random traffic on colliding slots, checked cycle by cycle against a model. Top level: ``churn_second_behind``, ``counter_then_install``, ``churn_long`` (release, run 14).
   * - 2
     - The key of a 1518-byte frame is complete about 12 us before its last byte. The lookup counted and installed for frames that then failed their FCS or were cut by a port reset.
     - high
     - The key goes to lookup only after the last word has arrived with status good.
     - ``tb/unit/rgmii_mac``: FCS error, length error, RX port reset in mid-frame. ``tb/unit/ingress``: bad status frames between good ones. Top level: ``fcs_errors``, ``fcs_clock_stop``, ``reset_rx_port``.
   * - 3
     - A sink that had started a frame was always served first, and a source of whole frames is always ready. A 64-byte hit to an idle port waited behind a 1518-byte frame for about 2.5 us, and behind four such streams for 8.4 us.
     - high
     - A started sink has priority only while it holds less than 16 words, and then in one urgent class with first cells to idle sinks. Otherwise pairs are served cell by cell in turn, and the first cell to an idle sink waits at most six cells.
     - ``tb/unit/fabric``: first cell to an idle sink with four busy gigabit sinks, at most 1 cell measured against 6. Top level: ``bar_latency_spaced`` (release, run 14, 1.190 us).
   * - 4
     - Frames left each port in arrival order, so a hit behind a new flow's frame waited for eight probes, about 3.5 us with all ports missing.
     - high
     - Order is kept per flow. A frame with a final result may pass older frames of its port that wait on the megaflow engine unless their hashes are equal. Buffer space is still reclaimed in arrival order.
     - ``tb/unit/ingress``: per-flow order, a hit passing a pending miss and a hit of the same hash waiting. Top level: ``hit_behind_miss``.
   * - 5
     - Valid was set when an agent install was queued. A probe could read the slot's previous entry before the queued write reached the SRAM, and install an exact entry with the old action. An SRAM reset that dropped the write made this permanent.
     - high
     - Valid is set only on the SRAM controller's write acknowledgement, and writes not yet acknowledged are issued again after an SRAM reset.
     - ``tb/unit/install_manager``: the valid bit of a handle and the occupied mark of its slot only after the acknowledgement of its entry, acknowledgements lost on an SRAM reset with the entry written or not, and the planted fault of a slot marked occupied without its acknowledgement (``install_manager.faults``). ``tb/unit/sram_ctrl``: SRAM reset in mid-traffic, writes issued again. Top level: ``remove_reinstall``, and ``reset_sram_tx``, which fails only on its first-cycle probe of the SRAM read port (a listed miss).
   * - 6
     - A new flow's first packet was forwarded by megaflow M, M was removed before the install reached F4, and the install was dropped with the packet's count.
     - medium
     - A dropped install exports the packet's counts in an expiry record with reason dropped.
     - ``model/message.m``. ``tb/unit/front_table``: install whose own parent is gone. Top level: ``removal_races_churn``.
   * - 7
     - Block RAM survives a reset, so after a core reset a lookup read stale entries and forwarded with an action the agent had removed. The replay cache was lost, so a retried request ran twice or was refused.
     - high
     - Clear passes at reset release with the lookup arbiter closed, and a new session after the reset notice.
     - ``tb/unit/front_table``: clear pass, reads after it, a second reset. ``tb/unit/install_manager``: an install waiting through the clear passes, and a handle valid before a core reset installed again after it. Top level: ``reset_core``, ``reset_core_pll``.
   * - 8
     - Expiry records were sent once. A renegotiation of port 4 or one FCS error on the host link lost the counts of every entry evicted or aged meanwhile.
     - high
     - Records are numbered and held until acknowledged, and sent again after a time-out.
     - ``model/message.m``. ``tb/unit/host_ctrl``. Top level: ``agent_link_loss``, ``record_retransmit``.
   * - 9
     - All TX MACs share ``clk_tx``, and a speed change of one port reset the whole TX domain, cutting frames on the other four ports.
     - high
     - Each TX MAC has its own port reset. The domain reset is kept for PLL A unlock.
     - ``tb/unit/rgmii_mac``: port restarts at 1000, 100 and 10 Mb/s. Top level: ``reset_tx_port``, ``port_speed``, ``link_loss_renegotiation``.
   * - 10
     - PLL A unlock was listed both as a global reset and as an SRAM reset that keeps content.
     - medium
     - PLL A unlock resets the TX and SRAM domains only.
     - ``tb/unit/sram_ctrl``: SRAM reset in mid-traffic. Top level: ``reset_sram_tx`` (see row 5), ``mf_reset_sram``.
   * - 11
     - A partner 100 ppm fast sending to a card transmitter 100 ppm slow offers 25 KB/s more than the port can send. The output queue fills in about half a second.
     - medium
     - None is possible with the standard gap. The IEEE 802.3 tolerance is kept and the arithmetic is recorded in *Derivations*.
     - ``scripts/derive.py`` (clock tolerance table, 25 KB/s from a fast partner). Top level: ``drifting_clocks``, partners within 100 ppm either way over a short run. No run reports drops for partners slower and faster than the card yet, because the release runs do not count them.
   * - 12
     - Port 4 carries line-rate traffic in the first bar. A counter dump of 4K entries, about 45 KB, needed before a packet counter wraps at 48 minutes, had no capacity.
     - high
     - Counters are exported at half range, so no polling is needed. Control frames take a paced share of port 4, and *Derivations* gives what its queue absorbs.
     - ``scripts/derive.py`` (port 4 table). Top level: ``bar_front_hits`` (release, run 14).
   * - 13
     - If the agent's link is lost, the record buffer fills, installs that need a record wait, the miss path backs up into every port, and the acknowledgement that would free the buffer cannot get in.
     - high
     - A record credit is taken before a megaflow hit is forwarded, and without one the frame is dropped with reason no record. Sweeps and half-range exports also take a credit first, and lookups never wait.
     - ``model/message.m``. ``tb/unit/front_table``: hits and sweeps with a credit shortage. ``tb/unit/host_ctrl``: two registered takers and the ageing notices near a full buffer, where a take with no free entry fails. Top level: ``agent_link_loss``.
   * - 14
     - A restarted agent does not know the expected sequence number, and every request it sends is refused.
     - high
     - A session-open request is accepted with any sequence number, sets a new session identifier and the next expected number, and empties the replay cache. After a core reset no session is open.
     - ``model/message.m``. ``tb/unit/host_ctrl``. Top level: ``agent_restart``.
   * - 15
     - Placing each masked key in its one hash slot holds about 41,400 of 65,536 offered megaflows (63 %).
     - high
     - A masked key may occupy any slot of two buckets of eight, found through a fingerprint table on chip, and an install into two full buckets relocates entries along a path of up to 1024 victims (*Specification*, megaflow table). Megaflows are named by handles that the agent chooses, so a move changes nothing outside the table. The fill still falls short of 65,536, and the requirement stays open (*Derivations*, megaflow placement).
     - ``tb/unit/megaflow_table``: engine and install manager filled from empty with random keys of eight tuples (seed 1), 64,711 placed at the first refusal and 65,330 when refusals reached 1 % of installs (64,596 and 65,320 at commit f079824). ``scripts/derive.py``: 65,291 held of 65,536 offered, reported as an open figure. ``tb/unit/install_manager``: relocation chains, also across SRAM resets, and the 17th key of two full buckets refused. ``model/megaflow.m``, moves configuration, whose variants that mark a moved entry's old slot held before the acknowledgement or write it without a fence must fail. Top level: ``mf_relocation_probe_load``, ``mf_model_probe_during_move``.
   * - 16
     - A hit to an idle port waited behind a long frame of its own ingress port bound to another port.
     - high
     - Each ingress unit keeps a queue of ready frames for each sink, and the fabric arbitrates (source, sink) pairs.
     - ``tb/unit/ingress``: one flow never reorders at one sink. ``tb/unit/fabric``. Top level: ``bar_latency_spaced`` (release, run 14, 1.190 us).
   * - 17
     - An install that found a stale entry of its own key added its count to the entry of the removed megaflow.
     - high
     - The install checks both parents. A stale match is exported and replaced in place, a valid match is updated, and an install whose own parent is gone writes nothing and exports its counts.
     - ``model/front_pipeline.m``. ``tb/unit/front_table``: stale parent, the lookup misses and the install replaces in place. Top level: ``remove_reinstall``, ``removal_races_churn``.
   * - 18
     - A core reset during a removal left its megaflow quarantined for good.
     - medium
     - The clear pass clears the valid, quarantine and used bitmaps and the fingerprint table, and no install is accepted until it ends.
     - ``model/message.m``. ``tb/unit/install_manager``: a handle valid before a core reset is free after it. Top level: ``reset_core`` (a removal cut by the reset).
   * - 19
     - A frame started on its first cell has 512 ns of data in hand. If its sink became hungry only when it started, the fabric could already have chosen the next cell, and the refill could take 522 ns with four other sinks hungry.
     - high
     - The fabric serves urgent pairs, hungry ones and first cells to idle sinks, ahead of all others, and cells are read back to back. A sink is hungry from the fetch of its frame's header toward the MAC until it holds 16 words or the frame's last word, so it asks for the second cell while the first arrives, and the start threshold is one cell. The refill then takes 411 ns behind the four other egress sinks and 511 ns when the control unit also has a first cell waiting.
     - ``scripts/derive.py`` gives the refill margins, 411 and 511 ns against 512 ns. ``tb/unit/fabric``: ``refill_gap`` measures 46 cycles against its bound of 46, ``shared_source_refill`` fails if a started frame runs dry. Top level: ``front_hits``, ``short_frames_stalls``, ``bar_front_hits`` (release, run 14).
   * - 20
     - Hungry pairs were served strictly ahead of first cells to idle sinks. With several sinks hungry, a first cell to an idle sink waited 31 cells in the fabric unit testbench.
     - high
     - Hungry pairs and first cells to idle sinks form one urgent class. Turns within it are taken per sink since row 23.
     - ``tb/unit/fabric``: at most 1 cell with four busy gigabit sinks, 1 with five.
   * - 21
     - The egress compares ``cfg_start_words`` with data words only, and its reset value is 8. A frame of 60 bytes or more then waits for its second cell, which is not urgent, before it starts.
     - high
     - The threshold must be 7 (see *Derivations*, output queue), and host control resets ``cfg_start_words`` to 7 (*Registers*).
     - ``tb/unit/egress`` runs with a threshold of 4. No case writes the register, so every top-level case runs with the reset value, among them ``front_hits``, ``short_frames_stalls`` and ``bar_latency`` (release, run 14, 1.190 us).
   * - 22
     - Egress 4 adds 30 bytes to a punted frame, so a punted 1518-byte frame is 1548 bytes on the agent's link, longer than the IEEE 802.3 maximum. An inject request carrying a 1518-byte frame is 1546 bytes, which port 4's MAC refused as a length error.
     - medium
     - The control-frame format is the card's own, so the agent link's longest frame is set at 1548 bytes without FCS in both directions (*Interface*, agent link). Port 4's MAC and ingress take requests that long, and other frames on port 4 stay limited to 1518 bytes.
     - ``tb/unit/egress``: punts on port 4. ``tb/unit/rgmii_mac``: a second run with a longest frame of 1548 bytes. ``tb/unit/ingress``: requests of 1546 and 1548 bytes on port 4, ordinary frames of 1519 and 1540 bytes refused there. Top level: ``agent_link_longest``, ``inject_max_length``.
   * - 23
     - The fabric took turns over sources and, within a source, over its sinks, so a source that fed two urgent sinks gave each one cell in eight. In ``bar_latency`` the one-word second cell of a probe reached its sink only 30 ns before the MAC needed it, and the MAC ended such frames with a bad FCS.
     - high
     - Cells are granted per sink, to the requesting sink served least recently, and sources that want the same idle sink take turns. Throughput is unchanged at 90.0 and 81.0 M words a second.
     - ``tb/unit/fabric``: ``shared_source_refill``, which ran five frames dry on the old fabric and runs none dry now. Top level: ``bar_latency`` (release, run 14), no frame with a bad FCS.
   * - 24
     - Turns count cells, not words. A sink that receives line-rate minimum frames while four other sinks are hungry gets one cell in five, 822 ns a frame against 672 ns. In ``bar_latency`` the probes leave port 0 back to back and reach 2.31 us against 2 us.
     - medium
     - An ingress unit sends the last nine words of a frame as one cell, so a minimum frame takes one turn, and the fabric grants cells back to back, holding only the sink just read. A minimum frame reaches the sink every 500 ns at worst. Frames whose last cell has two to seven words still take a turn for it, and 69-to-85 and 133-to-138-byte frames fall behind (see *Derivations*, output queue).
     - ``tb/unit/fabric``: ``min_frame_supply``, 74 cycles a frame on the old fabric, 41 now. ``scripts/derive.py`` reports the remaining frame lengths as an open figure. Top level: ``bar_latency`` and ``bar_latency_spaced`` (release, run 14, 1.190 us each).
   * - 25
     - During the clear passes after a core reset the ingress holds ``rx_ready`` low while one key waits and another is pending, so only about two frames per port enter the ring. Later frames fill the RX FIFO and are dropped in the MAC uncounted, one per port counted as truncated, where *Specification*, ingress, has them wait and be dropped as buffer full.
     - medium
     - While the lookup arbiter is closed, the ingress takes frames that find both keys taken and drops them as buffer full.
     - ``tb/unit/ingress``: 40 frames with the lookup closed, 38 of them counted as buffer full (on the previous RTL 38 were never taken), and a stalled open lookup that still holds ``rx_ready`` low. Top level: ``reset_core_counts``, which compares the ingress counters of ports 0 to 3 with the frames offered since the reset.
   * - 26
     - A frame that arrives while the RX FIFO is full and stores no word is dropped by the RX MAC without a status word, so no counter sees it. In the MAC unit testbench 80 minimum frames against a stalled reader gave 33 frames and no trace of the other 47.
     - medium
     - The RX MAC counts such frames and writes the count into the FIFO as a report word between frames once a word fits. The core side turns it into lost beats, counted by the ingress as buffer full (*Specification*, RX FIFO overflow). A receive reset no longer flushes the FIFO. The reader drains it while the RX MAC is held in reset, and the count is kept until the MAC runs again.
     - ``tb/unit/rgmii_mac``: 80 frames against a stalled reader (33 received, 47 reported lost) and 200 against a reader stalled 96 percent of the time (196 and 4), each frame received or reported lost. ``tb/unit/ingress``: lost beats counted as buffer full.
   * - M1
     - A walk read was queued when the SRAM domain was reset, and the flushed FIFOs never answered it. The walk never ended and relocation waited on it for good, and an install look-up read lost the same way stopped the agent's requests until a global reset.
     - high
     - Every SRAM read is held by its requester until its last beat returns, and is issued again once ``sram_up`` rises, as probes already were (*Specification*, SRAM reads and resets).
     - ``tb/unit/install_manager``: SRAM resets at each entry read and write beat of a relocation chain, during install and removal look-ups and during walk reads, and the planted fault of an entry read not issued again (``install_manager.faults``). Top level: ``mf_reset_sram``. ``model/megaflow.m`` takes every read as answered after a reset, so it does not cover this fault.
   * - M2
     - The walk and an agent removal read the slot of megaflow H a few cycles apart and both found H. Both ran the fence and both reported. Once the first report had freed H and the agent had installed H for a new megaflow, the second report told the agent that H was free while the new megaflow forwarded.
     - high
     - Removal step 1 checks that the valid bit of H is set, that the slot is occupied and that its handle word, read since the slot last changed, names H, and in the same step clears the valid bit and holds the slot. A removal that finds these false is answered not found or dropped, and reports nothing.
     - ``tb/unit/install_manager``: an agent removal of each of 24 idle megaflows sent as the walk nears it, 9 of them before the walk had removed it and 3 of those won by the agent, with every removal ending once. ``model/megaflow.m``, removal configuration, whose variant without the step 1 check must fail. Top level: ``mf_removal_races_walk``, ``mf_model_agent_removal_meets_walk`` (release, run 14).
   * - M3
     - The changed plan again said that an install finding its key present becomes a counter update. After H was removed and H2 installed over the same flow, every packet forwarded by H2 was counted into the stale entry and exported under H. Row 17 had already fixed this.
     - medium
     - An install that finds its key under an invalid parent replaces the entry in place and exports the old counts, as in row 17.
     - ``tb/unit/front_table``: stale parent, the lookup misses and the install replaces in place. Top level: ``mf_reinstall_counts``, counts checked per handle. It failed at a412ad2 with one packet of a new flow in no record and not in the final dump. The cause was in host control, not in the tables: the records unit advanced past a batch by one record too many when a record was committed in the cycle before the batch was taken, so that record reached the agent only after the time-out (run 05). With that fixed the case passes at e1742df, and the host control unit testbench places records around the batch boundary.
   * - M4
     - A handle whose last megaflow aged out has its used bit clear. A new megaflow installed under it could be reached by the walk before its second packet and was removed at once, so an active slow flow was punted again and again.
     - medium
     - The valid and used bits of a handle are set together on the write acknowledgement, so a new megaflow has a whole ageing period.
     - ``tb/unit/install_manager``: a reused handle installed just ahead of the walk, no megaflow aged at the first walk read since its install, and the planted fault of an install that leaves the used bit clear (``install_manager.faults``). Top level: ``mf_reused_handle_ageing``, which failed on a copy of the install manager without the used-bit write (*Verification*, self-tests and planted faults).
   * - M5
     - The unit table of the plan kept the estimates and showed neither the bitmap copies, the fingerprint table nor the overrun against 154 block RAMs.
     - low
     - *Specification* gives block RAM figures per unit for the changed placement, 194 of the device's 208, 40 over the estimate.
     - ``make synth`` and packing at commit fc2bd5f (run 14): 193 of 208 DP16KD, 56,989 logic cells. *Specification* now gives the built figures per unit.
   * - 27
     - A megaflow installed in bucket 1 during a walk had its used bit cleared as the walk passed. The next install moved it to bucket 2, which the walk had not reached, and the walk found its used bit clear and removed it within one pass of its install.
     - medium
     - Every move sets the used bit of the megaflow it moves (*Specification*, ageing). The walk can still read a moved entry twice or not at all, which only lengthens that megaflow's ageing period by one walk.
     - ``model/megaflow.m``, moves configuration, whose variant in which a move leaves the used bit as it is must fail (*Protocol models*, counterexample 1). Top level: ``mf_model_walk_after_move`` (release, run 14), which failed there on its own timing and on RTL that did not yet set the used bit on a move. No unit testbench moves an entry while a walk runs. ``mf_move_sets_used`` (CI) forces this order: the walk clears the used bit, a relocation moves the megaflow ahead of the walk, and the walk reads it again before any frame. It fails on a copy of the RTL in which a move leaves the used bit as it is and passes on the RTL (run 20).
   * - 28
     - The walk read bucket 0's fingerprint word, which showed the slot of H occupied. Before the walk read that entry, the agent removed H and installed H again for a key in a bucket the walk had not reached. The walk read the stale entry in the freed slot, which still named H, and cleared the used bit of H, so it removed the new megaflow at once when it reached it.
     - medium
     - The walk clears a used bit only under the checks of removal step 1 (row M2): the slot is still occupied, its handle word was read since the slot last changed, and the handle is valid.
     - ``model/megaflow.m``, removal configuration, whose variant in which the walk clears the used bit named by any entry it reads must fail (*Protocol models*, counterexample 2). ``tb/unit/install_manager`` fails any megaflow aged at the first walk read since its install, but does not force this order. Top level: ``mf_model_walk_stale_slot`` (release, run 14), which repeats the race at several offsets and cannot force it.
   * - 29
     - With every core unit registered at its ports, the ingress units, the key and miss registers of the arbiter and the front table and the engine's input skid buffer each added cycles to the wait of a frame behind a 1518-byte miss. The ingress buffer of 512 words then covers 6,709 ns of megaflow latency against the worst case of 6,745 ns at the miss bar, so in that case a frame arriving at line rate is refused as buffer full.
     - low
     - None yet. The figure is listed as open in *Derivations* and the README. A deeper buffer costs ten block RAMs, and seven misses in flight instead of eight would take 0.5 us off the worst case.
     - ``make derive``, which reports the figure as open.
   * - 30
     - The install manager was changed to offer its held read while ``sram_up`` was low, so that the read port would take it in its first open cycle. The megaflow engine drops an install manager read that it takes while ``sram_up`` is low, and the install manager offers a read again only on the fall of ``sram_up``, so the read taken during the reset was lost and every install waiting on it went unanswered.
     - high
     - The install manager offers the read whatever ``sram_up`` says. The engine keeps a read that it takes while ``sram_up`` is low and offers it in the first cycle that ``sram_up`` is high, and a read taken before the cycle of a fall is lost at the fall and offered again by the install manager (*Specification*, SRAM reads and resets).
     - Top level: ``mf_reset_sram``, which failed with installs unanswered after each SRAM reset and passes with the fix, and ``reset_sram_held_read``, which failed while the read was offered only with ``sram_up`` high and passes now. ``tb/unit/megaflow_engine`` checks that a read taken while ``sram_up`` is low waits at the port in the first open cycle and goes to the SRAM once, and ``tb/unit/install_manager`` takes reads during SRAM resets, also in the cycle of the fall, and fails a second read while one is kept.
   * - 31
     - The records unit read ``batch_seq`` one cycle before ``batch_taken``, so a time-out rewind or an acknowledgement in that cycle started the next batch at another sequence and cost one more time-out.
     - low
     - No batch is offered in the cycle after the sent sequence moves, and the next batch starts where the batch taken ended, or at the oldest held record when an acknowledgement has passed that point. A rewind or session start in the taking cycle wins.
     - ``tb/unit/host_ctrl``: ``records_batch_tb`` lands a time-out or an acknowledgement at every cycle around a batch take, and failed at 4 of 28 landings before the fix.
   * - 32
     - A reset of a port's receive side (clock lost, rate change, power-down) flushed its RX FIFO, so frames already whole in it, and its count of frames lost to a full FIFO, were dropped without being counted. With port 0's RX FIFO backed up behind misses, 131 of 140 frames offered were counted.
     - medium
     - The FIFO is no longer flushed. The core side holds the RX MAC in reset and reads the FIFO until it has been empty for 15 cycles, so whole frames reach the ingress with their own status, and only then closes the cut frame as truncated. The count of frames lost to a full FIFO survives the reset and is reported after it. A frame that the reset cuts before it has stored a word, which left no trace before, is marked open in the RX MAC through the reset and closed with status truncated when the RX MAC runs again.
     - ``tb/unit/rgmii_mac``: a receive reset with the FIFO backed up, every frame received or counted, which failed on the previous RTL with three frames missing, and receive resets 40 and 24 ns into a frame, both of which were lost before the open mark. Top level: ``reset_rx_fifo_counts``, whose last uncounted frame was cut in its preamble and which passes with the open mark.
   * - 33
     - Yosys merges identical flops across the flattened design, so the registers that each unit takes of one shared bus became one flop that drove every unit: the sink words of the five egress units and the control unit, the lookup results in the five ingress units, the start threshold, the MAC address copies, the fabric's sink number and the install manager's copy of the engine's response, 270 flops in all. Seed 1 of commit d3b018b lost 11.33 ns on such a flop, from egress 2's sink register into egress 3.
     - high
     - Those registers carry ``keep``, and ``make synth`` fails on any flop whose output carries register names of two units without a port name that joins them (*Specification*, unit boundaries).
     - ``scripts/check_merged.py`` in ``make synth`` and in CI, which failed with 270 merged flops on the RTL of fc2bd5f and passes on the release RTL.
   * - 34
     - The two flops of each TXC reset crossing, clocked by ``clk_tx`` and by the inverted ``clk_tx90``, were fixed in two slices of one logic tile, but every flop of a tile shares one clock and one set/reset signal. nextpnr reported the placement as illegal on every run from run 12 on and went on, and the routed check did not read the error.
     - high
     - Each flop is fixed in its own tile beside the TXC pad, and ``scripts/check_timing.py`` fails a run whose log has an ``ERROR`` line other than a missed clock.
     - The release seeds, whose logs have no placement error; ``scripts/check_timing.py`` fails on the logs of the d3b018b runs.
   * - 35
     - The skid buffer put between the TX FIFO and the framer for clk_tx timing was reset only with the transmit side. A core reset empties the TX FIFO, but the skid buffer could still hand the framer up to two words of a flushed frame.
     - low
     - The skid buffer leaves reset with the FIFO's read side, on ``rst_core`` or the transmit reset released in ``clk_tx``.
     - No check isolates the two words. ``make -C tb/unit/rgmii_mac core-reset-cut``, which cuts a frame with a core reset, fails for a fault of the framer and the receive side that this fix does not reach (README known issues).
   * - 36
     - Every eight-entry memory mapped to LUT RAM left the fourth address pin of each RAM tied to the packer's constant net. That net reached 2,461 pins in the megaflow engine, the five ingress units and host control, and router1 routed it as one tree of about 2,700 wires across the die. A rip-up of a wire near its root returns every arc routed through that wire to the queue, which is the likely reason for its weight in the routing time, though the router logs do not name the nets it ripped up.
     - medium
     - Those memories take sixteen entries and repeat the top address bit (``lut_address``), and the ingress sink queues that can never be written (a port's own queue, and the control queue outside the agent's port) are removed.
     - Synthesis of the release commit has no LUT RAM with a constant address or write-enable pin (624 at commit 20f7437). All four seeds of run 16 (commit b1dd0d6) finished routing, in 1,286 to 5,583 s, where three of the four seeds of run 15 (commit 20f7437) had not finished after about 7,100 s; the two runs were made on different machines, and a trial of this netlist on a busier machine routed seeds 3 and 4 in 3,999 and 3,528 s, so the gain is not measured apart from the machine.
   * - 37
     - ``make synth`` decided by file dates before it read the content stamp, so a source edited while Yosys ran was older than the netlist that did not contain it, the netlist was kept, and the stamp written after the run matched the edited source.
     - low
     - The synthesis recipe always runs and the stamp decides. The stamp is taken before Yosys reads the sources and is kept only when Yosys succeeds.
     - Seen on an ingress edit made during a synthesis run, whose netlist still held the removed queues. No automated check repeats the edit.
   * - 38
     - The install manager's fingerprint port reached the fingerprint block RAMs of the megaflow engine through 6 LUT levels, against the one of the boundary rule. The engine chose the port B row among the clear pass, the write slot and the read bucket, decoded the write enable of every bank and slot from the slot, and compared the port B row with each bank's probe row in the same cycle to forward a write into a probe read of the same word. Registering the port in the engine would have delayed ``fp_rd_word`` and a write's effect on the next read by a cycle.
     - medium
     - The install manager sends the row and bank of the bucket and a write enable for each of the 32 block RAMs from its own flops, set with ``fp_rd_valid`` and ``fp_we``. The engine keeps only the clear pass multiplexer on the port, and compares registered copies of the rows and enables in the second cycle, where the probe word is chosen. No latency changes.
     - ``make ooc UNIT=megaflow_engine``, which failed on the RTL of commit dab7696 with ``fp_rd_bucket``, ``fp_we`` and ``fp_wr_slot`` at 6 levels and passes at 128.80 MHz with every port at 1 level or less. ``tb/unit/megaflow_engine``, whose planted fault with the bypass tied off is caught. ``tb/unit/install_manager`` checks that each write sets exactly one enable, in the bank of ``fp_bank``, and that none is set without ``fp_we``, and it failed on a copy that left the enable set after a write and on one that ignored the bank. ``tb/unit/megaflow_table``.
   * - 39
     - Synthesized alone, the SRAM controller took ``sr_valid`` through 4 LUT levels into the request FIFO's ``wr_ready``, against the boundary rule's 1. ABC moved the FIFO's pick between the free count with and without a write ahead of the compare with zero and built it from the write enable. The same synthesis had removed the SRAM address and data paths, because the out-of-context stand-in of the output DDR cell registered the XOR of two equal halves, so ``sr_entry`` and ``wr_data`` reached no flop.
     - medium
     - The FIFO works out its next free count and ready for both values of ``wr_valid`` from its flops and keeps them, and its enables take a kept copy of ``wr_ready``, so ``wr_valid`` only picks in the last LUT. The stand-in registers each half and joins them by OR. A skid buffer was not used, because it costs a cycle on every probe read.
     - ``make sram-ports`` in CI and the release, which failed on the RTL of commit dab7696 and passes at commit 5ebf5b8, and also fails on an input that drives nothing. Yosys equivalence of the old and new FIFO (run 19), the ``cdc_fifo``, ``sram_ctrl`` and ``rgmii_mac`` unit testbenches and the CI cases.
   * - 40
     - The supervisor drove the asynchronous set of the ``clk_sram`` and ``clk_core`` reset synchronizers from an OR of the register domain's reset, the hold count's compare with zero and the PLL lock, so each crossing was a path of LUTs whose length the placer chose. On seed 3 of runs 16 and 17 the ``clk_ref`` to ``clk_sram`` path was 7.25 ns against its bound of 8, and the OR of a counter's bits could pulse while the count changed.
     - medium
     - Each level leaves a ``clk_ref`` flop that copies a flop computing it, both set at once by the reset or an unlock, and the floorplan fixes the level flop in the tile next to its synchronizer. The level follows a reset request and the end of the hold one ``clk_ref`` cycle later than before.
     - ``tb/unit/supervisor`` (power-on, PLL lock and unlock, the core reset request and its hold). ``constraints/floorplan.py`` fails when the level flop or the synchronizer flops are missing, as it did on the netlist of commit dab7696. Seeds 1, 2 and 4 of run 21 (commit 649688d) give 1.13 to 1.15 ns from ``clk_ref`` to ``clk_sram`` and 1.37 to 1.85 ns to ``clk_core``.
   * - 41
     - A core reset that cut a frame in transmission left the TX MAC dropping words until the cut frame's last word, which the flushed TX FIFO never delivers, so the first frame sent to that port after the reset was lost. ``rw_reset_core_cut`` lost it on the RTL of release 1.0, and ``make -C tb/unit/rgmii_mac core-reset-cut`` reported it as not received.
     - medium
     - A flush of the MAC's side of the TX FIFO ends the drop, and an underrun after the flush drops nothing. A first edit word also ends it. The MAC testbench's receive checker now forgets the cut frame at the core reset, as the ingress does, which removed the second error that check reported.
     - ``make -C tb/unit/rgmii_mac core-reset-cut``, now part of ``make test``, which fails on the framer without the flush term. Top level: ``rw_reset_core_cut``.
   * - 42
     - A TX port reset during a frame left the MAC's input split waiting for the cut frame's last word, but egress drops the rest of a frame cut by a TX port reset itself, so the first frame after the reset was dropped whole. The rewrite testbench of the MAC showed it at every speed.
     - medium
     - The split only empties its hold when the port goes down, and egress, which keeps its transmit valid low until the split accepts again, drops the rest of the cut frame.
     - ``tb/unit/rgmii_mac`` (rewrite target), TX port reset during a rewritten frame at 10, 100 and 1000 Mb/s. Top level: ``rw_tx_port_reset``, ``reset_tx_port``.
   * - 43
     - At 1000 Mb/s a partial set of edit words started a preamble that ran out before the data of the next set's frame arrived, and that frame left broken or unedited with a good FCS.
     - medium
     - A first edit word that arrives while a partial set's preamble waits for data ends that frame with a transmit error, and the new set starts its own frame after the gap.
     - ``tb/unit/rgmii_mac`` (rewrite target), one to three held edit words followed by a whole rewritten frame, swept over ten delays at four clock phases.
   * - 44
     - Egress 4 raised its room flag only while both its main and its control queue could take 40 more words. A frame started toward the MAC from one queue then waited for room in the other, which drains only after that frame. Under overload of port 4 with counter dumps or expiry records a frame was cut after its first cell, and port 4 sent nothing more.
     - high
     - Each sink gives a room flag for a cell that opens a frame and one for a cell that continues it (the queue being written), and the fabric picks by its own lock state. Egress 0 to 3 and host control have one queue and give the same value on both. Row 48 splits the flag for opening by the kind of frame.
     - Top level: ``port4_queue_room``, ``port4_queue_room_control``, ``port4_queue_room_records`` (release). ``tb/unit/egress``: each queue of port 4 filled to its room limit while a frame of the other starts. A testbench probe fails any continuing word that finds its queue full.
   * - 45
     - The parser filled the IP fields of every frame of type 0800, also with an IHL below 5, and the ARP fields of every frame of type 0806, whatever its hardware type, protocol type and address lengths.
     - medium
     - The IP fields need an IHL of 5 or more, and the ARP fields need hardware type 1, protocol type 0800 and lengths 6 and 4, compared in registers as the header passes.
     - Top level: ``key_ihl_arp``. ``tb/unit/ingress``: IHL 0 to 5 and five ARP variants, one of them tagged.
   * - 46
     - RX_ER with RX_DV in the preamble or on the SFD left a frame good, so it was looked up and punted.
     - medium
     - The RX MAC's line error flag records RX_ER with RX_DV from the first preamble byte on. False carrier is still ignored.
     - Top level: ``rx_er_preamble``. ``tb/unit/rgmii_mac``: RX_ER on bytes 0, 3, 7 and 48 and false carrier between two good frames, at 1000 and 100 Mb/s.
   * - 47
     - Both PLLs were packed with zero charge pump current, no loop filter resistor and the filter amplifier off, because ``clock_gen`` gave dividers and phases only.
     - medium
     - Both instances carry the ICP_CURRENT, LPF_RESISTOR, MFG_ENABLE_FILTEROPAMP and MFG_GMCREF_SEL values that ``ecppll`` emits.
     - ``scripts/check_pll.py`` on the routed configuration in ``make pnr`` and the release, and ``tests/pll_config_test.sh`` in ``make checks``.
   * - 48
     - Egress 4 gave room for a new frame only while both of its queues could take 40 more words. While the control credit held control frames back, host control kept the control queue at that limit, so no new frame of either kind reached port 4, the main queue ran empty, and control frames were taken because they were the only ones left. With ports 0 to 3 overloading port 4 and 16 counter dumps in flight, control frames took 74 % of port 4 at a share of 17 % and again at 24 %.
     - high
     - Every source marks its frames as control frames or not (``src_ctrl``), and every sink gives a flag for a new frame of each kind. Egress 4 raises each only while its own queue has 256 free words, room for the longest frame, so a started frame never waits and never holds the sink against the other queue.
     - Top level: ``port4_ctrl_share`` (share 44/256, ci), ``port4_ctrl_share_full`` and ``port4_ctrl_share_full_62`` (the full case at 44 and 62, release), which measure the control share of port 4's words with ``expect_share``; on the old RTL they gave 72.7 %, 73.4 % and 73.3 %. ``tb/unit/egress``: each new-frame flag follows its own queue alone, frames of one kind enter and leave beside a full queue of the other, a 195-word frame opened on its flag is written whole, and two planted faults with the old flags are caught. ``tb/unit/fabric``: a new frame of each kind is granted only on its own flag. ``tb/unit/host_ctrl``: ``src_ctrl`` matches the control bit of every header offered.
   * - 49
     - The fabric kept one turn among sources for all sinks, moved by every grant. Once egress 4 waited for 256 free words, sink 4 had room again only about 1,100 cycles after each frame, and the grants of the busy sinks left the turn where sink 4 always went to the same port. An injected frame to an overloaded port 4 waited as long as the overload, and every control frame behind it in host control as well, so register reads were answered 229 to 527 us late.
     - high
     - Every sink keeps its own turn, moved only by its own grants.
     - Top level: ``port4_inject_overload`` (every read answered within 100 us). ``tb/unit/fabric``: a sink with room only 1,000 cycles after each frame, with three sources waiting, passes no source more than twice.
   * - R1
     - An action with punt and rewrite set gave the punt copy to port 4 the same rewrite bits, so egress 4 would have overwritten the encapsulation's addresses and pushed a tag ahead of EtherType 88B5, and a punted 1518-byte frame would have grown past the agent link's 1548 bytes.
     - high
     - Egress never rewrites a punt, an injected frame or a control frame, and the length check for a push skips them.
     - ``tb/unit/egress``: punts, injected frames and control frames with rewrite_enable set leave unchanged, and each planted fault that rewrites one of them is caught. Top level: ``rw_punt_rewrite``, ``rw_unchanged``.
   * - R2
     - A profile read issued only at the frame's start, and a MAC that waited for every edit word, would have taken the hit latency sum to about 2.02 us.
     - high
     - The profile is read when egress reads the frame's header word, an idle port's read goes first, and the TX MAC starts the preamble on the first edit word. The sum is 1,990 ns with rewrite and 1,945 ns without (*Derivations*). A pop shortens the first cell's cover of the refill, so a popped frame starts three cycles after its threshold.
     - ``make derive`` (latency sum with the profile read and the edit words, refill of a popped frame), ``bar_latency_rewrite`` (release). ``tb/unit/egress``: a rewritten frame starts no earlier than its threshold and at most six cycles after an unedited one.
   * - R3
     - A profile index reused while frames that name it wait in a 10 Mb/s output queue would have sent those frames with the new addresses and tag.
     - medium
     - The profile fence request, answered once every egress unit has read the header word of each frame queued 2048 cycles after the request. The old index is free after the answer.
     - ``rw_fence_10m`` and ``rw_nofence_10m``. ``tb/unit/egress`` (fence marking) and ``tb/unit/host_ctrl`` (fence timing and answer).
   * - R4
     - A core reset that flushed the TX FIFO while the MAC held part of a frame's edit words would have let the next frame's first edit words complete the old set and its data be taken as edits, leaving misaligned with a good FCS.
     - medium
     - The first edit word is flagged in its FIFO word and starts a new set, and a flush of the MAC's side of the FIFO drops a partial set.
     - ``tb/unit/rgmii_mac`` (rewrite target), a core reset 0 to 12 cycles after the first edit beat at each speed, then a rewritten frame. Top level: ``rw_reset_core_edit``.
   * - R5
     - The plan counted the profile table's two block RAMs against the egress row's output queues and gave 198 from the wrong base.
     - low
     - The row grows from 30 to 32 block RAMs, and the device from 193 built to 195 of 208.
     - The packing report of ``make synth`` and ``make pack`` with header rewrite.
