# Release 1.0 run

`make release` was run from a clean clone of commit fc2bd5f with an empty HOME, after every core unit had been registered at its ports (runs 08 to 12). Synthesis gave 40,667 LUT4, 40,448 flip-flops and 193 of 208 DP16KD, about 2,900 LUT4 and 7,800 flops more than at commit a412ad2, nearly all of them port registers and skid buffers. The four seeds were started right after synthesis, and the other steps ran beside them.

Seed 2 routed in 3,217 s. Its clk_core reached 78.99 MHz against 90, the best figure of a release netlist so far (run 07: 77.39), and clk_tx fell to 104.22 MHz against 125. Every crossing is now within its bound, with clk_core to clk_ref at 1.15 ns and clk_tx to clk_tx90 at 0.71 ns against 8 and 5.5 ns, and no hold violation is reported. Seeds 1, 3 and 4 had not finished routing after 100 minutes, the limit that `scripts/check_timing.py` sets for a seed, and were stopped there by hand. Seed 1 is the committed seed, so the bitstream and the flash images of this run could not be made. The release rule is not met.

| Clock | Target MHz | Seed 2 |
|---|---|---|
| clk_core | 90 | 78.99 |
| clk_tx | 125 | 104.22 |
| clk_tx90 | 125 | 180.21 |
| clk_sram | 125 | 176.27 |
| clk_ref | 25 | 120.64 |
| rx_clk0 / 1 / 2 / 3 / 4 | 125 | 138.66 / 151.13 / 139.86 / 150.29 / 132.57 |

| Seed | Router time | Arcs left | Result |
|---|---|---|---|
| 1 | 6,062 s | 54,881 | stopped at 100 minutes of routing |
| 2 | 3,217 s | 0 | routed, clk_core and clk_tx missed |
| 3 | 5,890 s | 35,076 | stopped at 100 minutes of routing |
| 4 | 5,966 s | 30,930 | stopped at 100 minutes of routing |

```
router1: 267126 arcs, finished after 3217 s, 160346 arcs routed with rip-up, 0 arcs left
   x   y  wires  of mean  units with most cells
  48  40   3172     1.68  u_supervisor 250, u_supervisor.u_flash 99
  64  64   3151     1.67  u_core.u_front_table 615, u_core.u_host_ctrl 46
  40  40   3115     1.65  u_core.g_port[2].u_ingress 283, u_supervisor 139
clk_core             90.00         78.99  MISSED
clk_tx              125.00        104.22  MISSED
hold violations reported: 0
clk_core      clk_ref             1.15      8.00  register bridge request synchronizer and sampled fields
clk_tx        clk_tx90            0.71      5.50  TXC output register on the same PLL with a quarter-period launch
```

## Critical paths

The clk_core path of seed 2 stays inside port 4's ingress, 12.66 ns with 11.00 ns of routing over seven LUTs: from the input word's last flag through the word count, the room check and the length limit to the status word, and from there through a read of the distributed RAM of the frame copies, which the placer put at row 84 while the rest of the unit sits between rows 23 and 43. The request flag of run 07 is now registered, but the frame bookkeeping behind it is still one long cycle, and a unit split between distant tiles turns it into routing.

```
routing 1.54  (37, 40) -> (42, 23) u_core.g_port[4].u_ingress.too_long_LUT4_D_Z_LUT4_Z
routing 3.38  (42, 23) -> (37, 84) u_core.g_port[4].u_ingress.copies.0.1_DO_LUT4_D_Z_LUT4_Z_D_LUT4_Z_1_B_
routing 2.44  (37, 84) -> (40, 43) u_core.g_port[4].u_ingress.copies.0.1_DO_LUT4_D_Z_LUT4_Z_D_LUT4_Z_1_B_
```

The clk_tx path runs inside port 0's TX MAC, from its load logic near the pad at (26, 19) through the TX FIFO's read side at (52, 43) and back to its read data flop at (32, 4), 9.60 ns with 7.10 ns of routing. The MACs are placed freely since the MAC regions were dropped (run 12), and the FIFO's clk_tx side follows its block RAM toward the core.

## Other steps

| Step | Result |
|---|---|
| lint, pin plan, derivations, synthesis, packing | pass |
| unit testbenches | 14 of 15 entries pass; `install_manager.faults` failed because its planted fault named the held read's offer line, which the last change before the release had rewritten (fixed in commit f247a74, where the entry catches all five faults in 223 s) |
| release cases | 14 of 15 pass, `mf_model_walk_after_move` failing as listed; bars below |
| line coverage | 96.6 % of 5,283 lines over 57 cases, every unit at 94.5 % or more |
| netlist smoke test | pass, 63 frames offered, 60 forwarded, 3 punted, 55 front hits and 5 megaflow hits, as on the RTL, in 1,136 s after a 16-minute build |
| four-state run | did not build: Icarus rejected an assignment pattern in a continuous assignment of the install manager's write port (fixed in commit 3fac66d, where `make icarus` passes with no unknown output after reset) |
| bitstream and flash images | not made, because the committed seed did not route |

| Bar | Case | Figure |
|---|---|---|
| First | `bar_front_hits` | 14,500 frames offered at line rate on all five ports for 2 ms, 14,500 forwarded, no drop |
| First, partners 100 ppm fast and slow | `bar_front_hits_partner_fast`, `_slow` | 14,500 of 14,500 forwarded each, no drop and no frame left undelivered by a partner |
| Second | `bar_misses` | 9,600 misses at 1.25 M/s, each probing eight tuples |
| Second at the SRAM's limit | `bar_misses_every_tuple` | 9,600 misses at 1.25 M/s, every one reading an entry in all eight tuples, 613,968 SRAM read commands, 10.0 M entry reads a second against the 10.9 M of the requirement |
| Third | `bar_latency`, `bar_latency_spaced` | 1.190 us worst against 2 us |

## A second netlist on two seeds

Before the release commit, the netlist of commit d3b018b was placed and routed on seeds 1 and 2 from a copy outside the repository. It differs from the release in the install manager's held read alone (commit f2b6576). Seeds 3 and 4 of that netlist were stopped during placement to free cores for the release run. Seed 1 routed in 4,625 s and reached clk_core 88.22 MHz and clk_tx 121.21 MHz, with every other clock and crossing met and no hold violation. Its clk_core path runs from a sink flop of egress 2 to the fill arithmetic of egress 3, 11.33 ns with 8.95 ns of routing, and the flop named for egress 2's sink register drives egress 3's logic, so Yosys has merged the identical sink registers that each egress unit takes from the fabric into one flop that feeds them all. Registered copies that the boundary rule puts in each unit must be kept apart in synthesis.

```
seed 1 of d3b018b: router1: 267228 arcs, finished after 4625 s, 221333 arcs routed with rip-up, 0 arcs left
seed 1 of d3b018b: clk_core 90.00 88.22 MISSED, clk_tx 125.00 121.21 MISSED
```

Seed 2 of that netlist finished routing after 6,361 s, over the 100-minute limit, at clk_core 79.08 MHz with clk_tx at 153.73 MHz, so the clk_tx miss of the release seed moves with placement.

## Not run or not checked

The release rule, the bitstream and the flash images of the card are not met or not made on this run. The four-state run and the unit step pass only at the later commits named above, whose RTL differs from fc2bd5f in the form of one assignment. The three stopped seeds give no timing figure. Seed 2's placement picture is included, with its colours in `placement.png.txt` of the run (ingress green, megaflow engine orange, host control pink, front table red, MACs light blue, egress blue, install manager yellow, SRAM controller purple, lookup arbiter dark green, fabric cyan, supervisor and other logic grey).
