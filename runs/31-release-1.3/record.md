# Release 1.3

`make release` was run from a clean clone of commit fcc0d37 with an empty HOME and the default `PNR_TIMEOUT` of 8,400 s. The summary ends with `release: 0 failures`. The committed seed 2 and seeds 1 and 3 routed within 100 minutes and met every clock, hold and every crossing, so commit fcc0d37 is release 1.3. Seed 4 did not finish routing. Two further seeds of the same netlist, 5 and 6, were routed beside the release from a script outside the repository with the nextpnr command of `make pnr`, for a fallback seed. Neither finished, and both were stopped.

## Cause and fix

The netlist of commit 4559e38 (runs 29 and 30) met every clock only on seed 2, after 6,092 s of routing. Seed 1 missed clk_core on the synchronous clear of egress 0's `profile_ready`, driven from the edit issue logic into a flop that the placer put toward the profile table. Host control's copy of the core reset was the largest net after the clocks, 3,693 flops and about 8,200 wires, spread over the windows where routing is densest.

Commit fcc0d37 clears `profile_ready` from the flop of the first edit read, a cycle later, and gives host control four copies of the core reset of the same depth (main sequencer 1,785 flops, smaller blocks 611, frame and record paths 480, statistics 818). Units alone (seed 3): host control 124.89 MHz, egress 139.74 MHz, egress port 4 134.28 MHz. Synthesis gave 42,015 LUT4, 45,605 flip-flops and 195 DP16KD (sha256 a1d89980...).

The four copies together take about as much wire as the one net did (8,623 wires on seed 2). The router times fell on every finished seed, but the placements are new, so this run does not show how much of the change comes from the reset copies and how much from the new placements.

## Before and after

| | Run 29, commit 4559e38 | Run 31, commit fcc0d37 |
|---|---|---|
| seeds 1 to 4 routed within 6,000 s | 1 (seed 1, 5,705 s) | 3 (3,981 to 4,997 s) |
| seeds meeting every clock and the routing limit | none | 3 |
| largest host control reset net | 3,693 flops | 1,785 flops |
| total routed wires, seed 2 | 1,092,600 | 1,091,624 |

Run 29's seeds routed beside four more nextpnr processes, the release's testbenches and a CI run. Run 31's routed beside two more and the release's testbenches. A fresh-clone CI started after seeds 1 to 3 had finished.

## Result

| Seed | Placer wire | Router time | clk_core MHz | clk_tx MHz | Largest crossing |
|---|---|---|---|---|---|
| 2 (committed) | 548,779 | 3,981 s | 102.15 | 147.89 | clk_tx to clk_core 6.51 ns |
| 3 | 585,975 | 4,790 s | 99.39 | 133.40 | clk_core to clk_tx 7.66 ns |
| 1 | 583,030 | 4,997 s | 91.87 | 140.77 | clk_tx to clk_core 7.29 ns |
| 4 | 584,633 | not finished, 11,531 arcs left at 7,239 s | none | none | none |
| 5 (script) | 577,544 | stopped, 12,142 arcs left at 6,390 s | none | none | none |
| 6 (script) | 544,279 | stopped, 12,974 arcs left at 6,484 s | none | none | none |

Every crossing bound is 8 ns, and clk_tx to clk_tx90 is 0.94 ns against 5.5 on every finished seed. Hold violations: none.

```
build/pnr/router1-seed2: met
build/pnr/router1-seed1: met
build/pnr/router1-seed3: met
build/pnr/router1-seed4: failed: routing did not finish: 11531 arcs left after 7239 s; routing took 7239 s, over the limit of 6000 s; missing build/pnr/router1-seed4/report.json
release rule: committed seed and at least one other meet every clock
release: 0 failures
```

The clk_core critical paths:

| Seed | Path | Delay |
|---|---|---|
| 2 | front table `grant_install` at (80, 81), 2.41 ns to (84, 44), through eight LUT levels of the `op0` operand logic to `op1` | 9.79 ns (2.02 logic, 7.78 routing) |
| 3 | megaflow engine `sr_owner` through `r2_live`, `r3_here` and the grant logic to `p0_fire`, along the east column from y 20 to y 62 | 10.06 ns (1.84 logic, 8.23 routing) |
| 1 | egress 0 `read_data` at (13, 67), 2.21 ns to the header length carry chain at (18, 15), through the rewrite decision to `request_set` and 2.42 ns back to the enable of `pf_rq_valid` at (13, 64) | 10.89 ns (2.30 logic, 8.58 routing) |

Seed 1's path now ends at `pf_rq_valid`, the request flop beside `profile_ready`, which the placer also puts toward the profile table.

## Other steps

Every other step passed. Unit testbenches 19 of 19 in 1,138 s. Release cases 20 of 21, with `mf_model_walk_after_move` failing as listed. Every bar was met, `bar_latency_rewrite` at 1.206 us. The share cases gave the figures of run 29:

```
share: port 4 from 120.000 us to 1868.000 us: 4048 of 23886 words (16.95 %) in control frames to the agent, 1220 frames
share: port 4 from 120.000 us to 1868.000 us: 5888 of 24229 words (24.30 %) in control frames to the agent, 1125 frames
```

Line coverage was 97.0 % of 5,714 lines, lowest the front table at 94.6 %. The netlist smoke test and the four-state run (0 unknown outputs in 6,251 samples) passed, `scripts/check_pll.py` found the loop settings in both PLL tiles of seed 2, and the golden and field images of seed 2 are 2,379,735 bytes each, inside their regions.

`placement.png` is seed 2's placement.

## Not done

- Seed 4 did not finish routing within the 100 minutes, so the release stands on three seeds of four.
- No run routed this netlist with a single reset copy for host control, so the share of the reset split in the shorter router times is not known.
- `pf_rq_valid`, `skid_valid`, `edit_head0` and `edit_head1` keep their logic-built set/reset nets.
