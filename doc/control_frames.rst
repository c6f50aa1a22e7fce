Control frames
==============

The agent controls the card through Ethernet frames on port 4. Requests go from the agent to host control, which executes them in sequence order and answers each with a response. The card also sends expiry records, link events and reset notices on its own, and egress 4 sends punted frames in the same format. Every control frame uses EtherType 88B5.

A frame on port 4 is a request when its destination is ``cfg_card_mac`` and its EtherType, directly after the source address, is 88B5. Every frame from the card carries ``cfg_agent_mac`` as destination and ``cfg_card_mac`` as source. Frames shorter than 60 bytes are padded with zero by the MAC, so a receiver must take the length of the payload from the header, never from the frame. A control frame is at most 1548 bytes long without FCS in either direction, which the punt of the longest frame reaches (see *Interface*, agent link).

Frame layout
------------

All multi-byte fields are big-endian. Byte offsets count from the first byte of the destination address.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Offset
     - Bytes
     - Field
   * - 0
     - 6
     - destination address
   * - 6
     - 6
     - source address
   * - 12
     - 2
     - EtherType 88B5
   * - 14
     - 1
     - version, 1
   * - 15
     - 1
     - opcode; a response has the request's opcode with bit 7 set
   * - 16
     - 2
     - session
   * - 18
     - 2
     - sequence
   * - 20
     - 2
     - status in a response, zero in a request; byte 20 is always zero
   * - 22
     - 2
     - payload length in bytes
   * - 24
     - 2
     - zero
   * - 26
     - n
     - payload

A response carries the session and sequence of its request, the status in byte 21, and its own payload length. Host control drops a request without a response when its destination, EtherType or version differ from the above, or when the frame is shorter than 26 bytes plus the payload length. Such frames are counted in statistics counter 71.

Requests
--------

.. list-table::
   :header-rows: 1
   :widths: 8 16 40 36

   * - Opcode
     - Request
     - Request payload
     - Response payload
   * - 01
     - session open
     - none
     - record sequence (2): the oldest unacknowledged record, or the next to be numbered when none is held
   * - 02
     - register read
     - address (4)
     - value (4)
   * - 03
     - register write
     - address (4), value (4)
     - none
   * - 04
     - tuple set
     - tuple (1), active (1), seed (2), mask (31)
     - none
   * - 05
     - megaflow install
     - tuple (1), zero (1), handle (2), action (3), masked key (31)
     - handle (2): the present handle with status exists, else the request's
   * - 06
     - megaflow removal
     - tuple (1), zero (1), handle (2), masked key (31)
     - handle (2)
   * - 07
     - counter dump
     - first slot (2), count (1)
     - count entries of 48 bytes
   * - 08
     - port control
     - port (1), operation (1), speed (1)
     - none
   * - 09
     - MDIO
     - bus (1), PHY (1), register (1), write (1), value (2)
     - value (2)
   * - 0A
     - flash erase
     - address (4)
     - none
   * - 0B
     - flash program
     - address (4), data (1 to 256)
     - none
   * - 0C
     - flash read
     - address (4), length (2)
     - data (length bytes)
   * - 0D
     - reboot
     - none
     - none
   * - 0E
     - record acknowledgement
     - record sequence (2)
     - no response
   * - 0F
     - inject
     - output ports (1), zero (1), frame
     - no response
   * - 10
     - core reset
     - none
     - no response; the reset notice follows
   * - 11
     - profile write
     - index (1), zero (1), profile (18)
     - none
   * - 12
     - profile read
     - index (1)
     - profile (18)
   * - 13
     - profile fence
     - none
     - none, sent once every frame queued when the fence took effect has read its profile

The argument rules below are checked before execution. A request that breaks one is answered with status 5 and changes nothing. Extra payload bytes beyond those listed are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Opcode
     - Rule
   * - 02, 03
     - address bits 31:16 zero and bits 1:0 zero (see *Registers* for the map)
   * - 04
     - tuple 0 to 31, active 0 or 1
   * - 05, 06
     - tuple 0 to 31
   * - 07
     - first slot bits 15:12 zero, where bit 11 is the way and bits 10:0 the index; count 1 to 30; index plus count at most 2048
   * - 08
     - port 0 to 4; operation 0 power down, 1 power up and autonegotiate, 2 force speed; speed 0 10 Mb/s, 1 100 Mb/s, 2 1000 Mb/s
   * - 09
     - bus 0 or 1, PHY 0 to 31, register 0 to 31, write 0 or 1
   * - 0A
     - address below 2^24
   * - 0B
     - address below 2^24, 1 to 256 data bytes that stay within one 256-byte page
   * - 0C
     - address below 2^24, length 1 to 256, and the range ends at or below 2^24
   * - 11
     - payload of 20 bytes or more; bits 7:6 of profile byte 0 and profile byte 17 are stored as zero whatever they hold
   * - 12
     - payload of 1 byte or more

Keys and masks travel as 31 bytes, the 242-bit value zero-extended to 248 bits, byte 0 first. Key bit 241 is bit 1 of byte 0, and key bit 0 is bit 0 of byte 30. The six bits above key bit 241 are ignored. The action is the 24-bit action word of *Specification*.

A counter dump reads count consecutive slots of one way, starting at the first slot. Each read passes through the front pipeline like any other operation, so it shows the slot after every operation admitted before it. Every entry is 48 bytes, laid out like an expiry record.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Offset
     - Bytes
     - Field
   * - 0
     - 31
     - key
   * - 31
     - 1
     - bit 0 entry valid
   * - 32
     - 2
     - parent megaflow handle
   * - 34
     - 4
     - packets
   * - 38
     - 5
     - bytes (39 bits)
   * - 43
     - 3
     - action
   * - 46
     - 2
     - bit 11 way, bits 10:0 index

Port control writes the PHY's clause-22 registers over its MDIO bus and restarts the port's clock monitor, so the port's receive and transmit sides are held in reset until its receive clock has again been stable for 1 ms. Power-down writes register 0 with the power-down bit. Power-up advertises every speed in registers 4 and 9 and restarts autonegotiation. A forced speed advertises that speed alone at full duplex and restarts autonegotiation. Autonegotiation is kept on because 1000BASE-T needs it, and because a partner that negotiates would fall back to half duplex against a port with autonegotiation off. The response is sent once the register writes have been made.

An MDIO request is one clause-22 transaction on the named bus. Bus 0 serves PHYs 0 and 1, bus 1 serves PHYs 2, 3 and 4. A read answers with the value read. A write answers with the value as seen on the line, which is the value written.

Flash erase removes the 64 KB block that holds the address. Erase and program are answered once the flash controller has taken the command, before the flash receives it, and the flash then works for up to the part's erase or page program time. A flash request made while the previous erase or program is still in progress is answered with status 4, and the agent repeats it with a new sequence number. A flash read returns once its data has been read. Erase and program inside the golden image are refused with status 6 (see *Flash and field images*).

A profile write loads one of the 256 profiles of *Specification*, header rewrite, and a profile read returns one as stored. A profile fence is answered only when every egress unit has read the profile of each frame that was in its output queue 2048 core cycles after the fence was executed, which can take up to 9.8 ms behind a full queue on a 10 Mb/s port. Until then host control executes no other request and sends no record or link event, so record acknowledgements, injected frames and install responses wait too, and the record time-out can expire and resend records once the fence is answered. The agent therefore sends nothing else while a fence is outstanding, because the receive ring of host control holds about 4 KB, and once it is full port 4's ingress drops its other traffic as buffer full. An index is free for a new profile once the fence that follows the last change of the actions naming it has been answered.

A reboot is answered first. About 400 us after the response has left host control, the supervisor drives ``reboot_n`` low, once every flash erase or program has finished.

A core reset request is not answered. The reset clears the replay cache, so a response could not be repeated. The reset notice that follows the clear passes is the answer.

Status codes
------------

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Code
     - Status
     - Given when
   * - 0
     - ok
     - the request was executed
   * - 1
     - bad sequence
     - the sequence number is neither the expected one nor within the replay window; the payload (2) is the expected sequence number
   * - 2
     - bad session
     - the session differs from the open session, or a session open names the session closed by the last core reset
   * - 3
     - exists
     - a megaflow install found its tuple and masked key already installed; the payload names the handle found
   * - 4
     - busy
     - a megaflow install named a handle quarantined by its removal, a tuple set found megaflows in its tuple, or the flash is still busy
   * - 5
     - bad argument
     - the payload is too short or breaks a rule above, or a session open names session 0
   * - 6
     - protected
     - a flash erase or program inside the golden image
   * - 7
     - not found
     - a megaflow removal whose tuple and masked key are not installed under its handle, or whose megaflow is already being removed
   * - 8
     - bad opcode
     - the opcode is not one of the requests above
   * - 9
     - no session
     - no session is open
   * - 10
     - full
     - a megaflow install found no free slot in either candidate bucket, and relocation did not complete within the move limit (see *Specification*, agent install)
   * - 11
     - handle in use
     - a megaflow install named a handle that is valid

Sessions and sequence numbers
-----------------------------

Host control holds one session at a time. A session is identified by a 16-bit value chosen by the agent, and 0 means that no session is open. Within a session, requests carry consecutive 16-bit sequence numbers that wrap from FFFF to 0. Host control keeps the next expected sequence number, the number of requests executed in the session up to 16, and a replay cache of the results of the last 16 executed requests, indexed by sequence number modulo 16.

A session open is accepted with any sequence number. When it names a session other than the open one, it opens that session: the replay cache is emptied and then holds the open's own result, the expected sequence number becomes the open's sequence number plus one, every held expiry record is sent again under the new session from the oldest, and a link event for every port follows the response. This is how a restarted agent, which has lost its session and its sequence numbers, takes control again. A session open that names the open session is an ordinary sequenced request, so a repeated open is answered from the cache and changes nothing. Before a new session is opened, every agent request of the old one that is still in the install manager is answered under the old session.

Every other request is checked in this order.

1. With no session open it is refused with status 9.
2. With a session other than the open one it is refused with status 2.
3. With the expected sequence number it is executed, and the expected number advances.
4. With one of the last executed numbers still counted in the window (at most 16 back), it is answered again from the replay cache and not executed. A megaflow install, removal or tuple set that is still in progress is not answered twice: the repeat is dropped, and the original response follows when the request completes. A counter dump, flash read or profile read is executed again, since it changes nothing and its response is too long to keep.
5. Any other number is refused with status 1, and the response carries the expected number.

A refusal with status 1, 2 or 9, and a session open with session 0, do not advance the expected number and are not cached. Every executed request is cached, whatever its status.

Megaflow installs, removals and tuple sets go to the install manager, and they may complete in a different order from their sequence numbers. Each response carries its own request's sequence number. At most eight are in progress at once. A request that would reuse the cache slot of a request still in progress, sixteen numbers earlier, waits until that one completes.

Record acknowledgements and injected frames carry the session but no sequence number, and they have no response. With no session open, or another session, they are dropped.

After a core reset no session is open. Host control remembers the session that the reset closed, even through the reset, and refuses a session open that names it with status 2. A late copy of the old agent's open request therefore cannot reopen a session whose state is gone. The agent opens a new session with a new value.

Expiry records
--------------

The front table sends an expiry record when an entry's counts leave it (idle expiry, eviction, stale purge, half-range export, a dropped or replacing install), and the install manager sends a notice when ageing removes a megaflow. Host control numbers each record with a 16-bit record sequence, starting from 0 at every core reset, and holds it in a buffer of 256 records in block RAM until the agent acknowledges it.

Space in the buffer is reserved before it is needed. The front table and the megaflow engine take a record credit for each operation that may make a record, and give it back when none was made (see *Interface*). ``rec_avail`` is high when at least six credits are free, because both units may take one in each of three cycles before a take is counted (see *Interface*, record credits). A credit is free again once it is returned or its record has been acknowledged, and ``rec_avail`` shows it one cycle later, or two for a return. An aged megaflow notice takes its place directly. It is counted a cycle after it is accepted, so ``age_ready`` rises only while at least twelve credits are free a cycle ahead, and never in two cycles running. Eleven would be enough. From the cycle in which ``age_ready`` is decided to the cycle in which the notice is counted, the count can lose two takes in each of three cycles and the notice itself, and two more cycles of takes are still on their way. The twelfth keeps the one credit to spare that the rule had when takes were counted in their own cycle. Records never wait for space, so no count is lost while the agent is slow or the link is down.

Records are sent only while a session is open. A frame carries up to 30 records, and is sent when 30 are waiting or when the oldest waiting record has waited ``RECORD_HOLD`` microseconds (register 0034, 50 by default).

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Offset
     - Bytes
     - Field
   * - 14
     - 12
     - control header: opcode 41, the open session, sequence 0, status 0
   * - 26
     - 2
     - record sequence of the first record
   * - 28
     - 1
     - number of records, 1 to 30
   * - 29
     - 1
     - zero
   * - 30
     - 48 each
     - records, in sequence order

Each record is 48 bytes.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Offset
     - Bytes
     - Field
   * - 0
     - 31
     - key
   * - 31
     - 1
     - reason
   * - 32
     - 2
     - megaflow handle
   * - 34
     - 4
     - packets
   * - 38
     - 5
     - bytes (39 bits)
   * - 43
     - 5
     - zero

The reasons 0 to 5 are those of *Specification* (idle, evict, stale, half range, dropped, replaced). Reason 6 (aged) reports a megaflow removed by ageing, with key, packets and bytes zero. The agent must account every record exactly once by its record sequence.

The agent acknowledges with opcode 0E and a payload of one record sequence N, the last record it has taken with no gap before it. Every held record up to and including N is freed. An acknowledgement is ignored when N is before the oldest held record or beyond the last record sent since the session was opened, so one that repeats an earlier acknowledgement frees nothing.

When no acknowledgement frees a record for ``RECORD_TIMEOUT`` microseconds (register 0030, 2000 by default) while records are sent and unacknowledged, host control goes back to the oldest held record and sends every held record again in order. The agent drops records whose sequence is before the one it expects, acknowledges again, and waits at a gap for the retransmission. A session open also restarts transmission from the oldest held record. Otherwise each frame starts at the record after the last one of the frame before it, or at the oldest held record when an acknowledgement has passed that point. A time-out or session open that falls in the cycle in which a frame is taken wins over that frame, whose records are then sent again. A core reset loses every held record, and the agent learns of it from the reset notice.

Responses have no time-out in the card. The agent repeats a request whose response it has not received within its own time-out, with the same sequence number, and the replay cache answers it.

Card to agent
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 16 36 40

   * - Opcode
     - Frame
     - Payload
     - Sent
   * - 40
     - punt
     - ingress port (1), reason (1), length (2), the frame without FCS
     - by egress 4 for each punted copy, with session and sequence zero
   * - 41
     - expiry records
     - as above
     - while a session is open
   * - 42
     - link event
     - port (1), link (1), speed (1)
     - on every change of a port's link or speed while a session is open, and for every port after a session open
   * - 43
     - reset notice
     - none, session 0
     - once the clear passes after each core reset have ended, including power-up, unless a session has been opened meanwhile, and again every ``RECORD_TIMEOUT`` microseconds until a session is opened

A link event reports ``link_up`` of the port (1 when its receive clock is stable, the PHY reports link and the port is powered) and the speed measured from its receive clock (0 10 Mb/s, 1 100 Mb/s, 2 1000 Mb/s). The reason of a punt is the reason code of *Specification*.

Inject
------

An inject request carries a complete Ethernet frame without FCS after two bytes: an output port bitmap (bit p for port p, bits 7:5 ignored) and a zero byte. The frame is 14 to 1518 bytes long (payload length 16 to 1520), so the longest inject request is 1546 bytes without FCS. Host control copies it unchanged into the fabric as source 5, once for each port in the bitmap in ascending port order. Egress queues it like any other frame, and the MAC pads it to 60 bytes and appends the FCS. An inject with an empty bitmap, a length out of range, or no matching session is dropped and counted in statistics counter 71. Injected frames are counted in counter 76.
