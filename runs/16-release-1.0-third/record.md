# Release 1.0, third run

`make release` was run from a clean clone of commit b1dd0d6 with an empty HOME and `PNR_TIMEOUT=6300`, on a machine that ran nothing else. Since run 15 the RTL keeps the address pins of every LUT RAM off the packer's constant net, removes the ingress sink queues that can never be written, and works out the lookup arbiter's next pick from flops for both outcomes of a take. The synthesis recipe now always runs and its content stamp decides, and the committed seed is 3.

## Changes and why

- Constant net. Every eight-entry memory mapped to LUT RAM tied its fourth address pin to the packer's constant net, 2,461 sinks in one tree of about 2,700 routed wires across the die on seed 1 of run 15. Those memories now take sixteen entries and repeat the top address bit (`lut_address` in the shared package). Synthesis has no LUT RAM with a constant address or write-enable pin, against 624 at commit 20f7437 (design review row 36).
- Lookup arbiter pick. Seed 6 of run 15 failed clk_core inside the arbiter's pick, 11.14 ns through a rotation and a carry chain. The next pick is now worked out from flops for both outcomes of the take, and the take only selects one. Out of context the arbiter reaches 139.57 MHz. A bounded miter of the old and new arbiter in sby found no difference in 14 cycles, and a fault planted in the new one was caught at step 9; the miter was run outside the repository and is not committed.
- Synthesis stamp. `make synth` decided by file dates before the stamp, so a source edited while Yosys ran could be left out of a netlist that was then kept (design review row 37).
- Committed seed. Seed 3 was chosen from a trial of this netlist outside the release (same clk_core figures as here on seeds 3 and 4).

## Result

Every seed routed within the 100 minutes that `scripts/check_timing.py` allows, and every seed met every clock, hold and every crossing. The step `seeds` passed with the release rule met. The release counted one failure: its summary's packing section read the packing log with a pattern that no longer matched the table that `scripts/check_pack.py` prints, so the section was reported missing although the step `pack` passed (the figures are below). The pattern is fixed in `flow/release.sh` after that commit, with no other change; the release has not been run again.

Synthesis gave 40,778 LUT4, 42,274 flip-flops, 1,089 TRELLIS_DPR16X4 and 193 of 208 DP16KD, with no flop merged across units.

| Clock | Target MHz | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 90 | 106.08 | 104.09 | 104.90 | 90.82 |
| clk_tx | 125 | 138.29 | 145.31 | 160.62 | 146.97 |
| clk_tx90 | 125 | 202.06 | 170.77 | 187.02 | 205.13 |
| clk_sram | 125 | 189.93 | 198.57 | 188.22 | 177.53 |
| clk_ref | 25 | 127.50 | 129.75 | 128.39 | 129.13 |
| rx_clk0 to 4 | 125 | 143.06 to 171.20 | 154.15 to 185.43 | 152.77 to 176.03 | 145.75 to 180.02 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| clk_tx to clk_tx90, bound 5.5 ns | | 0.94 | 0.94 | 0.94 | 0.94 |
| clk_core to clk_ref, bound 8 ns | | 1.13 | 1.12 | 1.39 | 1.31 |
| clk_ref to clk_sram, bound 8 ns (largest) | | 7.25 | 6.12 | 6.08 | 5.36 |
| router time | | 1,531 s | 5,583 s | 2,717 s | 1,286 s |
| arcs routed with rip-up | | 198,293 | 222,700 | 219,885 | 146,426 |

Seed 1 is the slow one: it had 28,401 arcs left at 45.8 minutes and 17,629 at 68.9 minutes, and finished at 93.0 minutes, 7 minutes inside the limit. Its densest 8 x 8 windows carry 1.75 to 1.81 times the mean wire count, over host control and the front table, against 1.61 to 1.70 on the other seeds. The router times are shorter than those of the same netlist on seeds 3 and 4 in a trial on a busier machine (3,999 and 3,528 s, with the same clk_core figures), so the margin to the limit depends on the load of the machine.

```
== seed 3
router1: 268780 arcs, finished after 1531 s, 198293 arcs routed with rip-up, 0 arcs left
  80  64   3118     1.67  u_core.u_front_table 449, u_core.u_host_ctrl 103
clk_core             90.00        106.08  met
hold violations reported: 0
clk_tx        clk_tx90            0.94      5.50  TXC output register on the same PLL with a quarter-period launch
== seed 1
router1: 268659 arcs, finished after 5583 s, 222700 arcs routed with rip-up, 0 arcs left
  64  72   3312     1.81  u_core.u_host_ctrl 412, u_core.u_front_table 298
clk_core             90.00        104.09  met
== four seeds
release rule: committed seed and at least one other meet every clock
== packing (build/release/pack.log)
DP16KD                 193 / 208       92%
TRELLIS_FF           42274 / 83640     50%
TRELLIS_COMB         57052 / 83640     68%
check_pack: design packs and fits
```

## Critical clk_core paths

| Seed | Path | Total | Routing | Logic levels |
|---|---|---|---|---|
| 3 | front table: `grant_install` (87, 83) to `op1`, through the operation select | 9.43 ns | 7.59 ns (2.72 ns first net, to (83, 49)) | 8 |
| 1 | megaflow engine: `r1_miss` (106, 68) through `r2_owner` and the masked memory to `r2_partial` | 9.61 ns | 7.41 ns | 10 |
| 2 | front table: `grant_install` (86, 84) to `op1` | 9.53 ns | 7.70 ns | 8 |
| 4 | megaflow engine: fingerprint block RAM (8, 46), unregistered output `a_q`, to `probe_word2` at (101, 17) | 11.01 ns | 6.21 ns (5.21 ns one net) | 3 |

Seed 4 is met by 0.9 % only, and its path is distance: the fingerprint block RAM was placed at the die's west edge and its output is used unregistered in the engine at the east side. Registering the block RAM output costs a cycle on the probe path, which the install manager's fingerprint contracts would have to take (README, engine fingerprint port).

## Other steps

| Step | Result |
|---|---|
| lint, pin plan, derivations, synthesis, packing | pass |
| unit testbenches | 15 of 15 entries pass, 413 s |
| release cases | 14 of 15 pass, `mf_model_walk_after_move` failing as listed; `bar_latency` 1.198 us worst, every bar met |
| line coverage | 96.6 % of 5,327 lines, every unit at 94.6 % or more |
| netlist smoke test | pass, 63 frames offered, 60 forwarded and 3 punted, as on the RTL |
| four-state run | pass, 0 unknown outputs in 6,251 samples |
| bitstream and flash images | made from seed 3; golden image with boot address 0x400000 and field image, 2,375,099 bytes each, device ID 0x41113043 |

The placement picture is seed 3's (`placement.png`): ingress green, megaflow engine orange, host control pink, front table red, MACs light blue, egress blue, install manager yellow, SRAM controller purple, lookup arbiter dark green, fabric cyan, supervisor and other logic grey.

## Router experiments outside the release

On the netlist of commit 20f7437, placements of seeds 3 and 4 were written with `--no-route` and routed again with other router settings (the settings are read from the JSON, so they were edited there). None is used in the flow.

| Placement | Router | Result |
|---|---|---|
| seed 3 | router1, timing-driven (flow setting) | 21,335 arcs left at 5,843 s, unfinished at 6,000 s |
| seed 3 | router1, not timing-driven | 25,669 arcs left at 5,942 s |
| seed 4 | router1, not timing-driven | about 42,000 arcs re-routed in 1,164 s at a falling rate, then stopped |
| seed 3 | router2 | overused wires down to 9,672 at iteration 11, then rising |
| seed 4 | router2 | overused wires down to 16,138 at iteration 8, then rising |
