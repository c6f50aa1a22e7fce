Verification
============

The top-level testbench runs ``flatey_top`` under Verilator with models of everything the board connects to its pins, and decides from the same stimulus, with a C++ reference model, what the card must do. It fails, with a non-zero exit code, on any frame, count, record, entry or response that the reference model does not allow, and on any protocol violation seen at a pin. Each case is a text file in ``tests/cases/``. The harness runs each case in its own process and ends with the line ``N passed, N failed``.

A second, short run under Icarus checks the four-state rule that no output pin is unknown after reset (see `Four-state reset check`_).

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Part
     - Content
   * - ``refmodel/``
     - reference model: flow key parser, hashes (with the megaflow hash and the SRAM entry layout), front table, megaflows by handle, tuples and their probe order, installs, sweeps, expiry records, sessions and the replay cache, control-frame format, the 256 rewrite profiles and the edits they make (``rewrite.*``), and the checker that compares outcomes
   * - ``refmodel/test/``
     - unit tests of the reference model on hand-made cases, including logs with planted faults that the checker must reject
   * - ``tb/harness/sim.*``
     - time base in femtoseconds, scheduler of clock edges and timed events, clocks with a frequency offset that can stop and change rate
   * - ``tb/harness/prims.*``
     - the PLL and ``USRMCLK`` bindings of the Verilator build (see `Clocks`_)
   * - ``tb/harness/phy.*``
     - RGMII PHY model of each port: link partner, autonegotiation, receive side toward the card, transmit monitor, clause-22 registers
   * - ``tb/harness/mdio.*``
     - one clause-22 management bus with its PHYs, reporting every transaction to the harness
   * - ``tb/harness/sram.*``
     - pipelined synchronous SRAM with common I/O and its protocol checks
   * - ``tb/harness/flash.*``
     - 128-Mbit SPI NOR flash in mode 0 behind ``USRMCLK``
   * - ``tb/harness/agent.*``
     - the switch agent: sessions, sequenced requests with retransmission, record acknowledgement (one of which it can lose), counter dump, profile write, read and fence, and the pool of megaflow handles
   * - ``tb/harness/casefile.*``, ``search.*``
     - case-file parser, and the search for flows that share a front slot and for megaflows that share a bucket or a fingerprint
   * - ``tb/harness/harness.*``, ``main.cpp``
     - the run of one case, and the driver that runs the cases in separate processes; the agent's megaflow install and removal requests are encoded only in ``install_megaflow`` and ``remove_megaflow``
   * - ``tb/prims/``
     - behavioural models of the ECP5 cells the RTL instantiates: ``IDDRX1F``, ``ODDRX1F``, ``BB``, ``OB``, ``IB``, ``OBZ``, ``DCCA``, ``DELAYG``, ``USRMCLK``, ``EHXPLLL``
   * - ``tb/selftest/``
     - a stand-in for ``flatey_top`` with the same pins, on which the harness models are tested before and apart from the RTL
   * - ``tb/icarus/``
     - the four-state reset check

Clocks
~~~~~~

The harness drives ``clk_25m`` and the receive clock of every port. Each clock keeps its own frequency offset, which a case sets and changes while it runs, and a receive clock can stop and restart. Events at one instant are applied together and followed by one evaluation of the model, and every pin model then looks at the pins.

Verilator runs with ``--no-timing``, so the PLL model cannot make its own clocks there. The Verilator branch of ``tb/prims/EHXPLLL.v`` registers its parameters with the harness at time zero and exposes its outputs and ``LOCK`` as public registers. The harness measures four periods of the PLL's ``CLKI``, then drives every enabled output from the parameters.

* The VCO period is the ``CLKI`` period times ``CLKI_DIV``, divided by ``CLKFB_DIV`` and by the divider of the output named in ``FEEDBK_PATH``.
* Output n has the period of ``CLKOn_DIV`` VCO cycles and rises (``CPHASE`` + ``FPHASE``/8) VCO cycles after the feedback output, less the feedback output's own phase setting.
* ``LOCK`` rises 16 input cycles after the outputs start. A case can drop ``LOCK`` for a while (``unlock``) while the outputs keep running.

Under Icarus the same file measures ``CLKI`` and makes the outputs itself with the same rules. For the card's two PLLs this gives 125 MHz with the 90 degree ``clk_tx90``, and 90 MHz, both locked to ``clk_25m``.

Pin models
~~~~~~~~~~

The RGMII receive data is centre-aligned, as from a PHY that delays its receive clock, and changes a quarter period before each edge. At 1000 Mb/s the rising edge carries the low nibble and the falling edge the high nibble. At 10 and 100 Mb/s each cycle carries one nibble, low nibble first, repeated on both edges. ``RX_CTL`` carries RX_DV on the rising edge and RX_DV XOR RX_ER on the falling edge. A case can set RX_ER beside RX_DV on one byte of a frame, counted from the first preamble byte, and the reference model then takes the frame as an FCS error. It can also send false carrier (RX_ER with RX_DV low and ``RXD`` 0E) ahead of a frame, with two idle bytes between it and the preamble. A PHY's receive clock stops while its link is down, and runs at the negotiated rate otherwise. A partner sends its queued frames in order of their earliest send time, and frames with equal times in the order the case gave them. It drops the frames that fell due while the link was down, except the agent's, which wait for the link.

The transmit monitor samples ``TXD`` and ``TX_CTL`` just before each ``TXC`` edge (both edges at 1000 Mb/s, the rising edge at 10 and 100 Mb/s) and decodes frames at the PHY's own link speed. A frame without seven preamble bytes and SFD, a gap of fewer than 12 bytes, a data change within the setup or hold time of a sampling edge, or data that changes together with it, is a violation. A frame with a bad FCS is allowed only where a reset or link change may have cut it.

Each PHY answers on its management bus at its own address, port p at address p unless the harness is told otherwise (``--phy-address``). Register 0 controls reset, autonegotiation, power-down and the forced speed, register 1 reports link and autonegotiation status with the link bit latched low, registers 4 and 9 set the advertised abilities, and registers 5 and 10 report the partner's. A power-down takes the link down and stops the receive clock, and a restart or a change of speed renegotiates. The bus model checks the 32-bit preamble, the start and opcode fields, the write turnaround, an MDC period of at least 400 ns, and that the card never drives MDIO while a PHY does.

The SRAM answers a read at edge k with its word from edge k+2 plus the clock-to-output time until edge k+3 plus the output hold time. A write command at edge k takes its data at edge k+2, on the bytes whose ``BW#`` was low with the command, as the pipelined parts with ``ADV/LD#`` do (``--sram-write-latency 0`` takes it at the command's own edge instead). ``ADV/LD#`` high continues a burst of four with a linear address, and ``CEN#`` high ignores the edge. A write command within two cycles of a read, write data not driven on every written bit, and the card driving ``DQ`` while the SRAM drives it are violations. Words never written read as noise, since the card must never use them.

A zero-delay run leaves out the delays that the SRAM controller's capture timing counts on, so the model places the card's output cells (4 ns), the board traces (0.5 ns each way) and the driver enable (1 ns) of *Timing budget* between the card's pins and the part. The SRAM therefore sees each edge 4.5 ns after the card launches it, and its read data reaches the card's pins 0.5 ns after it leaves the part. Between the hold time of one word and the clock-to-output time of the next the model drives the inverse of the old word, so that a capture in that window cannot pass. After each acknowledged install the harness also looks for the eight SRAM words of the entry, in the entry format of *Specification*, in the 16 slots of its two buckets, and fails if no slot holds them. Relocation moves an entry only to its other bucket, so the entry is there whatever moved after it, unless a later request removed it, in which case the search is skipped. The same search is made for every megaflow still installed when the case ends, and a failure names any other slot that holds the entry.

The flash model takes its clock from the ``USRMCLK`` instance, samples MOSI on the rising edge and shifts MISO out on the falling edge. It supports read, fast read, identification, status, write enable and disable, page program, 4-KB, 32-KB and 64-KB erase. A status read returns the status as it stands for every byte while chip select stays low, so a controller that polls under one chip select sees write-in-progress clear. A command while busy, a program or erase without write enable, and any program or erase inside the golden image are violations. ``reboot_n`` falling while the flash is busy, falling with no reboot answered, and rising again are violations.

.. list-table:: Assumed figures of the models
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Value
     - Note
   * - RX data change before each RXC edge
     - quarter period
     - PHY with receive clock delay
   * - TX setup and hold at the PHY
     - 1 ns, 1 ns
     - RGMII receiver figures
   * - PHY output delay on MDIO after MDC rises
     - 200 ns
     - IEEE 802.3 allows 0 to 300 ns
   * - autonegotiation, forced link, PHY reset recovery
     - 20 us, 5 us, 2 us
     - shortened from a real part
   * - SRAM clock to output, output hold, output off
     - 2.6 ns, 1.0 ns, 2.6 ns
     - as assumed in *Timing budget*
   * - card output cell, board trace, driver enable
     - 4.0 ns, 0.5 ns each way, 1.0 ns
     - as assumed in *Timing budget*
   * - SRAM read data, write data
     - after the edge two cycles after the command, at the edge two cycles after it
     - as assumed in *Timing budget*
   * - flash page program, 4-KB erase, larger erase
     - 20 us, 60 us, 120 us
     - shortened from a real part

Reference model
---------------

For every good frame the model computes the flow key by the rules of *Specification*, flow key (OpenFlow Switch Specification 1.0.0, section 3.4), the front lookup in both ways, the megaflow lookup over the active tuples in descending order of their hit counts, and the result. The model keeps megaflows by handle and by (tuple, masked key), and does not place them in buckets, so it knows which handle a probe finds but not which slot holds it. A megaflow hit installs an exact entry by the four cases of *Specification*, install, and every eviction, stale purge, replacement, dropped install and half-range export makes an expiry record. The model also executes the agent's requests with the session, sequence and replay rules of *Control frames*, and encodes punts, responses, record frames and dump entries.

The model keeps the 256 profiles of *Specification*, header rewrite, executes profile write, read and fence requests, and clears every profile on a core reset. A forwarded copy whose action has rewrite_enable set is edited by the profile that the action names: new addresses, a pushed tag ahead of any tag already there, a popped or modified tag of type 8100, and zero padding to 60 bytes after a pop. A push on a frame longer than 1514 bytes without FCS drops that copy for length. Punt copies, injected frames and control frames are never edited. The model also gives each copy's length as the sent byte counter counts it: without FCS and padding, four bytes more for a push and four fewer for a pop of a tagged frame.

This nominal model processes events one at a time at the instant they happen, which is one possible timing of the card. The card's own timing decides which packet a race lands on (whether the second frame of a new flow meets the entry of the first, or whether a frame is looked up before or after a removal), and that is not predictable from the pins. The harness therefore compares only outcomes that every legal timing shares. The nominal figures (front hits, megaflow hits, the probe position of each hit) are printed with each case and are not compared.

Order-free checks
~~~~~~~~~~~~~~~~~

Every frame a case sends carries a unique tag in its last six bytes, so a frame seen at a port is identified by its bytes, and a punted frame by the bytes it encapsulates. A forwarded copy whose bytes match no offered frame is identified by its tag, which a rewrite does not move from the end of the frame except for the zero padding after a pop, and its bytes are judged once the case has ended.

A profile index has a history of contents. Each index holds zeros at the start. A profile write may be in force from its request and surely is from its response, a write that is refused never is, and a core reset zeroes every index somewhere between the reset and its notice. A copy reads its profile once, between its frame's last byte and the copy's first byte out, and the checker narrows that window in two ways:

* Egress reads a frame's header word only after the words of every frame ahead of it in the output queue have left toward the TX FIFO, which holds 512 words. Once the copies seen on the port ahead of a copy hold 528 words or more, the first of them had started on the line before the copy's profile was read, so the read lies after that start.
* A profile fence answered with status ok bounds the read of every frame whose last byte came 10 us or more before the fence was sent, so those frames read their profile before the answer. Host control runs no request behind a fence until the fence is done, so a profile write sent after a fence is in force at the earliest 20 us before the fence's answer reached the agent (``fence_transit``).

A rewritten copy must then equal the frame edited by one of the contents that its index can have held within the window, under the action of a megaflow that can have decided the frame. Where the window covers two contents, either is accepted. A case that needs one outcome is built so that only one content lies in the window.

A megaflow's validity is known to the checker only as a window: it may be valid from the moment its install request is sent and is surely valid from its response plus a settling time (5 us by default), and it may be gone from the moment its removal is sent and is surely gone from the removal's response or from the reset notice. A frame is decided between its last byte and the first copy of it that leaves the card, or a maximum latency (200 us by default) if no copy leaves. The allowed outcomes of the frame are then the action of every matching megaflow that may be valid in that interval, and a punt with reason no match unless a matching megaflow is surely valid throughout.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Check
     - Why it holds for every timing
     - Fails when
   * - frames per port
     - A frame's copies depend only on the megaflow that decides it, and the windows above cover every megaflow that a race can put there. Which frame lands first is not compared, only which copies exist.
     - a copy leaves a port that no allowed outcome names, a copy is missing that could not have been dropped, a copy leaves twice, or a frame leaves that was never offered
   * - per-flow order
     - *Interface*, order: frames of one flow leave each port in arrival order whatever else passes them
     - two copies of one flow leave one port, or reach the agent, out of arrival order
   * - bad frames
     - the MAC verdict depends only on the frame
     - a frame with a bad FCS, a bad length or cut short leaves the card, or a frame leaves with a bad FCS outside every reset and link change of its port (judged once every window has closed)
   * - flow counters
     - *Interface*, counts: a count is never lost nor made twice, so the total over records and the final dump does not depend on which entry or record holds it
     - the packets or bytes of a flow in all acknowledged records plus the final dump fall outside the range allowed by its frames
   * - entries
     - after every removal has been answered, no entry may name a removed parent, whatever the timing
     - two entries hold one key, an entry is not at its hash index, its parent is not installed, or its key or action differs from its parent
   * - responses
     - requests execute in sequence order, so every status is fixed by the requests before it, except the few of `Megaflow statuses`_
     - a status outside the allowed set, a wrong handle, a wrong expected sequence, a replayed response that differs from the first, a request never answered, or a request that the agent never sent because its window stayed full of unanswered ones
   * - counts per handle
     - a front entry counts only frames decided by its parent, unless two megaflows that match the flow are valid at once (*Specification*, install, case 2)
     - for a flow whose megaflows never overlap in request order, the packets or bytes under one handle fall outside the range allowed by the frames that only that handle can have forwarded
   * - removal reports
     - step 1 of the removal protocol lets exactly one removal of a megaflow proceed
     - an aged record names a handle whose agent removal was answered ok, or an agent removal answered not found is never followed by an aged record of its handle
   * - ageing of a new megaflow
     - the valid and used bits of a handle are set together, so the walk needs two visits to remove a megaflow
     - where a case gives ``megaflow_age_min``, an aged record comes earlier than that after the install, or a frame offered within that time of the install is not forwarded
   * - records
     - a record sequence number names one record for good
     - a record is sent again with other contents, or names a flow never offered or a megaflow that never matched it
   * - rewritten copies
     - a profile is written whole and read once for each copy, and every content that a copy can have read is in its window
     - a forwarded copy differs from its frame edited by every profile content that its action's index can have held while the copy's profile was read, a copy is edited that no rewrite action names, a punt copy or an injected frame is edited, or a copy leaves that a push had to drop for length
   * - sent bytes and drops for length
     - a copy is counted when egress passes its last word toward the MAC, after its frame's last byte in and before its own last byte out
     - counter 83 + p or 88 + p (ports 0 to 3) read by a ``stats`` step lies outside the range of copies and length drops that must, and that may, have been counted before the read, since the last core reset
   * - latency
     - only where a case bounds it, from the last byte in to the first preamble byte out
     - a copy of a bounded flow leaves later than its bound
   * - dump in mid-traffic
     - a read shows its slot at one instant between its request and its response, and a count is never lost nor made twice
     - an entry is not at its hash index, names a parent that never matched its key or has another action, holds more packets or bytes than its flow offered before the response, or holds with every record of its flow fewer packets than were counted from frames whose first copy left 20 us before the request
   * - punt rate
     - a punt is granted between its frame's last byte and its copy, and the bucket never holds more than the burst
     - more punts are granted within an interval than the largest burst in force, plus the tokens that the fastest rate in force adds, plus one
   * - statistics
     - punt copies, punts dropped for rate and injects are all seen at the pins
     - counter 68, 69, 71 or 76 read by a ``stats`` step differs from the punt copies, the frames accepted only as rate drops, the injects dropped for their rules and the injects accepted before the read (68 and 69 are not compared where a punt copy can have been lost on the agent's link)
   * - MDIO and port control
     - host control executes these requests one at a time in sequence order
     - an MDIO answer matches no transaction of that bus, PHY, register and direction made after the request and after the answer to the request before it, a write is answered with another value, or a port control makes other clause-22 writes than its row of the register table, in that order, before its response
   * - link events
     - every change of a port's link is reported while a session is open
     - the last link event of a port that is up and settled does not report it up at its speed, or a port is reported down within 20 us of being reported up while its PHY kept the link
   * - reboot
     - host control waits about 400 us after the response, and the supervisor waits for the flash
     - ``reboot_n`` falls earlier than 360 us or later than 440 us after the response reached the agent (later only while the flash works), falls with no reboot answered, rises again, or never falls after an answered reboot
   * - flash
     - the reference model keeps what the agent erased and programmed
     - a flash read returns other bytes than the reference model, or the flash model's content differs from it at the end
   * - lost acknowledgement
     - held records are sent again after the record time-out
     - after the agent lost an acknowledgement, no record frame starting at or before the acknowledged record arrives
   * - record gap
     - a record missing behind later ones is sent again after the record time-out
     - a gap in the record sequence is still open 3 ms after the traffic and the requests have ended
   * - case expectations
     - the case names what must happen
     - a megaflow marked ``aged yes`` is not reported aged exactly once or one marked ``no`` is, a flow marked ``idle yes`` leaves no record with reason idle or one marked ``no`` does, or a register, MDIO, flash or dump answer differs from the value or status that its step names

The range of a flow's counters is exact when every frame's outcome is resolved by what left the card. It widens by one frame for each frame whose outcome is ambiguous (a frame that may have been dropped for want of a record credit and may instead have had all its copies dropped at egress, or a frame in flight at a core reset). Counts made before a core reset are only checked from above, because the reset loses the table and the unacknowledged records. Records that arrive after the final dump began and repeat a dumped entry's counts exactly are counted once, since traffic has stopped and an ageing sweep may expire an entry that the dump has already read.

Megaflow statuses
~~~~~~~~~~~~~~~~~

The agent of the harness chooses the handle of every install. Each ``megaflow`` line of a case owns one handle from its install until its removal is reported, by a response with status ok or by an aged record, and only then does the handle go back to the pool. A released handle is used again before a fresh one, so that reuse is exercised, and fresh handles are spread over all 16 bits. A line that names its handle (``handle=``) waits, if another line still holds that handle, until it is released. After a core reset every installed line is installed again under its own handle.

The model decides bad argument, busy, handle in use, exists (with the handle found) and not found in the order of *Specification*, agent install. Three outcomes depend on timing that the pins do not show, and the checker widens the allowed set for them alone.

* Busy is allowed for an install naming a handle, or a tuple set of a tuple, whose megaflow's removal was sent and not yet answered, because the handle stays quarantined until step 5. It is also allowed for installs and tuple sets within 2 ms of a reset notice.
* Not found is allowed for a removal that the model accepts, because the walk may have removed the megaflow first. The check then requires an aged record of that handle before the case ends.
* Full is the one status that the model cannot decide, since it does not place entries. The checker accepts it only when at least 16 megaflows that may be valid at the install have one of the install's two buckets among their own, because both buckets can be full only then. The install is then treated as refused. Any other status full fails the case.

A copy may be missing without a failure only where the case or the harness allows it.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Allowance
     - When
   * - copy to port p
     - port p's link or receive clock is down, restarting or within the settling time after it, its speed is being changed, or PLL A is unlocked, counted from the maximum latency before
   * - punt copy
     - as for port 4, where the punt token bucket may have been empty, or when a case declares ``punt_may_drop``
   * - whole frame, not counted
     - offered while its port's receive side was unstable, in a core reset, or when a case declares ``ingress_may_drop``
   * - megaflow hit dropped for no record
     - while port 4 is down or the agent does not acknowledge, and for a recovery time after (2 ms), or when a case declares ``no_record_may_drop``

The punt allowance follows the token bucket of *Specification*, host control. The checker tracks ``cfg_punt_rate`` and ``cfg_punt_burst`` through the agent's register writes, each of which takes effect somewhere between its request and its response, and through core resets, which restore 90 and 64 somewhere between the reset and its notice. A punt copy may be missing only if the bucket can have been empty at some instant at which the frame can have been decided. That is the case when, from some earlier instant at which the bucket held at most C tokens, the punts granted since then number at least C plus the fewest tokens that the slowest rate in force can have added. C is zero from a core reset to its notice and the smallest burst in force otherwise. A punt that left the card counts as granted between its frame's last byte and its copy, and one that may have been lost on the agent's link counts as granted anywhere in its window, so the test errs toward allowing. The number of frames accepted without their punt copy in this way is printed with the case.

Case files
----------

A case file is a list of lines. Definitions come first and the timed steps after; times are in ``ns``, ``us`` or ``ms`` from the moment the card is ready, which is when every link is up, the receive settling time has passed and the agent's session is open. A time written ``T+settle`` counts from T after the receive settling time (1.5 ms, or ``--rx-settle``), which covers the 1 ms of clock stability that the supervisor measures in whole windows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Definition
     - Meaning
   * - ``suite ci``, ``suite release`` or ``suite netlist``
     - which run takes the case (``ci`` by default)
   * - ``duration``, ``drain``
     - traffic time, and extra time after the partners fall idle
   * - ``partner P speeds=... ppm=...``
     - the abilities and clock offset of port P's link partner (``all`` for every port)
   * - ``reference_ppm``
     - offset of the card's oscillator
   * - ``option ...``
     - ``punt_may_drop``, ``ingress_may_drop``, ``no_record_may_drop``, ``egress_may_drop=PORTS``, ``full_dump``, ``no_dump``, ``lose_record=N``, which makes the agent lose the Nth record to arrive every time it comes (a planted gap for the record gap check), and ``agent_window=N``, the number of requests that the agent keeps in flight (4 unless set, at most the card's 16)
   * - ``max_latency``, ``install_settle``, ``record_quiet``, ``megaflow_age_min``
     - checker windows; ``megaflow_age_min`` is the shortest megaflow ageing period that the case's register settings allow
   * - ``tuple T seed=S fields=F,F/n,...``
     - a tuple set at the start, with whole fields or address prefixes in its mask
   * - ``flow NAME port=P field=value ...``
     - a frame template; ``collide=0:F``, ``1:F`` or ``both:F`` makes it share a front slot with flow F
   * - ``megaflow NAME tuple=T action=PORTS[,punt] [rewrite=N] [profile=N] from=FLOW [handle=H]``
     - a megaflow whose masked key comes from a flow, under a handle of the agent's choice or the one given; ``rewrite=N`` sets rewrite_enable and profile index N in the action, ``profile=N`` sets the index alone
   * - ``profile NAME [dst=MAC] [src=MAC] [push|pop|modify] [tpid=T] [pcp=P] [dei=D] [vid=V] [raw=HEX]``
     - a profile; with ``modify``, ``pcp=`` sets the PCP enable and ``vid=`` the VID enable, and ``raw=`` gives all 18 bytes as 36 hex digits
   * - ``fill NAME count=N tuple=T action=PORTS from=FLOW near=MEGAFLOW [field=F] [other=LOW-HIGH]``
     - flows and megaflows ``NAME0`` onward, made from FLOW by changing field F (by default the first of ``nw_dst``, ``nw_src``, ``tp_dst``, ``tp_src``, ``dl_dst``, ``dl_src`` in the tuple's mask) so that the first bucket of the first half is the first bucket of MEGAFLOW and that of the second half its second bucket. Installed in order, 16 of them fill both buckets, and later installs there relocate. With ``other`` the second bucket of every member, where a relocation moves it, lies between bucket LOW and bucket HIGH. A step naming NAME applies to every member
   * - ``latency FLOW TIME``
     - a latency bound on every copy of the flow
   * - ``expect_share port=4 from=T to=T min=P% max=P% words=N``
     - bounds on the part of port 4's words that control frames to the agent take, in the frames that start between the two times. Control frames are the card's responses, records, link events and reset notices, and punts are not among them. A word is eight bytes of a frame as egress 4 counts it for the control credit, without FCS and padding, so a frame of the card counts the length that its control header gives. A window of fewer than N words fails, and the case summary gives the words counted
   * - ``aged MEGAFLOW yes|no``
     - megaflow ageing must report the megaflow exactly once, or never
   * - ``idle FLOW yes|no``
     - the flow must, or must not, leave a record with reason idle

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Step
     - Action
   * - flow fields ``tci=``, ``tpid=``, ``pcp=``, ``dei=``, ``vlan=``
     - a tagged frame: the whole tag control, or its parts, and a TPID other than 8100, with which the frame is untagged for the flow key and the rewrite
   * - flow fields ``ihl=``, ``arp_htype=``, ``arp_ptype=``, ``arp_hlen=``, ``arp_plen=``
     - an IPv4 header length field other than 5 plus the options, and the ARP hardware and protocol types and address lengths; the ARP addresses stay at their Ethernet/IPv4 offsets
   * - ``send FLOW count= interval= gap= len= vary= step= repeat= cycle= family= fcs=bad cut= rx_er= false_carrier=``
     - frames of a flow; ``vary`` makes new flows by counting a field, ``repeat`` sends each flow that many times back to back, ``family=N`` cycles through N flows that share both front slots, ``cut=N`` stops the receive clock after N bytes of the first frame, ``rx_er=N`` sets RX_ER on byte N of every frame counted from the first preamble byte, and ``false_carrier=N`` sends N bytes of false carrier ahead of every frame
   * - ``install``, ``remove``, ``reinstall NAME action= rewrite=N|off``
     - agent megaflow requests
   * - ``load INDEX PROFILE``, ``profile_read INDEX [expect=PROFILE|zero]``, ``fence``
     - profile write, profile read (whose answer must hold the profile as stored, or zeros) and profile fence. Requests sent behind a fence are not retransmitted until the fence is answered, and the fence itself after 12 ms
   * - ``decoy MEGAFLOW tuple=T [in=U]``
     - installs a megaflow of tuple U (by default the active tuple with the widest mask) whose first bucket and fingerprint are those of the megaflow's key in tuple T, so that a probe of tuple T reads its entry and does not match
   * - ``expect_aged MEGAFLOW``
     - fails unless an aged record has named the megaflow's handle since its last install
   * - ``tuple``, ``reg_write``, ``reg_read``, ``mdio``, ``port P down|up|speed=S``, ``core_reset``, ``inject ports=P,P FLOW``, ``flash_erase``, ``flash_program``, ``flash_read``, ``reboot``
     - agent requests
   * - ``counters``
     - reads counters 0 to 4 of ingress ports 0 to 3 and, at the end of the case, requires their sum on each port to equal the frames offered on it since the last core reset (port 4 is left out, because the agent's own requests are counted there too)
   * - ``reg_read NAME expect=V mask=M``, ``mdio BUS PHY REG [value=V] expect=V``
     - the answer must carry that value (under the mask)
   * - ``reg_read NAME within=T``
     - the answer must arrive within T of the step, a wait in the agent's window included, and the case fails at that time if it has not
   * - ``flash_erase``, ``flash_program``, ``flash_read``, ``dump_slots`` with a last word ``status=N``
     - the answer must carry that status
   * - ``dump [FLOW ...] [count=N interval=T]``
     - counter dumps in mid-traffic of both slots of the named flows, or of every flow sent so far, checked as described above
   * - ``dump_slots WAY FIRST COUNT [repeat=N interval=T]``
     - one counter dump request as given, or N of them T apart
   * - ``stats [COUNTER ...]``
     - reads statistics counters 68, 69, 71 and 76, or the counters named, for the comparisons above
   * - ``agent restart|retry|remember|retry_remembered|skip_sequence|stale_session|bad_opcode|silent|resume|drop_ack``
     - agent behaviour: a new session, repeated requests, requests the card must refuse, acknowledgements withheld, the next acknowledgement lost on the link
   * - ``rxclk P stop|start|ppm=X``, ``link P down|up``, ``partner P speeds=``, ``unlock a|b TIME``
     - clock, link and PLL events

Every frame a case gives a partner counts as offered. The case summary gives the frames offered, those the partners put on the wire, and those they never sent (dropped while the link was down, or still queued at the end), by port, together with the SRAM read and write commands of the case.

When the traffic ends the harness waits until the partners are idle and the drain time has passed, until no port has transmitted for longer than a frame takes at its speed, until every request is answered, and until no record frame has come for the record quiet time. It then reads the counters of every slot that an offered flow can occupy (every slot with ``full_dump``) and checks.

Cases whose partners, clock offsets, seed and settling time are the same share one start-up. One process per such group powers the card up, waits until it is ready, and then forks one process per case from that state, so each case begins from the same ready card and a crash ends only its own case. With the reset settings of ``flatey_top`` the start-up takes about 15 ms of simulated time, most of it the PHY reset.

Cases
-----

The design review findings are numbered as in *Design review*, those of the review of the megaflow placement change as M1 to M4, and those of the review of the header rewrite plan as R1 to R5.

.. list-table::
   :header-rows: 1
   :widths: 22 58 10 10

   * - Case
     - What it checks
     - Finding
     - Suite
   * - ``short_frames_stalls``
     - minimum frames in back-to-back bursts, trains and pauses on every port, a 100 Mb/s port that backs its queue up, length sweep from 61 bytes, frames sent back out of their own ingress port
     - 1, 19
     - ci
   * - ``fcs_errors``
     - bad FCS, runts and giants on installed and new flows are neither forwarded nor counted and leave no entry; 1518-byte frames pass
     - 2
     - ci
   * - ``rx_er_preamble``
     - RX_ER on the fourth preamble byte at 1000 Mb/s and at 100 Mb/s, and on a data byte, makes an FCS error, dropped with no lookup; a good frame after false carrier stays good
     - none
     - ci
   * - ``key_ihl_arp``
     - IPv4 headers with an IHL of 0 to 4, and ARP headers with a hardware type, protocol type or address length other than Ethernet/IPv4, install keys with every IP field zero; the good IPv4 and ARP frames keep theirs (full dump)
     - none
     - ci
   * - ``front_hits``
     - every port at line rate around a one-to-one mapping, all five sinks busy, front hits after each flow's first frame, counters exact
     - 1, 19
     - ci
   * - ``eighth_tuple``
     - megaflow hits at the eighth tuple in probe order, with the entry of a fingerprint twin read in each of the seven before it
     - 4
     - ci
   * - ``full_misses``
     - full misses punted with the ingress port and reason no match, some after reading the entries of fingerprint twins
     - none
     - ci
   * - ``churn_second_behind``
     - flow churn in which the second frame of a new flow follows right behind the first, and groups of three; one entry per flow with every packet
     - 1
     - ci
   * - ``counter_then_install``
     - installs that evict an entry a few cycles after a hit on it, and ageing sweeps every four cycles under hits
     - 1
     - ci
   * - ``fcs_clock_stop``
     - an FCS error and a receive clock stopping in mid-frame change no counter and no table; the port recovers by itself
     - 2
     - ci
   * - ``hit_behind_miss``
     - a hit right behind a full miss of another flow on one port leaves within 2 us, and no flow reorders
     - 4
     - ci
   * - ``remove_reinstall``
     - a megaflow removed and installed again with a new action under probe load, then again across a PLL A unlock
     - 5, 17
     - ci
   * - ``removal_races_churn``
     - removals racing the installs of churning pairs; the packets of dropped or purged installs are counted
     - 6, 17
     - ci
   * - ``reset_core``
     - core reset by request in mid-traffic, lookups waiting when the clear passes end, new session, a request repeated across the reset, a removal cut by the reset
     - 7, 18
     - ci
   * - ``reset_core_pll``
     - core reset by a PLL B unlock in mid-traffic
     - 7
     - ci
   * - ``reset_core_counts``
     - bursts of minimum frames on ports 0 to 3 while the clear passes after a core reset run; every frame offered since the reset is counted on its port as received or dropped
     - 25, 26
     - ci
   * - ``agent_link_longest``
     - 1518-byte full misses, tagged and untagged, punted as 1548-byte frames, the IEEE 802.3 maximum untagged frame punted, the longest frame injected to several ports, and frames on port 4 at and over 1518 bytes that are not requests
     - 22
     - ci
   * - ``reset_sram_tx``
     - SRAM and TX reset by a PLL A unlock under probe load
     - 5, 10
     - ci
   * - ``reset_tx_port``
     - a speed change of port 1 in mid-traffic while the other four ports forward every frame
     - 9
     - ci
   * - ``reset_rx_port``
     - a receive clock stopping in mid-frame and returning; only that port is affected
     - 2
     - ci
   * - ``reset_rx_fifo_counts``
     - port 0's RX FIFO backed up behind misses that read all eight tuples when its receive clock stops; every frame offered on ports 0 to 3 is counted
     - none
     - ci
   * - ``reset_sram_held_read``
     - SRAM resets while the install manager holds a read for a relocation or an install look-up; the read port takes a read in its first open cycle
     - none
     - ci
   * - ``mf_relocation_probe_load``
     - sixteen megaflows fill both buckets of another, whose install and eight more relocate while misses near the miss bar probe eight tuples and hit the relocated megaflows in the eighth; every frame and count checked
     - none
     - ci
   * - ``mf_reset_sram``
     - SRAM resets during relocating installs, during an install look-up that reads a fingerprint twin, and during ageing walks over 48 idle megaflows; every request answered, relocation after the walks, megaflows installed after the resets age out
     - M1
     - ci
   * - ``mf_removal_races_walk``
     - agent removals of 40 idle megaflows racing the walk's removals of the same megaflows; exactly one removal of each reported
     - M2
     - ci
   * - ``mf_reinstall_counts``
     - a megaflow removed and reinstalled under another handle with another action, three times, over a live flow and a churning one; counts checked per handle
     - M3
     - ci
   * - ``mf_reused_handle_ageing``
     - eight megaflows installed under handles freed by ageing, each with its first frame 250 us after the install and a walk every 364 us; none ages within one period
     - M4
     - ci
   * - ``mf_model_probe_during_move``
     - counterexample case of the megaflow message model: frames of sixteen megaflows that fill both buckets of another keep missing while installs relocate them; no frame of a moving megaflow may be punted
     - none
     - ci
   * - ``mf_model_walk_after_move``
     - counterexample case: a megaflow installed during a walk, passed by it and moved into a bucket it has yet to reach, must not be removed by that walk
     - 27
     - release
   * - ``mf_walk_after_move_paced``
     - the rounds of ``mf_model_walk_after_move`` 3.3 ms apart, so that the removals of each round are answered before the next
     - none
     - release
   * - ``mf_move_sets_used``
     - sixteen megaflows fill both buckets of another just before a walk, which clears their used bits, and the other's install then moves one of them ahead of the walk, which reads it again before any frame; the frames of all sixteen within one ageing period of their installs must be megaflow hits
     - 27
     - ci
   * - ``mf_model_walk_stale_slot``
     - counterexample case: a stale walk read must not clear the used bit of a handle removed and installed again for a key the walk has yet to reach
     - 28
     - release
   * - ``mf_model_agent_removal_meets_walk``
     - counterexample case: agent removals at sixteen offsets across one walk; exactly one removal of each megaflow proceeds
     - M2
     - release
   * - ``agent_restart``
     - a restarted agent opens a session with any sequence number; old session refused, replay, sequence gap, bad opcode
     - 14
     - ci
   * - ``agent_link_loss``
     - port 4 link loss during churn that evicts on every install, then withheld acknowledgements; no lookup waits, every count is found
     - 8, 13
     - ci
   * - ``drifting_clocks``
     - partners at up to 100 ppm either way that change during the run, ports at 10 and 100 Mb/s, the card's oscillator off by 30 ppm
     - 11
     - ci
   * - ``bar_front_hits``
     - first bar: line-rate 64-byte front hits on all five ports, no drop
     - 12, 19
     - release
   * - ``bar_front_hits_partner_fast``, ``bar_front_hits_partner_slow``
     - the first bar with every partner 100 ppm faster, or slower, than the card; frames not put on the wire and drops are reported
     - none
     - release
   * - ``bar_misses``
     - second bar: 1.25 million full misses a second, each probing eight tuples, half of them reading the entries of eight fingerprint twins and half of two
     - none
     - release
   * - ``bar_misses_every_tuple``
     - second bar at the SRAM's limit: every miss reads an entry in all eight tuples, 10 M entry reads a second
     - none
     - release
   * - ``bar_latency``
     - third bar with line-rate 1518-byte frames on four ports, one of them the probes' own ingress port. The probes queue behind that stream and leave it back to back, so port 3 is busy when most of them arrive
     - 23, 24
     - release
   * - ``bar_latency_spaced``
     - third bar: each probe right behind a 1518-byte frame of its own port bound elsewhere, so port 3 is idle when it arrives, while ports 1, 2 and 4 carry line-rate 1518-byte frames
     - 3, 16, 24
     - release
   * - ``churn_long``
     - churn over more flows than the front table holds, ageing sweeps, full dump
     - 1, 8
     - release
   * - ``dump_mid_traffic``
     - counter dumps of every flow's slot pair while all ports forward front hits, and dumps refused for their slot range
     - 1, 12
     - ci
   * - ``dump_races_install_sweep``
     - a dump of one slot pair every microsecond while a family of twelve flows churns through it and ageing sweeps run back to back
     - 1
     - ci
   * - ``port4_queue_room``
     - ports 0 to 3 offer port 4 four times its rate while a dump of three slots is asked for every 5 us, so control frames of three cells start beside a full main queue; every request is answered
     - none
     - ci
   * - ``port4_queue_room_control``
     - ports 0 to 3 offer port 4 four times its rate with 60- to 200-byte frames while 16 dumps of eight slots are in flight, so the control queue fills to its room limit and frames of the main queue start beside it; every request is answered
     - none
     - ci
   * - ``port4_ctrl_share``
     - ports 0 to 3 offer port 4 four times its rate with 60- to 200-byte frames while 16 dumps of 30 slots are in flight; control frames to the agent take 44/256 of port 4's words within 387 words, while the control queue is full and forwarded frames wait
     - 12, 48
     - ci
   * - ``port4_ctrl_share_full``, ``port4_ctrl_share_full_62``
     - ``port4_ctrl_share`` with 1,500 frames a port and a window of 1.75 ms, with ``cfg_ctrl_share`` at 44 and at 62
     - 12, 48
     - release
   * - ``port4_queue_room_records``
     - port 4 offered four times its rate with ageing sweeps every four cycles, so expiry records of hundreds of front entries and counter dumps of 30 slots start beside a full main queue, and frames of the main queue start beside a full control queue; every request is answered
     - none
     - release
   * - ``inject``
     - injects to one port, to several and to all five, a padded 20-byte frame, the longest frame that fits a control frame, and one with an empty bitmap; counters 71 and 76
     - none
     - ci
   * - ``inject_max_length``
     - an inject of a 1518-byte frame, the longest that *Control frames* allows
     - 22
     - ci
   * - ``punt_rate``
     - full misses on four ports and a flow forwarded with the punt flag, against a bucket of 8 tokens and one token per 10 us; no punt beyond the bucket, forward copies kept, counters 68 and 69 exact
     - none
     - ci
   * - ``tuple_set_misses``
     - a tuple activated and filled, a set of a tuple that holds a megaflow refused as busy, and an empty tuple switched on and off, each while misses are in flight
     - none
     - ci
   * - ``port_speed_back``
     - ports 1 and 0 forced to 100 and 10 Mb/s and, once settled, back to 1000 Mb/s, with traffic at each rate
     - 9
     - release
   * - ``link_loss_renegotiation_line``
     - as ``link_loss_renegotiation`` with the other four ports at line rate throughout
     - 9
     - release
   * - ``port_speed``
     - port 1 forced to 100 Mb/s, port 0 to 10 Mb/s, port 2 powered down and up, with the clause-22 writes, the PHYs' registers, the link and speed registers and traffic after the ports settle
     - 9
     - ci
   * - ``mdio_raw``
     - raw MDIO reads and writes on both buses, a read right behind a write of the same register, addresses with no PHY, and a bus, PHY and register out of range
     - none
     - ci
   * - ``link_loss_renegotiation``
     - port 1 loses its link and renegotiates at 100 Mb/s while the other four forward 64-byte frames at line rate around each event, with no drop
     - 9
     - ci
   * - ``ageing_front``
     - front entries that stop being hit expire idle and those hit once a pass stay, with ageing sweeps back to back; every count leaves once
     - 1, 8
     - ci
   * - ``ageing_megaflow``
     - megaflow ageing with a walk every two sweep passes: a megaflow no longer hit and one never hit are reported aged once, the others stay
     - 8
     - release
   * - ``flash_reboot``
     - flash erase, program and read in the field region, a request refused while an erase runs, erase and program refused in the golden image, requests that break the argument rules, and a reboot that waits for an erase
     - none
     - ci
   * - ``record_retransmit``
     - the acknowledgement of the last record frame of a burst is lost, and the held records come again after the record time-out
     - 8
     - ci
   * - ``rw_operations``
     - destination, source, both, push, pop, and modify of PCP and of VID, each on untagged and tagged frames of 64 and 104 bytes, every frame to ports at 10, 100 and 1000 Mb/s; profile reads; sent byte counters
     - none
     - ci
   * - ``rw_pop_padded``
     - tagged 64-byte frames popped leave padded to 64 bytes with FCS at all three speeds, a 66-byte one padded by two bytes; counted as sent without padding
     - none
     - ci
   * - ``rw_length``
     - a 1518-byte untagged frame pushed leaves as 1522 bytes, a 1522-byte tagged frame pushed is dropped at three ports and counted in counters 89 to 91, and popped leaves as 1518 bytes
     - none
     - ci
   * - ``rw_multicast_speeds``
     - frames to four ports at 10, 100, 1000 and 1000 Mb/s, pushed, popped and readdressed, from the agent's port and from port 3, beside unchanged ones
     - none
     - ci
   * - ``rw_profile_queued``
     - a profile rewritten while frames that use it are queued for a 10 Mb/s port and leave a gigabit port; the frames queued behind three others must take the new profile
     - R3
     - ci
   * - ``rw_fence_10m``
     - a profile in use on a 10 Mb/s port moved to another index, a fence, and the old index loaded again right behind the fence; the five 1514-byte frames queued before the fence leave with the old profile
     - R3
     - ci
   * - ``rw_nofence_10m``
     - the same without the fence; the queued frames behind the first two leave with the new profile
     - R3
     - ci
   * - ``rw_tx_port_reset``
     - a speed change of port 1 and a link loss of port 2 while pushed 1000-byte frames stream to both; frames after each restart leave rewritten and whole
     - 9
     - ci
   * - ``rw_reset_core``
     - a core reset with profiles loaded; profiles read zero after the notice, frames leave unchanged until the profiles are loaded again
     - 7
     - ci
   * - ``rw_reset_core_edit``
     - core resets at three offsets into a stream of rewritten minimum frames on a 10 Mb/s port; each next rewritten frame leaves whole
     - R4
     - ci
   * - ``rw_reset_core_cut``
     - a core reset cuts 1500-byte frames on a port forwarding as received and on a port rewriting; the first frames after the notice leave both ports whole
     - R4
     - ci
   * - ``rw_unchanged``
     - punt copies, an action that punts with rewrite set, injected frames, control frames and an action that names a loaded profile with rewrite_enable clear leave unchanged; a plain forward to port 4 is rewritten
     - R1
     - ci
   * - ``rw_punt_rewrite``
     - an action with punt and rewrite: the punt as received, the forwarded copy rewritten, and a 1518-byte tagged frame whose pushed copy is dropped for length while its punt leaves
     - R1
     - ci
   * - ``bar_front_hits_push``
     - first bar with a push on every flow, each port offered its line rate counting the tag (one 64-byte frame every 704 ns)
     - 12, 19
     - release
   * - ``bar_misses_rewrite``
     - second bar with rewrite actions on the megaflow hits in the eighth tuple
     - none
     - release
   * - ``bar_latency_rewrite``
     - third bar with a pushed and readdressed probe and readdressed 1518-byte streams on the other four ports
     - R2, 23, 24
     - release
   * - ``port4_inject_overload``
     - ports 2 and 3 offer port 4 twice its rate with 1518-byte frames while ports 0 and 1 forward to each other at line rate, and the agent injects a frame to port 4; every register read, before and after the inject, is answered within 100 us
     - 49
     - ci

Every reset of a single domain is exercised in mid-traffic: ``rst_core`` in ``reset_core`` and ``reset_core_pll``, ``rst_sram`` with ``rst_tx`` in ``reset_sram_tx`` and ``mf_reset_sram``, ``rst_tx_port`` in ``reset_tx_port`` and ``rst_rx_port`` in ``reset_rx_port`` and ``fcs_clock_stop``. Traffic is kept waiting at each port across every release, so that a transfer is offered in the first cycle after it whenever the unit can take one. The power-on reset starts every case; the pins give no other way to assert it in mid-traffic, and the reboot output hands the device to its configuration logic.

First-cycle probes observe this. ``tb/probes/first_cycle_probe.sv`` is bound into every ``cdc_fifo`` (each side against the reset of its own clock), the read and write ports of ``sram_ctrl`` (closed while ``sram_up`` is low), the key ports of the lookup arbiter (closed until ``core_ready``, and ready from the first cycle of ``key_ready``) and the agent port of the install manager (closed while ``clear_busy`` is high). After every release each probe reports the first cycle in which its port is ready, whether that is the first cycle after the release, and whether a transfer was taken in it. Every case log lists the probes. A case names the ports that must take a transfer in that cycle with ``first_cycle NAME``, and fails when the named probe saw no release or took nothing.

====================  ====================================  ==================================================================
Case                  Named port                            Ports not named, and why
====================  ====================================  ==================================================================
reset_core            lookup arbiter keys                   the FIFOs are flushed at the release, so they have nothing to offer
reset_core_pll        lookup arbiter keys                   as above
reset_sram_tx         ``sram_ctrl`` read port               the write port has a write waiting only when an install is in flight
reset_sram_held_read  held read (``every``)                 the probe counts only releases at which the install manager holds a read
reset_tx_port         none                                  the port's queue is discarded until its link is up again
reset_rx_port         none                                  the RX MAC writes nothing before the preamble of the next frame
====================  ====================================  ==================================================================

The write sides of the ``cdc_fifo`` cells keep their ready low for the first cycles after a release, because the free count is registered, which *Clocks and resets* allows.

``tb/probes/sink_room_probe.sv`` is bound into every egress unit and into host control's receive ring. It fails the case when a word that continues a frame finds its queue full, which the room flags of the fabric must rule out (*Specification*, fabric and egress). With the room flags of egress forced high it fired on a case written for that check, two ports at line rate into one, which is not kept in ``tests/cases`` because the reference model does not predict which frames an overloaded queue drops.

Running
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command (in ``tb/``)
     - What it does
   * - ``make refmodel-test``
     - the reference model's unit tests
   * - ``make selftest``
     - the harness models on the stand-in top
   * - ``make tb``
     - builds the harness around ``flatey_top`` into ``build/tb/obj`` with the files of ``flow/rtl.f``
   * - ``make run CASES=... SUITE=ci|release|all``
     - runs the cases, two at a time (``RUN_JOBS``), logs in ``build/tb/logs``
   * - ``make coverage``
     - builds the harness with line coverage into ``build/tb/obj_cov``, runs every case of both suites, merges the counts with ``verilator_coverage`` and prints line coverage per unit with ``scripts/coverage_report.py``, which fails below 90 % in total
   * - ``make icarus``
     - the four-state reset check
   * - ``make netlist``
     - the smoke test of the synthesized netlist (see `Netlist smoke test`_)
   * - ``make netlist-fault``
     - the same smoke test on a copy of the netlist with a planted fault, which must fail
   * - ``make -C icarus selftest``
     - the four-state check on the stand-in, clean and with a planted unknown

Line coverage counts the statements of every file of ``flow/rtl.f`` that Verilator instruments, so it includes the logic of the clock-crossing cells and excludes the package and the PLL wrapper, which hold no statements. The report fails when an instrumented file has no record or a record cannot be read.

``SIM_PARAMS`` passes top-level parameter overrides to Verilator and ``RUN_FLAGS`` passes options to the harness (for example a shortened ``--rx-settle`` that matches them). Verilator builds use at most ``JOBS`` (4) compiler processes.

.. list-table:: Harness options for diagnosis
   :header-rows: 1
   :widths: 34 66

   * - Option
     - Effect
   * - ``--log-control``
     - prints every control frame the card sends, with the start of its payload
   * - ``--verbose``
     - prints link changes
   * - ``--trace FILE --trace-from T --trace-to T``
     - writes a waveform of the window (``make tb TRACE=1`` for FST, ``TRACE=vcd`` for VCD, built into ``build/tb/obj_trace``)
   * - ``--slot-first-dump``
     - reads counter-dump entries with the slot first instead of the key-first layout of *Control frames*
   * - ``--ack-next-expected``
     - acknowledges records by the next one expected instead of the last one taken that *Control frames* defines
   * - ``--sram-write-latency``, ``--golden``, ``--phy-address``, ``--card-mac``
     - model settings other than the defaults above

Four-state reset check
----------------------

``tb/icarus/tb_icarus.sv`` runs ``flatey_top`` under Icarus with the primitive models, the oscillator and 125 MHz receive clocks with idle data. MDIO has its board pull-up and the SRAM data bus a pull-down standing for its termination, so a pin that nothing drives settles to a level, and a driven unknown still shows as X. From ``CHECK_START`` (in ns) for ``CHECK_LENGTH`` (5 us) every output pin is checked on every change and every nanosecond, and the ``USRMCLK`` input is checked in place. Any X or Z fails the run.

The check must start after reset, so the run fails at once if ``RESET_PROBE`` (by default the supervisor's ``rst_core``, ``rst_sram`` and ``rst_tx``) is still asserted at ``CHECK_START``. The power-on counter of ``flatey_top`` holds every reset for 65,536 cycles of ``clk_25m`` (2.6 ms), which Icarus simulates at about 2.6 us a second. The run therefore presets the counter 64 cycles short of its end at 1 ns (``PRESETS``, assignments ``path=value`` made by the testbench) and checks from 100 us to 105 us, which takes about 40 s. The rest of the reset sequence runs as it is. ``DEFPARAMS`` passes ``defparam`` assignments in the same form, for counters that become parameters.

Netlist smoke test
------------------

At release the harness also runs on the synthesized netlist, so that a synthesis fault (a wrong memory mapping, a misread construct of the RTL) is caught by the same checks as the RTL. ``tb/netlist/write_netlist.tcl`` reads ``build/synth/flatey_top.json``, the netlist that nextpnr places and routes, and writes it as Verilog. The logic cells are simulated with the models of the installed Yosys (``LUT4``, ``TRELLIS_FF``, ``CCU2C``, ``TRELLIS_DPR16X4``), included through ``tb/netlist/cells.v``. Yosys has no behavioural model of ``DP16KD``, so ``tb/netlist/DP16KD.v`` provides one for the modes that its memory mapping uses, and the unit testbench ``tb/unit/netlist_bram`` checks it for mixed port widths, byte enables, 36-bit words, the three write modes and the output reset. The PLL, DDR, delay, ``USRMCLK`` and I/O buffer cells take the same models in ``tb/prims`` as the RTL runs, and the harness drives the PLLs and reads ``USRMCLK`` as it does there.

The netlist needs three changes before Verilator takes it, all made by the script. The bidirectional pads that synthesis turned into ``TRELLIS_IO`` become ``BB`` again, because Verilator handles a top-level tristate only in that form. The PLL and ``USRMCLK`` cells get plain instance names, because the harness finds them through the hierarchical name that they register, and Verilator's VPI cannot look up the escaped names of a flattened netlist. The ``GSR`` parameter of the DDR cells is dropped, because the models in ``tb/prims`` have none and the design never pulses GSR.

``netlist_smoke`` (suite ``netlist``) sends frames on all five ports. The first frame of each flow is a megaflow hit that installs its exact entry, the later ones are front hits, a flow that matches no megaflow is punted, and an IDENT register read is checked. Everything is compared against the reference model as in every other case, and the final dump checks the front table. The first-cycle probes are not bound into the netlist, so the case names none.

The smoke test was run on the netlist synthesized from the RTL of commit 549e2c1 (37,729 ``LUT4``, 32,650 ``TRELLIS_FF``, 196 ``DP16KD``) and passed with the same figures as the RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - RTL
     - Netlist
   * - frames offered, forwarded, punted
     - 63, 60, 3
     - 63, 60, 3
   * - front hits, megaflow hits, full misses
     - 55, 5, 3
     - 55, 5, 3
   * - control requests, front table entries dumped
     - 20, 12
     - 20, 12
   * - start-up of 14.6 ms simulated
     - 40 s
     - 1,044 s
   * - whole case
     - 41 s
     - 1,051 s
   * - build
     - 4.6 min with one compiler job
     - 30 min with two (5 in Verilator, 24 compiling)

The netlist runs about 26 times slower than the RTL. Writing the netlist takes 10 s. A release build with four compiler jobs should take about half the compile time, but has not been timed.

Self-tests and planted faults
-----------------------------

Each check was seen to fail on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Bad input that fails it
   * - reference model checker
     - logs with a copy at the wrong port, two frames of a flow reordered, a missing copy, a duplicate copy, a packet missing from the counters, a duplicate entry, a count made twice, a wrong handle in an install response and in a response with status exists, status full with only 15 megaflows sharing the install's buckets, an aged record after an agent removal answered ok, a removal answered not found with no aged record, a new megaflow aged and a frame punted within its first ageing period, and the counts of a reinstalled handle exported under the removed one (``refmodel-test``). ``checker_punt_rate`` rejects a missing punt copy with no rate limit, and with sparse punts before and after a core reset, and accepts one in a burst beyond the bucket and in the backlog after a core reset
   * - rewrite checks of the checker
     - ``refmodel-test``: a forwarded copy left unchanged, rewritten by another profile, or sent to the wrong port, a punt copy rewritten, a frame queued before a fence leaving with the profile written behind it (sent after the fence or pipelined behind it), a frame queued behind two long ones leaving with the profile replaced before it could be read, a pushed 1515-byte frame sent instead of dropped, counter 89 missing the drop, and counter 84 counting a pushed frame without its tag. The same tests accept either profile where the read window covers both
   * - ``rw_operations``
     - a copy of the first header rewrite RTL with the PCP and VID enables of a modify swapped where the TX MAC takes them from edit word 2 (not committed): every modified tagged copy at the three ports failed with its bytes, and the case passes on the unchanged RTL
   * - profile read and write steps
     - the ``rw_`` cases on the RTL before the header rewrite, which answers the profile requests with status 8 (bad opcode); every write and read step failed with that status and every profile read with its expected contents
   * - ``mf_reused_handle_ageing``
     - the install manager of commit 584eca6 with the used-bit write on install removed, built apart: four b frames punted within the first ageing period fail the case, which passes on the unchanged RTL
   * - checker against an emulated card
     - a second reference model stands in for the card, with delayed requests, lookups, copies and removal answers, over 400 frames with removals and reinstalls and a full dump. It passes, and with one packet taken out of one entry it fails with exactly that flow's counters (``refmodel-test``)
   * - PHY transmit monitor
     - a frame with a bad FCS and a gap of five bytes (``selftest``)
   * - MDIO bus
     - a 20-bit preamble and the master driving during a read turnaround (``selftest``)
   * - SRAM
     - a write one cycle after a read, a write without its data on the bus, and the master driving while the SRAM drives, with either write latency (``selftest``)
   * - flash
     - an erase inside the golden image and a program without write enable (``selftest``)
   * - checks of the control functions
     - Six faults planted together in a copy of the RTL of commit 0d3f3ca, not committed: no pulse for counter 76, four punt tokens per refill, a reboot delay of 200 us, a record time-out that is never reached, one packet added to every read result, and 0181 written as the 100 Mb/s advertisement. ``inject``, ``punt_rate``, ``flash_reboot``, ``record_retransmit``, ``dump_mid_traffic`` and ``port_speed`` each failed with the check meant for its fault (counter 76, the punt rate, the reboot timing, the lost acknowledgement, the dump in mid-traffic, the port control writes and the MDIO value). Copies of ``ageing_front`` with ``idle hot yes`` and ``idle gone no``, and of ``mdio_raw`` with a wrong expected register value, failed on those expectations, and so did a copy of ``ageing_megaflow`` with ``aged mhot yes`` and ``aged mgone no`` at commit f079824, where an aged line counts the aged records of its megaflow's own handles. On the supervisor of commit fef08fa, before the port command held the transmitter, ``port_speed`` and ``port_speed_back`` failed with link events that flapped within 0.672 us and with 10 Mb/s frames sent to a PHY that had renegotiated at 1000 Mb/s.
   * - four-state check
     - an output forced to X for 10 ns (``icarus selftest``), and a check start before the end of reset on ``flatey_top`` (``make icarus PRESETS= CHECK_START=20000``)
   * - ``tb/unit/netlist_bram``
     - a copy of the block RAM model with its two byte enables swapped fails four checks (not committed)
   * - netlist smoke test
     - ``make netlist-fault``: ``tb/netlist/plant_fault.py`` inverts, in a copy of the netlist, the LUT that drives the data input of the flip-flop for bit 2 of port 3's rising-edge transmit data, and the target fails unless ``netlist_smoke`` fails on the copy with an error from its checks. On the netlist of commit 549e2c1 the case failed with the 12 frames for port 3 reported as lost (48 forwarded instead of 60). Only two of the four compile units were built again, and the target took 63 min with one compiler job. ``--stuck NET`` holds the data input of the flip-flop that drives a net at 0 instead
   * - ``expect_share``, room flags by kind
     - the RTL of commit ce29d48, built apart. ``port4_ctrl_share`` measured 72.69 % against its bounds of 9.1 to 25.3 %, and the two release cases 73.38 % and 73.31 %. The egress unit testbench failed its flag monitor and each of its new room tests on both ports. The fabric testbench failed with new frames granted on ``snk_room_new`` alone, and the host control testbench with ``src_ctrl`` tied low and tied high in copies of the RTL. Five malformed ``expect_share`` lines were each reported as case-file errors, and a window that needed 6,000 words failed on the 5,354 it held
   * - ``reg_read`` answer bound, fabric turns
     - the fabric of commit 52f5236, with one turn for all sinks, built apart. In ``port4_inject_overload`` the four reads behind the inject were answered 229 to 527 us after their steps and each failed its 100 us bound, against 20 to 25 us on the unchanged RTL. In the fabric unit testbench the first 24 frames to the slow sink came 12, 9 and 3 from sources 2, 3 and 5, and source 5 was passed nine times against a bound of two

Limits
------

The points below are known weaknesses of the testbench. Each holds until the document or the run it names settles it.

* The SRAM model follows the assumed figures of *Timing budget*: read data after the edge two cycles after the command, write data two cycles after the command, and the clock-to-output, hold and turn-off times. A part that differs needs the model changed with it.
* Register names in the cases (``punt_rate``, ``sweep_interval``, ``record_timeout`` and others) map to addresses in ``tb/harness/casefile.cpp`` that follow the core register block. The card MAC address is taken as its reset value 02:00:00:00:00:01. The checker takes the addresses and reset values of the punt rate and burst from ``refmodel/checker.h``.
* A real start-up takes the power-on count (2.6 ms), the PHY reset (10.5 ms) and 1 ms of receive clock stability, about 15 ms of simulated time and 40 s of run time. ``flatey_top`` has no parameters that shorten them, so the Verilator run pays this once for each group of cases, and the Icarus check presets the power-on counter by its hierarchical name.
* Megaflow ageing is slow at its reset settings. ``ageing_megaflow`` (release) and the ``mf_`` cases that test the walk shorten the sweep interval, and the checker learns of a removal by ageing only from its aged record, which may come up to 2 ms after the walk's step 1, so a frame in that window may be punted. In the other CI cases a megaflow removed by ageing would show up as an unexpected punt.
* A dump in mid-traffic must hold the count of a frame whose first copy left 20 us before the request (``snapshot_margin``), which assumes that a megaflow hit's install reaches the front table within that time; the specification gives no bound.
* A flash erase or program answered busy has already been executed by the reference model, so a later read or the final flash comparison fails. The cases space their flash requests, and the one refused while an erase runs is an erase of a block that is never written.
* The reference model refuses a tuple set of a tuple that holds megaflows with status busy at the request's place in sequence order. A tuple set racing a removal of the tuple's last megaflow may be refused by the card while the model accepts it. No case does this.
* The MDIO check matches an answer with any transaction of the same bus, PHY, register, direction and value in its window, so the supervisor's own polling read of register 1 could stand in for a raw read of register 1. No case reads register 1.
* Whether a dump read met an install and a sweep of the same slot within a few cycles is not observed at the pins; ``dump_races_install_sweep`` makes it likely by repeating the dump every microsecond under churn with sweeps back to back.
* ``link_loss_renegotiation`` keeps the other four ports at line rate only around the link loss, the renegotiation, the lock and the end of the settling time, and at a tenth of it in between, to stay short; ``link_loss_renegotiation_line`` (release) keeps line rate throughout.
* Whether an SRAM reset really met a relocation, a look-up or a walk read is not observed at the pins. ``mf_reset_sram`` repeats the reset at several offsets after each request, and would fail by an unanswered request or a megaflow that never ages if a read were lost.
* ``megaflow_age_min`` is set by hand from the sweep interval and the time a walk takes, and the checker does not derive it from the register writes.
* Whether the walk passed the filled buckets before a relocation and read the moved entry again before its frames is not observed at the pins. ``mf_move_sets_used`` is timed to the walk that starts at the end of the first ageing pass, about 457 us into the case, and still reaches the rule with that walk starting 60 us earlier or 40 us later. A change that moves the walk further makes the case pass without reaching the rule.
* The hit-count order of tuples is not compared, only its effect through the outcome of each frame. The eighth-tuple case relies on the card counting megaflow hits per tuple.
* A flow counter reaching half its range is not reached in any case.
* The transport ports are taken when the first four bytes of the transport header lie in the frame (*Specification*, flow key). No case sends IP options, so in every case the transport header lies whole in its frame and a frame that ends inside it is not sent.
* The agent acknowledges records from the first sequence number it sees after each reset, so a lost first record frame after a reset would be acknowledged unseen. No case loses that frame.
* Frames a partner faster than the card cannot deliver are not counted by the harness; the release runs do not yet report drops against the clock offsets (finding 11).
* Placement capacity is measured by the unit testbench ``tb/unit/megaflow_table``, which fills the engine and the install manager from empty with random keys of eight tuples against a zero-latency SRAM model and prints how many megaflows were placed at the first refusal and when refusals reach 1% of installs. With the RTL of commit 584eca6 and seed 1 it placed 64,596 at the first refusal and 65,320 when refusals reached 1% (65,980 installs, 21.6 M cycles), against the requirement of 65,536. With the move limit of 1024 and seeds 1 to 5 it placed between 64,971 and 65,239 at the first refusal and between 65,366 and 65,433 when refusals reached 1% (run 11). The top level fills only a few buckets.
* Whether a core reset in ``rw_reset_core_edit`` met a TX MAC that held part of a frame's edit words is not observed at the pins. The case resets at three offsets into a stream of rewritten frames on a 10 Mb/s port, where the MAC holds the words through a preamble of 6.4 us, and a misaligned next frame would fail its bytes or its FCS.
* The lower bound on a copy's profile read assumes the TX FIFO of 512 words and at most 16 words in the registers around it. A deeper FIFO makes the bound unsound and needs ``build_read_bounds`` in ``refmodel/checker.cpp`` changed with it.
* A profile write sent behind a fence is taken to be in force no earlier than 20 us before the fence's answer reached the agent. A case that loads port 4's output queue while a fence waits can delay the answer by more than that, so the cases that send a fence keep port 4 free of traffic.
* The fence bound applies to frames whose last byte came 10 us before the fence was sent. A frame whose lookup takes longer, a miss behind eight loaded probes, may still be queued when the egress units mark their frames, and is judged only by its own window.
* The sent byte counter of port 4 and its drops for length are not compared, because control frames and punts are counted there too.
* A frame cut by a reset is judged from its first byte out to its last, so a frame on a slow port that a reset cuts late is allowed.
* A frame lost uncounted during a core reset is allowed up to the reset notice. The statistics counters are compared only where a case reads them with ``counters``, for the frame-end counters of ports 0 to 3, and only ``reset_core_counts`` does.
