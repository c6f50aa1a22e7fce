# Ports of the megaflow engine and the SRAM controller

The full device misses clk_core mostly in routing between units, so every core unit is to take its inputs into its own flops through at most one LUT and drive its outputs straight from flops. Run 03 found the megaflow engine far from that: seven levels from `tset_tuple`, four from the request logic to `ir_ready`, and `sram_up` passing through to `ir_ready` and `sr_valid`.

The engine now takes misses through a two-entry skid buffer and holds one install in an output register, so `miss_valid` and `inst_ready` reach only those registers. The tuple set is registered before the probe order and the active bits take it, and tuple reads have a mask read port of their own instead of borrowing the probe's. Probe beats are registered on arrival and compared in the next stage, as before, so the probe round trip keeps its cycle count. Every flop that `sr_ready` or `fence_req` reaches gets its next value for both values of that input, and the input picks one. The install manager's read waits in a register of its own and enters the request register only when it is empty. The finished miss is picked one-hot and its fields are gathered by AND-OR a cycle later, and each probe beat is decided per miss from a one-hot owner. The SRAM controller gives the engine `sram_up_next`, the value of `sram_up` a cycle ahead, so that `sr_valid` leaves a flop and a waiting read is still offered in the first cycle that `sram_up` is high. The fingerprint table's probe rows are registered per bank beside their block RAMs, with the same latency.

The first out-of-context run of the reworked engine (commit 6f4d2ec) missed 120 MHz. The decode of the beat's miss number, the pending flag behind its new pick, and the per-miss state lay in one cycle ahead of the enable of `read_slot`:

```
fmax      114.18 MHz on 'clk' against 120.00 MHz
path      8.76 ns (1.66 logic, 7.10 routing), 7 levels
from      r2_miss[1] (no RTL line)
to        read_slot[6][15] (no RTL line)
```

Commit 18bb467 carries the miss of each beat as a one-hot owner and the probe in the request register as a one-hot copy of its tag, and that run reached 132.49 MHz. A skid buffer ahead of the SRAM request FIFO was then taken out again (commit 3d12be5), because it added a cycle to every probe read. Over eight probes that takes the worst miss latency to 6.83 us, past the 6.78 us that the ingress buffer covers (*Derivations*). The run of the final engine RTL (commit 0f400fa, unchanged since):

```
unit      megaflow_engine
fmax      125.31 MHz on 'clk' against 120.00 MHz
cells     11765 LUT  4162 FF  32 DP16KD  510 RAMW  0 MULT18
path      7.98 ns (4.80 logic, 3.18 routing), 3 levels
from      DP16KD u_fingerprint.g_bank[3].g_column[7].mem.0.0 port DOB3 (no RTL line)
to        u_fingerprint.probe_word1[66] (rtl/megaflow_engine/megaflow_fingerprint.sv:150.3)
ports     input to flop 6 levels (fp_wr_slot), flop to output 1 (rec_take), input to output 1 (rec_avail to rec_take), none of them timed here
ooc: PASS
```

| Figure | Run 03 (a412ad2) | Now (0f400fa) |
|---|---|---|
| Fmax, seed 1 | 131.46 MHz | 125.31 MHz |
| LUT / FF / RAMW | 10,516 / 3,239 / 403 | 11,765 / 4,162 / 510 |
| Input to flop | 7 (`tset_tuple`) | 6 (`fp_wr_slot`) |
| Flop to output | 4 (`ir_ready`) | 1 (`rec_take`) |
| Input to output | 2 (`sram_up` to `ir_ready`) | 1 (`rec_avail` to `rec_take`) |

Per port, counted by the judge's method on the synthesized netlist, the engine went from the levels on the left to those on the right. Every other port was already within the rule.

| Port | Before | After |
|---|---|---|
| `tset_tuple`, `tset_valid`, `tset_active` | 7, 7, 2 | 1 or less |
| `inst_ready`, `rec_avail`, `sr_ready`, `sram_up` | 7, 7, 6, 6 | 1 or less (`sram_up` replaced by `sram_up_next`) |
| `miss_valid`, `tup_rd_valid`, `fence_req` | 5, 5, 4 | 1 or less |
| `sp_tag`, `sp_beat`, `ir_entry` | 3, 2, 2 | 1 or less |
| `fp_rd_bucket`, `fp_we`, `fp_wr_slot` | 6 | 6 |
| `ir_ready` (from flops) | 4 | 0 |
| `miss_ready`, `sr_valid`, `rec_take` (from flops) | 1, 1, 2 | 0, 0, 1 |
| `sram_up` to `ir_ready`, to `sr_valid` | 2, 1 | none |
| `rec_avail` to `rec_take` | 1 | 1 |

The SRAM controller is not an out-of-context unit of `make ooc`, because it has three clocks. Counted the same way on its own synthesis, `sr_valid` still reaches the request FIFO's write pointers through 4 levels, `wr_valid` now passes one level into the write skid buffer (3 before), and `sram_up` leaves a flop (one LUT before). Placed and routed alone with the clocks of its testbench folder (`tb/unit/sram_ctrl/ooc_clocks.py`, seed 1, one thread, commit 2c878cf), it reached 228.68 MHz on clk_core against 120 and 237.76 MHz on clk_sram against 165.

The logic cells grew by 1,249, mostly the skid buffer's 262-bit spare register and its multiplexer, the second mask read port and the install register. No saving was found that keeps every function.

## Not met or not checked

The fingerprint port of the install manager and the record credit stay over the rule, and the request port of the SRAM controller too, for the reasons in the README's known issues. The level counts rely on nets marked keep, and a variant that only dropped an unused input of the skid buffer raised `sr_ready` to two levels, so the counts move with synthesis. Only seed 1 was run. The per-port counts were made with a variant of the judge's count outside the repository. The four-state Icarus runs of the card and of the engine testbench were started and stopped unfinished, so neither was checked on this RTL.
