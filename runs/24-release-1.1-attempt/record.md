# Release run with header rewrite

`make release` was run from a clean clone of commit 97276c9 with an empty HOME and `PNR_TIMEOUT=6300`. Every step passed except place and route, so the summary ends with `release: 4 failures` (seeds, bitstream and images, which need a routed seed). No seed finished routing within the limit, and commit 97276c9 is therefore not a release.

## What passed

| Step | Result |
|---|---|
| synthesis | 41,843 LUT4, 3,442 CCU2C, 45,529 flip-flops, 1,089 TRELLIS_DPR16X4, 195 of 208 DP16KD (193 at release 1.0), netlist sha256 e1378924... |
| packing | 58,205 of 83,640 logic cells |
| lint, SRAM controller ports, pins, derivations | pass |
| unit testbenches | pass, 659 s |
| release cases | 17 of 18, `mf_model_walk_after_move` failed as listed; `bar_front_hits_push` 14,500 of 14,500 forwarded and rewritten, `bar_misses_rewrite` 9,586 forwarded and rewritten with 14 punted and 9,600 of 9,600 good, `bar_latency_rewrite` worst bounded latency 1.206 us (1.198 us for `bar_latency`) |
| line coverage | 96.9 % of 5,685 lines, egress 98.4 % |
| netlist smoke test, with a rewritten flow | pass, 1,481 s |
| four-state run | pass |

## Place and route

| Seed | Router time | Arcs left | Placement estimate clk_core | clk_tx |
|---|---|---|---|---|
| 3 (committed) | 5,391 s | 32,970 | 74.49 MHz | 112.01 MHz |
| 1 | 5,474 s | 13,187 | 65.28 MHz | 85.38 MHz |
| 2 | 5,412 s | 16,270 | 65.19 MHz | 117.81 MHz |
| 4 | 5,533 s | 12,670 | 77.59 MHz | 96.64 MHz |

```
== seed 3
router1: 277887 arcs, NOT FINISHED after 5391 s, 174871 arcs routed with rip-up, 32970 arcs left
  minute  arcs left  rip-up share
    26.7      52173          0.34
    36.0      37797          0.44
    89.1      33777          0.26
== four seeds
build/pnr/router1-seed1: failed: routing did not finish: 13187 arcs left after 5474 s
release rule not met
```

The four seeds of run 21 (release 1.0) routed 269,539 to 269,872 arcs in 1,281 to 4,525 s. The netlist here has about 8,300 arcs more, 3,166 more flip-flops and 896 more LUT4. Seed 3 stalled from minute 36 at 200 to 240 s a thousand routing iterations, the crawl that runs 15 and 17 also saw, and the other seeds slowed to 7 to 140 s a thousand with the rip-up share near one half. The placement estimates are figures before routing and are not judged. No release 1.0 estimates were kept to compare them with.

## Placement

`placement.png` is seed 3 placed again alone (`--no-route`, the same netlist and floorplan), because the timed-out runs wrote no routed design. Compared with the picture of run 21, the megaflow engine (orange) is split between the east edge beside the SRAM controller and a second block in the middle left, among the ingress units and the front table, and the profile table (dark blue) sits inside host control. The engine had no region in either run.

## Not done

- No routed timing, hold or crossing figure exists for this netlist, and no bitstream or flash image was made.
- The cause of the slow routing was not found. Candidates that the next run should separate are the split megaflow engine, the 72-bit profile answer bus to six units with the 144-bit write data from host control, and the added flops of the egress read path.
