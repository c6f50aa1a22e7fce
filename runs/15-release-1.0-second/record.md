# Release 1.0, second run

`make release` was run from a clean clone of commit 20f7437 with an empty HOME. Since run 14 the RTL keeps every unit's registered copy of a shared bus apart in synthesis, registers the ingress end-of-frame decision and applies the allocation a cycle later, registers the record credit takes at host control, the front table and the megaflow engine, keeps an install manager read that the engine takes while `sram_up` is low, feeds each TX MAC through a skid buffer, counts a frame that a receive reset cuts before it stored a word, and works out the free count of each clock-crossing FIFO from flops. The floorplan now fixes the two flops of each TXC reset crossing in separate tiles.

Synthesis gave 40,604 LUT4, 42,274 flip-flops and 193 of 208 DP16KD, and no flop merged across units.

Seed 1, the committed seed, met every clock, hold and every crossing, with clk_core at 91.27 MHz against 90 and clk_tx at 145.48 MHz against 125, and its bitstream and flash images were made. Its router took 6,769 s, over the 100 minutes that `scripts/check_timing.py` allows a seed. Seeds 2, 3 and 4 had not finished routing when the run's 140-minute limit for a seed stopped nextpnr. The release rule is not met.

| Clock | Target MHz | Seed 1 |
|---|---|---|
| clk_core | 90 | 91.27 |
| clk_tx | 125 | 145.48 |
| clk_tx90 | 125 | 184.40 |
| clk_sram | 125 | 182.95 |
| clk_ref | 25 | 112.87 |
| rx_clk0 / 1 / 2 / 3 / 4 | 125 | 152.44 / 165.26 / 140.55 / 161.13 / 161.52 |

| Seed | Router time | Arcs left | Result |
|---|---|---|---|
| 1 | 6,769 s | 0 | every clock met, routing over the limit |
| 2 | 7,238 s | 51,966 | stopped by the time limit |
| 3 | 7,102 s | 143,359 | stopped by the time limit |
| 4 | 7,177 s | 42,252 | stopped by the time limit |

```
router1: 269237 arcs, finished after 6769 s, 199275 arcs routed with rip-up, 0 arcs left
   x   y  wires  of mean  units with most cells
  72  72   3216     1.71  u_core.u_host_ctrl 500, u_core.u_megaflow_engine 223
  64  64   3207     1.70  u_core.u_front_table 578, u_core.u_host_ctrl 108
clk_core             90.00         91.27  met
clk_tx              125.00        145.48  met
hold violations reported: 0
clk_core      clk_ref             1.12      8.00  register bridge request synchronizer and sampled fields
clk_tx        clk_tx90            0.94      5.50  TXC output register on the same PLL with a quarter-period launch
```

Seed 1's clk_core path now lies inside the megaflow engine, from `pending_next` through `r2_live`, `r3_here` and `read_next` into `read_pick`, 10.96 ns with 9.12 ns of routing, over an engine spread from row 12 to row 55:

```
routing 2.33  (110, 14) -> (110, 55) u_core.u_megaflow_engine.r2_live[0]
routing 2.58  (110, 55) -> (120, 17) u_core.u_megaflow_engine.r3_here[0]
```

Routing time is now the limit. On seeds 2 to 4 router1 spent 50 to 380 s on a thousand arcs for long stretches, and the densest windows, over host control, the front table and the megaflow engine, carry 1.6 to 1.7 times the mean wire count. The register copies that the boundary rule and this run added, about 9,600 flops since commit a412ad2, make the wide buses between units longer to route as well as shorter in time.

| Step | Result |
|---|---|
| lint, pin plan, derivations, synthesis, packing | pass |
| unit testbenches | 15 of 15 entries pass, 827 s |
| release cases | 14 of 15 pass, `mf_model_walk_after_move` failing as listed; `bar_latency` 1.198 us worst, every bar met |
| line coverage | 96.6 % of 5,324 lines, every unit at 94.6 % or more |
| netlist smoke test | pass, 63 frames offered, 60 forwarded and 3 punted, as on the RTL |
| four-state run | pass, 0 unknown outputs in 6,251 samples |
| bitstream and flash images | made from seed 1; golden image with boot address 0x400000 and field image, 2,375,099 bytes each, device ID 0x41113043 |

The placement picture is seed 1's (`placement.png`): ingress green, megaflow engine orange, host control pink, front table red, MACs light blue, egress blue, install manager yellow, SRAM controller purple, lookup arbiter dark green, fabric cyan, supervisor and other logic grey.

## Three more seeds of the release netlist

Seeds 5, 6 and 7 of the release netlist were placed and routed outside the release run, with the same floorplan, once the run's other steps had ended. Seed 6 routed in 3,377 s and met every clock but clk_core, which reached 89.79 MHz against 90, with hold and every crossing met (clk_tx to clk_tx90 0.94 ns). Its clk_core path lies inside the lookup arbiter, from `pick_valid` through `turn_next` and the pick's carry chain into `sel`, 11.14 ns with 3.56 ns of logic in a few tiles, so it is logic depth rather than distance. Seeds 5 and 7 had 84,328 and 29,103 arcs left after about 3,700 s of routing when this record was written, and their runs are not reported.

```
seed 6: router1: 269115 arcs, finished after 3377 s, 177513 arcs routed with rip-up, 0 arcs left
seed 6: clk_core 90.00 89.79 MISSED, clk_tx 125.00 139.68 met, hold violations reported: 0
```

## Merged port registers

Seed 1 of the netlist of commit d3b018b (run 14) lost 11.33 ns on a flop named for egress 2's sink register that drove egress 3's fill logic. Yosys merges identical flops of the flattened design, and every egress unit, the control unit's sink, the five ingress units' copies of the lookup results, the start threshold, the MAC address copies, the fabric's sink number and the install manager's copy of the engine's response had such copies. `scripts/check_merged.py` finds a flop whose output carries register names of two units without a port name joining them. It reported 270 flops at commit fc2bd5f and none at commit 39b8c1e, where those registers carry `keep` (1,356 more flops).

```
merged   64 flops: u_core.g_port[0].u_egress.sink_data / ... / u_core.u_host_ctrl.u_rx.sink_data
merged   27 flops: u_core.g_port[0].u_ingress.front_word / ... / u_core.g_port[4].u_ingress.front_word
check_merged: 40447 flops, 270 merged across units
```

## TXC reset flops

Every flop of an ECP5 logic tile shares one clock and one set/reset signal, but runs 12 to 14 fixed the `clk_tx` and the inverted `clk_tx90` flop of each TXC reset crossing in two slices of one tile. nextpnr logged the placement as illegal and went on, on every one of those runs:

```
ERROR: post-placement validity check failed for Bel 'X54/Y2/SLICEA.K0' (no cell)
```

The 0.71 ns figure of that crossing in runs 12 to 14 therefore comes from an illegal placement. The floorplan now puts each flop in its own tile beside the pad, a placement of seed 1 finished without the error, and `scripts/check_timing.py` fails any run whose log has an `ERROR` line other than a missed clock.

## Netlist of commit 39b8c1e

Before the other changes, the netlist with the kept registers (commit 39b8c1e, with the old floorplan) was placed and routed on four seeds outside the repository.

| Seed | Router time | clk_core MHz | clk_tx MHz | Other misses |
|---|---|---|---|---|
| 1 | 2,333 s | 85.14 | 101.48 | rx_clk3 123.58 |
| 2 | stopped at 2,659 s, 89,298 arcs left | - | - | - |
| 3 | 1,878 s | 87.48 | 111.58 | rx_clk2 114.97 |
| 4 | stopped at 2,097 s, 19,049 arcs left | - | - | - |

Seeds 2 and 4 were stopped by hand, seed 2 because its router spent 150 to 300 s on each thousand arcs and seed 4 to free cores for the release. Seed 1's clk_core path was port 0's ingress allocation (in_lost, drop_now and alloc into the per-frame state, 11.75 ns with 10.27 of routing, the unit spread from column 2 to 68), and seed 3's was egress 2's read scheduling (fill, issue, read address into the bank address, 11.43 ns with 8.88 of routing). The clk_tx path of seed 1 ran from the TX MAC's load logic at (94, 4) to the TX FIFO's read side at (55, 36) and back to (84, 6). The receive misses ran from the RX MAC through the RX FIFO's write into its free-count adder and back. The ingress allocation, the TX skid buffer and the free count from flops came from these paths.

## router2

router2 was tried on the netlist of commit d3b018b, seeds 1 and 3, with three threads each. The overused wires fell to about 13,400 and 14,700 by iteration 9 and 10 and then rose again, so both runs were stopped at iteration 14, as router2 had done in run 02.

```
seed 1: iter=10 overused=13370   iter=14 overused=15397
seed 3: iter=10 overused=14680   iter=14 overused=17540
```

## Not run or not checked

The release rule is not met, and no seed other than the committed one shows the clocks met. Seeds 2 to 4 give no timing figure. No image has been loaded into a card. The out-of-context runs of the nine units were made on the release RTL in the working tree of commit d5f8c25, outside the release run. The planted faults and the CI cases were run by the fresh-clone CI at commit d5f8c25, whose RTL is that of 20f7437, and the protocol models were not run again, since no model changed.
