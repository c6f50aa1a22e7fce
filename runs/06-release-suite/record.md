# Release suite at full length

Every case of both suites was run to its end on the RTL of commit e1742df, `make -C tb run SUITE=all` with six cases at a time, 50 cases in all: 39 of the CI suite and 11 of the release suite. Each case starts from the card's real start-up of 14.6 ms of simulated time (power-on count, PHY reset and 1 ms of receive clock stability), shared by the cases of one group. 49 passed. The one failure is `mf_model_walk_after_move`, which is listed.

| Case | Result | Traffic and figure |
|---|---|---|
| `bar_front_hits` | pass | 64-byte frames at line rate on all five ports, one to one, for 2 ms: 14,500 offered, 14,500 forwarded, no drop |
| `bar_misses` | pass | 1.25 M front misses a second for 7.7 ms, 9,600 misses, each probing eight tuples, half of them reading an entry in all eight; 7,743 punted, the rest dropped by the punt token bucket, which the bar allows |
| `bar_latency` | pass | worst hit to an idle port 1.054 us against 2 us, with line-rate 1518-byte frames on the other ports |
| `bar_latency_spaced` | pass | worst 1.054 us against 2 us |
| `churn_long` | pass | 9,600 frames of churn over more flows than the front table holds, 3,604 records, full dump of 4,096 slots |
| `ageing_megaflow` | pass | both megaflows reported aged exactly once |
| `port_speed_back` | pass | ports taken to 100 and 10 Mb/s and back to 1000 |
| `link_loss_renegotiation_line` | pass | link loss and renegotiation of one port with the other four at line rate throughout |
| `mf_model_agent_removal_meets_walk` | pass | one removal of each megaflow proceeds |
| `mf_model_walk_stale_slot` | pass | no new megaflow aged by a stale walk read |
| `mf_model_walk_after_move` | fail, listed | the case's requests outrun the agent's four in flight, so its later rounds never run as intended |

```
  simulated 16872.000 us ... 14500 frames offered ... 14500 forwarded, 0 punted, 0 without copy ...
PASS bar_front_hits (74.0 s)
  simulated 24068.000 us ... 9600 frames offered ... 0 forwarded, 7743 punted, 1857 without copy ... full misses 9600
PASS bar_misses (109.0 s)
  ... worst bounded latency 1.054 us, hit tuple positions 1:5
PASS bar_latency (101.4 s)
49 passed, 1 failed
```

Before this run, `bar_latency` had failed at 2.310 us (commit 9a49102). The fabric now grants cells back to back and sends a frame's last nine words as one cell, so a minimum frame takes one turn and a sink behind four hungry sinks is supplied every 456 ns against 672 ns on the wire.

## Line coverage

`make -C tb coverage` built the harness with `--coverage-line` and ran the same 50 cases at the same commit (49 passed, the same one failed), then merged the counts. Every unit is above the 90 % that the release needs, and the total is 96.4 %. The package and the PLL wrapper hold no statements. Before the control-function cases were added, at commit c64931a, the total was 88.2 %, with host control at 80.8 %, the supervisor at 70.4 % and the install manager at 89.2 %.

| Unit | Lines | Hit | Coverage |
|---|---|---|---|
| cdc | 60 | 60 | 100.0 % |
| egress | 228 | 222 | 97.4 % |
| fabric | 162 | 162 | 100.0 % |
| flatey_core, flatey_top | 10 | 10 | 100.0 % |
| front_table | 215 | 203 | 94.4 % |
| host_ctrl | 1,320 | 1,254 | 95.0 % |
| ingress | 436 | 435 | 99.8 % |
| install_manager | 818 | 783 | 95.7 % |
| lookup_arbiter | 123 | 122 | 99.2 % |
| megaflow_engine | 463 | 448 | 96.8 % |
| rgmii_mac | 392 | 375 | 95.7 % |
| sram_ctrl | 108 | 106 | 98.1 % |
| supervisor | 490 | 473 | 96.5 % |
| total | 4,825 | 4,653 | 96.4 % |

Not run here: drops against partners faster and slower than the card (the harness does not count frames a faster partner cannot deliver), line rate for longer than a few milliseconds, and the smoke test on the synthesized netlist, which is not built.
