# Release run with fixed block RAMs

`make release` was run from a clean clone of commit 2b54deb with an empty HOME and `PNR_TIMEOUT=6300`. The RTL is that of run 24 and synthesis gave the same netlist (sha256 e1378924...), so only the floorplan and the committed seed differ. Seeds 4 and 1 routed, in 44 and 63 minutes, where no seed of run 24 finished. Both miss clk_core, by 0.5 % and 1.1 %, and seeds 2 and 3 were stopped by the limit, so the release rule is not met and commit 2b54deb is not a release.

## Cause

Seed 3 and seed 4 of the release 1.0 netlist (commit 649688d) and of the run 24 netlist were placed alone (`--no-route`, same floorplan) and compared with `scripts/placement_demand.py`, which spreads each net's half-perimeter over its bounding box.

| Placement | Wire | Mean per tile | Tiles above 100 | above 120 | above 140 | Egress block RAMs from their logic | Engine block RAMs |
|---|---|---|---|---|---|---|---|
| release 1.0, seed 3 | 498,740 | 40.9 | 316 | 160 | 61 | 6.8 to 22.0 | 61.0 |
| release 1.0, seed 4 | 530,610 | 43.5 | 280 | 107 | 51 | 16.7 to 35.3 | 68.6 |
| run 24 netlist, seed 3 | 571,932 | 46.9 | 429 | 203 | 99 | 26.0 to 42.5 | 64.9 |
| run 24 netlist, seed 4 | 575,222 | 47.2 | 639 | 288 | 59 | 24.0 to 27.8 | 43.2 |
| this floorplan, seed 4 | 578,720 | 47.5 | 236 | 45 | 8 | 11.0 to 19.3 | 36.8 |

The distances are mean tiles from the median of the unit's logic. Most of the added wire is in the egress units: their nets grew from 49,733 and 76,651 on seeds 3 and 4 of release 1.0 to 110,904 and 102,296 (`--units`, which gives a net to the unit that most of its ends belong to). A one-off listing by bus, which is not in the repository, put the profile answer bus to the five egress units at about 10k of that, the edit beat and edit head registers at about 13k, and most of the rest on the write and read buses of banks placed far from their logic. With 195 of 208 block RAMs in use, the placer puts each unit's block RAMs wherever a site is free. The egress banks lay two to three times further from their logic than at release 1.0, and the engine's fingerprint banks were spread along the whole top row (y 22), so that its logic followed them in two parts. A router2 run of seed 3 on the run 24 netlist (`--router2-heatmap`, stopped after four iterations) had its most overused 8 x 8 windows at its third iteration over the front table and along that top row.

## Fix

The floorplan now fixes block RAMs by name before placement (*Specification*, Floorplan). Each port's six egress banks and two MAC FIFOs take eight sites in the row nearest its pins, and the engine's 32 fingerprint banks take the east of row 46 and the east ends of rows 22 and 70, beside the SRAM controller and the install manager. Fixed cells need no legalisation, unlike a region. Total wire is unchanged, but the tiles above 120 fell from 288 to 45 on seed 4, and the engine is one block in the south-east (`placement.png`). Fixing only the port groups, without the engine, gave 606,932 and 594,323 of wire on seeds 3 and 4 and was not taken further.

Arcs left at the same router iteration:

| Seed | Run 24, 300k | this run, 300k | run 24, 450k | this run, 450k | run 24, 600k | this run, 600k |
|---|---|---|---|---|---|---|
| 4 | 139,802 | 96,674 | 90,676 | 44,894 | 52,015 | 17,244 |
| 1 | 120,674 | 102,918 | 77,698 | 51,574 | 44,854 | 19,116 |
| 2 | 116,801 | 117,350 | 70,394 | 63,771 | 36,725 | 31,755 |
| 3 | 116,286 | 102,076 | 65,177 | 50,676 | 37,101 | 28,924 |

## Result

| Seed | Router | clk_core (90 MHz) | Other clocks | Hold | Crossings |
|---|---|---|---|---|---|
| 4 (committed) | finished, 2,655 s | 89.57 MHz, missed | met, clk_tx 162.28 MHz | 0 | clk_core to rx_clk0 8.04 ns against 8 |
| 1 | finished, 3,805 s | 88.97 MHz, missed | met, clk_tx 158.23 MHz | 0 | all within bounds |
| 2 | stopped by the limit, 10,824 arcs left after 5,708 s | | | | |
| 3 | stopped by the limit, 16,144 arcs left after 5,353 s | | | | |

```
== seed 4
router1: 277920 arcs, finished after 2655 s, 206133 arcs routed with rip-up, 0 arcs left
routing occupancy, windows of 8x8 tiles, mean 2054 wires
  64  64   3125     1.52  u_core.u_front_table 417, u_core 148
clk_core             90.00         89.57  MISSED
clk_core      rx_clk0             8.04      8.00  RX FIFO Gray pointer and reset synchronizers
== seed 1
router1: 278060 arcs, finished after 3805 s, 216616 arcs routed with rip-up, 0 arcs left
clk_core             90.00         88.97  MISSED
```

The densest routed windows carry 1.52 and 1.53 times the mean wire count, against 1.64 to 1.70 in run 21.

Both critical paths are in an egress unit and end or start at a control flop that was placed 55 to 60 tiles from the rest of its unit, near (60, 4). On seed 4 the path runs from `format.skid_valid` of port 1 at (60, 5) through the ready chain into the synchronous reset of `edit_head0` at (4, 78), 11.16 ns in 6 LUT levels with nets of 4.79 and 2.39 ns. On seed 1 it runs from the fill compare of port 0 through `issue_edit` into the synchronous reset of `profile_ready` at (60, 4), 11.24 ns with a last net of 3.48 ns. The same two flops sit at (62, 3) and (2, 84) on the other seed. Each has a set/reset made from logic that no other flop of its unit shares, and a logic tile's flops share one set/reset signal, so these flops cannot join a tile of their unit that is already in use. That this is why the legaliser takes them so far was not shown.

## Other steps

Every other step passed as in run 24: synthesis 41,843 LUT4, 45,529 flip-flops and 195 DP16KD; unit testbenches in 569 s; release cases 17 of 18 with `mf_model_walk_after_move` failing as listed and worst bounded latency 1.206 us with rewrite; line coverage 96.9 % of 5,685 lines; netlist smoke test; four-state run with 0 unknown outputs in 6,251 samples. The bitstream and image steps passed on seed 4's route, but that route misses clk_core, so they are not a release image. The summary ends with `release: 1 failures` (the seeds step).

## Not done

- The control flops above were not moved, and the idea that their private set/reset strands them is untested. Making each such clear part of the flop's data logic, or fixing the flops beside their unit's block RAMs, are the two candidates.
- Seeds 2 and 3 still end in the slow tail of router1. A router2 run of seed 4 with this floorplan, stopped after fourteen iterations, brought its overused wires down to 10,718 at the eleventh and up again to 12,565. At the eleventh its most overused windows lay over the front table, whose 84 block RAMs are still placed freely, and over the ingress units. Router2 was not taken further, as in run 16.
- The densest window of this floorplan's seed 4 placement is port 0's group in row 46 (x 11 to 18, y 41 to 48, 2.33 times the mean), among the ingress units, and port 0's egress had 217 to 262 flops more than 40 tiles from the median of its logic on the routed seeds. The next floorplan moves that group to row 22, and run 26 is its release run.
