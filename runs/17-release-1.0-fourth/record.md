# Release 1.0, fourth run

`make release` was run from a clean clone of commit dab7696 with an empty HOME and `PNR_TIMEOUT=6300`. The RTL is that of run 16 (commit b1dd0d6). Since then only the release summary's packing pattern changed, so this run repeats run 16 to get a summary whose every section is read. The machine was not idle: out-of-context runs, unit work and simulations of other branches ran beside the release, with a load of 4 to 12 on 15 cores.

## Result

The summary ends with `release: 0 failures`. Every step passed, every section of the summary had its figures, and the release rule was met with the committed seed 3 and seeds 2 and 4. Synthesis gave the same netlist as run 16 (40,778 LUT4, 42,274 flip-flops, 193 of 208 DP16KD), and seeds 3, 2 and 4 reached the same figures as in run 16.

Seed 1 did not finish routing. It had 13,035 arcs left after 5,324 s of routing when the time limit of 6,300 s for the whole run stopped it, against 28,401 arcs left at 46 minutes and a finish at 5,583 s on the idle machine of run 16. The routing of the other seeds also took 1.3 to 1.7 times as long as in run 16, so the load of the machine accounts for the difference. The seed is reported as failed in the summary, and the release rule does not need it.

| Clock | Target MHz | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 90 | 106.08 | not routed | 104.90 | 90.82 |
| clk_tx | 125 | 138.29 | not routed | 160.62 | 146.97 |
| hold violations | 0 | 0 | no report | 0 | 0 |
| clk_tx to clk_tx90, bound 5.5 ns | | 0.94 | | 0.94 | 0.94 |
| clk_ref to clk_sram, bound 8 ns | | 7.25 | | 6.08 | 5.36 |
| clk_core to clk_tx, bound 8 ns | | 6.44 | | 6.35 | 5.83 |
| clk_tx to clk_core, bound 8 ns | | 6.52 | | 6.39 | 5.24 |
| router time | | 2,483 s | 5,324 s, 13,035 arcs left | 3,503 s | 2,193 s |

```
== seed 1
router1: 268659 arcs, NOT FINISHED after 5324 s, 202791 arcs routed with rip-up, 13035 arcs left
== four seeds
build/pnr/router1-seed3: met
build/pnr/router1-seed1: failed: routing did not finish: 13035 arcs left after 5324 s; missing build/pnr/router1-seed1/report.json
build/pnr/router1-seed2: met
build/pnr/router1-seed4: met
release rule: committed seed and at least one other meet every clock
== packing (build/release/pack.log)
DP16KD                 193 / 208       92%
release: 0 failures
```

## Other steps

| Step | Result |
|---|---|
| lint, pin plan, derivations, synthesis, packing | pass |
| unit testbenches | 15 of 15 entries pass, 544 s |
| release cases | 14 of 15 pass, `mf_model_walk_after_move` failing as listed; `bar_latency` 1.198 us worst, every bar met |
| line coverage | 96.6 % of 5,327 lines, every unit at 94.6 % or more |
| netlist smoke test | pass, 63 frames offered, 60 forwarded and 3 punted |
| four-state run | pass, 0 unknown outputs in 6,251 samples |
| bitstream and flash images | made from seed 3, 2,375,099 bytes each, device ID 0x41113043 |

The placement picture is seed 3's (`placement.png`), the same placement as in run 16: ingress green, megaflow engine orange, host control pink, front table red, MACs light blue, egress blue, install manager yellow, SRAM controller purple, lookup arbiter dark green, fabric cyan, supervisor and other logic grey.
