Interface
=========

The card is seen from outside through its five Ethernet ports, the control frames on port 4 (see *Control frames*), the registers (see *Registers*), the flash (see *Flash and field images*) and its pins (see *Pins*). Inside, the units meet at the ports listed in `Unit ports`_. The sections below give what a testbench can observe at each of these, and the outcome wherever two requests can meet on one address or resource.

Ethernet ports
--------------

Ports 0 to 3 face the network and port 4 faces the management processor. Each port runs at 10, 100 or 1000 Mb/s as its PHY has negotiated or the agent has forced.

Receive
~~~~~~~

A received frame is good when its FCS is correct and it is 64 to 1522 bytes long with FCS, or up to 1552 bytes for a control frame on port 4 (see `Agent link`_). Any other frame, and a frame cut by a reset of its port, is dropped and counted by its cause, and it changes no table and no flow counter. A frame in which RX_ER is asserted with RX_DV, from the first preamble byte to the last, counts as an FCS error (IEEE 802.3 clause 35). A burst with no SFD and false carrier (RX_ER with RX_DV deasserted) are counted nowhere, and a frame that ends with an extra nibble is judged by its whole bytes, as in IEEE 802.3. A good frame on port 4 with the destination ``cfg_card_mac`` and EtherType 88B5 directly after the source address is a control frame and goes to host control. A frame that carries a VLAN tag is never a control frame. On ports 0 to 3 such a frame is ordinary traffic. Every other good frame gets exactly one result.

.. list-table::
   :header-rows: 1
   :widths: 12 90

   * - Result
     - What leaves the card
   * - forward
     - one unchanged copy on every port whose bit is set in the action's out_ports except the ingress port, and a punt copy with reason action if the action's punt flag is set and the token bucket allows it
   * - punt
     - one copy to the agent, encapsulated by egress 4 with the ingress port and the reason (see *Control frames*)
   * - drop
     - nothing, counted with its reason (see *Specification*, punt and drop reasons)

A frame is also dropped and counted when its ingress buffer or its port's RX FIFO is full, when its output port has no link, when its output port's TX side is in reset, and when its output queue overflows.

Transmit
~~~~~~~~

Each frame leaves with preamble, SFD and a new FCS, and at least 12 bytes of idle after the previous frame. Frames shorter than 60 bytes are padded, which cannot happen for frames the card forwards unchanged. A frame starts once ``cfg_start_words`` of its data words (the header word not counted) or all of them are in its output queue, so a long frame leaves before its tail has crossed the fabric. A TX MAC whose FIFO runs dry in mid-frame, for example after a reset emptied it, sends one byte with ``TX_CTL`` marking a transmit error and ends the frame there, so that the link partner discards it. The rest of that frame is dropped as it reaches the FIFO.

Agent link
~~~~~~~~~~

The control-frame format is the card's own at both ends of port 4, so the agent link carries frames longer than the IEEE 802.3 maximum. Its longest frame is 1548 bytes without FCS (1552 bytes with FCS) in both directions, set by the punt of the longest frame that the card accepts.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Frame on the agent link
     - Bytes without FCS
     - With FCS
   * - punt of a tagged frame of 1518 bytes (1522 with FCS on its own port)
     - 1548
     - 1552
   * - punt of an untagged frame of 1514 bytes (1518 with FCS)
     - 1544
     - 1548
   * - inject request carrying a frame of 1518 bytes
     - 1546
     - 1550
   * - expiry record frame of 30 records
     - 1470
     - 1474
   * - counter dump response of 30 entries
     - 1466
     - 1470

The length check of the MAC does not look at the tag, so an untagged frame of 1518 bytes without FCS is also accepted on every port and is punted as 1548 bytes. Port 4's RX MAC accepts frames up to 1552 bytes with FCS, and its ingress drops any frame longer than 1518 bytes without FCS that is not a control frame, counted as a length error. Frames that port 4 forwards to ports 0 to 3 are therefore never longer than the IEEE 802.3 maximum. The agent's own interface must send and accept frames of 1552 bytes with FCS.

Order
~~~~~

Frames of one flow leave every output port in the order in which they arrived. Frames of one ingress port that belong to different flows may leave in another order, because a frame whose result is final may pass older frames of its port that wait on the megaflow engine, unless its 11-bit hash ``front_index(key, 0)`` equals the hash of one of them. Frames from different ingress ports, and injected frames, have no order among themselves.

Counts
~~~~~~

Every good frame forwarded by a front hit or a megaflow hit adds one packet and its length (FCS excluded) to exactly one front entry, or leaves in exactly one expiry record. A count is never lost and never made twice, so the sum over the final front counters and all acknowledged expiry records equals the forwarded frames and bytes of each flow. A frame dropped for want of a record credit is counted in the statistics only. No key is ever held by two front entries at once.

Unit ports
----------

Every unit port below is in ``clk_core`` unless the table says otherwise. A valid and ready pair transfers in every cycle in which both are high, and the sender holds its data stable while valid is high and ready is low. A port without ready must accept in every cycle. A unit drives all its ready and valid outputs low while its own reset is asserted. Keys are 242 bits in the layout of *Specification*, flow key, and ``len`` is the frame length without FCS. Constants, enumerations and the hash functions are in ``rtl/flatey_pkg.sv``.

MAC (``rgmii_mac``) toward ingress and egress
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 5 4 68

   * - Signal
     - Width
     - Dir
     - Meaning
   * - ``rx_valid``
     - 1
     - out
     - RX word available
   * - ``rx_ready``
     - 1
     - in
     - ingress takes the word
   * - ``rx_data``
     - 64
     - out
     - frame bytes, first byte in bits 7:0
   * - ``rx_last``
     - 1
     - out
     - last word of the frame
   * - ``rx_nbytes``
     - 4
     - out
     - valid bytes of the last word, 1 to 8
   * - ``rx_status``
     - 2
     - out
     - on the last word: 0 good, 1 FCS error, 2 length error, 3 truncated
   * - ``rx_lost``
     - 1
     - out
     - a beat with ``rx_last`` and no data that stands for one frame lost to a full RX FIFO, only between frames
   * - ``tx_valid``
     - 1
     - in
     - TX word from egress
   * - ``tx_ready``
     - 1
     - out
     - MAC takes the word, low while the TX port is in reset
   * - ``tx_data``
     - 64
     - in
     - frame bytes
   * - ``tx_last``
     - 1
     - in
     - last word of the frame, never set on an edit beat
   * - ``tx_nbytes``
     - 4
     - in
     - valid bytes of the last word; on an edit beat, the enable bits of its two edit words, bits 1:0 for the low word and 3:2 for the high word
   * - ``tx_edit``
     - 1
     - in
     - the word is an edit beat (see *Specification*, edit words); the first edit beat of a frame follows a last word or a reset
   * - ``tx_port_up``
     - 1
     - out
     - the TX side is out of reset and its FIFO accepts
   * - ``speed``
     - 2
     - in
     - quasi-static from the supervisor: 0 10 Mb/s, 1 100 Mb/s, 2 1000 Mb/s
   * - ``rx_clk_div16``
     - 1
     - out
     - receive clock divided by 16, to the supervisor

The two edit beats of a rewritten frame carry the profile bytes in the order of the four edit words: beat 0 holds edit words 0 and 1 (destination address, then source address bytes 0 and 1) and beat 1 holds edit words 2 and 3 (source address bytes 2 to 5, TPID and tag control), each with its byte 0 in bits 7:0. The MAC writes them as four FIFO words in four cycles, the first with bit 35 set, and it writes one FIFO word a cycle while egress keeps its beats coming.

A length error is a frame of fewer than 60 or more than 1518 bytes without FCS, 1548 on port 4. A frame cut by an RX FIFO overflow or an RX port reset still ends with a last word of status 3, so the ingress never waits for a frame that will not end. A frame that stored nothing in a full RX FIFO comes as an ``rx_lost`` beat (see *Specification*, RX FIFO overflow).

Ingress to front table
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 5 60

   * - Signal
     - Width
     - Meaning
   * - ``key_valid``, ``key_ready``
     - 1, 1
     - ingress to lookup arbiter, after the last word arrived good
   * - ``key``, ``key_len``, ``key_tag``
     - 242, 11, 6
     - flow key, length, tag unique among the ingress unit's frames in flight
   * - ``lk_valid``, ``lk_ready``
     - 1, 1
     - lookup arbiter to front table
   * - ``lk_key``, ``lk_len``
     - 242, 11
     - as above
   * - ``lk_port``, ``lk_tag``
     - 3, 6
     - ingress port and its tag

The lookup arbiter takes keys round robin, and only while ``core_ready`` is high, which is after both clear passes. Each port's key is taken into a register of the arbiter. ``key_ready`` is a flop, low for the cycle after each key taken and while the port's key waits, and it rises two cycles after ``core_ready``. Each ingress unit takes ``core_ready`` as ``lookup_open``, registered once, and while it is low drops frames that find both of its keys taken instead of holding ``rx_ready`` low (see *Specification*, ingress).

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 21 5 63

   * - Signal
     - Width
     - Meaning
   * - ``fres_valid``
     - 1
     - front result, one per lookup, in admission order
   * - ``fres_port``
     - 3
     - ingress port (removed by the arbiter on the way to the ingress unit)
   * - ``fres_tag``
     - 6
     - the lookup's tag
   * - ``fres_kind``
     - 2
     - ``RES_FORWARD`` on a hit, ``RES_PENDING`` on a miss
   * - ``fres_action``
     - 24
     - action word of the hit
   * - ``fres_hash``
     - 11
     - ``front_index(key, 0)``, for per-flow order
   * - ``mres_valid``
     - 1
     - megaflow result, one per ``RES_PENDING``, in any order
   * - ``mres_port``
     - 3
     - ingress port (removed likewise)
   * - ``mres_tag``
     - 6
     - the lookup's tag
   * - ``mres_kind``
     - 2
     - ``RES_FORWARD``, ``RES_PUNT`` or ``RES_DROP``
   * - ``mres_reason``
     - 3
     - punt or drop reason
   * - ``mres_action``
     - 24
     - action word of the megaflow hit

Results have no ready, and every ingress unit accepts one front and one megaflow result in every cycle. The lookup arbiter applies the punt token bucket on the way through. A result that would send a copy to the agent takes a token. Without one, a ``RES_PUNT`` becomes ``RES_DROP`` with reason punt rate, and a ``RES_FORWARD`` has its punt flag cleared.

Front table
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 65 10 70

   * - Signal
     - Dir
     - Meaning
   * - ``miss_valid``, ``miss_ready``, ``miss_key``, ``miss_len``, ``miss_port``, ``miss_tag``
     - out
     - miss to the megaflow engine
   * - ``inst_valid``, ``inst_ready``, ``inst_key``, ``inst_action``, ``inst_mf[15:0]``, ``inst_len``
     - in
     - install from the megaflow engine, one packet of ``inst_len`` bytes, one record credit
   * - ``sw_valid``, ``sw_ready``, ``sw_way``, ``sw_index[10:0]``, ``sw_age``
     - in
     - sweep of one slot from the install manager (``sw_age`` 0 purge, 1 ageing)
   * - ``rd_valid``, ``rd_ready``, ``rd_way``, ``rd_index[10:0]``
     - in
     - read of one slot from host control
   * - ``rdres_valid``, ``rdres_way``, ``rdres_index``, ``rdres_entry_valid``, ``rdres_key``, ``rdres_mf``, ``rdres_action``, ``rdres_packets``, ``rdres_bytes``
     - out
     - read result with 32-bit packets and 39-bit bytes, no ready
   * - ``exp_valid``, ``exp_key``, ``exp_mf``, ``exp_packets``, ``exp_bytes``, ``exp_reason[2:0]``
     - out
     - expiry record to host control, no ready (its credit is already held)
   * - ``rec_avail``
     - in
     - a credit may be taken in this cycle (see *Record credits*)
   * - ``rec_take``, ``rec_return``
     - out
     - registered, take one credit decided on ``rec_avail`` of the cycle before, or give one back, at most one of each per cycle
   * - ``mfv_we``, ``mfv_index[15:0]``, ``mfv_value``
     - in
     - valid bitmap write, applied to the front table's own copy
   * - ``used_valid``, ``used_mf[15:0]``
     - out
     - a hit sets its parent's used bit
   * - ``fence_req``, ``fence_ack``
     - in, out
     - pulses, the acknowledgement two cycles after the request at the earliest, once every install accepted up to the request has left F6
   * - ``clear_busy``
     - out
     - high from reset until the clear pass of both ways has ended
   * - ``stat[3:0]``
     - out
     - pulses: 0 hit, 1 miss, 2 install, 3 eviction

Megaflow engine
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 65 10 70

   * - Signal
     - Dir
     - Meaning
   * - ``sr_valid``, ``sr_ready``, ``sr_entry[15:0]``, ``sr_tag[3:0]``
     - out
     - read of one entry
   * - ``sp_valid``, ``sp_tag``, ``sp_beat[1:0]``, ``sp_data[71:0]``
     - in
     - four beats per entry, beat 0 first, no ready
   * - ``sram_up_next``
     - in
     - the value that ``sram_up`` takes in the next cycle. ``sram_up`` means that the SRAM domain is out of reset, and when it falls, every read in flight is lost and is issued again after it rises
   * - ``tset_valid``, ``tset_tuple[4:0]``, ``tset_active``, ``tset_seed[15:0]``, ``tset_mask[241:0]``
     - in
     - tuple set from the install manager
   * - ``tup_rd_valid``, ``tup_rd_tuple``
     - in
     - tuple read, answered by ``tup_rd_mask``, ``tup_rd_seed`` and ``tup_rd_active`` exactly two cycles later
   * - ``fp_row[10:0]``, ``fp_bank[1:0]``
     - in
     - bits 12:2 and 1:0 of the bucket that the install manager reads or writes
   * - ``fp_rd_valid``, ``fp_rd_word[71:0]``
     - in, out
     - fingerprint word read of the bucket for the install manager, answered exactly two cycles later
   * - ``fp_we``, ``fp_column_we[31:0]``, ``fp_wr_field[8:0]``
     - in
     - fingerprint field write of slot j of the bucket, which sets bit 8b + j of ``fp_column_we``, where b is ``fp_bank``. No bit of ``fp_column_we`` is set without ``fp_we``, and the install manager never reads and writes in one cycle
   * - ``ir_valid``, ``ir_ready``, ``ir_entry[15:0]``
     - in, out
     - entry read for the install manager, below every probe in priority. ``ir_valid`` stays high while the read waits, also while ``sram_up`` is low. A read taken while ``sram_up`` is low is kept, and one taken earlier is lost when ``sram_up`` falls before its last beat (see *Specification*, SRAM reads and resets)
   * - ``ip_valid``, ``ip_beat[1:0]``, ``ip_data[71:0]``
     - out
     - the four beats of the install manager's read, beat 0 first, no ready
   * - ``used_valid``, ``used_mf``
     - out
     - a megaflow hit sets the used bit of the entry's handle
   * - ``rec_avail``, ``rec_take``
     - in, out
     - a megaflow hit takes one credit before it is forwarded, decided on ``rec_avail`` and registered like the front table's take
   * - ``fence_req``, ``fence_ack``
     - in, out
     - the acknowledgement pulses once every miss in flight at the request has finished and its install, if any, was accepted by the front table
   * - ``stat[3:0]``
     - out
     - pulses: 0 probe read, 1 megaflow hit, 2 full miss, 3 drop for no record credit
   * - ``clear_busy``
     - out
     - high from reset until every fingerprint word has been written to zero

SRAM controller
~~~~~~~~~~~~~~~

Besides the read port above and ``sram_up`` with ``sram_up_next``, ``sram_ctrl`` has a write port ``wr_valid``, ``wr_ready``, ``wr_entry[15:0]``, ``wr_beat[1:0]``, ``wr_data[71:0]`` that takes the four beats of an entry in order, and ``wack_valid``, ``wack_entry[15:0]``, which pulses once the last word of the entry has been written to the SRAM. Beat b holds SRAM words 2b and 2b+1 of the entry (see *Specification*, SRAM entry). Its pins are listed in *Pins*.

Install manager
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 65 10 70

   * - Signal
     - Dir
     - Meaning
   * - ``ag_valid``, ``ag_ready``, ``ag_op[1:0]``, ``ag_seq[15:0]``
     - in
     - agent request: 0 install, 1 removal, 2 tuple set
   * - ``ag_tuple[4:0]``, ``ag_active``, ``ag_seed[15:0]``
     - in
     - tuple, and active bit and seed for a tuple set
   * - ``ag_key[241:0]``, ``ag_action[23:0]``, ``ag_mf[15:0]``
     - in
     - masked key (install, removal) or mask (tuple set), action, handle (install, removal)
   * - ``agr_valid``, ``agr_seq``, ``agr_status[3:0]``, ``agr_mf``
     - out
     - response with the request's sequence number and a handle, no ready
   * - ``fp_*``, ``ir_*``, ``ip_*``
     - out, in
     - the fingerprint and read ports of the megaflow engine above
   * - ``mf_clear_busy``
     - in
     - the megaflow engine's clear pass, which holds off every install as its own does
   * - ``age_valid``, ``age_ready``, ``age_mf[15:0]``
     - out, in
     - the handle of a megaflow removed by ageing
   * - ``cfg_sweep_interval[15:0]``, ``cfg_mf_age_passes[7:0]``
     - in
     - ageing settings
   * - ``mfv_we``, ``mfv_index``, ``mfv_value``
     - out
     - valid bitmap broadcast to the front table's copies, by handle, at most one write per cycle
   * - ``ft_fence_req``, ``ft_fence_ack``, ``mf_fence_req``, ``mf_fence_ack``
     - out, in
     - fences of the removal protocol
   * - ``clear_busy``
     - out
     - high until the bitmaps have been cleared

The install manager also drives the SRAM write port, the sweep port of the front table and the tuple ports of the megaflow engine, and takes the used-bit sets of both tables. Responses to installs and removals may come out of order, which is why each carries its sequence number. Status codes are listed in *Control frames*.

Fabric
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 41 5 69

   * - Signal
     - Width
     - Meaning
   * - ``src_head``
     - 6
     - source s: bit d set when a frame for sink d is at the head of its queue for d
   * - ``src_ctrl``
     - 1
     - source s: the frames it offers with ``src_head`` are control frames; set by host control alone, from at least a cycle before the head it describes until that head is taken
   * - ``src_cell_words``
     - 24
     - four bits for each sink: words in the next cell, 1 to 9, and 9 only for a cell that ends the frame
   * - ``src_cell_last``
     - 6
     - that cell ends the frame
   * - ``fab_rd``, ``fab_rd_sink``
     - 1, 3
     - the fabric reads one word from the source's queue for that sink
   * - ``src_data``, ``src_last``, ``src_nbytes``
     - 64, 1, 4
     - the word, exactly three cycles after its read
   * - ``snk_valid``, ``snk_data``, ``snk_sof``
     - 1, 64, 1
     - word to the sink, start of frame on the header word, no ready
   * - ``snk_last``, ``snk_nbytes``, ``snk_src``
     - 1, 4, 3
     - last word, valid bytes, source node
   * - ``snk_room``
     - 1
     - the sink can take 40 more words of the frame it receives
   * - ``snk_room_new``
     - 1
     - the sink has room for a new ordinary frame (see *Specification*, egress)
   * - ``snk_room_new_ctrl``
     - 1
     - the sink has room for a new control frame (see *Specification*, egress)
   * - ``snk_hungry``
     - 1
     - the sink needs its next cell soon (see *Specification*, fabric)

A source registers ``fab_rd`` and ``fab_rd_sink`` on arrival and drives its head and cell fields from flops, so its fields for a sink are valid again from the third cycle after the last read of a cell for that sink. Its fields for other sinks stay valid while it is read, and the fabric may read it in consecutive cycles for different sinks. The arbitration rules are in *Specification*, fabric.

Egress
~~~~~~

Each egress unit takes the sink side of the fabric, the MAC TX port and ``tx_port_up``, ``link_up`` from the supervisor, and ``cfg_start_words``. Egress 4 also takes ``cfg_card_mac``, ``cfg_agent_mac`` and ``cfg_ctrl_share``. Its ``stat[4:0]`` pulses are 0 frame sent, 1 drop for no link, 2 drop for TX port reset, 3 drop for queue overflow and 4 drop for length, with ``stat_len`` for bit 0, the length as sent without FCS and padding.

.. list-table::
   :header-rows: 1
   :widths: 30 5 4 70

   * - Signal
     - Width
     - Dir
     - Meaning
   * - ``pf_rq_valid``
     - 1
     - out
     - profile read request, from a flop, held with its index until the first word of the answer arrives and low in the cycle after it
   * - ``pf_rq_index``
     - 8
     - out
     - profile index, the header's rewrite_profile
   * - ``pf_rq_idle``
     - 1
     - out
     - from a flop: no frame of this unit is between its start and its last word toward the MAC
   * - ``pf_rd_valid``
     - 1
     - in
     - one word of this unit's profile, two cycles running, word 0 first
   * - ``pf_rd_word``, ``pf_rd_data[71:0]``
     - 1, 72
     - in
     - shared by every requester: which word, and the word
   * - ``fence``
     - 1
     - in
     - one-cycle pulse: mark every frame whose header word is already written into the queue
   * - ``fence_busy``
     - 1
     - out
     - from a flop: high in the cycle after ``fence``, and after it while a marked frame's header word is still to be read; on port 4 only the main queue is marked, because the control queue holds control frames alone

Profile table
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 5 4 70

   * - Signal
     - Width
     - Dir
     - Meaning
   * - ``wr_valid``, ``wr_ready``
     - 1, 1
     - in, out
     - profile write from host control; ready from a flop, low during the clear pass and while a write is in progress
   * - ``wr_index``, ``wr_data``
     - 8, 144
     - in
     - profile index and the 18 profile bytes, byte 0 in bits 143:136
   * - ``rq_valid[5:0]``, ``rq_index[5:0][7:0]``
     - 6, 48
     - in
     - read requests, 0 to 4 from the egress units and 5 from host control, each held until its first word is answered
   * - ``rq_idle[4:0]``
     - 5
     - in
     - ``pf_rq_idle`` of the egress units
   * - ``rd_valid[5:0]``
     - 6
     - out
     - from flops: the word on ``rd_data`` answers this requester
   * - ``rd_word``, ``rd_data[71:0]``
     - 1, 72
     - out
     - from flops: 0 for bytes 0 to 8, 1 for bytes 9 to 17
   * - ``clear_busy``
     - 1
     - out
     - the clear pass after a reset is still running

The table grants no read during its clear pass, and the requests wait. It takes its request inputs into flops on arrival and, after answering a requester's first word, does not grant that requester again until it has seen the request low, so a request still held in the cycles after its answer is not read twice.

Host control and supervisor
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 48 10 67

   * - Signal
     - Dir
     - Meaning
   * - ``br_req``, ``br_we``, ``br_addr[15:0]``, ``br_wdata[31:0]``
     - out
     - register bridge request to the supervisor, held while ``br_req`` is high
   * - ``br_ack``, ``br_rdata[31:0]``
     - in
     - acknowledgement, ``br_rdata`` held while ``br_ack`` is high
   * - ``rec_avail``
     - out
     - registered, at least six record credits free after the takes counted in the cycle before
   * - ``ft_rec_take``, ``ft_rec_return``, ``mf_rec_take``
     - in
     - credit takes and returns, registered on arrival and counted in the next cycle
   * - ``link_up[4:0]``
     - in
     - from the supervisor: receive clock stable, PHY link up, port powered
   * - ``port_speed[9:0]``
     - in
     - two bits per port, quasi-static
   * - ``cfg_*``
     - out
     - configuration registers (see *Registers*)
   * - ``pw_valid``, ``pw_index[7:0]``, ``pw_data[143:0]``, ``pr_valid``, ``pr_index[7:0]``
     - out
     - profile write and profile read toward the profile table (its ``wr_*`` and requester 5), taken from the buffered request bytes
   * - ``pw_ready``, ``pr_rd_valid``, ``pf_rd_word``, ``pf_rd_data[71:0]``
     - in
     - the table's ``wr_ready``, its ``rd_valid[5]`` and the shared answer word
   * - ``pf_clear_busy``
     - in
     - ``clear_busy`` of the profile table
   * - ``pf_fence``
     - out
     - from a flop: ``fence`` to every egress unit
   * - ``fence_busy[4:0]``
     - in
     - ``fence_busy`` of the egress units

Host control counts the statistics from the pulse vectors of the units. The ingress unit's ``stat[7:0]`` bits are 0 good frame, 1 FCS error, 2 length error, 3 truncated, 4 drop for buffer full, 5 drop by result, 6 control frame and 7 punt copy, with ``stat_len`` for bit 0. The lookup arbiter's ``stat[1:0]`` bits are 0 punt granted and 1 punt dropped for rate.

In ``flatey_core`` several of these ports are renamed where two units drive a port of the same name. The table gives the names as they are connected.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Connected as
     - Port
   * - ``port_fres_*``, ``port_mres_*``
     - the lookup arbiter's results toward the ingress units (``fres_*`` and ``mres_*`` of each ingress unit), one valid bit a port and shared fields
   * - ``ft_used_valid``, ``ft_used_mf``, ``mf_used_valid``, ``mf_used_mf``
     - ``used_valid`` and ``used_mf`` of the front table and of the megaflow engine, into the install manager
   * - ``ft_clear_busy``, ``im_clear_busy``, ``mf_clear_busy``
     - ``clear_busy`` of the front table, the install manager and the megaflow engine
   * - ``ing_stat``, ``ing_stat_len``, ``eg_stat``, ``eg_stat_len``, ``ft_stat``, ``mf_stat``, ``arb_stat``
     - ``stat`` and ``stat_len`` of each unit, into host control
   * - ``cfg_*``
     - registers of host control (see *Registers*), quasi-static, each taken into a flop by the unit that uses it

The ports of the MACs toward the PHYs, of the SRAM controller toward the SRAM and of the supervisor toward the PHY management buses and the flash are pins of the card (see *Pins*), and the clocks and resets that the MACs, the SRAM controller and the supervisor take are given in *Clocks and resets*.

Meeting requests
----------------

Front slot
~~~~~~~~~~

Lookups, installs, sweeps and reads of one front slot all pass through the F0 to F6 pipeline, and the outcome is exactly that of executing them one at a time in admission order. When an install and a lookup wait in the same cycle, the install is admitted first. Sweeps and reads wait for a slot that neither wants.

.. list-table::
   :header-rows: 1
   :widths: 30 90

   * - Pair, in admission order
     - Outcome
   * - lookup, then install (same key)
     - The lookup misses and goes to the megaflow engine. Its own install later becomes a counter update, so the flow has one entry with both packets.
   * - install, then lookup
     - the lookup hits the new entry and counts its packet there
   * - lookup hit, then ageing sweep
     - The sweep sees the used bit that the hit set and clears it, and the entry survives.
   * - ageing sweep, then lookup
     - The lookup misses if the sweep expired the entry, and otherwise hits and sets the used bit again.
   * - lookup hit, then read
     - the read includes the hit's packet and bytes
   * - read, then lookup hit
     - the read excludes them
   * - install, then install
     - the second finds the key and becomes a counter update
   * - stale entry, lookup then sweep
     - The lookup misses without touching the entry, and the sweep exports its counts with reason stale.
   * - stale entry, install
     - the install replaces the entry in place and exports the old counts with reason replaced

Two writes never reach one slot without the later one seeing the earlier one, because the write history covers the four-cycle admission spacing and the modify bubble keeps every read away from an install's write of the key fields.

Megaflow slot and handle
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 53 84

   * - Case
     - Outcome
   * - agent install, then a probe of its key
     - the probe skips the slot until the SRAM controller has acknowledged the entry's last word, after which it reads the new entry
   * - probe in flight, then agent removal
     - A probe that read the entry before step 1 may still forward its frame with the old action. The install it makes is dropped at F4 or purged by the removal's sweep, and its counts leave in a record.
   * - agent removal, then a probe of its key
     - the probe skips the slot
   * - probe in flight, then a move of the entry it reads
     - the probe reads the old copy, which is not overwritten until the probe has finished, or the new copy, and both carry the same handle and action
   * - agent install of a key already installed, under any handle
     - refused with status exists, naming the handle found
   * - agent install naming a valid handle
     - refused with status handle in use
   * - agent install naming a quarantined handle
     - refused with status busy
   * - agent install with both buckets full and no relocation path within the move limit
     - refused with status full, and no entry has moved
   * - agent removal of a handle being removed, of a free handle, or with a key that the handle does not hold
     - answered with status not found, and nothing is reported
   * - agent removal and removal by ageing of one megaflow
     - exactly one passes step 1; the other is answered not found or dropped, and one report is made
   * - agent removal while an agent install is in progress
     - taken only after the install's response, so it never meets the install
   * - agent request during a walk step or a move chain
     - waits until the step or the chain has ended
   * - valid bit written and read in one cycle
     - the read returns the value before the write, and the front table's bitmap sees a cleared bit up to four cycles late
   * - used bit set and cleared in one cycle
     - the bit stays set

The response to a removal is sent only at step 5 of the removal protocol. From that response on, no frame is forwarded by the removed megaflow's action and no front entry has it as its parent.

Removal or ageing against a miss in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A miss that started before step 1 of the removal may still match the removed megaflow and forward its frame. Its install is either refused at F4, because the parent is no longer valid, with its counts exported with reason dropped, or written before the fence ends and purged by the sweep of step 4 with reason stale. A miss that starts after step 1 skips the slot. Ageing removes megaflows by the same protocol and gives the same outcomes.

Record credits
~~~~~~~~~~~~~~

Megaflow hits, sweeps and half-range exports may compete for the last credits in one cycle. The front table and the megaflow engine each take at most one credit per cycle, decided on ``rec_avail`` of that cycle, and drive the take from a flop in the next cycle. Host control registers the takes on arrival and counts them in the cycle after, so a take leaves the free count two cycles after the ``rec_avail`` it was decided on. While a take is on its way, two more cycles of takes can be decided. ``rec_avail`` is therefore high only while at least six credits are free after the takes counted in the cycle before, two for each of three cycles (the cycle of ``rec_avail`` and the two cycles of a take still on its way). A credit given back with ``rec_return`` is registered in the same way, which only delays it. When ``rec_avail`` is low, a megaflow hit is dropped with reason no record, a sweep waits, and a half-range export waits for a later hit. A lookup never waits for a credit.

Up to five credits can stay free while ``rec_avail`` is low, against one when a take was counted in its own cycle. At least 251 of the 256 entries of the record buffer are therefore in use whenever a credit is refused, and all 256 can still be taken when both tables take in the last cycles.

Agent requests
~~~~~~~~~~~~~~

Requests are executed in sequence order, under these rules (the frame formats are in *Control frames*).

#. A request whose sequence number is the expected one is executed. A repeat of one of the last 16 executed numbers is answered from the replay cache without being executed again, except that a counter dump, flash read or profile read is read again, so a repeated profile read returns the profile as it is at the repeat, and a repeat whose original response is still to come is dropped. Any other number, including one ahead of the expected number, is refused with status bad sequence and the expected number, and is not executed.
#. The agent sends sequence number n only when every request numbered n-16 or earlier has been answered. A request refused because it came ahead of a lost one stays outstanding and is sent again after it.
#. A session open that carries the current session identifier is an ordinary sequenced request. One that carries another identifier opens a new session with any sequence number, empties the replay cache and sets the expected number to its own plus one. Responses still due to the old session are sent first. An open with identifier zero is refused with status bad argument.
#. The session identifier and the identifier of the last closed session are kept outside the core reset. A core reset closes the session, and an open carrying the closed identifier is refused with status bad session, so a late copy of the agent's old open cannot reopen it. The agent answers that refusal with a new identifier.
#. Every request other than an open is refused with status no session while no session is open, and with status bad session when it carries another identifier.
#. While no session is open, the card repeats the reset notice once every record time-out. An agent ignores a reset notice while its own open is outstanding.
#. The response to an agent install is sent on the SRAM write acknowledgement, and the install manager takes no further agent request until then.
#. Installs and removals may complete out of order, and each response carries its request's sequence number.

Expiry records are numbered in one stream, and a megaflow removed by ageing is reported in that stream as a record with reason aged, after the records of the entries that its purge sweep exported. A removal requested by the agent is answered by its response at step 5 of the removal protocol. Acknowledgements are cumulative, and after a time-out without one the card sends again from the oldest unacknowledged record. Records are kept when a session is opened without a core reset. The open's response carries the number of the oldest unacknowledged record, and sending restarts from it in the new session. A core reset empties the record buffer.

Two MDIO requests, from the agent or from port control, are carried out on their bus one at a time in sequence order, so a read that follows a write of the same register returns the written value. The supervisor's own link polling on a bus waits for, or is finished before, an agent transaction, and never splits one. Requests to the two buses proceed independently.

A reboot request takes effect only after every flash erase or program accepted before it has finished and the flash reports itself idle, so a reboot never interrupts a flash write. The flash controller refuses an erase or program inside the golden image with status protected (see *Flash and field images*).

Register write against a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 79

   * - Case
     - Outcome
   * - core register write, then ``rst_core`` before the response
     - The register returns to its reset value with the rest of the core. The response is lost, and the agent learns of the reset from the reset notice.
   * - supervisor register write in the bridge, then ``rst_core``
     - The write is made exactly once if the supervisor has seen ``br_req`` high, and not at all otherwise. The response is lost, and the agent reads the register back.
   * - request arriving on port 4 while ``rst_core`` is asserted
     - refused by the RX FIFO and lost without a response
   * - request arriving during the clear passes
     - Executed. An install, removal or tuple set waits until the clear passes of the install manager and the megaflow engine have ended, and is never refused because of them.
   * - register write that asserts a reset
     - the response is sent before the reset is asserted, except for the core reset, whose answer is the reset notice
   * - port speed or power register written while the port is in reset
     - the new setting takes effect, and the port's reset sequence restarts with it

Profiles and frames
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 53 84

   * - Case
     - Outcome
   * - profile write, then a frame's header read from its output queue
     - the frame leaves with the new profile if the write's response was sent before the header was read; while the write is in progress the read waits, so the frame sees the old or the new profile whole
   * - frame copies to several ports queued, then a profile write
     - each copy reads the profile when its own header is read, so the copies may leave with different profiles
   * - profile read request and profile write of one index
     - executed in sequence order, so the read returns what the last write before it wrote
   * - profile write while frames that name the index are queued
     - the queued frames leave with the new profile; the agent avoids this with a profile fence (see *Specification*, profile changes and frames in flight)
   * - profile fence, then a frame queued after the egress units marked their frames
     - the fence does not wait for the frame
   * - core reset with profiles loaded
     - every profile is zero once the reset notice is sent, and frames that name a profile leave unchanged until the agent loads it again
   * - action with punt and rewrite
     - the punt copy reaches the agent as received, the forwarded copies are rewritten
   * - push on a frame longer than 1514 bytes without FCS
     - dropped at its egress port and counted there as a drop for length; copies to other ports are judged by their own profiles

Fabric and output queues
~~~~~~~~~~~~~~~~~~~~~~~~

Frames from different sources to one sink are taken whole, one after the other, and their order is free. Frames of one source to one sink leave in the order of their results. An injected frame competes with forwarded frames as source 5, in free order. Control frames to the agent and punted frames share port 4's output with ordinary traffic, control frames first within ``cfg_ctrl_share``.
