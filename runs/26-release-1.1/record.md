# Release 1.1

`make release` was run from a clean clone of commit ece28a5 with an empty HOME and `PNR_TIMEOUT=6300`. The summary ends with `release: 0 failures`. The committed seed 4 and seed 2 routed within 100 minutes and met every clock, hold and every crossing, so commit ece28a5 is release 1.1, the header rewrite upgrade. Synthesis gave the netlist of runs 24 and 25 (sha256 e1378924...), and the only change from run 25 is the floorplan's place for port 0's egress and MAC block RAMs, moved from row 46 to row 22 (*Specification*, Floorplan). Pins and clocks are those of release 1.0. The floorplan keeps every entry of release 1.0 and adds the fixed block RAMs of runs 25 and 26.

## Change since run 25

In run 25 the densest window of seed 4's placement was port 0's block RAM group in row 46, among the ingress units, and port 0's egress had 217 to 262 flops more than 40 tiles from the median of its logic on the routed seeds. With the group in row 22 the placer's wire fell on every seed.

| Seed | Wire, run 25 | Wire, this run | Router, run 25 | Router, this run |
|---|---|---|---|---|
| 4 (committed) | 578,720 | 536,869 | 2,655 s, clk_core 89.57 MHz | 3,920 s, clk_core 101.12 MHz |
| 1 | 585,207 | 553,063 | 3,805 s, clk_core 88.97 MHz | stopped, 11,229 arcs left after 5,508 s |
| 2 | 584,531 | 539,816 | stopped, 10,824 arcs left | 3,131 s, clk_core 92.22 MHz |
| 3 | 591,866 | 539,238 | stopped, 16,144 arcs left | stopped, 37,521 arcs left after 5,574 s |

The wire is the placer's last figure. Less wire did not make every seed route sooner: seeds 1 and 3 were further from the end at the same router iteration than in run 25, and which seeds finish still changes from one floorplan to the next.

## Result

| Clock | Target MHz | Seed 4 (committed) | Seed 2 |
|---|---|---|---|
| clk_core | 90 | 101.12 | 92.22 |
| clk_tx | 125 | 146.84 | 161.86 |
| clk_tx90 | 125 | 197.71 | 187.37 |
| clk_sram | 125 | 173.40 | 167.76 |
| clk_ref | 25 | 119.67 | 118.95 |
| rx_clk0 to 4 | 125 | 143.62 to 167.34 | 150.22 to 169.06 |
| hold violations | 0 | 0 | 0 |
| largest crossing, bound 8 ns | | clk_core to clk_tx 7.35 | clk_core to rx_clk3 7.26 |
| router time | | 3,920 s | 3,131 s |

```
== four seeds
build/pnr/router1-seed4: met
build/pnr/router1-seed1: failed: routing did not finish: 11229 arcs left after 5508 s; missing build/pnr/router1-seed1/report.json
build/pnr/router1-seed2: met
build/pnr/router1-seed3: failed: routing did not finish: 37521 arcs left after 5574 s; missing build/pnr/router1-seed3/report.json
release rule: committed seed and at least one other meet every clock
release: 0 failures
```

The clk_core critical path of seed 4 runs in port 2's egress from the fill compare into the synchronous reset of `profile_ready`, 9.89 ns. Seed 2's is the front table's `grant_install` to `op1`, 10.84 ns with a first net of 2.73 ns, as in runs 16 and 21. The densest routed windows carry 1.59 to 1.68 times the mean wire count, over the front table and the engine.

## Other steps

Unit testbenches passed in 633 s, the release cases 17 of 18 with `mf_model_walk_after_move` failing as listed, every bar met with `bar_latency_rewrite` at 1.206 us, line coverage 96.9 % of 5,685 lines, the netlist smoke test with a rewritten flow, and the four-state run with 0 unknown outputs in 6,251 samples. The golden and field images of seed 4 are 2,379,735 bytes each, device ID 0x41113043, each inside its region.

`placement.png` is seed 4's placement: the megaflow engine (orange) is one block in the south-east, and the port units lie along the top and west edges.

## Not done

- Seeds 1 and 3 did not finish routing, so the release stands on two seeds of four.
- The egress control flops with a set/reset of their own (run 25) were not changed; seed 4's critical path still ends at one of them.
