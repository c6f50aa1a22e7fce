# Release 1.0

`make release` was run from a clean clone of commit 649688d with an empty HOME and `PNR_TIMEOUT=6300`. The summary ends with `release: 0 failures`, and every seed routed within 100 minutes and met every clock, hold and every crossing. Commit 649688d is release 1.0, with seed 3 committed. Other work ran on the machine beside it, with a load of 3 to 12 on 15 cores.

## Changes since run 17

- Megaflow engine fingerprint port. The install manager sends the fingerprint row, bank and one write enable per block RAM from its own flops, and the engine compares registered copies for its write bypass a cycle later, so every engine port is within one LUT level with no change of latency (run 18, design review row 38).
- SRAM request port. Every clock-crossing FIFO works out its next free count and ready for both values of the writer's valid, so `sr_valid` reaches the request FIFO through one LUT level. `make sram-ports` judges the SRAM controller's clk_core ports in CI and in the release (run 19, row 39).
- Reset levels. The clk_core and clk_sram reset levels leave a `clk_ref` flop that the floorplan fixes beside its synchronizer (row 40). On seed 3 of run 17 the clk_ref to clk_sram crossing was 7.25 ns against 8. It is now 1.13 to 1.15 ns on every seed, and clk_ref to clk_core is 1.37 to 2.28 ns against 4.54 to 5.11 ns.
- `mf_move_sets_used`, a CI case that reaches the move-sets-used rule at the top level (run 20).

A first trial of this floorplan fixed the level flop while a LUT drove its D input. nextpnr packed the pair together and stopped during placement with `Assertion failure: slot == nullptr`. Each level flop now copies the flop before it.

## Result

Synthesis gave 40,947 LUT4, 42,363 flip-flops, 1,089 TRELLIS_DPR16X4 and 193 of 208 DP16KD, with no flop merged across units.

| Clock | Target MHz | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 90 | 97.25 | 98.57 | 90.41 | 95.08 |
| clk_tx | 125 | 133.99 | 152.46 | 132.38 | 126.69 |
| clk_tx90 | 125 | 191.98 | 186.67 | 214.92 | 198.61 |
| clk_sram | 125 | 190.29 | 175.72 | 180.93 | 160.64 |
| clk_ref | 25 | 114.03 | 118.64 | 106.21 | 111.01 |
| rx_clk0 to 4 | 125 | 157.75 to 172.89 | 143.53 to 181.32 | 142.76 to 167.76 | 143.31 to 144.18 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| clk_tx to clk_tx90, bound 5.5 ns | | 0.94 | 0.94 | 0.94 | 0.94 |
| clk_ref to clk_sram, bound 8 ns | | 1.15 | 1.13 | 1.15 | 1.15 |
| clk_ref to clk_core, bound 8 ns | | 2.28 | 1.85 | 1.53 | 1.37 |
| clk_core to clk_tx, bound 8 ns | | 7.53 | 6.18 | 5.13 | 5.42 |
| clk_tx to clk_core, bound 8 ns | | 7.53 | 6.60 | 4.77 | 6.12 |
| router time | | 4,525 s | 3,063 s | 2,709 s | 1,281 s |
| arcs routed with rip-up | | 223,369 | 222,932 | 211,465 | 153,452 |

The densest 8 x 8 windows carry 1.64 to 1.70 times the mean wire count, over the front table and host control, as in run 16. Seed 3 had 40,679 arcs left at 39 minutes and 27,618 at 48 minutes, and finished at 75 minutes.

```
== four seeds
build/pnr/router1-seed3: met
build/pnr/router1-seed1: met
build/pnr/router1-seed2: met
build/pnr/router1-seed4: met
release rule: committed seed and at least one other meet every clock
release: 0 failures
```

The two largest crossings, 7.53 ns on seed 3, are reset levels that still pass a LUT: core reset copy 10 to the TX skid buffer's reset synchronizer in MAC 3, and the transmit reset of MAC 3 to its TX FIFO's write-side reset. Each synchronizer takes the OR of two resets from two domains, which the placer put 80 tiles from one of them.

## Critical clk_core paths

| Seed | Path | Total | Routing | Logic levels |
|---|---|---|---|---|
| 3 | install manager write sequencer (80, 91) to the front table's `credit_may`, through a LUT at (87, 28) | 10.28 ns | 8.81 ns (3.59 ns one net) | 6 |
| 1 | megaflow engine `r2_partial` (108, 90) to a flop after `is_end` at (109, 33) | 10.15 ns | 8.31 ns (4.11 ns one net) | 8 |
| 2 | megaflow engine `inst_pick` (112, 32) to `inst_mf` (110, 93) | 11.06 ns | 9.41 ns (4.18 ns one net) | 7 |
| 4 | megaflow engine `r2_partial` (110, 74) to a flop after `is_end` at (120, 81) | 10.52 ns | 8.68 ns (2.85 ns one net) | 8 |

On seeds 1, 2 and 4 the engine's logic lies along the east edge beside the SRAM controller's region, from y 14 to y 93, and its critical paths run up and down that column. Seed 3's path leaves a flop of the install manager through a LUT that the front table's logic shares and that was placed 63 tiles away. Seed 2 meets clk_core by 0.5 %.

## Other steps

| Step | Result |
|---|---|
| lint, SRAM controller ports, pin plan, derivations, synthesis, packing | pass |
| unit testbenches | 15 of 15 entries pass, fault scripts included, 612 s |
| release cases | 14 of 15 pass, `mf_model_walk_after_move` failing as listed; worst bounded latency 1.182 us, every bar met |
| line coverage | 96.6 % of 5,332 lines, every unit at 94.6 % or more |
| netlist smoke test | pass, 63 frames offered, 60 forwarded and 3 punted |
| four-state run | pass, 0 unknown outputs in 6,251 samples |
| bitstream and flash images | made from seed 3, golden and field images of 2,375,099 bytes, device ID 0x41113043, boot address 0x400000 |

A second release run was started at commit 1d1f2ca with seed 4 committed while seed 3 of this run was still routing, and was stopped once this run ended. Its synthesis gave the same netlist (SHA-256 ed7879ea...). Nothing else of it is used.

The placement picture is seed 3's (`placement.png`): ingress green, megaflow engine orange, host control pink, front table red, MACs light blue, egress blue, install manager yellow, SRAM controller purple, lookup arbiter dark green, fabric cyan, supervisor and other logic grey.
