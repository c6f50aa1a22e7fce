Specification
=============

The card is a five-port gigabit switch for an LFE5U-85F-8 in CABGA554. Its forwarding decisions come from a two-level flow cache. Ports 0 to 3 face the network. Port 4 links to the management processor, which runs the switch agent and also carries ordinary traffic. Every good frame is parsed into a 242-bit flow key and looked up in an exact-match front table on chip. A front miss is looked up in a tuple-space megaflow table held in an external 18-Mbit synchronous SRAM. A megaflow hit forwards the frame and installs an exact front entry. A full miss is punted to the agent. The agent manages megaflows, reads counters, receives expired counts and controls the ports through control frames on port 4 (see *Control frames*).

The card must meet three bars.

* No frame that hits the front table is dropped when all five ports carry 64-byte frames at line rate, mapped one to one between ports.
* The card serves 1.25 million front misses a second, each probing eight tuples.
* A front hit to an idle port leaves within 2 us, counted from the last byte in to the first byte out, with both ports at 1000 Mb/s.

The figures behind the bars are derived in *Derivations*, and the link partners' clock tolerance is the one case in which a bar cannot hold (see *Derivations*, link partner clock tolerance).

Module hierarchy
----------------

Every module is in its own file under ``rtl/``. The shared clock-crossing cells (``cdc_sync``, ``cdc_reset``, ``cdc_fifo``) are in ``rtl/cdc/``.

::

   flatey_top            pins, power-on counter
     clock_gen           two EHXPLLL
     supervisor          clk_ref: resets, clock monitors, MDIO, flash, registers
     flatey_core         clk_core
       rgmii_mac x5      I/O cells, RX and TX MAC, FIFOs to clk_core
       ingress x5        parser, ingress buffer, result queue, per-sink queues
       lookup_arbiter    key arbitration, result routing, punt token bucket
       front_table       exact-match ways, counters, F0 to F6 pipeline
       megaflow_engine   tuples, probe order, miss slots
       install_manager   agent installs and removals, ageing, bitmaps
       sram_ctrl         clk_sram: SRAM port and I/O cells, FIFOs
       fabric            six-by-six word switch
       egress x5         output queue, punt encapsulation
       host_ctrl         control frames, records, statistics, register bridge

The budget is the customer's estimate for each unit. The block RAM column on the right gives what synthesis of ``flatey_top`` uses.

=============================  =====  ==========  ================  =====================================================
Unit                           Count  LUT budget  Block RAM budget  Block RAMs used
=============================  =====  ==========  ================  =====================================================
RGMII MAC                      5      10,000      10                10 (RX and TX FIFOs)
Ingress, arbiter and fabric    5      7,000       10                10 (4 KB ingress buffer per port)
Front table                    1      5,500       80                84 (64 key, 16 counter, 4 bitmap)
Megaflow engine                1      6,500       8                 32 (fingerprint table)
Install and ageing manager     1      3,000       4                 16 (bitmaps, removal queue, relocation path and marks)
SRAM controller                1      1,500       2                 0 (FIFOs in distributed RAM)
Egress                         5      9,000       30                32 (12 KB output queue per port, profile table)
Host control and supervisor    1      4,000       10                11 (records, receive, transmit, statistics)

Total                                 46,500      154               195 of the device's 208
=============================  =====  ==========  ================  =====================================================

The card uses 41 block RAMs more than the requirement's estimate of 154. A 64K-bit bitmap takes four block RAMs. The front table keeps one copy of the megaflow valid bitmap and reads the parents of both ways through its two ports. The install manager keeps the valid, quarantine and used bitmaps indexed by handle, the removal queue and the relocation path. The megaflow engine holds its tuple masks in distributed RAM and the fingerprint table in 32 block RAMs. The block RAM figures are those of ``make synth`` at commit a412ad2, with the front table's own figure taken from its out-of-context synthesis after the bitmap copies were merged and one more for the install manager's relocation path of 1024 victims (install manager alone, ``make ooc``), and the profile table's two are those of ``make synth`` with header rewrite (195 in all). Several units are over their LUT budget alone (see the unit timing run, run 03), and the budget stands as given.

Clocks
------

The clocks, their crossings and the resets are specified in *Clocks and resets*. The core logic runs at 90 MHz with 64-bit words, the TX MACs and the SRAM at 125 MHz, and the register domain at 25 MHz.

Data path
---------

1. The RX MAC of each port samples RGMII on the PHY's receive clock, strips preamble and FCS, checks the FCS and the length, and writes 64-bit words into the RX FIFO. The last word of a frame carries its status, and frames that the MAC could not store are reported between frames (see `RX FIFO overflow`_).
2. The ingress unit parses the frame into the flow key while it stores the frame in its ingress buffer. Only after the last word has arrived with status good does it send the key, the length and a tag to the lookup arbiter. A frame with any other status is dropped and counted, so tables and counters only see good frames.
3. The lookup arbiter passes keys round robin to the front table. A front hit returns the action at once. A front miss goes to the megaflow engine, which returns forward, punt or drop.
4. Results return to the ingress unit of the frame. Order is kept within each flow (see *Interface*, order). A forwarded frame is queued once for every sink it goes to.
5. The fabric moves frames from six sources (ingress units 0 to 4 and host control as node 5) to six sinks (egress units 0 to 4 and host control as node 5), one 64-bit word a cycle, in cells of up to eight words.
6. The egress unit queues the frame and feeds the TX MAC through the TX FIFO. It starts a frame before the frame's tail has crossed the fabric (see *Interface*, transmit). Egress 4 also encapsulates punted frames and gives control frames a paced share.

Ingress buffer space is reclaimed in arrival order. Each ingress unit keeps a queue of ready frames for each sink, so a hit for an idle port never waits behind a frame of its own port bound elsewhere.

Ingress
~~~~~~~

The ingress buffer of 512 words holds a ring of up to 32 frames, and every tag is below 32. A frame is started only while 191 words, one longest frame and its header word, are free, else it is dropped as buffer full. A control frame on port 4 may take 195 words (see *Interface*, agent link). The parser recognizes it by its third word, from the destination address and EtherType compares registered a cycle after the first and second words, and it is dropped there as buffer full unless 195 words were free at its start. Frames leave the ring in arrival order, one every third cycle. A frame whose result is still pending, or whose hash equals that of an older pending frame, is set aside, up to four frames, and the ring moves on. A frame set aside is released once its result is final and no older frame set aside has its hash.

A forwarded frame is queued once for every port in its action's out_ports except its own ingress port, because OpenFlow 1.0 sends a frame back to its ingress port only with the IN_PORT action, which the action word cannot express. A punt copy and a plain copy to port 4 share one entry of the queue for sink 4, so punts and forwarded frames to port 4 keep their order. The punt copy of a forward with the action's punt flag carries reason action.

Words from the RX FIFO are registered on arrival and pass an input queue of four words, and ``rx_ready`` asks for a word only while the queue keeps two entries free, so a word reaches the parser and the buffer two cycles after it leaves the RX FIFO. The ingress holds two keys, one offered to the lookup arbiter and one held by the parser until the first is taken. While both are taken it takes no word from its input queue, so a short stall of the lookup backs up into the RX FIFO. While the clear passes run after a core reset the lookup arbiter takes no key for 64K cycles (0.73 ms, the install manager's pass), far longer than the RX FIFO can absorb at line rate. During that time (``lookup_open`` low) the ingress keeps ``rx_ready`` high and drops every frame that starts while both keys are taken as buffer full, without passing it to the parser. The first two good frames of each port therefore wait for the passes to end, and every later one is counted in bit 4 of the ingress statistics pulses (see *Registers*).

A frame is judged with its last word, and only the result is registered in that cycle. The next cycle writes the ring entry, the frame base and the pending key, and the one after registers the room check against them, so the next frame's first word is taken in the third cycle after a last word at the earliest. The key is offered in the third cycle after the last word, and the frame's pulse in ``stat`` comes in the second, as do the release pulses (bits 5 and 7) after their release. A 64-byte frame takes ten cycles of the port (see *Derivations*, ingress buffer). The oldest frame is found free from its copy count and reclaimed in the next cycle, at most every second cycle, which is as often as copies can end. Out of context, with the flow given for the fabric, the ingress at commit 6a73b04 routed at 160.64 MHz for port 0 and 148.85 MHz for port 4 (``make ooc UNIT=ingress OOC_PARAM=PORT=4``), with one LUT level from an input port to a flop and none toward an output port.

RX FIFO overflow
~~~~~~~~~~~~~~~~

Every frame that reaches a port ends in exactly one of the ingress pulses for a good frame, an FCS error, a length error, a truncated frame or a drop for buffer full. A data word of a frame is written into the RX FIFO only while a second word is free, so a frame that has stored a word can always write its last word. A frame that finds no room for a data word is cut short. It ends with status truncated and is counted as truncated if it has stored a word or its last word still fits when it ends. Otherwise it leaves nothing in the FIFO, and the RX MAC counts it instead. Statistics are never kept in a receive clock domain, so the count travels through the FIFO as a report word, written between frames as soon as a word fits, and cleared when it is written. On the core side each report of n frames becomes n lost beats toward the ingress (``rx_lost``), and the ingress counts each one as a drop for buffer full.

The count has 16 bits and stops at 65,535. It grows only while the FIFO stays full from one frame to the next, that is while the ingress takes nothing, and reaching the limit would take 44 ms of minimum frames at 1000 Mb/s. A core reset flushes the RX FIFO together with the count, and every counter restarts anyway. The core reset also starts a receive reset of its own, and the write side of the FIFO and the count are held cleared until that receive reset ends, so they are cleared even when the receive clock only starts after the core reset.

A reset of the port's receive side does not flush the RX FIFO. The core side sees the reset through two flops, holds the RX MAC in reset from then on, and goes on reading, so every frame already whole in the FIFO reaches the ingress with its own status. Once the FIFO has offered no word for 15 cycles it is empty, and a frame whose last word never came is closed with status truncated. Only then is the RX MAC released, at the earliest when ``rst_rx_port`` ends. The count of frames lost to a full FIFO is kept through the receive reset and reported when the RX MAC runs again, so a port whose receive clock never returns keeps that count pending.

A frame cut by the receive reset before it stored a word, for example in its preamble, has nothing in the FIFO for the core side to close. The RX MAC marks a frame as open from the clock after its first byte leaves the input cells until its first word is written, and that mark is kept through the receive reset. When the RX MAC runs again, the FIFO has been drained, and the RX MAC writes an end word with status truncated and no bytes for the open frame, so the frame ends in exactly one ingress pulse. A frame whose first byte is still inside the input cells when the receive clock stops is never seen, and no counter holds it.

Fabric
~~~~~~

A frame crosses the fabric as one header word followed by ceil(len/8) data words. It is cut into cells of eight words, the first cell starting with the header word, and an ingress unit sends the last nine words of a frame as one cell, so a 64-byte frame is a single cell. The control unit sends its last cell in at most eight words. The words of one cell are read on consecutive cycles. A sink is locked to one source from the header word to the last word, so the frames in one output queue never interleave. A source may interleave cells of frames bound to different sinks.

Two kinds of (source, sink) pair are urgent: a pair whose sink is locked to that source and hungry, and a pair whose next cell is the first cell of a frame to an idle sink. Urgent pairs are served ahead of all others. A sink is hungry from the fetch of a frame's header toward its MAC while it has fewer than 16 words of the frame in its queue and has not yet received the frame's last word, so a frame asks for its second cell while the first is still arriving. A source marks the frames it offers as ordinary or as control frames (``src_ctrl``). Only host control offers control frames, and the port ingress units offer ordinary frames alone. The fabric reads a cell that opens an ordinary frame only while its sink has room for a new ordinary frame (``snk_room_new``), a cell that opens a control frame only while its sink has room for a new control frame (``snk_room_new_ctrl``), and a cell that continues a frame only while its sink has room for 40 more words of that frame (``snk_room``). Only egress 4, with a queue for each kind, gives the flags for new frames different values, so a full queue of one kind keeps no new frame of the other kind out of its own queue. The fabric registers the three flags on arrival.

Cells are granted one at a time and per sink. Among the sinks with a cell requested in the highest class present, the sink served least recently is granted, and sources that want the same idle sink take turns. Every sink keeps its own turn, which moves only when that sink is granted, so the grants of other sinks never decide which source a sink takes next. A sink that keeps an urgent request is therefore passed at most once by each other urgent sink, however the sinks share their sources. The turns count cells, not words, so a frame whose last cell is short gets fewer words in that turn than a frame of long cells (see *Derivations*, output queue).

The choice is made in three registered stages: the pairs of every sink are registered, one source is picked for every sink, and one sink is granted. The next grant is made in the last cycle of a cell, so cells follow each other on the bus without an idle cycle, whether they come from one source or from several. A source registers each read and its own fields, and its word returns three cycles after the read, where the fabric registers it again before the sink, and every sink registers it once more on arrival. A sink is therefore held out of the grant while its cell is read and for four cycles after its last word, until the fields of its source have been seen valid again, so a sink alone waits five cycles between its cells. The fabric unit testbench (commit 2e0f3cd) measured 90.0 M words a second with 1518-byte and 64-byte frames from six sources, and with cells of one to eight words. A first cell to an idle sink waited at most 1 cell, both with four other sinks draining long frames at gigabit rate and with five. The budget for that wait is one nine-word cell for each other sink (see *Derivations*, latency). The order of the sinks and their class are kept in a registered matrix, so neither is worked out in the grant cycle. Out of context, with ``synth_ecp5 -nowidelut`` and ``nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120`` at commit 2e0f3cd, the fabric routed at 170.6 MHz in 835 LUTs and 596 flip-flops. The fabric before that commit routed at 151.4 MHz in the same run.

Egress
~~~~~~

Each egress unit holds an output queue of 1536 words in three banks. A frame is started toward the MAC once ``cfg_start_words`` of its data words, the header word not counted, or all of them are queued. The threshold is compared with the registered fill, so a frame started by it starts a cycle after the word that reaches it is written, and a new value of ``cfg_start_words`` applies three cycles after it is written. Egress 0 to 3 and host control assert ``snk_room``, ``snk_room_new`` and ``snk_room_new_ctrl`` while their queue can take 40 more words, and every egress asserts ``snk_hungry`` as defined for the fabric. Between a room sample and the last write of the cell that it admits, at most two cells of one sink are in flight, 18 words. Words toward the MAC pass a skid register, so ``tx_ready`` reaches only the output register, and the frame pulse of ``stat`` follows a cycle after the last word is taken.

Egress 4 splits its queue into a main queue of 1024 words and a control queue of 512 words, so control frames from host control can pass queued traffic. A frame goes to the control queue when its header word has the control bit set, which host control sets on the frames that it offers with ``src_ctrl``. The unit asserts ``snk_room_new`` while the main queue can take 256 more words and ``snk_room_new_ctrl`` while the control queue can, so a new frame waits only for room in its own queue. A frame of up to 195 words, which covers the longest forwarded, punted, injected and control frames, then never waits for room once started. This matters because a frame that waits holds the sink, which would keep the frames of the other queue out. A full control queue therefore keeps no ordinary frame out of the main queue, and a full main queue keeps no control frame out of the control queue. From the header word of a frame to its last word, ``snk_room`` follows the queue that the frame is written to, with the 40 words of the other units, so a started frame never waits for room in the other queue, which drains only after that frame has been sent. While no frame is being written, ``snk_room`` is set while both queues can take 40 more words. The fabric holds a sink for four cycles after each cell, so a cell that continues a frame is never granted on a flag that still describes the frame before it. Between frames it takes the control queue when the control credit is not negative, or when the main queue is empty. Every word sent adds ``cfg_ctrl_share``/256 of a word to the credit and every control word sent costs one word, counted a cycle after the word is taken, so control frames get at most that share of the port while ordinary traffic waits. Since ordinary frames keep reaching the main queue while the credit holds control frames back, the share holds while the control queue is full, and a control frame that waits for the credit holds back only the frames that host control built after it, which leave host control in the order they were built. A punted frame is sent with the Ethernet header from ``cfg_card_mac`` to ``cfg_agent_mac``, EtherType 88B5 and the punt header of *Control frames* with session and sequence zero, followed by the frame. A punted frame of the longest length, 1518 bytes, becomes 1548 bytes, which is the agent link's longest frame (see *Interface*, agent link).

Front table
-----------

The front table holds 4096 exact entries in two ways of 2048 slots. Way 0 is indexed by ``front_index(key, 0)`` and way 1 by ``front_index(key, 1)``, both taken from one CRC-32 of the key (polynomial 04C11DB7, zero preset, key bit 241 shifted in first, no reflection and no final inversion): way 0 uses CRC bits 10:0 and way 1 bits 26:16. Each slot has a 288-bit key word, written only by operations that change the table, and a 72-bit counter word, read and written on every hit. Their formats are in `Data formats`_. The key word of each way is held in five groups of block RAMs: three 72-bit groups of key bits, one 51-bit group of the top key bits, the valid bit and the action, and a 16-bit group of the parent index. Each group has its own copy of the index register, to keep the fan-out of the index short. The parent group takes the index straight from F1 and reads a cycle ahead of the others, so that its output can be registered beside the bitmap before the bitmap read in F3.

Every read and write of the table passes through one pipeline in ``clk_core``.

=====  ==================================================================
Stage  Work
=====  ==================================================================
F0     admit an operation, compute both indices
F1     register the indices toward the block RAMs
F2     read key and counter words of both ways
F3     block RAM output register, read the valid bit of each entry's parent
F4     compare keys, apply the write history
F5     resolve hit, way and victim, add packet and byte counts
F6     write counter word, key word or both, and emit the result
=====  ==================================================================

Each kind of request is first registered in an input slot of its own, whose ready is a flop. A slot takes one request and is ready again in the cycle after the request is admitted, so a request is admitted one cycle after its handshake at the earliest. The sweep slot raises its ready only in the cycle after a sweep is offered, as the table did before it had slots, so a paced ageing pass keeps its length. Admissions are at least four cycles apart. The operations are lookup, install, sweep and read. A waiting install is admitted first, then a waiting lookup, and sweeps and reads take the slots that neither wants, alternately when both wait. A sweep is accepted into its slot only while the table holds a free record credit, so a sweep handed over is never held back for a credit. While a sweep is offered or waits in its slot, the table takes one credit beside it for the next sweep, so sweeps can still be admitted every fourth cycle. That credit stays held after the last sweep of a pass, and the table never holds more than two. A credit is asked for at most every second cycle, and never in the cycle in which a lookup in F6 may take a credit for a half-range export, so that at most one credit is taken per cycle. A credit is taken in the cycle of the ``rec_avail`` it was decided on, and ``rec_take`` leaves from a flop in the next cycle, as the megaflow engine's take does. Host control allows for the takes still on their way (see *Interface*, record credits).

A block RAM read in the cycle of a write to the same address returns undefined data. An operation admitted four cycles after another reads its slot in the cycle of the earlier F6 write, so the pipeline has one stall and one bypass.

* Modify bubble. After an install is admitted, the next admission waits until the install has left F6, seven cycles after its own admission. Reads therefore never meet an install's write of the key fields.
* Write history. Each F6 write of a counter word and of the key word's valid bit is held with its way and slot for three cycles. An operation in F4 whose way and slot match a held write uses the held counter word and valid bit in place of the block RAM data, the newest first. The other key fields can then only collide with an invalidation, and the fields of an invalid entry are never used.

Every operation therefore sees the result of every operation admitted before it. The parent's valid bit is read from the bitmap in F3 with the parent index registered beside it at the end of F2, port 0 for way 0 and port 1 for way 1. Port 0 also reads an install's own parent in F2. A bitmap write from the install manager takes a port in a cycle without such reads. Reads hold both ports in at most one cycle of four, so a write waits at most one cycle in a pending register, and a cleared valid bit may be seen up to four cycles late, which the fence and purge sweep of the removal protocol cover. Expiry records leave one cycle after F6. The install pulse of ``stat`` counts the installs that write an entry (cases 3 and 4 below).

Lookup
~~~~~~

A lookup hits when a valid entry in either way holds exactly the key and its parent megaflow is valid. A hit adds one packet and the frame length to the counters, sets the entry's used bit, sends a used-bit set for the parent to the install manager, and returns ``RES_FORWARD`` with the entry's action. Any other outcome returns ``RES_PENDING`` and passes the key to the megaflow engine. A lookup is admitted only when the miss it might make has room in the front table's miss queue, so the pipeline never stalls on a miss. The queue holds 16 misses and offers them from a register, two cycles after F6 at the earliest. A lookup that finds an entry with an invalid parent treats it as a miss and leaves the entry for a sweep or for the install that follows.

When a hit brings the packet counter to 2^31 or the byte counter to 2^38, and a record credit is free, the counts are exported in an expiry record with reason half range and the counters restart from zero. Without a credit the export is tried again on a later hit.

Install
~~~~~~~

A megaflow hit sends an install to the front table carrying the key, the action, the parent megaflow handle, the frame length and one reserved record credit. The install compares the key against both ways and acts on the first case that applies.

1. The install's own parent is no longer valid. No entry is written, and the packet and byte counts of the frame leave in a record with reason dropped.
2. An entry holds the key and its parent is valid. The install becomes a counter update of that entry, so the second packet of a new flow never makes a duplicate entry.
3. An entry holds the key and its parent is no longer valid. The old counts leave in a record with reason replaced, and the entry is rewritten in place with the new parent, action and counts.
4. No entry holds the key. The install takes an empty slot of way 0, else of way 1, else a slot whose used bit is clear (way 0 first), else the slot of way 1. An evicted entry's counts leave in a record with reason evict.

An install that makes no record returns its credit.

Sweep and read
~~~~~~~~~~~~~~

A sweep visits one slot. A purge sweep invalidates the entry if its parent is no longer valid and exports its counts with reason stale. An ageing sweep purges in the same way and then expires the entry with reason idle if its used bit is clear, or else clears the used bit. A sweep that makes no record returns its credit. A read returns the slot's key word and counters as they stand after every operation admitted before it, for the agent's counter dump.

Clear pass
~~~~~~~~~~

Block RAM keeps its content through a reset. After ``rst_core`` is released the front table writes every slot of both ways with its valid bit clear, one slot of each way per cycle, and holds ``clear_busy`` high until it has finished.

Megaflow table
--------------

The SRAM holds 512K words of 36 bits, which is exactly 64K entries of eight words. Entries are grouped in 8K buckets of eight consecutive slots, so slot S is word 8S to 8S+7 and belongs to bucket S/8. Each of 32 tuples has a 242-bit mask, a 16-bit seed and an active bit. Every megaflow has a 16-bit handle chosen by the agent, and the megaflow valid, quarantine and used bitmaps, the parent field of front entries, expiry records and responses all name megaflows by handle. A megaflow can move between slots without any of these changing.

Placement
~~~~~~~~~

A masked key K of tuple t has two candidate buckets and an 8-bit fingerprint, all taken from ``megaflow_hash(K, t, seed[t])`` (see *Data formats*, megaflow hash). Any of the 16 slots of its two buckets may hold it, and no two slots ever hold the same (t, K).

The fingerprint table on chip holds a 9-bit field for every slot, eight to a 72-bit bucket word. It is authoritative for occupancy, so the SRAM content after power-up needs no clearing.

The table is held in four banks, chosen by the low two bits of the bucket, with one block RAM for each bank and slot. The two buckets of a key differ in bit 0, so a probe reads both through the first ports in one cycle. The install manager reads and writes through the second ports. It sends the row and bank of the bucket and the write enable of every bank and slot from its own flops, so each of these inputs reaches the block RAMs through one LUT of the clear pass. A write in the cycle of a probe read of the same word is forwarded into the probe word, because the block RAM returns undefined data then. The engine registers both rows and the write enables in that cycle and compares them in the next, where the probe word is chosen.

======================  ===========================================================
Field                   Meaning
======================  ===========================================================
1, fingerprint          occupied by the megaflow whose fingerprint is given
0, 00                   free
0, FF                   held: cleared by a removal or a move, and not yet free
======================  ===========================================================

A slot becomes occupied on the SRAM controller's acknowledgement of the last word of its entry. A held slot is skipped by probes and counts as taken for installs. It becomes free at step 5 of the removal protocol, or, after a move, once every probe that was in flight when it was cleared has finished.

Probe
~~~~~

A miss probes the active tuples in descending order of their hit counts and stops at the first match. The order is a list of 32 tuple numbers, kept sorted by one odd-even transposition step each cycle, and a miss uses the order and the active bits as they stood when the miss started, so a tuple activated later is not probed by it. Each tuple has a 10-bit hit count. When a count would wrap, every count is halved instead, and a tuple set clears the tuple's count. Two hits on one tuple in consecutive cycles each add one, including at the wrap.

A probe of tuple t reads the fingerprint words of both candidate buckets and reads an SRAM entry only for each occupied slot whose fingerprint matches, in slot order, B1 first. The entry matches when all eight words have good parity, its tuple field equals t and its masked key equals ``key & mask[t]``. A parity error makes that read a non-match and is counted. A probe of a tuple that does not hold the key reads a false candidate with a probability of about 16/256 at full occupancy (see *Derivations*). The megaflow engine keeps up to eight misses in flight, with their probes interleaved, and returns their results tagged in any order. Two more misses can wait in its input skid buffer.

A match takes a record credit, sets the used bit of the entry's handle, returns ``RES_FORWARD`` with the entry's action and sends the install to the front table with the handle as parent. Without a free credit the frame is dropped with reason no record and nothing is installed, but the used bit is still set, because the megaflow matched. A miss that matches no tuple returns ``RES_PUNT`` with reason no match.

Agent install
~~~~~~~~~~~~~

An agent install names a tuple, a handle, an action and a masked key, and the install manager takes one agent request at a time. It checks, in this order:

1. The tuple is inactive, or the key has a bit set outside the tuple's mask. Status bad argument.
2. The handle is quarantined. Status busy.
3. The handle is valid. Status handle in use.
4. The look-up finds (t, K) in one of its candidate buckets. Status exists, and the response names the handle found.
5. Neither bucket has a free slot and relocation fails. Status full.

The look-up reads the fingerprint words of both buckets and reads the SRAM entry of every occupied slot whose fingerprint matches, exactly as a probe does. If either bucket has a free slot, the entry goes to the first free slot of B1, else of B2. Otherwise the install manager relocates, as below. The entry is written to the SRAM, and on the acknowledgement of its last word the slot becomes occupied, the valid and used bits of the handle are set together and the response returns status ok. The next agent request is taken only after that response, so a removal never overtakes a queued write, and a new megaflow always has a whole ageing period before it can age out. No install from the agent is accepted until the clear pass has ended.

Relocation searches first and moves afterwards. The search starts in B1 or B2, chosen by a free-running 16-bit LFSR, and at each step picks a victim slot in the current bucket by the LFSR, skipping slots that are held or already on the path. It reads the victim's entry, takes the victim's tuple from its handle word, reads that tuple's mask and seed, and computes the victim's other bucket. If that bucket has a free slot the path is complete. Otherwise the other bucket becomes the current bucket and the search goes on, up to 1024 victims. A victim whose entry has a parity error, or whose tuple and key do not hash to the current bucket, ends the search. A search that does not complete refuses the install with status full, and no entry has moved.

The moves run from the end of the path back to its start. Each move reads the victim's entry again, writes it to its target slot, and on the write acknowledgement marks the target occupied with the victim's fingerprint and marks the old slot held. The old slot is the target of the next move, and it is written only after a fence of the megaflow engine, so every probe that was in flight when it was cleared has finished. The last move is the new entry itself. Both copies of a moved entry carry the same handle and action, so a probe that reads either is correct. A move chain ends before the next request or walk step starts.

The move limit bounds the install time. A search step takes about 50 cycles besides its entry read (victim pick, tuple read, key hash and fingerprint read), and a move about 10 cycles besides its entry read, its write with the acknowledgement and one engine fence, which overlaps the next move's read. With reads and acknowledgements of 30 cycles, an install that reaches the limit takes about 1024 x (80 + 70) cycles, 1.7 ms, when no miss is in flight, and at most about 8.1 ms at the miss bar, where a fence can wait 6.7 us for the oldest miss. The agent's later requests wait meanwhile, which the control protocol allows, because responses have no time-out in the card and a repeated request that is still in progress is dropped. An install that stops at the limit is rare (see *Derivations*, megaflow placement), and the random walk of *Derivations* makes 2.71 moves an install on average up to 65,536 offered.

The limit costs no probe time, because moves and search reads take the SRAM time that probes leave, and an install waits for its fences instead of holding back misses. It takes two block RAMs for the relocation path (1024 victims of 24 bits) where 256 victims took one.

A tuple set changes a tuple's mask, seed and active bit. The install manager counts the megaflows of each tuple, installs in progress included, and refuses every tuple set of a tuple whose count is not zero with status busy, even one that only clears the active bit. An accepted tuple set applies to misses that the megaflow engine admits from the second cycle after its ``tset_valid``, because the engine registers the set before the active bits and the probe order take it. The masks and seeds take the set at once, and a tuple read returns them two cycles after ``tup_rd_valid`` from a read port of its own.

Capacity
~~~~~~~~

The table has exactly as many slots as the specification's 65,536 megaflows, so a fill to the last megaflow needs a perfect assignment of keys to slots. With two random candidate buckets of eight, a set of keys can be placed only up to a load of 99.785 %, 65,395 megaflows (see *Derivations*, megaflow placement), and a walk with a finite move limit stops short of that. With the move limit of 1024 the random walk of *Derivations* refuses its first install at 65,100 to 65,214 megaflows and holds 65,364 to 65,415 when 65,536 have been offered, on four seeds, and the fill testbench of the RTL on five seeds refuses first between 64,971 and 65,239 megaflows and holds between 65,366 and 65,433 when refusals reach 1 % of the installs. The specification's 65,536 is not met.

Two placements would place more, and neither is taken.

==============================  ===========================================================  ===========================================================
Item                            Third candidate bucket                                       On-chip stash of 16 entries
==============================  ===========================================================  ===========================================================
Expected fill                   load threshold 99.9992 %, 65,535 of 65,536                   16 more held after the first refusal, far below 65,536
Probe time                      a third fingerprint word per probed tuple, false SRAM        none, compared in the cycle of the fingerprint read
                                reads about 24/256 instead of 16/256 per tuple
LUTs (estimate)                 a few hundred, for a third bucket per miss in flight, its    about 2,600 for sixteen 242-bit compares, and 4,500 flops
                                fingerprint compare and the wider candidate pick
Block RAMs                      none                                                         none
==============================  ===========================================================  ===========================================================

The third bucket would come close to 65,536, but it changes the probe path, the fingerprint reads of the miss bar (30 M words a second instead of 20 M) and the move protocol checked by the megaflow model, because a victim then has two other buckets. A stash holds megaflows that the table refused, but reaching 65,536 would take about 170 entries beyond what the table holds at 65,536 offered, about 27,000 LUTs, more than the megaflow engine itself.

Removal protocol
~~~~~~~~~~~~~~~~

Removal of megaflow H, by the agent or by ageing, follows a fixed sequence, so that no front entry derived from H survives it and H is never reused while a stale install is still in flight. An agent removal names the handle, the tuple and the masked key, and the install manager finds the slot with the look-up of an install. A removal by ageing finds the slot by the walk below.

1. In one step, check that valid[H] is set, that the slot is occupied, and that the slot's handle word, read since the slot last changed, names H. If so, clear valid[H] and mark the slot held. From then on front hits on entries with parent H behave as misses, and probes skip the slot.
2. Set quarantine[H]. An agent install naming H is refused with status busy, and the slot takes no new write.
3. Fence both the megaflow engine and the front table. The fence ends when every miss that was in flight at step 1 has finished and every install it made has left F6.
4. Wait for a purge sweep pass that starts after step 3 to finish. It purges every front entry whose parent is not valid.
5. Clear quarantine[H], free the slot, and report the removal to the agent.

A removal that finds the checks of step 1 false is answered with status not found (agent) or dropped (walk), and reports nothing, so an agent removal and a removal by ageing of one megaflow never both proceed. Step 3 completes at once if no miss was in flight at step 1. Removals that arrive while a sweep pass is running share the next pass, so any number of removals costs one pass of 4096 sweeps.

The removal rate that the card sustains is set by the purge pass and by the agent's requests in flight. A pass takes 4096 sweeps of ``cfg_sweep_interval`` cycles each, 364.1 us at the default interval of 8, and a removal is answered at the end of the first pass that starts after its fence, so it waits between one and two passes. An agent that keeps N removals in flight therefore gets between N every two passes and N every pass answered, 5,500 to 11,000 a second with the four requests in flight of the harness agent and 11,000 to 22,000 a second with the eight that the install manager keeps in progress at once (see *Control frames*, requests). Installs and other requests in flight take places in the same window. The release case ``mf_walk_after_move_paced`` offers removals at this rate and is answered at four every 366 us with four in flight.

Ageing
~~~~~~

The install manager issues an ageing sweep every ``cfg_sweep_interval`` cycles, visiting way 0 then way 1 in slot order, so a front entry that stays unused for one whole pass expires. A value of zero turns ageing off, and purge sweeps for removals are then issued back to back. Megaflow ageing uses the used bitmap, which megaflow hits and front hits set through the parent handle, and an install sets on its acknowledgement.

At the end of every ``cfg_mf_age_passes`` sweep passes the install manager walks all 8K buckets. It reads each fingerprint word, and reads the entry of every occupied slot at the lowest SRAM priority, one read at a time. A megaflow whose used bit is clear is removed by the protocol above and reported with an expiry record of reason aged. Every other megaflow has its used bit cleared as the walk passes it, so the megaflow ageing period is never shorter than one walk. The walk clears a used bit only under the checks of step 1 of the removal protocol: the slot is still occupied, its handle word was read since the slot last changed, and the handle is valid. Otherwise a stale read could clear the used bit of a handle that was removed and installed again meanwhile. A set and a clear of one used bit in the same cycle leave it set. An agent request waits for at most the walk step in progress, and relocation and the walk are never in progress at once. Relocation may still move a megaflow from a bucket that the walk has passed into one that it has not reached, so every move sets the used bit of the megaflow it moves. That megaflow then lives at most one walk longer, and is never removed within one walk of its install or last use.

SRAM reads and resets
~~~~~~~~~~~~~~~~~~~~~

Every SRAM read, whether a probe, an install or removal look-up, a relocation read or a walk read, is held by its requester until its four beats have returned. When ``sram_up`` falls, reads without their last beat are issued again after it rises, and unacknowledged writes are written again. The megaflow engine keeps a waiting probe read in its request register while ``sram_up`` is low and offers it in the first cycle that ``sram_up`` is high. It does so from a flop, because the SRAM controller also gives it ``sram_up_next``, the value of ``sram_up`` a cycle ahead. ``sram_up`` falls two core cycles after the synchronizer sees the SRAM side in reset, when the request and write FIFOs are already in reset, and rises three cycles after the synchronizer sees it leave reset. The install manager keeps ``ir_valid`` high while its read waits, whatever ``sram_up`` says, and the engine takes it into a register of its own. A read taken in a cycle in which ``sram_up`` is low is kept. While ``sram_up`` stays low the engine copies it into an empty request register, behind any waiting probe read, so it is also offered in the first cycle that ``sram_up`` is high. A read taken before the cycle in which ``sram_up`` falls is lost at the fall, whether it waits in the engine or in the SRAM controller, unless its last beat has already come on ``ip_valid`` with ``sram_up`` high. The install manager then offers it again from the second cycle after the fall and ignores every beat that comes while ``sram_up`` is low, so every read is answered exactly once.

After ``rst_core`` is released the megaflow engine writes every fingerprint word to zero, one word a cycle (8K cycles), and the install manager clears the valid, quarantine and used bitmaps. Both hold ``clear_busy`` high meanwhile, and no install from the agent or the front path is accepted until both have ended.

SRAM controller
~~~~~~~~~~~~~~~

The SRAM is a pipelined synchronous part with common I/O and 1.8 V HSTL inputs and outputs. The controller runs on ``clk_sram``. Its pins use the SSTL18_I standard, because neither nextpnr nor the Trellis database has an HSTL18_I type, with the reference voltage on the VREF1 pin of each bank (the levels are compared in *Timing budget*). An ECP5 I/O logic block takes one clock, so the output and input registers of every data pin are both clocked by ``clk_sram``, and each data input passes a DELAYG set to SCLK_CENTERED. The SRAM clock is forwarded through an output DDR cell clocked by ``clk_sram_rd``, 5.25 ns after ``clk_sram``, which places its edge inside every address and write-data window and centres the read data on a ``clk_sram`` edge. Probes have priority over writes. Writes are gathered into batches, so the bus turnaround is paid once per batch, and the oldest waiting write bounds the batch. The assumed SRAM figures (read latency of two cycles, two idle cycles at a turnaround) are listed in *Timing budget*.

Write beats pass a two-entry skid buffer in the core domain ahead of their FIFO, so that ``wr_ready`` leaves a flop and ``wr_valid`` reaches no FIFO pointer. The buffer is ready exactly while ``sram_up`` is high, and while ``sram_up`` is low it passes nothing to the FIFO and drops the beats it holds, which the install manager then writes again with every other unacknowledged write. Probe requests go to their FIFO directly, because a cycle more on each probe read would take the worst miss latency past what the ingress buffer covers (see *Derivations*). The FIFO works out its next free count and ready for both values of ``sr_valid`` from its own flops, and ``sr_valid`` only picks one, so it still reaches every flop, pointer and write enable of the FIFO through one LUT level.

Host control
------------

Host control terminates the control-frame protocol on port 4 (see *Control frames*) and holds the core registers and the statistics counters (see *Registers*). The points below concern the rest of the card.

* Every core register is reached from host control, and every supervisor register through a four-phase bridge into ``clk_ref``.
* Expiry records are numbered and kept until the agent acknowledges them, and are sent again after a time-out (see *Interface*, agent requests). Record space is reserved before it can be needed, because a megaflow hit, a sweep and a half-range export each take a record credit first. Installs therefore never wait on the record buffer, and lookups never wait at all.
* Every result that would send a copy to the agent passes a token bucket. One token is added every ``cfg_punt_rate`` cycles (zero means no limit) up to ``cfg_punt_burst`` tokens. A punt that finds no token is dropped with reason punt rate, and a forward with the punt flag loses only its copy. A core reset empties the bucket and returns both registers to their reset values (90 and 64), so the full misses that waited through the clear passes can use every token, and the punts after them are dropped with reason punt rate.
* Injected frames enter the fabric from node 5 with the output port bitmap given by the agent and leave unchanged.
* Host control sends its frames in the order it builds them, through two transmit slots. A frame keeps its slot until every sink it names has taken it, and a control frame also waits for the control credit of egress 4. While both slots wait, host control executes no request and sends no record or link event, and its receive ring fills as during a profile fence (see *Control frames*). While ordinary traffic keeps the main queue of port 4 busy, a control frame of W words at a share s waits while at most W(256 − s)/s words of ordinary frames are sent, and never more than 49,152/s. At the reset share of 64 a dump response of 185 words waits for 555 words, about 36 us at 1000 Mb/s. At share 0 it waits until the main queue is empty.
* Port speed, power-down and raw register access to the PHYs use their IEEE 802.3 clause-22 registers over two MDIO buses (bus 0 for PHYs 0 and 1, bus 1 for PHYs 2, 3 and 4) at 1.5625 MHz.
* Field images boot from SPI flash with a golden image behind them (see *Flash and field images*).

Punt and drop reasons
~~~~~~~~~~~~~~~~~~~~~

====  ============  =========================================================================================================
Code  Reason        Meaning
====  ============  =========================================================================================================
0     none          not used on the card
1     no match      full miss, sent to the agent
2     action        a copy requested by the action's punt flag, or a drop because the action has no output port and no punt flag
3     punt rate     punt dropped by the token bucket
4     no record     megaflow hit dropped because no record credit was free
5     core busy     not used on the card
====  ============  =========================================================================================================

Expiry reasons
~~~~~~~~~~~~~~

====  ==========  ==========================================================================================
Code  Reason      Meaning
====  ==========  ==========================================================================================
0     idle        an ageing sweep found the used bit clear
1     evict       an install took the slot
2     stale       a sweep purged the entry because its parent is gone
3     half range  a counter reached half its range and restarted
4     dropped     an install was not written because its own parent is gone
5     replaced    an install replaced the entry in place because its parent is gone
6     aged        megaflow ageing removed the megaflow named in the record, whose key and counts are zero
====  ==========  ==========================================================================================

Physical design
---------------

Unit boundaries
~~~~~~~~~~~~~~~

Every unit in ``clk_core`` takes its inputs from the flops of another unit and drives its outputs from its own flops. At most one LUT level lies between an input port and the flop it reaches, no logic lies between a flop and an output port, and no path runs from an input port to an output port. A path between two units is then a single route, wherever the placer puts them. A ready that would have to answer in its own cycle is replaced by a skid buffer.

``make ooc UNIT=<unit>`` places and routes a unit alone at 120 MHz and counts the levels of every port path in its netlist. A carry chain counts once, where the path enters it, and a distributed RAM read counts as one level from its address. A block RAM output counts as a flop, and the judge lists every output driven straight from one, because its clock-to-output delay is long. The unit fails when it misses its clock or when any port breaks the rule, and every such port is printed. The reset input counts like any other input, because it is the unit's own registered copy of ``rst_core`` (see *Clocks and resets*) and its route is as long as any other between units. The clock is not counted, since it reaches the flops on the global clock network, but a unit fails if its clock reaches any pin other than a clock pin.

The SRAM controller has three clocks and is not placed alone. ``make sram-ports`` synthesizes it with the same flow and counts its ports in the same way, with only the flops, distributed RAMs and block RAM ports clocked by ``clk_core`` as ends, so the ports of ``clk_sram`` are left out. It also fails when an input drives nothing, because the fabric stand-ins of the I/O cells could let synthesis remove the logic behind a port. ``make ci`` and the release run it.

Yosys merges identical flops across the flattened design, so the registers that several units take of one shared bus (the fabric's sink words, the lookup results to the ingress units, a configuration field) would become one flop that drives all of them. Such registers carry the ``keep`` attribute. ``make synth`` runs ``scripts/check_merged.py``, which fails when a flop's output carries the register names of two units and no port name joins them. On the RTL of commit fc2bd5f it failed with 270 merged flops, and at commit 39b8c1e it passes with none.

Floorplan
~~~~~~~~~

The floorplan is ``constraints/floorplan.py``, which nextpnr runs before placement. It holds one region, the ten flops of the TXC reset crossings and the two reset levels of ``clk_core`` and ``clk_sram`` with their synchronizers.

===============================  ===============================  ==============================================================
Cells                            Place                            Reason
===============================  ===============================  ==============================================================
SRAM controller                  x 106 to 125, y 12 to 86         beside banks 2 and 3, so the clk_sram paths to its pins stay short
``rst_near`` and ``rst_fall``    the two logic tiles nearest      the reset of each TXC generator crosses from ``clk_tx`` to the
of each TXC generator            the TXC pad, one flop in each    falling edge of ``clk_tx90`` within 5.5 ns (*Timing budget*)
``sram_level`` and the flops     the logic tile nearest (104,     the level crosses from ``clk_ref`` to ``clk_sram`` within 8 ns;
of ``u_sram_reset``              48) for the synchronizer, the    the tile lies just west of the SRAM controller's region, whose
                                 next nearest for the level       own reset synchronizer it drives
``core_level`` and the flops     the logic tile nearest (63, 47)  the level crosses from ``clk_ref`` to ``clk_core`` within 8 ns;
of ``u_core_reset``              for the synchronizer, the next   the middle of the device is closest to the twelve unit copies
                                 nearest for the level            of ``rst_core``, which are placed with their units
===============================  ===============================  ==============================================================

The two flops of a TXC reset crossing take separate tiles because every flop of an ECP5 logic tile shares one clock and one set/reset signal. Runs 12 to 14 placed them in two slices of one tile, which nextpnr reported as an illegal placement (``post-placement validity check failed``) and then went on, so their figure for that crossing does not describe a legal placement. ``scripts/check_timing.py`` now fails a run whose log has an ``ERROR`` line other than a missed clock.

The script checks that a region holds at most 70 % of the cells of each kind that fit in it, and fails when a pad, a flop or a region's cells cannot be found.

The MACs and the units with most block RAMs are placed freely. The static placer solves the placement without regions and applies a region only when it legalises, by trying tiles at random around the cell's solved position and widening the search by one tile after every ten tries per tile of radius. A region is therefore reached only if its cells land near it anyway, as the SRAM controller's cells do beside their pins. The MAC regions of earlier runs held 3,864 to 4,864 logic cells and 8 to 16 block RAMs each, against about 920 logic cells, 830 flops and 2 block RAMs of one MAC, so their area was ample. Each MAC's FIFO side, however, is drawn toward the core units in the middle of the device, and legalising its cells into a region at the edge did not end within 40 minutes. Without those regions the receive clocks met 125 MHz by 5 % or more in run 07, and the one crossing that needs a MAC beside its pad is handled by the two fixed flops.

Data formats
------------

Bit numbers count from 0 at the least significant bit. In a 64-bit word the first byte of a frame is bits 7:0 and byte n is bits 8n+7:8n. Frame lengths (``len``) count bytes from the destination address to the end of the payload, FCS excluded, so a minimum frame has a length of 60.

Flow key
~~~~~~~~

The flow key holds the twelve match fields of the OpenFlow Switch Specification 1.0.0, section 3.4, and one bit that marks a VLAN tag. Multi-byte fields keep the network byte order of the frame, with the first byte on the wire in the most significant bits of the field.

=======  ==============  =====  ===========================================================
Bits     Field           Width  Content
=======  ==============  =====  ===========================================================
3:0      in_port         4      ingress port, 0 to 4
51:4     dl_src          48     source MAC address
99:52    dl_dst          48     destination MAC address
111:100  dl_vlan         12     VLAN identifier of the outer 802.1Q tag
114:112  dl_vlan_pcp     3      priority of the outer 802.1Q tag
115      vlan_present    1      the frame carries an 802.1Q tag
131:116  dl_type         16     EtherType after the tag, or as given below
137:132  nw_tos          6      IPv4 DSCP (upper six bits of the ToS byte)
145:138  nw_proto        8      IPv4 protocol, or the low byte of the ARP opcode
177:146  nw_src          32     IPv4 source, or ARP sender protocol address
209:178  nw_dst          32     IPv4 destination, or ARP target protocol address
225:210  tp_src          16     TCP or UDP source port, or ICMP type
241:226  tp_dst          16     TCP or UDP destination port, or ICMP code
=======  ==============  =====  ===========================================================

Every field that a rule below does not fill is zero.

* A frame whose type field after the source address is 8100 carries a tag. Only the outer tag is parsed, and the type after it is used for everything that follows, even if it is 8100 again.
* Without a tag, dl_vlan, dl_vlan_pcp and vlan_present are zero. OpenFlow 1.0 writes the untagged case as dl_vlan FFFF, and the agent translates.
* A type field below 0600 is a length. LLC and SNAP headers are not decoded, so every such frame has dl_type 05FF and is treated as non-IP.
* dl_type 0806 is ARP. When the hardware type is 1, the protocol type 0800 and the address lengths 6 and 4, nw_proto takes the low byte of the opcode, and nw_src and nw_dst take the sender and target protocol addresses.
* dl_type 0800 is IPv4. nw_tos, nw_proto, nw_src and nw_dst come from the IPv4 header. An IPv4 header with an IHL below 5 leaves all IP fields zero.
* IP options are skipped, and the transport header is found 4 times IHL bytes after the start of the IPv4 header.
* An IPv4 fragment (the MF flag set or a fragment offset other than zero, which includes the first fragment) leaves tp_src and tp_dst zero.
* For protocol 6 (TCP) and 17 (UDP), tp_src and tp_dst take the two port numbers. For protocol 1 (ICMP) they take the type and the code in their low eight bits. Other protocols leave them zero.
* Every other dl_type is non-IP, and leaves the nw and tp fields zero.
* A header that does not lie entirely within the frame leaves its own fields and every later field zero. The IPv4 header counts as its first 20 bytes, and a transport header as its first four.

Masks for tuples use the same layout, and a megaflow's key is stored already masked. Keys and masks travel in control frames as 31 bytes (see *Control frames*).

Action word
~~~~~~~~~~~

=====  ===============  =============================================================
Bits   Field            Content
=====  ===============  =============================================================
4:0    out_ports        output port bitmap, bit p for port p, applied as given
5      punt             also send a copy to the agent, with reason action
6      rewrite_enable   apply the rewrite profile (reserved for the rewrite upgrade)
14:7   rewrite_profile  index into the rewrite profile table (reserved likewise)
23:15  reserved         zero
=====  ===============  =============================================================

Until the rewrite upgrade the tables and the fabric header carry bits 14:6 unchanged and no unit acts on them. An action with out_ports zero and punt clear drops the frame with reason action.

Front key word and counter word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The key word of a slot is 288 bits wide. Its spare bits are not stored and read as zero, and the other fields are held in the groups given under *Front table*.

=======  =========  ===============================
Bits     Field      Content
=======  =========  ===============================
241:0    key        flow key
242      valid      the slot holds an entry
258:243  parent     handle of the parent megaflow
282:259  action     action word
287:283  spare      zero
=======  =========  ===============================

The counter word of a slot is 72 bits wide, in two columns for each way.

=====  =======  =============================================
Bits   Field    Content
=====  =======  =============================================
31:0   packets  packets since the entry was written or exported
70:32  bytes    sum of ``len`` over the same packets
71     used     set by a hit or an install, cleared by an ageing sweep
=====  =======  =============================================

SRAM entry
~~~~~~~~~~

An entry has 280 data bits. Word w of the entry (SRAM address 8S+w) holds data bits 35w+34:35w in its bits 34:0, and its bit 35 is even parity over them, so the XOR of all 36 bits is zero. The controller moves an entry as four 72-bit beats in order, beat b holding word 2b in bits 35:0 and word 2b+1 in bits 71:36. Word 7, the handle word, names the occupant on its own.

=======  ============  ==================================================
Bits     Field         Content
=======  ============  ==================================================
241:0    key           masked key
244:242  action[2:0]   output ports 2:0
249:245  tuple         tuple number
265:250  handle        megaflow handle
277:266  action[14:3]  output ports 4:3, punt, rewrite enable and profile
279:278  zero
=======  ============  ==================================================

The action bits 23:15, which are reserved, are not stored and read as zero.

Megaflow hash
~~~~~~~~~~~~~

``megaflow_hash(K, t, s)`` takes two CRC-32 values of the 242-bit masked key K, both with zero preset and key bit 241 first: h with the polynomial 04C11DB7 (``key_crc``) and g with the polynomial 1EDC6F41. With the tuple number t and the tuple's seed s:

=============  ==============================================
Result         Value
=============  ==============================================
B1             h[12:0] XOR s[12:0] XOR t
B2             B1 XOR {g[12:1], 1}
fingerprint    g[20:13] XOR s[15:8]
=============  ==============================================

B2 always differs from B1 in bit 0, so every key has one even and one odd bucket.

Fingerprint word
~~~~~~~~~~~~~~~~

The fingerprint word of a bucket is 72 bits. Slot j of the bucket is in bits 9j+8:9j, with the valid bit at 9j+8 and the fingerprint in 9j+7:9j.

Fabric header word
~~~~~~~~~~~~~~~~~~

The first word of every frame on the fabric and in every output queue is a header word.

=====  ===============  ==============================================================
Bits   Field            Content
=====  ===============  ==============================================================
10:0   len              frame length
13:11  source           source node, 0 to 5
14     punt             egress 4 adds the punt encapsulation
17:15  reason           punt reason
18     rewrite_enable   copied from the action
26:19  rewrite_profile  copied from the action
27     control          a control frame between port 4 and node 5, already encapsulated
63:28  zero
=====  ===============  ==============================================================

Header rewrite
--------------

A forwarded frame whose action has rewrite_enable set leaves every output port edited by the profile that rewrite_profile names. A profile can replace the destination address, the source address, or both, and can push a VLAN tag, pop the outer tag or modify the outer tag's priority and identifier. The agent loads the 256 profiles with control frames (see *Control frames*, profiles). The lookup path, both tables and the fabric carry the action's rewrite bits as before, and only the egress units, the TX MACs and host control take part in the rewrite.

Each egress unit reads a frame's profile from the shared profile table when it reads the frame's header word from its output queue, ahead of the frame's start. When the frame starts, egress sends the profile to the MAC as two edit beats ahead of the frame's data, and the MAC applies it to the byte stream as it transmits. The frame in the output queue and the FCS check on receive are unchanged, and the MAC computes the FCS over the bytes as sent.

Egress never rewrites a punt copy, an injected frame or a control frame, even when its fabric header carries rewrite_enable. A punt copy of a frame whose action has both punt and rewrite set reaches the agent as it was received, and the forwarded copies are rewritten.

Profile
~~~~~~~

A profile is 18 bytes, the same on the agent link and in the table. Multi-byte fields are big-endian.

======  =====  ==============================================================
Byte    Bits   Field
======  =====  ==============================================================
0       0      destination enable
0       1      source enable
0       3:2    VLAN operation: 0 none, 1 push, 2 pop, 3 modify
0       4      PCP enable, for modify
0       5      VID enable, for modify
0       7:6    zero
1-6            new destination address
7-12           new source address
13-14          TPID of a pushed tag
15-16          tag control: PCP in bits 15:13, DEI in bit 12, VID in bits 11:0
17             zero
======  =====  ==============================================================

A profile of all zeros leaves the frame unchanged, and every profile is all zeros after a core reset.

=========  ================================  ============================================================
Operation  Tagged frame (type 8100 at 12)    Untagged frame
=========  ================================  ============================================================
none       unchanged                         unchanged
push       new tag at byte 12, ahead of the  new tag at byte 12
           old one
pop        bytes 12 to 15 removed            unchanged
modify     PCP and DEI replaced when PCP     unchanged
           enable is set, VID when VID
           enable is set
=========  ================================  ============================================================

A pushed tag is the profile's TPID followed by its tag control, whatever the enables say. A frame is tagged when bytes 12 and 13 are 81 00, as in the flow key, and pop and modify act only on such a tag. The address replacements apply whatever the VLAN operation. A frame shortened by a pop below 60 bytes is padded with zeros to 60 bytes ahead of its FCS.

Profile table
~~~~~~~~~~~~~

The table holds the 256 profiles in two block RAMs, as two 72-bit words a profile: bytes 0 to 8 in word 0 and bytes 9 to 17 in word 1, byte 0 in the most significant bits. One port writes for host control. The other reads one word a cycle for six requesters, the five egress units and host control, so a profile is read in two cycles and the port gives 45 M profiles a second against the 7.44 M frames a second of five ports at line rate. Requests of egress units whose ports are idle are granted first, then the other egress units in round robin, and host control last.

A profile write takes both words in consecutive cycles, and the read port takes no read while a write is in progress, so a frame always sees a whole profile, old or new. After a core reset the table writes zeros to every profile, 512 cycles, and reports ``clear_busy`` until it has finished. Host control sends the reset notice only once this clear pass has ended with the others.

Edit words
~~~~~~~~~~

A rewritten frame is preceded toward the MAC by two edit beats, each carried in two words of the TX FIFO, so four edit words precede the frame's data. A TX FIFO word is 36 bits.

==========  =====================  =====================================================
Bits        Data word              Edit word
==========  =====================  =====================================================
31:0        four frame bytes,      four profile bytes, the first in bits 7:0
            the first in bits 7:0
33:32       valid bytes less one   two enable bits, see below
34          0                      1
35          last word of a frame   first edit word of a frame
==========  =====================  =====================================================

==========  ======================================  ======================================
Edit word   Bytes in bits 31:0                      Bits 33:32
==========  ======================================  ======================================
0           destination address bytes 0 to 3        bit 32 destination enable, bit 33 source enable
1           destination bytes 4, 5, source 0, 1     VLAN operation
2           source address bytes 2 to 5             bit 32 PCP enable, bit 33 VID enable
3           TPID, tag control (bytes 13 to 16)      zero
==========  ======================================  ======================================

Egress sends the edit beats only once the frame may start and its first data word is waiting behind them, and the beats and the data follow each other without a gap, so the four edit words cross the TX FIFO in four ``clk_core`` cycles. The TX MAC starts the preamble on the first edit word and takes the other three during the preamble, which at 1000 Mb/s lasts eight ``clk_tx`` cycles, while the first data word reaches it about 5.6 ``clk_tx`` cycles after the first edit word. The plan of five edit words would have left about one cycle of this margin, and the enable bits in the FIFO word's spare bits made the fifth word unnecessary.

The TX MAC holds the edit words of one frame. A first edit word always starts a new set and drops any words held before it. When the held words have already started a preamble, the new first edit word ends that frame with a transmit error, as an underrun does, and the new set starts its own frame after the gap, whole and edited. A frame whose edit set is not complete when its first data word arrives is ended with a transmit error, as an underrun is, and its remaining words are dropped. A reset of the MAC's side of the TX FIFO, by a core reset or by a TX port reset, drops a partial set, and a first edit word also ends the dropping of a cut frame's remaining words, so a core reset in the middle of a frame's edit words leaves the next rewritten frame on that port whole. The MAC sends one byte a clock at 1000 Mb/s throughout a rewritten frame: a push holds its data for the four tag bytes, and a pop skips the four tag bytes without a gap on the line.

Profile changes and frames in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame reads its profile when egress reads its header word from the output queue. A frame whose header is read after a profile write has been answered leaves with the new profile, and one read before the write leaves with the old one. Copies of one frame to several ports read the profile separately, once for each port, so a write while copies are queued can reach them differently. A frame waits at the head of its output queue, which at 10 Mb/s can be 9.8 ms after its lookup, so removing every action that names a profile index does not free the index.

The agent changes a profile in use by loading an unused index, moving the actions from the old index to the new one, and then sending a profile fence. Host control waits 2048 cycles, 22.8 us, which is longer than a frame takes from its lookup result to its output queue, and then marks, in every egress unit, the frames whose header word has been written into the queue. It answers the fence once every egress unit has read the header word of each marked frame, which takes at most the time to drain the largest output queue at its port's speed. Only then is the old index free. Host control executes no other request, and sends no record or link event, while a fence waits.

Lengths and counters
~~~~~~~~~~~~~~~~~~~~

A push makes a frame four bytes longer, so egress drops a frame that a push would make longer than 1522 bytes with FCS, that is a frame longer than 1514 bytes without FCS, and counts it as a drop for length at its egress port. The check counts the push whether or not the frame is tagged, and it is made only for frames that are rewritten. A pop of a tagged frame makes it four bytes shorter, and a frame of 64 bytes with FCS leaves padded to 64 bytes again.

Flow counters, front entry counts, expiry records and the received byte counters count the length received. The sent byte counter of a port counts each frame as sent, without FCS and without padding: the received length, four more for a push, four fewer for a pop of a tagged frame, and 30 more for a punt.

Rates
~~~~~

A pushed tag adds four bytes on the wire, so a 64-byte frame leaves as 68 bytes and the line rate of its port falls from 1.488 M to 1.420 M frames a second. The bars with pushes offer each egress port its line rate counting the tag. A pop takes four bytes off the first cell's cover of the refill, so a frame whose profile pops starts three cycles after its threshold is reached, unless the whole frame is already queued. The latency sum gains the profile read and the edit words (see *Derivations*).
