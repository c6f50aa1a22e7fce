Clocks and resets
=================

The card has one oscillator, two PLLs and one receive clock from each PHY. Each clock domain has its own reset, asserted asynchronously and released synchronously in its own clock, by the supervisor for ``clk_core`` and ``clk_sram`` and inside each MAC for the port's transmit and receive sides. Every signal that passes between two domains goes through one of three structures: an asynchronous FIFO with Gray-coded pointers, a two-flop synchronizer on a level that is quasi-static, or a four-phase handshake built from two such synchronizers.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 40

   * - Clock
     - Frequency
     - Source
     - Logic
   * - ``clk_ref``
     - 25 MHz
     - oscillator ``clk_25m``
     - supervisor, register domain, MDIO, flash SPI, clock monitors
   * - ``clk_core``
     - 90 MHz
     - PLL B, VCO 450 MHz
     - every unit of ``flatey_core`` except the parts named below
   * - ``clk_tx``
     - 125 MHz
     - PLL A, VCO 500 MHz
     - the five TX MACs and the read side of their TX FIFOs
   * - ``clk_tx90``
     - 125 MHz, 90 degrees later
     - PLL A
     - the output DDR cells of the forwarded TXC only
   * - ``clk_sram``
     - 125 MHz
     - PLL A
     - SRAM controller, the SRAM side of its FIFOs, and the output and input registers of every SRAM pin
   * - ``clk_sram_rd``
     - 125 MHz, 5.25 ns after ``clk_sram`` (CPHASE 4, FPHASE 5)
     - PLL A
     - the output DDR cell that forwards ``sram_clk`` only
   * - ``rx_clk[p]``
     - 125, 25 or 2.5 MHz
     - PHY p
     - RX MAC p and the write side of its RX FIFO

No VCO between 400 and 800 MHz is a common multiple of 90 and 125 MHz, so the card uses two PLLs, both fed by the oscillator. An ECP5 I/O logic block takes a single clock, so the SRAM read data is captured on ``clk_sram`` in the same block that drives the write data, and there is no read capture domain. ``clk_sram_rd`` only sets the phase of the forwarded SRAM clock, which is chosen in *Timing budget*. Every RGMII receive input and every SRAM data input passes a DELAYG set to SCLK_CENTERED before its input register.

Ports on a divided clock
~~~~~~~~~~~~~~~~~~~~~~~~

No logic is clocked by a clock divided in the fabric. Where an interface runs slower than the clock that drives it, the port is clocked by the undivided clock and transfers only in the cycle of a clock enable, which is the phase of the divided clock at the boundary.

.. list-table::
   :header-rows: 1
   :widths: 20 10 50

   * - Port
     - Clock
     - Phase at the boundary
   * - TX FIFO read side at 100 Mb/s
     - ``clk_tx``
     - enable one cycle in 5, aligned with the rising edge of the 25 MHz TXC
   * - TX FIFO read side at 10 Mb/s
     - ``clk_tx``
     - enable one cycle in 50, aligned with the rising edge of the 2.5 MHz TXC
   * - RGMII TXC and TXD at 10 and 100 Mb/s
     - ``clk_tx``
     - TXC is driven as data through the output DDR cells
   * - MDC and MDIO
     - ``clk_ref``
     - MDC is 25 MHz divided by 16 and driven as data. MDIO changes after its falling phase and is sampled at its rising phase.
   * - Flash SCK, MOSI and MISO
     - ``clk_ref``
     - SCK leaves through ``USRMCLK`` as data, and MOSI and MISO move on its enable phases

The RX MAC at 10 and 100 Mb/s runs on the PHY's own 2.5 or 25 MHz receive clock, which is not divided on the card.

Crossings
---------

The bound column gives the largest routed delay from the launching register to the first synchronizer flop. The bound for Gray pointers is one period of the faster clock of the pair, so that at most one pointer bit is in flight. Held data in the register bridge is bounded by the time it stays stable before it is used. The supervisor samples ``br_we``, ``br_addr`` and ``br_wdata`` every ``clk_ref`` cycle in flops with no logic ahead of them, and uses the copy taken one cycle after the request reached its first synchronizer flop, so the fields have one ``clk_ref`` period. Host control takes ``br_rdata`` two ``clk_core`` cycles after the acknowledgement reached its first synchronizer flop.

nextpnr reports only the longest routed path of each pair of clocks, so the routed check in ``scripts/check_timing.py`` holds that path to the smallest bound of its pair, listed in ``constraints/crossings.csv``: 8 ns for every pair, and 5.5 ns for ``clk_tx`` to ``clk_tx90`` and ``clk_sram`` to ``clk_sram_rd``, which come from one PLL.

.. list-table::
   :header-rows: 1
   :widths: 10 12 28 24 6

   * - From
     - To
     - Signals
     - Structure
     - Bound
   * - ``rx_clk[p]``
     - ``clk_core``
     - RX frame words, status on the last word, counts of lost frames
     - ``cdc_fifo``
     - 8 ns
   * - ``clk_core``
     - ``clk_tx``
     - TX frame words
     - ``cdc_fifo``
     - 8 ns
   * - ``clk_core``
     - ``clk_sram``
     - probe requests, write beats
     - ``cdc_fifo``
     - 8 ns
   * - ``clk_sram``
     - ``clk_core``
     - read beats, write acknowledgements
     - ``cdc_fifo``
     - 8 ns
   * - ``clk_core``
     - ``clk_ref``
     - ``br_req``, with ``br_we``, ``br_addr`` and ``br_wdata`` held
     - four-phase handshake, ``cdc_sync`` on the request, fields sampled in ``clk_ref``
     - 40 ns
   * - ``clk_ref``
     - ``clk_core``
     - ``br_ack``, with ``br_rdata`` held
     - four-phase handshake, ``cdc_sync`` on the acknowledgement
     - 22 ns
   * - ``clk_ref``
     - ``clk_core``
     - ``link_up[4:0]``, ``port_speed``
     - ``cdc_sync``, quasi-static
     - 11 ns
   * - ``clk_ref``
     - ``clk_tx``, ``rx_clk[p]``
     - ``speed`` of port p
     - ``cdc_sync``, quasi-static
     - 8 ns
   * - ``clk_tx``
     - ``clk_core``
     - ``tx_port_up[p]``
     - ``cdc_sync``
     - 11 ns
   * - ``clk_sram``
     - ``clk_core``
     - ``sram_up``
     - ``cdc_sync``
     - 11 ns
   * - ``rx_clk[p]``
     - ``clk_ref``
     - ``rx_clk_div16[p]``
     - ``cdc_sync``, edges counted
     - 40 ns
   * - ``clk_ref``
     - ``clk_tx``
     - ``rst_tx``, ``rst_tx_port[p]``
     - ``cdc_reset`` in each MAC
     - 8 ns
   * - ``clk_ref``
     - ``clk_core``, ``clk_sram``, ``rx_clk[p]``
     - ``rst_core``, ``rst_sram``, ``rst_rx_port[p]``
     - ``cdc_reset``
     - 8 ns

Each ``cdc_fifo`` passes its pointers as Gray code through two flops. The reset of each side is ``cdc_reset`` of the OR of both resets, so a reset of either side asserts both sides asynchronously, even while the other clock is stopped, and both are held and flushed together. Each side is released in its own clock, and both leave reset empty. The RX FIFO of each MAC is the exception. Its write side is reset only in the first receive reset after a core reset, and any later receive reset is handled by the reader draining the FIFO (see *Specification*, RX FIFO overflow).

A multi-bit quasi-static value is stable for at least three destination cycles before the level that qualifies it changes, and is used only while that level is high. ``port_speed`` changes only while the port is held in reset and ``link_up`` is low. ``speed`` in the MAC changes only while the port's TX and RX resets are asserted.

``rx_clk_div16`` toggles every eight receive cycles, at most every 64 ns, and is sampled every 40 ns. The supervisor counts its edges after two flops, so the measured rate is exact to one edge in each window.

Statistics are never counted in a receive clock domain, because that clock can stop. The frame status travels through the RX FIFO with the frame and is counted in ``clk_core``. A frame that finds the RX FIFO full before it stores a word is counted by the RX MAC, and the count follows through the FIFO in a report word between frames (see *Specification*, RX FIFO overflow).

Register bridge
~~~~~~~~~~~~~~~

Host control reaches the supervisor's registers through a four-phase handshake. Host control sets ``br_we``, ``br_addr`` and ``br_wdata`` in the cycle in which it raises ``br_req``, and holds them until it sees ``br_ack`` fall. The supervisor samples the three fields every cycle. Once it sees the request through two flops, it performs the access once from the sampled copy, drives ``br_rdata`` and raises ``br_ack``. Host control sees the acknowledgement through two flops, takes ``br_rdata`` and lowers ``br_req``, after which the supervisor lowers ``br_ack``. The address, data and write flag are datapath registers without reset, so a core reset lowers ``br_req`` but never changes what the supervisor may be sampling. After a core reset host control raises ``br_req`` again only once it sees ``br_ack`` low. A probe bound to the supervisor in the top-level testbench, and placed in the supervisor's unit testbench, fails the run when the fields at an access differ from the sampled copy or from the value one ``clk_ref`` cycle before it (``tb/probes/bridge_hold_probe.sv``).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 50

   * - Reset
     - Clock
     - Asserted by
   * - power-on (``por_n``)
     - ``clk_ref``
     - the power-on counter in ``flatey_top``, and it asserts every reset below
   * - ``rst_core``
     - ``clk_core``
     - a core-reset request or register write, PLL B unlock
   * - ``rst_sram``
     - ``clk_sram``
     - a register write, PLL A unlock
   * - ``rst_tx``
     - ``clk_tx``, released in each MAC
     - PLL A unlock
   * - ``rst_tx_port[p]``
     - ``clk_tx``, released in MAC p
     - a speed change or power-down of port p, and ``rst_tx``
   * - ``rst_rx_port[p]``
     - ``rx_clk[p]``, released in MAC p
     - receive clock p missing or off its rate, a speed change or power-down of port p

A PLL A unlock asserts ``rst_tx`` and ``rst_sram`` and nothing else. The supervisor holds a reset asserted while the PLL that drives its domain is unlocked, and holds ``rst_rx_port[p]`` asserted until receive clock p has been stable at one of the three rates for 1 ms.

The supervisor releases ``rst_core`` and ``rst_sram`` through a ``cdc_reset`` of its own in each domain. The source of each is a ``clk_ref`` flop (``core_level``, ``sram_level``) that copies the flop before it (``core_pending``, ``sram_pending``). Both are set asynchronously by the register domain's reset or by an unlock of the PLL that drives the domain. Otherwise the first is high while a reset request is written, while the domain's hold count is above one or while the lock has not yet passed its two-flop synchronizer, so the level follows the hold count one ``clk_ref`` cycle late. The lock is taken through the synchronizer, so the set is never released in a cycle in which a flop would fall. The level flop takes nothing but the flop before it, because nextpnr packs a flop fed by a LUT together with that LUT and then cannot place the pair around a fixed flop. Each of these flops is fixed by the floorplan in the logic tile next to the flops of its synchronizer (*Specification*, Floorplan), so the crossing is one short route whatever the placer does.

The supervisor sends ``rst_tx``, ``rst_tx_port[p]`` and ``rst_rx_port[p]`` as ``clk_ref`` levels, asserted asynchronously and registered in ``clk_ref``. Each MAC releases them through its own ``cdc_reset`` beside its pins, the transmit resets in ``clk_tx`` and the receive reset in its receive clock. A single ``clk_tx`` reset net from the supervisor to the five MACs, which sit at the corners of the device, cannot meet the 8 ns period.

Inside ``flatey_core`` each unit takes its own registered copy of ``rst_core``: one each for the front table, megaflow engine, install manager, lookup arbiter, fabric, SRAM controller and profile table, one for the MAC, ingress and egress of each port, and four for host control, sixteen in all. Host control's copies go to its main sequencer, its smaller blocks, its frame and record paths and its statistics, because a single copy reached about 3,700 flops as one net. The copies are kept apart in synthesis. Every copy is asserted with ``rst_core`` and released one ``clk_core`` cycle after it, so every unit leaves reset in the same cycle.

What a reset of one domain alone does
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 26 24 18 22

   * - Reset
     - Traffic
     - Tables
     - Counters and records
     - Ports
   * - power-on
     - everything stops and is lost
     - emptied as for ``rst_core``
     - zero
     - PHYs held in reset, registers at their reset values
   * - ``rst_core``
     - Frames in the ingress buffers, the fabric and the output queues are lost uncounted, and frames on the wire are cut with a transmit error. Until the clear passes end the lookup arbiter takes no key, and frames that arrive meanwhile are held or dropped as given in *Specification*, ingress.
     - The front table is emptied by its clear pass. The valid, quarantine and used bitmaps are cleared, so every megaflow is gone, and every tuple is inactive. The SRAM keeps its content.
     - Statistics restart from zero. Unacknowledged records and the replay cache are lost, and no session is open. The closed session identifier is kept.
     - Links stay up and the PHYs keep their settings. RX FIFOs refuse words. The reset notice goes to the agent after the clear passes, unless a session has been opened meanwhile, and repeats until a session is open.
   * - ``rst_sram``
     - Probes in flight are lost and issued again after release. Misses wait, and front hits go on until the miss queue is full.
     - The SRAM keeps its content and the valid bits are unchanged. Writes not yet acknowledged are issued again.
     - unchanged
     - none
   * - ``rst_tx``
     - Frames on the wire on all five ports are cut short, and the TX FIFOs are emptied.
     - unchanged
     - frames at the head of each output queue are dropped and counted as TX port reset
     - Every TX side is down. The RX sides are unaffected.
   * - ``rst_tx_port[p]``
     - As for ``rst_tx``, on port p only. The other ports keep forwarding.
     - unchanged
     - as for ``rst_tx``, port p only
     - port p's TX side only
   * - ``rst_rx_port[p]``
     - Frames already whole in the RX FIFO go on to the ingress. The partial frame on port p ends with status truncated and is dropped, also when it had stored nothing. The count of frames lost to a full FIFO is reported after the reset (see *Specification*, RX FIFO overflow).
     - unchanged
     - Every frame is counted as usual, and the partial frame as truncated.
     - Port p's RX side only. ``link_up[p]`` is low while the clock is missing.

When PLL A itself unlocks, the TX pins are undefined until it locks again.

While ``link_up[p]`` is low, egress p discards the frame at the head of its queue and counts it as a drop for no link, so the fabric never waits on a dead port.

Transfers around a reset
~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. Every unit drives each of its ready and valid outputs low while its own reset is asserted, and a ``cdc_fifo`` refuses writes and offers no reads while either side is in reset. A port may keep its ready low for some cycles after release, but a transfer it accepts in the first cycle after release completes exactly once with its data intact. After ``rst_core`` the lookup arbiter accepts no key and the install manager no install until both clear passes have ended.
