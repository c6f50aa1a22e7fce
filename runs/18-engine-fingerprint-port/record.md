# Fingerprint port of the megaflow engine

The install manager's fingerprint port reached the engine's fingerprint block RAMs through 6 LUT levels, against the boundary rule's one. The port B row was chosen among the clear pass, the write slot and the read bucket, the write enable of every bank and slot column was decoded from the slot, and the port B row was compared with the probe row of each bank in the same cycle, to forward a write into a probe read of the same word. Registering the port in the engine would have returned `fp_rd_word` a cycle late and let a write reach the next cycle's read late, so the fix keeps every latency.

The install manager now drives `fp_row`, `fp_bank` and `fp_column_we`, one write enable for each of the 32 block RAMs, from its own flops. They are set together with `fp_rd_valid` and `fp_we` by one read task and one write task, and `fp_rd_bucket` and `fp_wr_slot` are gone. The engine's port logic is then the clear pass multiplexer alone. For the bypass the engine registers the port B row, the 32 write enables and each bank's probe row in the access cycle and compares them in the next, where the probe word was already chosen from a registered bypass flag. The forwarded word is the same.

Out of context at 120 MHz, seed 3, on the RTL of dab7696 (before) and 376a14d (after):

```
unit      megaflow_engine
fmax      128.80 MHz on 'clk' against 120.00 MHz
cells     11876 LUT  4218 FF  32 DP16KD  510 RAMW  0 MULT18
path      7.76 ns (4.80 logic, 2.96 routing), 3 levels
from      DP16KD u_fingerprint.g_bank[1].g_column[7].mem.0.0 port DOB6 (no RTL line)
to        u_fingerprint.probe_word2[69] (rtl/megaflow_engine/megaflow_fingerprint.sv:148.3)
ports     input to flop 1 levels (fence_req), flop to output 0 (clear_busy), input to output 0 (-), none of them timed here
ooc: PASS
```

| Figure | Before (dab7696) | After (376a14d) |
|---|---|---|
| Engine Fmax | 120.95 MHz | 128.80 MHz |
| Engine LUT / FF | 11,777 / 4,163 | 11,876 / 4,218 |
| Engine judge | FAIL, 3 ports over the rule | PASS |
| `fp_rd_bucket`, `fp_we`, `fp_wr_slot` into the engine | 6, 6, 6 | removed, 1, removed |
| `fp_row`, `fp_bank`, `fp_column_we` into the engine | none | 1, 0, 1 |
| `fp_rd_valid`, `fp_wr_field` into the engine | 1, 1 | 1, 1 |
| Install manager Fmax | 159.52 MHz | 145.82 MHz |
| Install manager LUT / FF | 3,822 / 2,360 | 3,893 / 2,376 |
| `make synth`, LUT4 / FF / DP16KD | 40,778 / 42,274 / 193 | 40,727 / 42,345 / 193 |

Both engine runs end on the path from a fingerprint block RAM output to a probe word register, which the change does not touch. The install manager's critical path runs from its key hash to `reply` and does not pass the new decode, and every port of the unit stays within the rule.

The forwarding was compared with the old RTL directly. A testbench outside the repository drove the fingerprint table of dab7696 and that of 376a14d, the latter through the install manager's decode, with the same random probes, reads and writes over a few buckets for 200,000 cycles, and compared every probe word, read word and `clear_busy` in every cycle. Of those cycles, 14,008 forwarded a write, and no output differed. The same testbench failed on copies whose compare was tied off or used the unregistered probe rows.

The unit testbenches of the megaflow engine, the install manager and the megaflow table pass, with both fault scripts, and the engine's script has a new fault that ties the bypass off. The install manager testbench now reads the bucket and slot back from the decoded port and checks that each write sets exactly one enable, in the bank of `fp_bank`, and none without `fp_we`. It failed on a copy that left the enables set after a write and on one that ignored the bank. `make lint` is clean, and `make sim` passed all 41 CI cases. Of the release cases, `mf_model_agent_removal_meets_walk`, `mf_model_walk_stale_slot` and `mf_walk_after_move_paced` pass, and `mf_model_walk_after_move` fails with four removals never answered (sequences 147 to 150), as listed in the README. The RTL of dab7696 fails it with the same four.

## Not met or not checked

Only seed 3 was run, and no full-device place and route was made, so the effect on clk_core in the full device is not known. Seed 4 of run 16 lost its margin on the unregistered block RAM output inside the engine, which this change leaves as it was. In the engine testbench the bypass is reached only by the traffic of its phases, not by a directed case. With the compare tied off it fails on a count of 151 SRAM reads against at most 150 in the phase of 1.25 million misses a second, so that planted fault is caught by a margin of one read. The comparison with the old RTL is not part of the repository.
