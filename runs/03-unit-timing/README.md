# Out-of-context timing of the core units

Each clk_core unit was synthesized alone and placed and routed alone with `make ooc UNIT=<unit>`, at 120 MHz, a third above its 90 MHz clock so that the full device can take that margin back. The flow is `flow/ooc.tcl` (the options of `flow/synth.tcl`, with each flop named after its register), nextpnr-ecp5 with `--out-of-context --placer static --threads 1 --seed 1`, and the judge `scripts/ooc_judge.py`. The runs before the fix were made at commit 17cc4a6, whose RTL is that of commit e648125, three units at a time on one core each.

Every unit that the static placer could place met 120 MHz on seed 1 except the lookup arbiter, and host control missed it on seed 2 (below). The arbiter reached 106.04 MHz on a 10-level path from its token count back into itself: the grants were worked out from the registered results and the count, and only then was the new count subtracted, compared with the burst and selected. Commit 1d6a9cd computes the next count for zero, one and two tokens spent while the grants settle, so the grants only pick one of the three, and registers whether each result wants a punt on arrival. The bucket settings are registered in the arbiter, so a new rate or burst applies one cycle later, which stays within the window of a register write that the specification allows. No port of the arbiter changes its cycle. A random comparison of the old and new arbiter over 400,000 cycles, with the settings of the old one delayed by a cycle, found no difference on any output, and it found differences when the delay was left out. The arbiter then reached 130.28 MHz on its key round robin.

```
unit      lookup_arbiter
fmax      106.04 MHz on 'clk' against 120.00 MHz
path      9.43 ns (3.54 logic, 5.89 routing), 10 levels
from      tokens[10] (rtl/lookup_arbiter.sv:160.3)
to        tokens[10] (rtl/lookup_arbiter.sv:160.3)
ooc: FAIL lookup_arbiter reaches 106.04 MHz, under its 120.00 MHz

fmax      130.28 MHz on 'clk' against 120.00 MHz
path      7.68 ns (2.34 logic, 5.34 routing), 8 levels
from      turn[1] (rtl/lookup_arbiter.sv:82.3)
to        lk_key[121] (rtl/lookup_arbiter.sv:98.3)
ooc: PASS
```

| Unit | Fmax MHz | LUT | FF | DP16KD | Critical path (start to end) | Levels | Commit |
|---|---|---|---|---|---|---|---|
| front_table | 130.24 | 4,327 | 4,834 | 88 | `grant_install` to `op1` index, through the F0 hash | 7 | 17cc4a6 |
| megaflow_engine | 133.53 | 7,360 | 1,994 | 4 | `is_done` to `fin_miss`, the pick of a finished miss | 8 | 17cc4a6 |
| install_manager | no figure | 2,600 | 1,302 | 33 | static placer did not finish, see below | | 17cc4a6 |
| lookup_arbiter, before | 106.04 | 1,081 | 482 | 0 | `tokens` to `tokens`, the punt bucket | 10 | 17cc4a6 |
| lookup_arbiter, after | 130.28 | 1,264 | 517 | 0 | `turn` to `lk_key`, the key round robin | 8 | 1d6a9cd |
| fabric | 159.34 | 1,025 | 520 | 0 | `blocked` to `sink_words`, the sink request | 7 | 17cc4a6 |
| ingress (PORT 0) | 145.01 | 2,497 | 1,441 | 2 | `cand_tag` to `blocked_snap`, the side-entry compare | 7 | 17cc4a6 |
| egress (PORT 0) | 138.35 | 815 | 684 | 6 | `fill` to `fill`, the queue fill arithmetic | 6 | 17cc4a6 |
| host_ctrl, before | 127.42 | 8,111 | 5,297 | 11 | `u_stats.mem_qq` to the write-data register of the statistics block RAM | 4 | 17cc4a6 |
| host_ctrl, after | 125.05 | 8,104 | 5,313 | 11 | `core_addr` to `value_q`, the core register read in the sequencer | 7 | de62140 |

LUT is nextpnr's TRELLIS_COMB count, which includes carry and distributed RAM cells. The megaflow engine also uses 411 distributed RAM cells and the ingress 72. Against the LUT budget in *Specification*, the megaflow engine (7,360 against 6,500), host control without the supervisor (8,104 against 4,000 with it) and five ingress units with the arbiter and the fabric (about 14,800 against 7,000) are over, and the front table, the install manager and five egress units are under.

The static placer did not finish the install manager. After 14 minutes and 8,382 iterations its block RAM overlap stood at 15.2 % and had stopped falling, and the run was stopped by hand. The flow now stops a run after 40 minutes, and the judge then fails it for the missing report. The heap placer, run once for a figure only, gave 129.67 MHz on a path from the sequencer state `seq` to the address of the `used_mem` block RAMs, whose longest net ran 2.20 ns from (28, 15) to (24, 46). The unit holds 33 block RAMs, as listed in *Specification*.

The front table met its clock, but router1 took 2,826 s on it, where no other unit needed more than 60 s. A variant at commit 4f45ce7 finished the F0 hash in F1 from registered partial parities, compared the keys in registered two-bit pieces straight from the F3 block RAM output, and registered the half-range flag of F6. The variant routed in 61 s and 78 s on two placements of the same logic, with 3,643 and 3,627 LUTs and 5,240 flops, and reached 130.60 MHz on the first but 115.81 MHz on the second. The limit in both was a path that the table already had: the parent index leaves a table block RAM (4.26 ns clock to output) and passes the own-parent mux of bitmap copy 0 on its way to the bitmap address. In the second run its two nets took 2.55 ns and 1.47 ns. A random comparison with the old table over 300,000 cycles found no difference on any output whose valid was set, the 19 top-level CI cases passed with the variant, and the front-table testbench passed on the same logic written with loops, a form that Icarus rejects. The variant was taken back at commit 8fbd3b0, because the unchanged table meets its clock and the variant did not on every placement.

```
Info:   clk-to-q  4.26  4.26 Source way[0].word_group[3].ram.mem.0.4.DOB1
Info:    routing  2.55  6.81 Net word_early[253] (71,46) -> (33,35)
Info:      logic  0.18  6.99 Source bitmap0.read_index_LUT4_Z_2.F
Info:    routing  1.47  8.46 Net parent_index0[10] (33,35) -> (28,46)
Info:      setup  0.17  8.64 Source bitmap0.mem.0.3.ADB10
```

The figures move with placement. Earlier runs of the same netlists at commit d0fa7e5, which differed only in the names of the flops, gave 116.82 MHz for host control and 90.48 MHz for the old arbiter. A margin of ten per cent in one run is therefore no guarantee. Seed 2 was run for the arbiter and host control, at commit 8fbd3b0 before the host-control fix and at commit de62140 after it, to see how far they move.

| Unit | Seed 1 MHz | Seed 2 MHz | Seed 2 critical path | Levels |
|---|---|---|---|---|
| lookup_arbiter | 130.28 | 132.73 | `turn` to `lk_key` | 9 |
| host_ctrl, before | 127.42 | 118.95 | `u_records.sent_seq` to `u_records.sent_max` (host_ctrl_records.sv, line 237) | 6 |
| host_ctrl, after | 125.05 | 121.27 | `group` to `u_rx.mem.0.0_DOA0`, a flop that Yosys added at the receive ring's block RAM | 7 |

Host control missed on seed 2 by 0.07 ns. When a batch of records was taken, `sent_seq` plus the batch count, less `base_seq`, was compared with `sent_max` less `base_seq`, three carry chains in a row ahead of the enable of `sent_max` (2.69 ns logic, 5.72 ns routing). Commit de62140 holds the distances of `sent_seq` and of the furthest record sent from `base_seq` in registers, which every update of the three keeps exact, including an acknowledgement in the same cycle as a batch or a new session. The batch check becomes one add and one compare, and the acknowledgement check loses a subtraction. A random comparison of the old and new record block over 400,000 cycles (19,899 batches, 74 rewinds) found no difference on any output, and it found differences at once when the acknowledgement was left out of one distance. After the fix host control met 120 MHz on both seeds, with the sequencer paths of `host_ctrl.sv` on top, which are mostly routing (6.34 ns of 8.00 ns on seed 1). The margin is small.

An out-of-context run times only paths from flop to flop, since nextpnr has no input or output delays. The path that failed the full device in run 02 ran through three units, so the judge also counts the logic levels between the ports and the flops.

| Unit | Input to flop | Flop to output | Input to output |
|---|---|---|---|
| front_table | 8 (`inst_key`) | 5 (`rec_take`) | 3 (`rec_avail` to `rec_take`) |
| megaflow_engine | 7 (`tset_tuple`) | 3 (`miss_ready`) | 1 (`sram_up` to `sr_valid`) |
| install_manager | 6 (`wack_entry`) | 4 (`ag_ready`) | 1 (`sram_up` to `wr_valid`) |
| lookup_arbiter, after | 8 (`key_valid`) | 9 (`key_ready`) | 8 (`key_valid` to `key_ready`) |
| fabric | 7 (`snk_room`) | 0 | 0 |
| ingress | 7 (`fab_rd_sink`) | 3 (`src_cell_words`) | 0 |
| egress | 7 (`cfg_start_words`) | 0 | 0 |
| host_ctrl, before | 7 (`ft_clear_busy`) | 5 (`src_cell_words`) | 0 |
| host_ctrl, after | 8 (`link_up`) | 5 (`src_cell_words`) | 0 |

The judge fails when a report, a section, a log line or the netlist is missing, when the clock was constrained to another frequency, and when the unit misses its clock. It was run on a copy of the arbiter's run without `report.json` (`ooc: FAIL missing .../report.json`), on the arbiter's run against 140 MHz (`ooc: FAIL clock 'clk' was constrained to 120.00 MHz, not 140.00 MHz`), and with `make ooc UNIT=lookup_arbiter OOC_MHZ=200` (`ooc: FAIL lookup_arbiter reaches 130.28 MHz, under its 200.00 MHz`).

## Proposed fixes for the units not changed here

| Unit | Proposal |
|---|---|
| megaflow_engine | Register the one-hot pick of a finished miss and select its port, tag, slot, tuple and action with a one-hot AND-OR in the next stage, so the encoder leaves the pick cycle. |
| install_manager | Give each bitmap and the tuple table a registered copy of its address, kept apart in synthesis as the front table does for its groups, so that the sequencer state no longer drives 33 block RAM addresses across the die. Find out why the static placer cannot legalise its block RAMs. |
| fabric | Register `snk_room` and `snk_hungry` on arrival and raise the egress room threshold by one cycle of words, which takes the seven levels behind `snk_room` off the path from the egress units. |
| ingress | Compare the side entries' hashes against the ring read one phase earlier and register the match bits, taking the compare out of the path into `blocked_snap`, and decode `fab_rd_sink` in the fabric so that each source receives one registered read bit. |
| egress | Register `cfg_start_words` in the unit and keep the fill comparisons as flags updated with `fill`. |

The arbiter's `key_ready` depended on `key_valid` in the same cycle through eight levels, so every ingress unit's key handshake made a loop through the arbiter that this run does not time. It failed the full device in run 04, and commit db1a0b7 registers the choice of port.

## The reworked megaflow units

After the bucketed megaflow table was merged (commit a412ad2), the two reworked units were run again with `make ooc`, seed 1. The static placer now places the install manager, whose block RAMs fell from 33 to 15.

```
unit      install_manager
fmax      152.70 MHz on 'clk' against 120.00 MHz
cells     3553 LUT  2167 FF  15 DP16KD  22 RAMW  0 MULT18
ports     input to flop 7 levels (wack_entry), flop to output 2 (ag_ready), input to output 1 (sram_up to wr_valid), none of them timed here
unit      megaflow_engine
fmax      131.46 MHz on 'clk' against 120.00 MHz
cells     10516 LUT  3239 FF  32 DP16KD  403 RAMW  0 MULT18
ports     input to flop 7 levels (tset_tuple), flop to output 4 (ir_ready), input to output 2 (sram_up to ir_ready), none of them timed here
```

## Host control under the boundary rule

Host control's own ports were brought within one LUT level of their flops: `link_up` and the two clear flags are registered on arrival, the requests to the install manager and the front table leave flops, and the read results, agent responses, aged notices and the receive frame count are taken into flops before the sequencer uses them. The first two runs on seed 1 missed 120 MHz on the sequencer's idle decision, first from the receive ring's frame count and then from the zero test of the reboot delay, both mostly routing. The zero test and the link report check were moved into flops, and the idle decision now takes the transmit slot flags registered. They fall only in the cycle after `tx_start`, and the registered copies are held low in that cycle. The commit before the work was run from an export of its tree.

| Commit | Seed 1 MHz | Seed 2 MHz | Critical path | Levels |
|---|---|---|---|---|
| 549e2c1, before | 125.74 | not run | `u_tx.slot_full` to `bridge_wdata` | 6 |
| 66ffbe3 | 114.12 | not run | `u_rx.frames` to `resp_plen_q` | 8 |
| abe1f2e | 109.71 | not run | `defer_timer` to `record_step` | 7 |
| 9e7296b | 127.34 | 119.73 | `agr_count` to `seq_q`, and `u_tx.astate` to `seq_q` on seed 2 | 7 |
| 4c53643 | 129.48 | 125.03 | `group` to the receive ring's block RAM address, on both seeds | 7 |

```
unit      host_ctrl
fmax      125.03 MHz on 'clk_core' against 120.00 MHz
cells     8118 LUT  5417 FF  11 DP16KD  21 RAMW  0 MULT18
path      8.00 ns (2.59 logic, 5.41 routing), 7 levels
ports     input to flop 6 levels (fab_rd_sink), flop to output 5 (src_cell_words), input to output 0 (-), none of them timed here
```

The judge names only the deepest port. Its count, applied to every port of the netlist of commit 4c53643 by a script kept outside the repository, finds the ports above one level are `fab_rd` and `fab_rd_sink` (6), `snk_valid`, `snk_sof` (3) and `snk_last` (2) into the receive and transmit rings, `src_cell_words`, `src_cell_last` (5) and `src_head` (4) out of the transmit ring, and `ft_rec_take` and `mf_rec_take` (3). Before the work `link_up` had 8 and `ft_clear_busy` 7. The credit takes reach `rec_avail` in the cycle after the take, which the interface gives as at least two credits free in that cycle, so they were left as they are.

## The install manager at its boundary

The install manager was brought to at most one LUT level from an input port to a flop, none from a flop to an output port and no path from an input to an output. Its agent requests are taken into the request registers and started a cycle later, its write beats, acknowledgements, read beats, `sram_up`, sweep take and settings are registered at the port, and the next state of the write port and of `ag_ready` is worked out for both values of `wr_ready` and `ag_valid`, with the two kept apart in synthesis so that only the last multiplexer sees the port. The valid, quarantine and used bitmaps each take a kept copy of the sequencer's address register. Commit b531c53 has the boundary alone, commit f64ae7c the relocation path of 1024 victims as well (run 11).

```
commit b531c53
fmax      147.12 MHz on 'clk' against 120.00 MHz
cells     3874 LUT  2413 FF  15 DP16KD  22 RAMW  0 MULT18
ports     input to flop 1 levels (mf_clear_busy), flop to output 0 (-), input to output 0 (-), none of them timed here
commit f64ae7c
fmax      150.31 MHz on 'clk' against 120.00 MHz
cells     3851 LUT  2359 FF  16 DP16KD  22 RAMW  0 MULT18
path      6.65 ns (4.46 logic, 2.19 routing), 2 levels
from      DP16KD u_valid.mem.0.2 port DOA0 (no RTL line)
to        u_valid.q (rtl/install_manager/install_manager_bitmap.sv:22.3)
ports     input to flop 1 levels (mf_clear_busy), flop to output 0 (-), input to output 0 (-), none of them timed here
```

| Install manager | Before (a412ad2) | After (f64ae7c) |
|---|---|---|
| Fmax alone | 152.70 MHz | 150.31 MHz |
| Input to flop | 7 (`wack_entry`) | 1 (`mf_clear_busy`) |
| Flop to output | 2 (`ag_ready`) | 0 |
| Input to output | 1 (`sram_up` to `wr_valid`) | 0 |
| LUT, FF, DP16KD | 3,553, 2,167, 15 | 3,851, 2,359, 16 |

The level counts depend on how abc maps the logic. Before the two values of `ag_valid` were worked out ahead, the same logic came out at one level in one synthesis and two in the next.

## Not run or not checked

The install manager has no figure from the static placer. Only seed 1 was run for every unit, and seed 2 for the arbiter and host control. The front table after the revert is the table of the runs before, so its figure was not made again. The port levels count LUTs and carry-chain entries in the netlist and are not timed. The random comparisons were made outside the repository against the previous RTL and are not part of CI.
