Timing budget
=============

Every external interface of the card is registered in the ECP5 I/O logic, so its timing at the pins is set by the I/O cells, the clock phases of the PLLs and the parts on the board, and not by routing in the fabric. The exceptions are MDIO and the SPI flash, which run from ``clk_ref`` at rates where routing does not matter. No part numbers are fixed, so the figures of the PHY, the SRAM and the flash are those of a generic part class. The ECP5 I/O cell figures are not taken from the device data sheet either. Every such figure is marked *(assumed)* where it is first given, and the budgets are to be checked again once the parts are chosen.

Assumed parts and cell figures
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Assumed class and figures
   * - Ethernet PHY
     - RGMII version 2.0 gigabit PHY with 2.5 V I/O and internal clock delays, configured to delay its own receive clock and not to delay TXC *(assumed)*
   * - SRAM
     - 18-Mbit (512K x 36) pipelined synchronous SRAM with common I/O and HSTL-18 class I I/O, no bus-turnaround wait on writes (late write two cycles after the command), 250 MHz speed grade run at 125 MHz *(assumed)*
   * - SPI flash
     - 128-Mbit 3.3 V SPI NOR flash in mode 0 *(assumed)*
   * - ECP5 output cell
     - ``ODDRX1F``: the pad follows the clock edge at the I/O logic by 4.0 ns, and two outputs of one bank differ by at most 0.3 ns *(assumed)*
   * - ECP5 input cell
     - ``IDDRX1F`` behind a ``DELAYG`` set to ``SCLK_CENTERED``: data must be stable at the pad from 0.5 ns before to 0.5 ns after the clock edge it is sampled on, the clock edge referred to its own pin or, for a PLL clock, to the output cells' launch edge *(assumed)*
   * - PLL phases
     - outputs of one PLL keep their programmed phase to within 0.2 ns at the I/O logic *(assumed)*
   * - Board
     - SRAM traces 0.5 ns in each direction, the traces of one bus matched to within 0.1 ns, RGMII traces matched to within 0.1 ns *(assumed)*

The FPGA I/O standard of the SRAM pins is ``SSTL18_I``. The ECP5 tool chain (nextpnr and the Trellis database) has no ``HSTL18_I`` I/O type, and stops with an error when one is given. Both standards run at 1.8 V with a 0.9 V reference. The SSTL-18 class I receiver switches within VREF plus or minus 0.25 V, which the HSTL-18 output levels (0.4 V and VCCIO minus 0.4 V) exceed, and the SSTL-18 driver, unterminated on a short trace, swings beyond the HSTL-18 input thresholds of VREF plus or minus 0.2 V.

RGMII receive
-------------

The receive side samples ``RX_CTL`` and ``RXD`` with ``IDDRX1F`` cells on the PHY's own ``RXC``, which enters on a PCLK pin of the port's bank and drives a primary clock. Each data input passes a ``DELAYG`` with ``DEL_MODE = "SCLK_CENTERED"``, which matches the insertion delay of ``RXC`` through the clock network, so the interface is a centred one in the sense of the ECP5 high-speed I/O guide.

At 1000 Mb/s the PHY delays its receive clock internally, so at its pins the data is valid for at least 1.2 ns before and after each ``RXC`` edge *(assumed, the delayed-clock transmitter figure of RGMII version 2.0)*.

.. list-table:: Receive window at 1000 Mb/s, each edge of RXC
   :header-rows: 1

   * - Term
     - Setup (ns)
     - Hold (ns)
   * - PHY data valid around RXC at its pins
     - 1.2
     - 1.2
   * - trace mismatch
     - -0.1
     - -0.1
   * - FPGA input requirement
     - -0.5
     - -0.5
   * - Margin
     - 0.6
     - 0.6

At 100 and 10 Mb/s ``RXC`` runs at 25 and 2.5 MHz, one nibble arrives per period and the rising-edge sample is used for data. The PHY changes the nibble on its undelayed clock and delays ``RXC`` by 1.5 to 2.0 ns *(assumed)*, so the setup is at least 1.5 ns and the hold at least the period less 2.0 ns. After the trace mismatch and the input requirement the margins are 0.9 ns of setup, and 37.4 ns and 397.4 ns of hold. The falling-edge sample of ``RX_CTL`` (``RX_DV`` exclusive-or ``RX_ER``) sits in the middle of the nibble with about 20 ns and 200 ns on either side.

The receive path itself is timed by nextpnr as the clock ``rgmii_rxc[p]`` of each port at 125 MHz at every speed.

RGMII transmit
--------------

``TXD`` and ``TX_CTL`` leave through ``ODDRX1F`` cells on ``clk_tx``. At 1000 Mb/s ``TXC`` leaves through an ``ODDRX1F`` on ``clk_tx90`` with ``D0 = 1`` and ``D1 = 0``, so each edge of ``TXC`` lies 2.0 ns after a data transition, in the middle of the 4 ns half-period. The PHY's own transmit clock delay must be off.

.. list-table:: Transmit window at 1000 Mb/s, each edge of TXC at the PHY
   :header-rows: 1

   * - Term
     - Setup (ns)
     - Hold (ns)
   * - data to TXC at the I/O logic (90 degrees)
     - 2.0
     - 2.0
   * - output skew between TXC and data
     - -0.3
     - -0.3
   * - phase error of clk_tx90 to clk_tx
     - -0.2
     - -0.2
   * - trace mismatch
     - -0.1
     - -0.1
   * - PHY input requirement with its delay off *(assumed, RGMII version 2.0 receiver figure)*
     - -1.0
     - -1.0
   * - Margin
     - 0.4
     - 0.4

At 100 and 10 Mb/s the transmit logic still runs on ``clk_tx``, with a clock enable every 5 or 50 clocks, and ``TXC`` is a pattern of the same ``ODDRX1F`` on ``clk_tx90``: high for 2.5 clocks and low for 2.5 clocks (20 ns each) at 100 Mb/s, 25 and 25 clocks (200 ns each) at 10 Mb/s. The nibble, with ``TX_CTL`` equal in both halves, changes midway between a falling and the next rising edge of ``TXC``.

.. list-table:: Transmit window at 100 and 10 Mb/s, before the skew terms
   :header-rows: 1

   * - Speed
     - Data change after TXC falls (ns)
     - Data change before TXC rises (ns)
     - TXC high and low (ns)
   * - 100 Mb/s
     - 10
     - 10
     - 20 and 20
   * - 10 Mb/s
     - 94
     - 106
     - 200 and 200

The skew terms of the 1000 Mb/s table take 0.6 ns from each of these. The ``TXC`` divider in ``clk_tx90`` and the enable counter in ``clk_tx`` leave reset in a fixed order. The transmit reset is copied once more in ``clk_tx``, and the copy is taken on the falling edge of ``clk_tx90``, 6 ns after ``clk_tx`` launched it, so the two counters always stand two clocks apart and the divider starts two counts ahead. This holds while the path from the copy to that falling-edge flop stays below 5.5 ns, and the floorplan fixes both flops in the logic tile nearest the ``TXC`` pad, so that path is a short route on every placement. The unit testbench measures the figures of the table at the pins with ideal cells.

SRAM
----

The SRAM runs at 125 MHz on ``clk_sram``. Address, control and write data leave through ``ODDRX1F`` cells with both halves equal, and read data enters through ``IDDRX1F`` cells behind ``DELAYG`` (``SCLK_CENTERED``), all on ``clk_sram``. The SRAM clock leaves through an ``ODDRX1F`` on ``clk_sram_rd`` (``D0 = 1``, ``D1 = 0``), 5.25 ns after ``clk_sram``. One ECP5 I/O logic block takes one clock, and each data pin holds both an output and an input cell, so the data pins cannot be captured on a second clock. The phase is therefore moved to the forwarded clock, where it places the SRAM's edge inside every address and write data window and centres the read data on an edge of ``clk_sram``.

.. list-table:: Assumed SRAM figures
   :header-rows: 1

   * - Figure
     - Value
   * - read latency
     - two cycles *(assumed)*
   * - write data
     - two cycles after the write command *(assumed)*
   * - read to write turnaround
     - two idle cycles *(assumed)*
   * - clock to data valid (tKQ)
     - 2.6 ns maximum *(assumed)*
   * - data hold after clock (tKQX)
     - 1.0 ns minimum *(assumed)*
   * - clock to high impedance (tKQHZ)
     - 2.6 ns maximum *(assumed)*
   * - address, control and data setup
     - 1.2 ns *(assumed)*
   * - address, control and data hold
     - 0.3 ns *(assumed)*

Let E be the ``clk_sram`` edge at which an output cell takes a command, and φ = 5.25 ns the phase of ``clk_sram_rd``. The command is at the SRAM from E + 4.5 ns to E + 12.5 ns (output cell 4.0 ns, trace 0.5 ns), and the SRAM clock edge that takes it arrives at E + φ + 4.5 ns. Write data follows the same path two cycles later and sees the same window.

.. list-table:: Address, control and write data at the SRAM
   :header-rows: 1

   * - Term
     - Setup (ns)
     - Hold (ns)
   * - window around the SRAM clock edge (φ and 8 - φ)
     - 5.25
     - 2.75
   * - output skew
     - -0.3
     - -0.3
   * - phase error of clk_sram_rd to clk_sram
     - -0.2
     - -0.2
   * - trace mismatch
     - -0.1
     - -0.1
   * - SRAM requirement
     - -1.2
     - -0.3
   * - Margin
     - 3.45
     - 1.85

Read data of that command leaves the SRAM after its edge two cycles later, at E + φ + 20.5 ns, and is valid at the FPGA pads from E + φ + 20.5 + tKQ + 0.5 = E + 28.85 ns to E + φ + 28.5 + tKQX + 0.5 = E + 35.25 ns. The input cells sample it on the ``clk_sram`` edge at E + 32 ns.

.. list-table:: Read data at the FPGA
   :header-rows: 1

   * - Term
     - Setup (ns)
     - Hold (ns)
   * - window around the sampling edge
     - 3.15
     - 3.25
   * - phase error of clk_sram_rd to clk_sram
     - -0.2
     - -0.2
   * - trace mismatch
     - -0.1
     - -0.1
   * - FPGA input requirement
     - -0.5
     - -0.5
   * - Margin
     - 2.35
     - 2.45

The sampled word is presented by the input cell one clock later and taken into a fabric register one clock after that, so the sequencer expects it seven clocks after the command register (``READ_DELAY``). The unit testbench models the output cell delay, the traces and the SRAM figures above, with ideal input cells. It passes with the phase of ``clk_sram_rd`` anywhere from 2.25 ns to 7.25 ns, and fails at 1.75 ns (read data taken before it is valid) and at 7.75 ns (address hold at the SRAM), so the chosen 5.25 ns tolerates an error of the assumed delays of 3 ns toward the early side and 2 ns toward the late side.

Bus turnaround. After the last read, launched at E, the SRAM drives the bus until 2.6 ns (tKQHZ) after its clock edge three cycles later, at E + φ + 31.1 = E + 36.35 ns. With two idle cycles the first write command is launched at E + 24 ns, and its data and the driver enable at E + 40 ns. The enable comes from a fabric register and reaches the pad no sooner than 1 ns later *(assumed)*, so the FPGA drives from E + 41 ns, more than 4 ns after the SRAM let go at either end of the trace. With one idle cycle the FPGA would drive from E + 33 ns, while the SRAM still drives. A read after a write needs no idle cycle, since the SRAM drives its first read word two cycles after the read command and the write data has left by then.

Throughput. A probe reads the eight words of an entry in eight consecutive cycles, 15.6 million entries a second at 125 MHz. Writes wait while probes are pending, until the oldest write has waited 64 cycles (512 ns) or an entry is half written, then go as a batch of up to 32 words (four entries) behind two idle cycles. The unit testbench measures 15.60 million probes a second alone and 14.3 million with writes interleaved, and its longest write acknowledgement under continuous probes is 798 ns.

MDIO
----

MDIO runs from ``clk_ref`` at 1.5625 MHz, one bit every 16 reference clocks (640 ns), with MDC high for clocks 8 to 15. The card changes MDIO at the falling edge of MDC, so the PHY sees 320 ns of setup and 320 ns of hold, against 10 ns each in IEEE 802.3 clause 22. The PHY drives read data 0 to 300 ns after the rising edge of MDC (clause 22). The card samples the pin through a two-flop synchronizer as it was one reference clock (40 ns) before the next rising edge, which leaves 300 ns after the PHY's latest change and 40 ns before its earliest one. Routing and pad delays of a few nanoseconds do not enter these margins.

SPI flash
---------

The flash controller runs from ``clk_ref``. SCK is a register output sent to the configuration clock pin through ``USRMCLK``, at a quarter of ``clk_ref`` (6.25 MHz, 160 ns). It is high for the third and fourth reference clocks of each bit. MOSI changes at the falling edge of SCK, 80 ns before and after the rising edge, and MISO is sampled one reference clock (40 ns) after the rising edge. The flash drives MISO at most 8 ns after the falling edge *(assumed)*, and the path of SCK through ``USRMCLK`` to the pin and of MISO back to its register is below 20 ns *(assumed)*. That leaves 92 ns of setup and 40 ns of hold for MISO, and about 60 ns on each side for MOSI against a few nanoseconds required by the flash *(assumed)*. Chip select moves only while SCK is low.

Checks
------

nextpnr times every internal path of these interfaces from the ``FREQUENCY`` constraints of ``clk_25m`` and each ``rgmii_rxc``, and from the PLL outputs it derives. It does not time pads, so the figures above are checked only by the arithmetic here and by the unit testbenches, which place the assumed delays in their pin models. One path between related clocks sits inside the I/O units and is read from the routed report rather than constrained: ``clk_tx`` to the falling edge of ``clk_tx90``, which must stay below 5.5 ns and runs between two flops fixed beside each ``TXC`` pad. The ``clk_sram_rd`` output cell has constant inputs, so no path leads into that clock.
