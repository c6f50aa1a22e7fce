# Registered ports of the ingress, fabric and egress

Both routed seeds of run 07 failed in port 4's ingress, where the request decision, a compare of the parser's destination address and EtherType, selected the length limit that gates the buffer write. Behind it, run 03 listed seven logic levels between `fab_rd_sink` and the ingress flops, between `cfg_start_words` and the egress flops, and between the unit ports and their flops in general. Every such level sits on a route between units on the full device.

The request flag now comes from compares registered a cycle after the first and second words, and the length limits are flags kept with the word count. The ingress lands RX words in a register, queues them in four entries written through one-hot pointers and handles them from a head register, with `rx_ready` driven from a flop that asks for a word while two entries are free. It registers the front and megaflow results, `fab_rd` and `fab_rd_sink` on arrival, and its head and cell fields before they leave. The control unit's source does the same for the fabric read. The fabric registers the source words before its sink multiplexer, so a word reaches a sink five cycles after its read, and a sink is held four cycles after its cell. The egress registers sink words, `cfg_start_words` (twice), `tx_port_up`, `link_up` and the two MAC addresses of the punt header on arrival, compares the threshold with the registered fill into a flag, and sends words through a skid register whose output and skid valid bits take `tx_ready` only through their enable and synchronous reset pins.

Each unit was run with `make ooc UNIT=<unit>` (seed 1, 120 MHz). The make target has no parameter, so the port 4 variants of ingress and egress were run by the same commands with `-G PORT=4` given to `read_slang` and judged by `scripts/ooc_judge.py`. The levels before the change were counted on netlists of commit 549e2c1 by the judge's rule, per port.

| Unit | Fmax MHz before | Fmax MHz after | Ports before (input / output / through) | Ports after |
|---|---|---|---|---|
| ingress, PORT 0 | 145.01 (run 03) | 139.16 | 7 (`fab_rd_sink`) / 3 (`src_cell_words`) / 0 | 1 / 0 / 0 |
| ingress, PORT 4 | not run | 144.89 | 11 (`cfg_card_mac`) / 3 / 0 | 1 / 0 / 0 |
| fabric | 159.34 (run 03) | 169.26 | 2 (`src_data`) / 0 / 0 | 1 / 0 / 0 |
| egress, PORT 0 | 138.35 (run 03) | 140.27 | 7 (`cfg_start_words`) / 0 / 0 | 1 / 0 / 0 |
| egress, PORT 4 | not run | 146.28 | 7 (`cfg_start_words`) / 0 / 0 | 1 / 0 / 0 |

```
unit      ingress
fmax      144.89 MHz on 'clk' against 120.00 MHz
cells     2786 LUT  2049 FF  2 DP16KD  71 RAMW  0 MULT18
path      6.90 ns (1.94 logic, 4.96 routing), 7 levels
from      cand_tag[1] (rtl/ingress.sv:637.3)
to        blocked_snap (rtl/ingress.sv:512.3)
ports     input to flop 1 levels (fres_kind), flop to output 0 (-), input to output 0 (-), none of them timed here
ooc: PASS
```

Three runs failed on the way and were fixed before the figures above. Port 4's ingress reached 97.96 MHz while the queue was read through a multiplexer in front of the frame logic (`inq_rd_hot` to the write enable of `info_mem`, 10.21 ns), and 118.32 MHz with the head register, on the path from the registered address compare to the parser's field enables, because a request dropped at its third word also stopped the parser. The parser is now stopped only for frames dropped at their first word. The egress reached 119.82 MHz while the threshold flag was compared with the next fill, two carry chains in a row (`fill` to `reached`, 8.35 ns), and it is now compared with the registered fill. In earlier netlists Yosys shared `tx_ready` terms between the output and skid registers and the frame count, which put `tx_ready` two LUTs deep, and the punt header took the MAC addresses of port 4 three LUTs deep. Keep attributes did not stop the sharing. The valid bits now take `tx_ready` through their synchronous reset and enable pins, and the frame count uses a registered copy of the handshake.

The added cycles enter the latency sum of *Derivations* (1804 ns before, 1904 ns after, against 2 us) and the hungry timing (the request reaches the grant stage at cycle 13, when another sink can first take a second cell). The fault planted in a copy of the RTL for each new check was caught: the fabric testbench failed with the four-cycle hold cut back to three, the ingress and host control testbenches failed with the read taken unregistered (data two cycles after the read), and the ingress testbench failed with the agent length limit replaced by the ordinary one and with the input queue asking for words until it is full. Not run: the full device with the new netlist and any seed other than 1. The levels are counted in the netlist and not timed.
