Registers
=========

The registers sit in two clock domains on one 16-bit word address space. Host control holds the core registers and the statistics counters in ``clk_core``. The supervisor holds the port, MDIO, flash, reset and reboot registers in ``clk_ref``, and host control reaches them through the four-phase register bridge (see *Clocks and resets*). Address bit 15 selects the supervisor.

The agent reads and writes registers with the register read and write requests (see *Control frames*). The 32-bit address in a request must have bits 31:16 and bits 1:0 zero. Every register is 32 bits wide. Bits not listed read as zero and ignore writes. An address that holds no register reads as zero and ignores writes. A write to a read-only register has no effect.

Core registers
--------------

Every core register returns to its reset value at a core reset. The ``cfg_*`` outputs of host control are driven directly from these registers.

.. list-table::
   :header-rows: 1
   :widths: 9 19 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0000
     - IDENT
     - RO
     - 0001_0000
     - register map version
   * - 0004
     - CARD_MAC_HIGH
     - RW
     - 0000_0200
     - bits 15:0 are ``cfg_card_mac[47:32]``
   * - 0008
     - CARD_MAC_LOW
     - RW
     - 0000_0001
     - ``cfg_card_mac[31:0]``; the card answers at 02:00:00:00:00:01 after reset
   * - 000C
     - AGENT_MAC_HIGH
     - RW
     - 0000_FFFF
     - bits 15:0 are ``cfg_agent_mac[47:32]``
   * - 0010
     - AGENT_MAC_LOW
     - RW
     - FFFF_FFFF
     - ``cfg_agent_mac[31:0]``; frames to the agent are broadcast until it is set
   * - 0014
     - PUNT_RATE
     - RW
     - 0000_005A
     - ``cfg_punt_rate``: cycles per punt token, 0 for no limit (90, one token a microsecond)
   * - 0018
     - PUNT_BURST
     - RW
     - 0000_0040
     - ``cfg_punt_burst``: largest number of punt tokens held
   * - 001C
     - SWEEP_INTERVAL
     - RW
     - 0000_0800
     - ``cfg_sweep_interval``: cycles between ageing sweeps, 0 turns ageing off
   * - 0020
     - MF_AGE_PASSES
     - RW
     - 0000_0020
     - ``cfg_mf_age_passes``: front sweep passes per megaflow ageing period
   * - 0024
     - CTRL_SHARE
     - RW
     - 0000_0040
     - ``cfg_ctrl_share``: share of port 4 for control frames, in 256ths
   * - 0028
     - START_WORDS
     - RW
     - 0000_0007
     - ``cfg_start_words``: data words queued before a frame starts toward its MAC
   * - 002C
     - PORT_ENABLE
     - RW
     - 0000_001F
     - ``cfg_port_enable``: bit p enables port p. With the bit cleared, egress p treats the port as without link, so its frames are dropped and counted as for no link, while reception, look-ups and link events go on.
   * - 0030
     - RECORD_TIMEOUT
     - RW
     - 0000_07D0
     - microseconds without acknowledgement before expiry records are sent again, and between reset notices
   * - 0034
     - RECORD_HOLD
     - RW
     - 0000_0032
     - microseconds that an expiry record may wait for others to share its frame
   * - 0038
     - SESSION
     - RO
     - 0000_0000
     - bits 15:0 session value, bit 16 a session is open, bit 18 a clear pass is running (front table, install manager or profile table)
   * - 003C
     - RECORD_SEQUENCE
     - RO
     - 0000_0000
     - bits 15:0 sequence of the oldest held record, bits 31:16 sequence of the next record to be numbered
   * - 0040
     - RECORD_STATUS
     - RO
     - 0000_0000
     - bits 15:0 expected request sequence, bits 24:16 records held
   * - 1000 to 12E4
     - STATISTICS
     - RO
     - 0
     - counter k at 1000 + 8k (bits 31:0) and 1004 + 8k (bits 63:32)

With the default ``START_WORDS`` of 7 a frame starts toward the MAC on its first cell (see *Derivations*).

Statistics counters
-------------------

Host control counts 93 statistics in block RAM: one counter for each bit of the units' pulse vectors, byte counters for frames received good and frames sent, and eight of its own. Every pulse is first counted in a small pre-accumulator of its own. One counter each cycle, in round robin, takes the difference between its pre-accumulator and the snapshot kept beside it in block RAM. Each counter is therefore visited every 93 cycles, and a pre-accumulator of 7 bits (18 bits for bytes) holds the largest count that can arrive in that time, so no pulse is lost even when every unit pulses in every cycle.

A counter is read when the round robin next visits it, up to 93 cycles after the request. Reading the low word returns bits 31:0 and takes bits 63:32 into a holding register, which a read of the high word then returns, so the two halves always belong together. Event counters have 64 bits. Byte counters have 54 bits, and bits 63:54 read as zero. A core reset clears every counter, and every counter starts again from zero within 93 cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Counter
     - Counts
   * - 8p + 0 .. 8p + 7
     - ingress port p (0 to 4): 0 good frame, 1 FCS error, 2 length error, 3 truncated, 4 drop for buffer full, 5 drop by result, 6 control frame, 7 punt copy. Bits 0 to 4 count every frame that reaches the port once. Bit 4 counts frames refused by the ingress buffer, frames that start while both keys wait during the clear passes, and frames lost to a full RX FIFO. Bit 2 includes frames on port 4 longer than 1518 bytes that are not control frames. Bit 5 counts every good frame other than a control frame whose result sends no copy: drops by action, for the punt rate and for want of a record credit, and a forward whose only port is its own ingress port.
   * - 40 + 4p .. 43 + 4p
     - egress port p: 0 frame sent, 1 drop for no link, 2 drop for TX port reset, 3 drop for queue overflow
   * - 60 .. 63
     - front table: hit, miss, install, eviction
   * - 64 .. 67
     - megaflow engine: SRAM probe read, megaflow hit, full miss, drop for no record credit
   * - 68, 69
     - lookup arbiter: punt granted, punt dropped for rate
   * - 70
     - control frames taken from the fabric by host control
   * - 71
     - control frames dropped: malformed request, or an inject that breaks its rules or names no open session
   * - 72
     - requests refused for their sequence number
   * - 73
     - requests refused for their session (status 2 or 9)
   * - 74
     - expiry record frames sent
   * - 75
     - returns to the oldest held record after the record time-out
   * - 76
     - injected frames
   * - 77
     - internal overruns (expiry record while the previous one was being written, or a full receive ring), zero in correct operation
   * - 78 + p
     - bytes of good frames received on port p, the ``len`` of each frame
   * - 83 + p
     - bytes of frames sent on port p, each frame's length as sent without FCS and padding
   * - 88 + p
     - egress port p: drop for length, a frame that a push would make longer than 1522 bytes with FCS

Supervisor registers
--------------------

The supervisor's registers are in ``clk_ref``, reset by the power-on reset only. A core reset leaves them unchanged.

.. list-table::
   :header-rows: 1
   :widths: 9 17 8 13 53

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 8000
     - SUP_IDENT
     - RO
     - 0001_0000
     - register map version
   * - 8004
     - RESET
     - W, RO
     - 
     - write: bit 0 core reset, bit 1 SRAM reset, each held for 16 cycles of ``clk_ref``; read: bit 0 core reset request active, bit 1 SRAM reset request active, bit 2 some TX port held, bit 8 ``pll_a_lock``, bit 9 ``pll_b_lock``
   * - 8008
     - REBOOT
     - W
     - 
     - writing bit 0 drives ``reboot_n`` low once the flash controller is idle, and holds it low
   * - 800C
     - CLOCK_STATUS
     - RO
     - 0000_0000
     - 4 bits per port p at bits 4p+3:4p: bit 0 locked, bits 2:1 measured rate (0 2.5 MHz, 1 25 MHz, 2 125 MHz), bit 3 clock present
   * - 8010
     - LINK_STATUS
     - RO
     - 0000_0000
     - bits 4:0 ``link_up``, bits 12:8 PHY link from polling, bits 20:16 powered down
   * - 8014
     - PORT_CMD
     - W, RO
     - 0000_0000
     - write: bits 2:0 port, bits 9:8 operation, bits 17:16 speed (as in the port control request); read: bit 31 busy
   * - 8018
     - MDIO_CMD
     - W, RO
     - 0000_0000
     - write: bits 15:0 value, bits 20:16 register, bits 25:21 PHY, bit 26 write, bit 27 bus; read: bit 31 busy, bits 15:0 value of the last transaction
   * - 801C
     - FLASH_ADDR
     - RW
     - 0000_0000
     - bits 23:0 flash byte address
   * - 8020
     - FLASH_CMD
     - W, RO
     - 0000_0000
     - write: bits 1:0 operation (0 erase, 1 program, 2 read), bits 16:8 length minus one; read: bit 31 busy, bit 30 the last erase or program was refused as protected
   * - 8024
     - FLASH_PTR
     - RW
     - 0000_0000
     - bits 5:0 word index into the 256-byte page buffer
   * - 8028
     - FLASH_DATA
     - RW
     - 
     - the buffer word at FLASH_PTR, first byte in bits 31:24; every access advances FLASH_PTR
   * - 802C
     - MDIO_POLL
     - RW
     - 8000_1900
     - bits 15:0 cycles of ``clk_ref`` between link polls on each bus (6400, 256 us), bit 31 polling on
   * - 8030
     - PHY_ADDR
     - RW
     - 0041_8820
     - 5 bits per port p at bits 5p+4:5p, the PHY address of port p (reset p)
   * - 8034
     - PORT_SPEED
     - RO
     - 0000_0000
     - ``port_speed``, 2 bits per port p at bits 2p+1:2p

A command register written while its operation is busy ignores the write. FLASH_ADDR, FLASH_PTR and FLASH_DATA ignore writes while the flash is busy. Host control polls the busy bits itself for the port control, MDIO and flash requests.

Port control and link
~~~~~~~~~~~~~~~~~~~~~

A PORT_CMD write restarts the port's clock monitor and makes up to three clause-22 writes on the port's bus: register 4 (advertisement), register 9 (1000BASE-T control) and register 0 (control). Power-down writes register 0 alone with 1800 (autonegotiation enable and power-down), and holds the port's receive and transmit sides in reset until a power-up. The values are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14

   * - Operation
     - Register 4
     - Register 9
     - Register 0
   * - power down
     - 
     - 
     - 1800
   * - power up, autonegotiate
     - 01E1
     - 0300
     - 1200
   * - force 10 Mb/s
     - 0041
     - 0000
     - 1200
   * - force 100 Mb/s
     - 0101
     - 0000
     - 1200
   * - force 1000 Mb/s
     - 0001
     - 0200
     - 1200

Each bus polls register 1 of its PHYs in turn, one every MDIO_POLL interval, and takes bit 2 (link status) as the PHY link. Powered-down ports are skipped and read as down. A raw MDIO command and a port command go ahead of polling, and never split a transaction already on the bus. ``link_up[p]`` is high while port p's receive clock is locked, its PHY reports link and it is not powered down. With polling off, the PHY link is taken as up.

Clock monitors
~~~~~~~~~~~~~~

Each port's divide-by-16 of its receive clock is counted in windows of 4096 ``clk_ref`` cycles (163.84 us). A count of 1216 to 1344 edges is 125 MHz, 243 to 269 is 25 MHz and 24 to 27 is 2.5 MHz, about 5 percent either side of the nominal 1280, 256 and 25.6. A rate seen in seven windows in a row (1.15 ms) locks the port at that speed and releases its receive side. A window at another rate, or no edge for 511 cycles (20.4 us, three times the longest edge spacing at 2.5 MHz), drops the lock at once and resets the receive side. When the port locks at a rate other than the one its transmitter runs at, the transmit side is reset for 16 cycles and ``port_speed`` takes the new rate. A clock that stops and returns at the same rate does not reset the transmit side.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Reset
     - Asserted by
     - Released
   * - ``clk_ref`` domain
     - ``por_n`` low
     - three ``clk_ref`` cycles after ``por_n`` rises
   * - ``rst_core``
     - the power-on reset, PLL B unlocked, a core reset request (16 ``clk_ref`` cycles)
     - three ``clk_core`` cycles after the last cause ends
   * - ``rst_sram``
     - the power-on reset, PLL A unlocked, an SRAM reset request (16 ``clk_ref`` cycles)
     - three ``clk_sram`` cycles after the last cause ends
   * - ``rst_tx``
     - the power-on reset, PLL A unlocked
     - three ``clk_tx`` cycles after
   * - ``rst_tx_port[p]``
     - ``rst_tx``'s causes, port p not yet locked since power-on or since a PORT_CMD write, a rate change (16 ``clk_ref`` cycles), power-down
     - three ``clk_tx`` cycles after
   * - ``rst_rx_port[p]``
     - the power-on reset, port p not locked, power-down, a rate change
     - by the MAC in the port's receive clock

Every reset is asserted asynchronously and released through three flops of its own clock (``cdc_reset``). ``rst_rx_port[p]`` is a ``clk_ref`` flop, and each MAC releases it in its own receive clock. The PHY resets (``phy_reset_n``) are held low for 262,144 ``clk_ref`` cycles (10.5 ms) after the power-on reset.
