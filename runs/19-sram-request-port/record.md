# SRAM request port

Run 10 counted `sr_valid` at 4 LUT levels into the request FIFO of `sram_ctrl`, when the write was still the carry-in of the free-count adder. Commit 9841678 took the write off the adder, but the count stayed at 4. `make sram-ports` now synthesizes `sram_ctrl` alone with the out-of-context flow and counts its clk_core ports with the judge's own method. On the RTL of commit dab7696 it fails:

```
in        sr_valid         4
boundary  input to flop 4 levels from sr_valid
ooc: FAIL sram_ctrl on 'clk_core': 1 port paths over the boundary rule, 0 inputs that drive nothing, 0 clock pins used as data
```

The path in the mapped netlist runs from `sr_valid` through the LUT of `wr_fire` (`wr_valid && wr_ready`), a LUT that picks a bit of `free_take` or `free_stay`, and two LUTs of the compare with zero into `wr_ready`. The RTL compared both values with zero and picked the result, but ABC moved the pick ahead of the compare and built it from the AND that also drives the LUT RAM write enable and the pointer enables.

The FIFO now works out the next free count and ready for both values of `wr_valid` from its flops (`free_if_valid`, `ready_if_valid`, `ready_if_idle`), and `wr_valid` picks one in the last LUT. These nets are kept. A kept net stays an output of ABC's network but does not cut it, and with the keeps alone ABC still made the pick from the write enable's AND, 2 levels. The enables therefore take `wr_open`, a kept copy of `wr_ready`, so that AND has no other use. Without the net keeps the count is 3, and without the copy it is 2.

The cycle behaviour is unchanged. Yosys `equiv_make` and `equiv_induct` on the old and new `cdc_fifo` (WIDTH 2, ADDR_W 2, 4 and 5, asynchronous resets made synchronous, `wr_open` paired with `wr_ready`) proved every register and output equal, and the same script failed on a copy whose `ready_if_valid` compared `free_take` with 1. The script is not kept in the repository.

The same synthesis had also shown that the out-of-context stand-in of `ODDRX1F` registered `D0 ^ D1`, which is constant for equal halves. Every SRAM address, control and write data pin has equal halves, so the sequencer's address and data paths were removed, and with them the request entry and the write data. `sr_entry` and `wr_data` reached no flop, and `sram_a` was constant. The figures of run 10 for `sram_ctrl` alone (228.68 and 237.76 MHz) were made on that netlist. The stand-in now registers each half and joins them by OR, and the check fails on an input that drives nothing (`clk_sram_rd` is exempt, because the forwarded clock has constant halves).

| Figure | dab7696 | Now |
|---|---|---|
| `sr_valid` into a flop, `sram_ctrl` alone | 4 | 1 |
| `wr_valid`, `wr_entry`, `wr_beat`, `wr_data`, `rst_core` | 1 | 1 |
| `sr_valid` into `sram_ctrl`, full synthesis | 4 | 1 |
| `sram_ctrl` alone, LUT4 / FF / LUT RAM | 570 / 1,398 / 95 | 603 / 1,402 / 95 |
| `sram_ctrl` placed alone, seed 1, clk_core / clk_sram | 222.57 / 206.31 MHz | 209.03 / 201.82 MHz |
| Full synthesis, LUT4 / FF / DPR16X4 / DP16KD | 40,778 / 42,274 / 1,089 / 193 | 40,919 / 42,288 / 1,089 / 193 |

The columns for `sram_ctrl` alone both use the new stand-in. The placed runs used the synthesis and clocks of `tb/unit/sram_ctrl` (`make ooc`) with nextpnr on one thread, against 120 MHz on clk_core and 165 MHz on clk_sram. The full synthesis grows by 141 LUT4 and 14 flip-flops, which are the copies of `wr_ready` in the 14 FIFOs. The full-synthesis level counts follow the engine's `sr_valid` flop into `sram_ctrl` in the flattened netlists of both commits. Counted the same way from `sram_ctrl`'s `sr_ready` flop, the engine's `sr_ready` input reaches one of its flops (the driver of `r2_live`) through 2 levels in both netlists, although the engine alone counted 1 in run 10.

A FIFO of more than 16 words in LUT RAM still takes its valid through the bank decode of the write enable, 2 levels, because ABC again builds the enable of each bank from the AND. In `sram_ctrl` this is the write FIFO of 32 words, whose writer is the skid buffer, so no port is affected. `cdc_fifo` alone at ADDR_W 4 and 9 counts 1 level from `wr_valid`.

`make ci` at commit 3bd4377 (unit testbenches one at a time, two jobs elsewhere) passed all eleven stages: 15 unit entries, 7 of 7 planted faults caught, 41 of 41 CI cases, and packing with the synthesis above, which CI kept by its content stamp. Not run here: full-device place and route, and the release.
