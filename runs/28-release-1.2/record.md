# Release 1.2

`make release` was run from a clean clone of commit c9951f7 with an empty HOME and `PNR_TIMEOUT=7000`. The summary ends with `release: 0 failures`. The committed seed 1 and seeds 2 and 4 routed within 100 minutes and met every clock, hold and every crossing, so commit c9951f7 is release 1.2. It carries the port 4 room flags, the flow key rules for short IPv4 headers and foreign ARP headers, RX_ER in the preamble and the PLL loop settings. Pins, clocks and the floorplan are those of release 1.0. Synthesis gave the netlist of run 27 (sha256 eb10f52b...), and every seed repeated run 27's routing iteration for iteration.

## Result

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 4 | Seed 3 |
|---|---|---|---|---|---|
| clk_core | 90 | 99.83 | 91.27 | 94.45 | 65.29, missed |
| clk_tx | 125 | 131.53 | 136.99 | 145.05 | 162.68 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| router time | 6,000 s at most | 2,948 s | 5,127 s | 4,576 s | 4,015 s |

```
build/pnr/router1-seed1: met
build/pnr/router1-seed2: met
build/pnr/router1-seed3: failed: clk_core: 65.29 MHz against 90.00 MHz
build/pnr/router1-seed4: met
release rule: committed seed and at least one other meet every clock
step pll: pass, 0 s, log build/release/pll.log
release: 0 failures
```

The largest crossing on seed 1 is clk_core to clk_tx at 6.47 ns against 8. Seed 1's clk_core path runs from port 0's egress fill into the synchronous clear of `profile_ready` (10.02 ns), and seed 3's from `skid_valid` of port 0's egress format into the clear of `edit_head0` across the device (15.32 ns), both flops with a set/reset net of their own.

## Other steps

Unit testbenches 19 of 19 in 776 s. Release cases 18 of 19, with `mf_model_walk_after_move` failing as listed and the new `port4_queue_room_records` passing; every bar met, `bar_latency_rewrite` at 1.206 us. Line coverage 96.9 % of 5,704 lines, egress 98.4 %. The netlist smoke test with a rewritten flow and the four-state run (0 unknown outputs in 6,251 samples) passed. `scripts/check_pll.py` read ICP_CURRENT 12, LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1 and MFG_GMCREF_SEL 2 from both PLL tiles of seed 1. The golden and field images of seed 1 are 2,379,735 bytes each, device ID 0x41113043, each inside its region.

`placement.png` is seed 1's placement.

## Not done

- Seed 3 missed clk_core, so the release stands on three seeds of four.
- A release run of commit 02b1063 with the release 1.1 floorplan and seed 4 was started before run 27 showed two seeds on the release 1.0 floorplan, and stopped after 23 minutes, a few minutes into routing, so it gave no figure.
