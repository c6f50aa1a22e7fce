# flatey-mfc

Production image of a five-port gigabit flow-offload card on a Lattice ECP5 LFE5U-85F-8 in CABGA554. Four RGMII ports face the network and a fifth links to the management processor that runs the switch agent. Every frame is parsed to the OpenFlow 1.0 match fields and looked up in a 4K-entry exact-match front table on chip, then on a miss in a tuple-space megaflow table of 64K entries held in an external 18-Mbit synchronous SRAM. The agent controls the card through control frames on port 4. Forwarded frames can be rewritten on their way out: new destination and source addresses and a pushed, popped or modified VLAN tag, from one of 256 profiles that the agent loads and that a flow's action selects.

The specification is in `doc/` (start at `doc/index.rst`). The RTL is SystemVerilog in `rtl/`, the protocol models are in `model/`, the C++ reference model in `refmodel/` and the testbenches in `tb/`.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, the SRAM controller's port check, pin plan check, budget derivations, unit testbenches, self-tests of the reference model and the checks, short top-level testbench against the reference model, four-state reset check, synthesis of the whole design, packing for the device, planted-fault check |
| `make pnr SEED=n` | place and route with nextpnr-ecp5 and judge every clock and crossing |
| `make ooc UNIT=<unit>` | synthesize and place and route one clk_core unit alone at the clock of `constraints/ooc_units.csv` (120 MHz) and judge its report in `build/ooc/<unit>/`; `OOC_PARAM=PORT=4` sets a top parameter and moves the run to `build/ooc/PORT4/<unit>/` |
| `make sram-ports` | synthesize `sram_ctrl` alone, which has three clocks and so is not placed by `make ooc`, and fail when one of its clk_core ports breaks the boundary rule or an input drives nothing (`build/ooc/sram_ctrl/`) |
| `make release` | the full-size runs from a clean checkout (`flow/release.sh`): lint, the SRAM controller's port check, pin plan, derivations, unit testbenches, synthesis and packing, then four seeds in the background beside the release cases, line coverage, the netlist smoke test and the four-state run, then the bitstream and flash images of the committed seed (`RELEASE_SEED` in the Makefile); every figure goes to `build/release/summary.txt` |
| `make images` | golden and field images of the committed seed's route, joined into one flash image and checked against the flash layout |
| `make -C tb netlist` | the smoke test on the synthesized netlist (release only) |
| `make -C tb coverage` | line coverage of the RTL over every top-level case, per unit, failing below 90 % |
| `make model` | the Murphi protocol models (needs the Debian package rumur) |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.

`flow/release.sh --dry-run --fail STEP` (with `RELEASE_SEED` set) walks the release without running anything and reports the named steps as failed. `python3 scripts/status_rows.py build/release/summary.txt` prints the rows of the status table below from a release summary.

`make ci` starts synthesis in the background and runs the other stages in turn beside it, each logged in `build/ci/<stage>.log`. A failed stage does not stop the others, and the last line, `ci: N passed, N failed`, counts the eleven stages. The unit runner and the planted-fault table are described in `tests/README.md`.

## Status

### Release 1.3

Release 1.3 is commit fcc0d37. It mends egress 4's control share. A full control queue of port 4 kept ordinary frames out of its main queue, so control frames took about three quarters of port 4 whatever `cfg_ctrl_share` was. Every source now marks its control frames, every sink gives a room flag for a new frame of each kind, and egress 4 raises each only while its own queue has 256 free words. The fabric also keeps a turn among sources for every sink. Without it, an injected frame to an overloaded port 4 could wait as long as the overload (design review rows 48 and 49). For closure, host control takes four copies of the core reset instead of one, and egress clears `profile_ready` from a flop. Pins, clocks and the floorplan are those of release 1.0.

Its release run (run 31) was made with `make release` from a clean clone of that commit, and its summary counts no failure. The rows below down to the four-state run are printed from that summary by `scripts/status_rows.py`, and the rows after them give the figures made outside that run, each with its commit. Its committed seed was 2. Seeds 2, 3 and 1 routed within the 100 minutes allowed a seed (3,981, 4,790 and 4,997 s) and met every clock, hold and every crossing: clk_core 102.15, 99.39 and 91.87 MHz against 90. Seed 4 did not finish routing (Known issues, routing time).

| Item | State | Figure | From |
|---|---|---|---|
| Synthesis and packing | fits | 42,015 LUT4, 45,605 flip-flops, 195 of 208 DP16KD | `make release` at commit fcc0d37, run 31 |
| Timing, seed 1 | met | every clock met (10 timed); hold violations 0; crossings over their bounds: none; router1: 278713 arcs, finished after 4997 s, 264683 arcs routed with rip-up, 0 arcs left | `make release` at commit fcc0d37, run 31 |
| Timing, seed 2 | met | every clock met (10 timed); hold violations 0; crossings over their bounds: none; router1: 278600 arcs, finished after 3981 s, 211806 arcs routed with rip-up, 0 arcs left | `make release` at commit fcc0d37, run 31 |
| Timing, seed 3 | met | every clock met (10 timed); hold violations 0; crossings over their bounds: none; router1: 278630 arcs, finished after 4790 s, 253782 arcs routed with rip-up, 0 arcs left | `make release` at commit fcc0d37, run 31 |
| Timing, seed 4 | not met | no clock, hold or crossing figures; router1: 278593 arcs, NOT FINISHED after 7239 s, 300080 arcs routed with rip-up, 11531 arcs left | `make release` at commit fcc0d37, run 31 |
| Four seeds | met | release rule: committed seed and at least one other meet every clock | `make release` at commit fcc0d37, run 31 |
| Release cases | 20 of 21 pass | failed: `mf_model_walk_after_move` | `make release` at commit fcc0d37, run 31 |
| Bar `bar_front_hits_partner_slow` | met | 14500 frames offered, 14500 forwarded, 0 punted, 0 without copy, full misses 0 | `make release` at commit fcc0d37, run 31 |
| Bar `bar_front_hits` | met | 14500 frames offered, 14500 forwarded, 0 punted, 0 without copy, full misses 0 | `make release` at commit fcc0d37, run 31 |
| Bar `bar_front_hits_push` | met | 14500 frames offered, 14500 forwarded, 0 punted, 0 without copy, full misses 0 | `make release` at commit fcc0d37, run 31 |
| Bar `bar_latency` | met | 2981 frames offered, 2981 forwarded, 0 punted, 0 without copy, full misses 0, worst bounded latency 1.198 us | `make release` at commit fcc0d37, run 31 |
| Bar `bar_latency_rewrite` | met | 2981 frames offered, 2981 forwarded, 0 punted, 0 without copy, full misses 0, worst bounded latency 1.206 us | `make release` at commit fcc0d37, run 31 |
| Bar `bar_latency_spaced` | met | 2181 frames offered, 2181 forwarded, 0 punted, 0 without copy, full misses 0, worst bounded latency 1.198 us | `make release` at commit fcc0d37, run 31 |
| Bar `bar_misses` | met | 9600 frames offered, 0 forwarded, 7742 punted, 1858 without copy, full misses 9600 | `make release` at commit fcc0d37, run 31 |
| Bar `bar_misses_every_tuple` | met | 9600 frames offered, 0 forwarded, 7743 punted, 1857 without copy, full misses 9600 | `make release` at commit fcc0d37, run 31 |
| Bar `bar_misses_rewrite` | met | 9600 frames offered, 9586 forwarded, 14 punted, 0 without copy, full misses 13 | `make release` at commit fcc0d37, run 31 |
| Bar `bar_front_hits_partner_fast` | met | 14500 frames offered, 14500 forwarded, 0 punted, 0 without copy, full misses 0 | `make release` at commit fcc0d37, run 31 |
| Line coverage | met | 97.0% of 5,714 RTL lines; lowest unit front_table at 94.6% | `make release` at commit fcc0d37, run 31 |
| Netlist smoke test | pass | simulated 14737.000 us in 13410637 evaluations, 63 frames offered, 90 received, frames 63 good, 0 bad, 0 injected; 60 forwarded, 3 punted, 0 without copy; requests 22, records 0, dump entries 12; model front hits 55, megaflow hits 5, full misses 3, profile writes 1, copies rewritten 12, dropped for length 0, hit tuple positions 1:5 | `make release` at commit fcc0d37, run 31 |
| PLL loop settings | met | check_pll: 2 PLL tiles carry the loop settings of ecppll | `make release` at commit fcc0d37, run 31 |
| Flash images | pass | golden 2,379,735 bytes at 000000, boot 400000; field 2,379,735 bytes at 400000, boot none | `make release` at commit fcc0d37, run 31 |
| Four-state run | pass | four-state check from 100000 ns for 5000 ns: 6251 samples, 0 unknown outputs; PASS no unknown output after reset | `make release` at commit fcc0d37, run 31 |
| Control share of port 4 under overload | met | 16.95 % of 23,886 words and 24.30 % of 24,229 words at shares of 44 and 62 out of 256 (release cases), 17.18 % of 5,354 words at 44 (`port4_ctrl_share`, CI), against 72.7 to 73.4 % on release 1.2's RTL | release cases in run 31, CI case at commit 400a761 |
| Unit testbenches | pass | 19 of 19 | `make release` at commit fcc0d37, run 31 |
| CI | pass | 11 of 11 stages, 61 of 61 CI cases, 10 of 10 active planted faults caught | fresh-clone CI (`.ci/run`, empty HOME) at commit fcc0d37 |
| Units alone | pass the out-of-context check | host control 124.89, egress 139.74 and egress port 4 134.28 MHz at commit fcc0d37; fabric 163.37 and profile table 178.35 MHz at commit 4559e38, whose RTL of those two units is unchanged; each within the boundary rule | `make ooc` (seed 3) |
| Growth per unit row | not met in the whole design | whole design: RGMII MAC +14.3 % in LUTs over release 1.0, host control +8.6 %, front table +3.9 %, egress +1.2 % and 32 block RAMs against 30 (+6.7 %), fabric -9.8 %, supervisor -18.4 %, the others within 3.9 %; alone: five egress units and the profile table +2.9 %, fabric +4.2 %, host control +4.5 % (Known issues, unit growth in the whole design) | `scripts/unit_growth.py` on the netlist of commit fcc0d37 and `make ooc` (seed 3) |

### Release 1.2

Release 1.2 is commit c9951f7. It mends a stall of port 4 under overload, the flow key of IPv4 headers with an IHL below 5 and of ARP headers other than Ethernet/IPv4, and RX_ER with RX_DV in a preamble, and gives both PLLs their charge pump and loop filter settings. It keeps the pins, the clocks and the floorplan of release 1.0 (`constraints/floorplan.py` is that of release 1.0 again). Its release run (run 28) was made with `make release` from a clean clone of that commit, and its summary counts no failure. The rows below down to the four-state run are printed from that summary by `scripts/status_rows.py`, and the rows after them give the figures made outside that run, each with its commit. Its committed seed was 1. Seeds 1, 2 and 4 routed within the 100 minutes allowed a seed (2,948, 5,127 and 4,576 s) and met every clock, hold and every crossing: clk_core 99.83, 91.27 and 94.45 MHz against 90. Seed 3 routed in 4,015 s but missed clk_core at 65.29 MHz (Known issues, closure with header rewrite). The trials that chose the floorplan are run 27.

| Item | State | Figure | From |
|---|---|---|---|
| Synthesis and packing | fits | 42,267 LUT4, 45,565 flip-flops, 195 of 208 DP16KD | `make release` at commit c9951f7, run 28 |
| Timing, seed 1 | met | every clock met (10 timed); hold violations 0; crossings over their bounds: none; router1: 279434 arcs, finished after 2948 s, 284474 arcs routed with rip-up, 0 arcs left | `make release` at commit c9951f7, run 28 |
| Timing, seed 2 | met | every clock met (10 timed); hold violations 0; crossings over their bounds: none; router1: 279209 arcs, finished after 5127 s, 271187 arcs routed with rip-up, 0 arcs left | `make release` at commit c9951f7, run 28 |
| Timing, seed 3 | not met | clk_core 65.29 MHz against 90; hold violations 0; crossings over their bounds: none; router1: 279174 arcs, finished after 4015 s, 237391 arcs routed with rip-up, 0 arcs left | `make release` at commit c9951f7, run 28 |
| Timing, seed 4 | met | every clock met (10 timed); hold violations 0; crossings over their bounds: none; router1: 279672 arcs, finished after 4576 s, 268155 arcs routed with rip-up, 0 arcs left | `make release` at commit c9951f7, run 28 |
| Four seeds | met | release rule: committed seed and at least one other meet every clock | `make release` at commit c9951f7, run 28 |
| Release cases | 18 of 19 pass | failed: `mf_model_walk_after_move` | `make release` at commit c9951f7, run 28 |
| Bar `bar_front_hits_partner_slow` | met | 14500 frames offered, 14500 forwarded, 0 punted, 0 without copy, full misses 0 | `make release` at commit c9951f7, run 28 |
| Bar `bar_front_hits` | met | 14500 frames offered, 14500 forwarded, 0 punted, 0 without copy, full misses 0 | `make release` at commit c9951f7, run 28 |
| Bar `bar_front_hits_push` | met | 14500 frames offered, 14500 forwarded, 0 punted, 0 without copy, full misses 0 | `make release` at commit c9951f7, run 28 |
| Bar `bar_latency` | met | 2981 frames offered, 2981 forwarded, 0 punted, 0 without copy, full misses 0, worst bounded latency 1.198 us | `make release` at commit c9951f7, run 28 |
| Bar `bar_latency_rewrite` | met | 2981 frames offered, 2981 forwarded, 0 punted, 0 without copy, full misses 0, worst bounded latency 1.206 us | `make release` at commit c9951f7, run 28 |
| Bar `bar_latency_spaced` | met | 2181 frames offered, 2181 forwarded, 0 punted, 0 without copy, full misses 0, worst bounded latency 1.198 us | `make release` at commit c9951f7, run 28 |
| Bar `bar_misses` | met | 9600 frames offered, 0 forwarded, 7742 punted, 1858 without copy, full misses 9600 | `make release` at commit c9951f7, run 28 |
| Bar `bar_misses_every_tuple` | met | 9600 frames offered, 0 forwarded, 7743 punted, 1857 without copy, full misses 9600 | `make release` at commit c9951f7, run 28 |
| Bar `bar_misses_rewrite` | met | 9600 frames offered, 9586 forwarded, 14 punted, 0 without copy, full misses 13 | `make release` at commit c9951f7, run 28 |
| Bar `bar_front_hits_partner_fast` | met | 14500 frames offered, 14500 forwarded, 0 punted, 0 without copy, full misses 0 | `make release` at commit c9951f7, run 28 |
| Line coverage | met | 96.9% of 5,704 RTL lines; lowest unit front_table at 94.6% | `make release` at commit c9951f7, run 28 |
| Netlist smoke test | pass | simulated 14737.000 us in 13410637 evaluations, 63 frames offered, 90 received, frames 63 good, 0 bad, 0 injected; 60 forwarded, 3 punted, 0 without copy; requests 22, records 0, dump entries 12; model front hits 55, megaflow hits 5, full misses 3, profile writes 1, copies rewritten 12, dropped for length 0, hit tuple positions 1:5 | `make release` at commit c9951f7, run 28 |
| PLL loop settings | met | check_pll: 2 PLL tiles carry the loop settings of ecppll | `make release` at commit c9951f7, run 28 |
| Flash images | pass | golden 2,379,735 bytes at 000000, boot 400000; field 2,379,735 bytes at 400000, boot none | `make release` at commit c9951f7, run 28 |
| Four-state run | pass | four-state check from 100000 ns for 5000 ns: 6251 samples, 0 unknown outputs; PASS no unknown output after reset | `make release` at commit c9951f7, run 28 |
| CI | pass | 11 of 11 stages, 59 of 59 CI cases, 10 of 10 active planted faults caught | fresh-clone CI (`.ci/run`, empty HOME) at the commit that adds this row |
| Units alone after the mends | pass the out-of-context check | fabric 164.77 MHz, egress 141.46, egress port 4 137.44, ingress port 0 142.03 and port 1 153.68 MHz, each within the boundary rule | `make ooc` (seed 3) on the RTL of commit 66d5920 |
| Growth per unit row | met | every row within a tenth of release 1.0; whole design: RGMII MAC +9.5 %, egress +9.1 % in LUTs and 30 to 32 block RAMs, front table +9.0 % with no change of RTL, fabric -9.7 %, the others within 3.8 %; alone: five egress units and the profile table +4.2 %, fabric +1.6 %, host control +4.0 %, five ingress units +0.9 %, the front table, install manager, lookup arbiter and megaflow engine unchanged | `scripts/unit_growth.py` on the netlist of commit c9951f7 and `make ooc` (seed 3) |

### Release 1.1

Release 1.1, the header rewrite upgrade, is commit ece28a5. Its release run (run 26) was made with `make release` from a clean clone of that commit, and its summary counts no failure. The rows below down to the four-state run are printed from that summary by `scripts/status_rows.py`, and the rows after them give the figures made outside that run, each with its commit. Its committed seed was 4. Seeds 4 and 2 routed within the 100 minutes allowed a seed (3,920 and 3,131 s) and met every clock, hold and every crossing: clk_core 101.12 and 92.22 MHz against 90, clk_tx 146.84 and 161.86 MHz against 125, largest crossing 7.35 ns against 8. Seeds 1 and 3 did not finish routing (Known issues, closure with header rewrite). Pins and clocks are those of release 1.0, but release 1.1 does not keep its floorplan: it adds fixed sites for 72 block RAMs of the port units and of the megaflow engine, without which no seed of the same netlist finished routing (run 24) and the routed seeds missed clk_core (run 25).

| Item | State | Figure | From |
|---|---|---|---|
| Synthesis and packing | fits | 41,843 LUT4, 45,529 flip-flops, 195 of 208 DP16KD | `make release` at commit ece28a5, run 26 |
| Timing, seed 1 | not met | no clock figures; hold violations ?; crossings over their bounds: none; router1: 278035 arcs, NOT FINISHED after 5508 s, 250722 arcs routed with rip-up, 11229 arcs left | `make release` at commit ece28a5, run 26 |
| Timing, seed 2 | met | every clock met (10 timed); hold violations 0; crossings over their bounds: none; router1: 278143 arcs, finished after 3131 s, 186075 arcs routed with rip-up, 0 arcs left | `make release` at commit ece28a5, run 26 |
| Timing, seed 3 | not met | no clock figures; hold violations ?; crossings over their bounds: none; router1: 278011 arcs, NOT FINISHED after 5574 s, 160201 arcs routed with rip-up, 37521 arcs left | `make release` at commit ece28a5, run 26 |
| Timing, seed 4 | met | every clock met (10 timed); hold violations 0; crossings over their bounds: none; router1: 278043 arcs, finished after 3920 s, 235722 arcs routed with rip-up, 0 arcs left | `make release` at commit ece28a5, run 26 |
| Four seeds | met | release rule: committed seed and at least one other meet every clock | `make release` at commit ece28a5, run 26 |
| Release cases | 17 of 18 pass | failed: `mf_model_walk_after_move` | `make release` at commit ece28a5, run 26 |
| Bar `bar_front_hits_partner_slow` | met | 14500 frames offered, 14500 forwarded, 0 punted, 0 without copy, full misses 0 | `make release` at commit ece28a5, run 26 |
| Bar `bar_front_hits` | met | 14500 frames offered, 14500 forwarded, 0 punted, 0 without copy, full misses 0 | `make release` at commit ece28a5, run 26 |
| Bar `bar_front_hits_push` | met | 14500 frames offered, 14500 forwarded, 0 punted, 0 without copy, full misses 0 | `make release` at commit ece28a5, run 26 |
| Bar `bar_latency` | met | 2981 frames offered, 2981 forwarded, 0 punted, 0 without copy, full misses 0, worst bounded latency 1.198 us | `make release` at commit ece28a5, run 26 |
| Bar `bar_latency_rewrite` | met | 2981 frames offered, 2981 forwarded, 0 punted, 0 without copy, full misses 0, worst bounded latency 1.206 us | `make release` at commit ece28a5, run 26 |
| Bar `bar_latency_spaced` | met | 2181 frames offered, 2181 forwarded, 0 punted, 0 without copy, full misses 0, worst bounded latency 1.198 us | `make release` at commit ece28a5, run 26 |
| Bar `bar_misses` | met | 9600 frames offered, 0 forwarded, 7742 punted, 1858 without copy, full misses 9600 | `make release` at commit ece28a5, run 26 |
| Bar `bar_misses_every_tuple` | met | 9600 frames offered, 0 forwarded, 7743 punted, 1857 without copy, full misses 9600 | `make release` at commit ece28a5, run 26 |
| Bar `bar_misses_rewrite` | met | 9600 frames offered, 9586 forwarded, 14 punted, 0 without copy, full misses 13 | `make release` at commit ece28a5, run 26 |
| Bar `bar_front_hits_partner_fast` | met | 14500 frames offered, 14500 forwarded, 0 punted, 0 without copy, full misses 0 | `make release` at commit ece28a5, run 26 |
| Line coverage | met | 96.9% of 5,685 RTL lines; lowest unit front_table at 94.6% | `make release` at commit ece28a5, run 26 |
| Netlist smoke test | pass | simulated 14737.000 us in 13410637 evaluations, 63 frames offered, 90 received, frames 63 good, 0 bad, 0 injected; 60 forwarded, 3 punted, 0 without copy; requests 22, records 0, dump entries 12; model front hits 55, megaflow hits 5, full misses 3, profile writes 1, copies rewritten 12, dropped for length 0, hit tuple positions 1:5 | `make release` at commit ece28a5, run 26 |
| Flash images | pass | golden 2,379,735 bytes at 000000, boot 400000; field 2,379,735 bytes at 400000, boot none | `make release` at commit ece28a5, run 26 |
| Four-state run | pass | four-state check from 100000 ns for 5000 ns: 6251 samples, 0 unknown outputs; PASS no unknown output after reset | `make release` at commit ece28a5, run 26 |
| CI | pass | 11 of 11 stages, 55 of 55 CI cases, 10 of 10 active planted faults caught (rows 12 to 14 drawn in the TX MAC, egress and profile table) | fresh-clone CI (`.ci/run`, empty HOME) at the commit that adds this row |
| Growth per unit row | met | every row within a tenth of release 1.0: whole design RGMII MAC +9.1 %, egress with the profile table +4.6 % in LUTs and 30 to 32 block RAMs, host control -2.2 %, the front table +8.9 % with no change of RTL; alone egress 917 logic cells against 914, five egress units and the profile table +4.1 %, host control +4.0 % | `scripts/unit_growth.py` at commit 97276c9, run 23 |
| Budgets | met on paper except four listed figures | latency sum 1,990 ns with rewrite and 1,945 ns without, against 2 us; refill of a popped frame 478 ns against 480 with its three-cycle start hold; profile reads 7.44 M/s against 45 M/s; open: megaflow capacity, the two ranges of frame lengths behind four hungry sinks (with and without pops) and the ingress buffer cover | `make derive` in runs 24 to 26 |
| Units alone with rewrite | pass the out-of-context check | egress 139.74 MHz, egress port 4 126.21, profile table 178.35, host control 123.05 MHz, every port at 1 level in and 0 out | `make ooc` at commit 97276c9 (seed 3), run 23 |
| Routing demand | peaks lower, more wire | tiles above 120 wires of estimated demand 45 on seed 4 of run 25 against 288 in run 24 and 107 to 160 for release 1.0; placer wire 536,869 to 553,063 in run 26 against 571,932 to 575,222 in run 24 and 498,740 to 530,610 for release 1.0 (seeds 3 and 4) | `scripts/placement_demand.py` and the placer's figures, runs 24 to 26 |

### Release 1.0

Release 1.0 is commit 649688d. Its release run (run 21) was made with `make release` from a clean clone of that commit, and its summary counts no failure. The rows below down to the four-state run are printed from that summary by `scripts/status_rows.py`, and the rows after them give the figures made outside that run, each with its commit. Its committed seed was 3. All four seeds routed within the 100 minutes allowed a seed (1,281 to 4,525 s) and met every clock, hold and every crossing: clk_core 97.25 MHz on seed 3 and 98.57, 90.41 and 95.08 MHz on seeds 1, 2 and 4 against 90, clk_tx 126.69 to 152.46 MHz against 125, and clk_tx90 to clk_tx at 0.94 ns against 5.5 on every seed. The bitstream and flash images of seed 3 were made. Commits after 649688d up to 60c4eb0 changed only documents, run records, `scripts/unit_usage.py`, the committed seed (back and forth) and the way `constraints/floorplan.py` finds its flops, which fixes the same flops at the same sites on the release netlist. The commits after 60c4eb0 add header rewrite, released as 1.1 above.

| Item | State | Figure | From |
|---|---|---|---|
| Synthesis and packing | fits | 40,947 LUT4, 42,363 flip-flops, 193 of 208 DP16KD | `make release` at commit 649688d |
| Timing, seed 1 | met | every clock met (10 timed); hold violations 0; crossings over their bounds: none; router1: 269872 arcs, finished after 3063 s, 222932 arcs routed with rip-up, 0 arcs left | `make release` at commit 649688d |
| Timing, seed 2 | met | every clock met (10 timed); hold violations 0; crossings over their bounds: none; router1: 269609 arcs, finished after 2709 s, 211465 arcs routed with rip-up, 0 arcs left | `make release` at commit 649688d |
| Timing, seed 3 | met | every clock met (10 timed); hold violations 0; crossings over their bounds: none; router1: 269595 arcs, finished after 4525 s, 223369 arcs routed with rip-up, 0 arcs left | `make release` at commit 649688d |
| Timing, seed 4 | met | every clock met (10 timed); hold violations 0; crossings over their bounds: none; router1: 269539 arcs, finished after 1281 s, 153452 arcs routed with rip-up, 0 arcs left | `make release` at commit 649688d |
| Four seeds | met | release rule: committed seed and at least one other meet every clock | `make release` at commit 649688d |
| Release cases | 14 of 15 pass | failed: `mf_model_walk_after_move` | `make release` at commit 649688d |
| Bar `bar_front_hits_partner_slow` | met | 14500 frames offered, 14500 forwarded, 0 punted, 0 without copy, full misses 0 | `make release` at commit 649688d |
| Bar `bar_front_hits` | met | 14500 frames offered, 14500 forwarded, 0 punted, 0 without copy, full misses 0 | `make release` at commit 649688d |
| Bar `bar_latency` | met | 2981 frames offered, 2981 forwarded, 0 punted, 0 without copy, full misses 0, worst bounded latency 1.182 us | `make release` at commit 649688d |
| Bar `bar_latency_spaced` | met | 2181 frames offered, 2181 forwarded, 0 punted, 0 without copy, full misses 0, worst bounded latency 1.182 us | `make release` at commit 649688d |
| Bar `bar_misses` | met | 9600 frames offered, 0 forwarded, 7742 punted, 1858 without copy, full misses 9600 | `make release` at commit 649688d |
| Bar `bar_misses_every_tuple` | met | 9600 frames offered, 0 forwarded, 7743 punted, 1857 without copy, full misses 9600 | `make release` at commit 649688d |
| Bar `bar_front_hits_partner_fast` | met | 14500 frames offered, 14500 forwarded, 0 punted, 0 without copy, full misses 0 | `make release` at commit 649688d |
| Line coverage | met | 96.6% of 5,332 RTL lines; lowest unit front_table at 94.6% | `make release` at commit 649688d |
| Netlist smoke test | pass | simulated 14737.000 us in 13410637 evaluations, 63 frames offered, 88 received, frames 63 good, 0 bad, 0 injected; 60 forwarded, 3 punted, 0 without copy; requests 20, records 0, dump entries 12; model front hits 55, megaflow hits 5, full misses 3, hit tuple positions 1:5 | `make release` at commit 649688d |
| Flash images | pass | golden 2,375,099 bytes at 000000, boot 400000; field 2,375,099 bytes at 400000, boot none | `make release` at commit 649688d |
| Four-state run | pass | four-state check from 100000 ns for 5000 ns: 6251 samples, 0 unknown outputs; PASS no unknown output after reset | `make release` at commit 649688d |
| Release summary | met | 0 failures, every step and every section of the summary | `make release` at commit 649688d, run 21 |
| Unit testbenches | pass | 15 of 15 entries, fault scripts included, in 612 s | `make release` at commit 649688d, run 21 |
| Planted faults | all caught | 7 of 7 active rows, 2 shown equivalent, 2 removed with their logic (row 6, equivalent before, lost its line when the beat multiplexer gave way to a registered beat word) | `make mutants` in fresh-clone CI at commit 1d1f2ca, whose RTL is that of 649688d; row 10 was moved to the fingerprint table's write enable, the line it was drawn on having gone |
| Protocol models | pass | message model 8.5 M and 5.0 M states, pipeline model 3.5 M states, megaflow model 1.6 M and 3.3 M states; the bypass-off variant and five megaflow variants fail as required | `make model` at commit 615fa27, whose models are those of fc2bd5f |
| CI cases | 42 of 42 pass | `mf_move_sets_used` added; `reset_rx_fifo_counts` and `reset_sram_held_read` pass since the fixes of their causes | `make sim` in fresh-clone CI at commit 1d1f2ca, whose RTL is that of 649688d (11 of 11 stages) |
| Megaflow capacity | not met | move limit 1024, seeds 1 to 5: 64,971 to 65,239 placed at the first refusal and 65,366 to 65,433 at 1 % refusals, against 65,536 | `tb/unit/megaflow_table`, run 11 |
| Megaflow removal rate | stated | a removal is answered at the end of the first purge pass that starts after its fence, 364.1 us a pass at `sweep_interval` 8, so an agent gets 5,500 to 11,000 removals a second with four requests in flight and 11,000 to 22,000 with the eight that the install manager keeps in progress (Specification, removal protocol); `mf_walk_after_move_paced` is answered at four every 366 us and passes, but reaches no move-sets-used order; while removals wait, purge passes take about 182 us each and the walk stops (Known issues) | run 15 (commit 20f7437); `mf_walk_after_move_paced` passed again in runs 16, 17 and 21 and at commit da40a2d (run 20) |
| Pin plan | pass | 141 pins, every bank and PCLK rule | `make pins` in run 21 |
| Budgets | met on paper except three listed figures | 1,934 ns latency sum against 2 us; 10 ingress cycles per minimum frame against 60.5; open: megaflow capacity, the supply of a sink of 69-to-85 and 133-to-138-byte frames behind four hungry sinks, and the ingress buffer cover (6,709 ns against 6,745 ns) | `make derive` in run 21 |
| Core units alone | 9 of 9 pass the out-of-context check | within the boundary rule and above 120 MHz: egress 148.30, fabric 168.95, front table 129.38, host control 130.89, ingress port 0 152.81 and port 4 145.99, install manager 145.82, lookup arbiter 138.56 and megaflow engine 128.80 MHz, every port at 1 level in and 0 out | `make ooc` at commit 649688d (seed 3), run 22 |
| SRAM controller ports | pass | every clk_core port within the boundary rule on `sram_ctrl`'s own synthesis, `sr_valid` at 1 LUT level into the request FIFO (4 at commit dab7696) and every output from a flop; placed alone with the clocks of `tb/unit/sram_ctrl` it reaches 209.03 MHz on clk_core and 201.82 MHz on clk_sram (seed 1) | `make sram-ports` at commit 5ebf5b8, run 19, and in run 21 |

## Known issues

Every missed target, failing test and part not yet built, with its reason. The CI judge reads the rows whose kind is `test (ci)`, so each name there is a case file of `tests/cases/`.

| Kind | Name | Reason |
|---|---|---|
| target | unit growth in the whole design | on the netlist of release 1.3 (commit fcc0d37) the whole-design row of the RGMII MAC is 14.3 % above release 1.0 (5,972 to 6,825 LUTs), more than the tenth that the upgrade allows, and egress is 1.2 % above it; on the netlist of commit 4559e38 the same rows were +17.3 % and +16.3 %, and the MAC's RTL has not changed since release 1.2, whose netlist gives 6,542; within the MAC the receive packer and the RX FIFO trade several hundred LUTs between netlists; the rows count cells by their names in the flattened netlist, which follow the nets that Yosys names them after, so they move by several hundred LUTs between units without a change of RTL; every unit with an out-of-context figure is within a tenth alone, and the MAC, which has none, grew from 891 to 983 LUT4 synthesized alone with header rewrite (+10.3 %, unit rows near the growth limit) |
| weakness | closure with header rewrite | release 1.3 (run 31) meets every clock on seeds 2, 3 and 1 with the release 1.0 floorplan, at 91.87 MHz on seed 1, whose clk_core path runs from port 0's egress `read_data` through the rewrite decision into the enable of `pf_rq_valid` (10.89 ns, 8.58 ns of it routing, two nets of about 2.3 ns between the egress logic and the flop); `profile_ready` is now cleared from a flop, but `pf_rq_valid`, `skid_valid`, `edit_head0` and `edit_head1` keep their logic-built set/reset nets, and the placer puts the request and ready flops toward the profile table; in release 1.2 (run 28) seed 3 missed clk_core at 65.29 MHz on `skid_valid` into the clear of `edit_head0` (15.32 ns); with the block RAM floorplan of release 1.1 the same netlist routed more slowly (run 27), so which seeds finish still changes with small changes of the floorplan or the netlist; the front table's block RAMs are placed freely |
| weakness | clk_core margin | clk_core is met on all four seeds of run 21 (commit 649688d), at 97.25 MHz on the committed seed 3 but at 90.41 MHz on seed 2, 0.5 % above the target; on seeds 1, 2 and 4 the critical path lies inside the megaflow engine, whose logic the placer spreads along the east edge beside the SRAM controller's region from y 14 to y 93, from `r2_partial` to the flops after `is_end` (10.15 and 10.52 ns, 8 LUT levels) and from `inst_pick` to `inst_mf` (11.06 ns, 7 levels), each with one net of 2.9 to 4.2 ns along that column; seed 3's path runs from a flop of the install manager's write sequencer at (80, 91) through a LUT at (87, 28) that the front table's logic shares into `credit_may` at (81, 91), 10.28 ns (see merged logic across units); the engine has no region, and a region for it beside the SRAM controller's was not tried |
| weakness | crossing bounds | every crossing is within its bound on all four seeds of run 21; clk_tx to clk_tx90 (0.94 ns) and the clk_ref reset levels of clk_core and clk_sram (1.13 to 2.28 ns, 7.25 ns on seed 3 of run 17) are bounded by flops that the floorplan fixes (design review row 40), but the others are bounded by placement only: the largest are the two reset levels of MAC 3 on seed 3, 7.53 ns against 8, from core reset copy 10 to the TX skid buffer's reset synchronizer and from the transmit reset to the TX FIFO's write-side reset, each an OR of two resets from two domains ahead of a `cdc_reset`; the TX and RX FIFO Gray pointers reach 4.8 to 6.6 ns and the register bridge's clk_core to clk_ref path 1.14 to 1.37 ns |
| target | 64K megaflows | two-choice bucketed placement with relocation falls just short of 65,536 after three attempts (one candidate slot, two buckets with a move limit of 256, the limit raised to 1024): the fill testbench `tb/unit/megaflow_table` on seeds 1 to 5 placed 64,971 to 65,239 at the first refusal and 65,366 to 65,433 when refusals reached 1 % of installs (run 11); two choices of buckets of eight hold at most 99.785 % of the slots (65,395) with random hashing, and a third candidate bucket, which would reach 65,535, changes the probe path (Specification, capacity) |
| test (release) | `mf_model_walk_after_move` | the case asks for 25 removals and 25 installs every 400 us, but the card answers a removal of a valid megaflow only after a purge pass, and the agent keeps four requests in flight, so about four removals are answered every 366 us at `sweep_interval` 8; removals of the third round are still unanswered when the case ends and the fourth round is never sent, so whether it reaches the move-sets-used rule is not known; the install manager testbench checks that rule directly |
| weakness | move sets used at the top level | `mf_move_sets_used` (ci) reaches the rule: the walk clears a megaflow's used bit, a relocation moves it ahead of the walk and the walk reads it again before any frame; it fails on a copy of the RTL in which a move does not set the used bit (the moved megaflow's frame is punted) and passes on the RTL, commit da40a2d (run 20); the case is timed to the walk that starts at the end of the first ageing pass, 457 us in, and reaches the rule with that walk from 60 us earlier to 40 us later, but no check fails if a change moves the walk further, and the faulty copy is not a planted fault, because the install manager's catcher runs only its unit testbench; `mf_walk_after_move_paced` still passes on that copy |
| target | ingress buffer cover | the ingress buffer of 512 words covers 6,709 ns of megaflow latency behind a 1518-byte miss at line rate, against a worst case of 6,745 ns at the miss bar (Derivations, ingress buffer); the registered ingress ports, the key and miss registers of the arbiter and the front table and the engine's input skid buffer added the cycles; in that worst case a frame would be refused as buffer full and counted; a deeper buffer costs ten block RAMs and seven misses in flight would take 0.5 us off the worst case |
| weakness | ingress bookkeeping depth | the end-of-frame decision is registered, so the last word's flag reaches only the decision flops, through 3 LUT levels (6 to 7 on port 4, from the parser's registered compares through the request and length checks), and the registered decision reaches the per-tag ring state through 2; the fabric read path (`rd_sink` to the sink heads) still takes 7 levels. Out of context port 0 routes at 160.64 MHz and port 4 at 148.85 MHz (commit 6a73b04), and on none of the four seeds of runs 16 and 21 is the unit on the clk_core critical path |
| weakness | frames during a receive reset | a frame whose carrier begins while the RX MAC is held in reset, that is until `rst_rx_port` ends and the RX FIFO has been drained, or in the two cycles after the release that close a frame cut by the reset, is skipped and counted nowhere; so is a frame whose first byte is still inside the input cells when the receive clock stops (Specification, RX FIFO overflow) |
| weakness | refill margin | a frame started on one cell is refilled within 511 ns against 512 ns when the four other egress sinks and the control unit all take nine-word cells, and within 411 ns behind the egress sinks alone (Derivations) |
| weakness | short last cells | a last cell of two to seven words takes a whole turn, so frames of 69 to 85 and 133 to 138 bytes sent back to back to one sink fall behind while four other sinks are hungry, 822 ns a 69-byte frame against 712 ns of wire time (Derivations) |
| target | LUT estimate | the megaflow engine (11,876 logic cells alone against 6,500, run 18; 10,516 before its ports were registered), host control (8,104 against 4,000 with the supervisor), the five ingress units with the arbiter and fabric (about 14,800 against 7,000) and the install manager (3,893 against 3,000, run 18) are over the requirement's per-unit estimates (run 03); the size of every unit at release 1.0, in the whole design and alone, is in run 22 |
| weakness | write skid drop | no test shows that the write skid buffer of `sram_ctrl` drops a beat that it holds when `sram_up` falls; an earlier form of the buffer with its drop tied off also passed the SRAM controller testbench |
| weakness | engine read priority | probe reads keep the SRAM port ahead of a held install-manager read because that read only enters an empty request register; the term that also keeps it out in the one cycle in which the register is empty and a probe read becomes ready (`!any_read` in `ir_move`) is not covered, and the engine testbench passes with it removed, although the read is then lost |
| test (unit) | transmit error at 10 Mb/s | `make -C tb/unit/rgmii_mac rewrite-error-10m` runs the header rewrite testbench at 10 Mb/s with its check that a frame ended early carries a transmit error (data held back past the preamble, a single edit beat, a core reset in the edit words), and fails with 7 errors because no error reaches the line. At 10 Mb/s both edges of TXC fall on rising edges of `clk_tx90`, in the half of each `clk_tx` cycle in which the DDR cell drives TX_EN onto TX_CTL, so the TX_EN xor TX_ER half is never sampled. The fault is older than header rewrite and is not fixed, and `make test` runs the rest of the 10 Mb/s rewrite run without this check |
| weakness | profile fence holds host control | while a profile fence waits, host control executes no other request and sends no record or link event, for up to 9.8 ms behind a full queue on a 10 Mb/s port; record acknowledgements, injected frames and install responses wait, the record time-out can expire, and an agent that keeps sending fills the receive ring of about 4 KB, after which port 4's ingress drops its other traffic (Control frames, requests); the agent is told to send nothing else meanwhile |
| weakness | fence guard | a profile fence marks the queued frames 2048 cycles (22.8 us) after it is executed, which assumes that a frame reaches its output queue within that time of its lookup result; the ingress buffer cover of 6.7 us bounds the wait behind a miss, but no derivation bounds the whole path from the last byte in to the queue, and the top-level checker assumes 10 us for it and 20 us for a fence answer to reach the agent |
| weakness | unit rows near the growth limit | in the whole design of release 1.2 the RGMII MAC row is 9.5 % above release 1.0 (5,972 to 6,542 LUTs), egress 9.1 % (5,077 to 5,541) and the front table 9.0 % with no change of its RTL, close to the tenth that the upgrade allows, because whole-design sizes move with the other units; the MAC was 9.1 % in run 23, and the MAC has no out-of-context figure; `rgmii_mac` synthesized alone grew from 891 to 983 LUT4 |
| weakness | underrun corner | found by reading the TX MAC: a word loaded in the same cycle as an underrun survives it, so a second frame with a transmit error can follow; plain and rewritten frames alike, left as it was because clearing the word on an underrun changes the framer for every frame |
| weakness | profile table checks | the profile table testbench's check that a read never returns a mix of old and new words was seen failing only on a behavioural model of the table, since removing the table's read hold-off changes nothing visible (reads trail the writes a word a cycle in the same order); host control's read request, served last, is not tested under saturated egress requests; egress holds `pf_rq_idle` low while it drops a queued frame for want of link |
| weakness | core reset in the edit words at the top level | `rw_reset_core_edit` resets the core at three offsets into a stream of rewritten frames on a 10 Mb/s port and checks the next rewritten frame, but whether a reset met a MAC that held part of a set is not observed at the pins; the MAC unit testbench checks it directly at every offset from 0 to 12 cycles |
| test (unit) | engine testbench on Icarus | `SIM=icarus tb/unit/megaflow_engine/run.sh` leaves misses unfinished from the eight-misses phase on (`not idle after 4000 cycles`), with the engine of commit 549e2c1 (3 misses) and with that of run 10 (1 miss), while the Verilator run passes; the cause is not known, and the Verilator run is the one `make unit` uses |
| weakness | merged logic across units | `scripts/check_merged.py` reads only flops, so logic that Yosys or ABC shares between two units fed by the same broadcast bus (a decode of the lookup results, say) is not reported; the release netlist has no flop merged across units, but shared LUTs were not searched; on seed 3 of run 21 the clk_core critical path passes such a LUT, named in the front table and driven from the install manager's write sequencer, placed 63 tiles from both ends |
| weakness | kept cut points | the port levels of the megaflow engine and of the write side of every clock-crossing FIFO rely on nets and flops marked keep, which stop ABC from folding a late input into a deeper cone; a kept net stays an output of ABC's network but does not cut it, so a Yosys or ABC that maps around it would raise the counts, which the out-of-context judge and `make sram-ports` would show; the flattened full synthesis maps differently, and there the engine's `sr_ready` reaches one of its flops through 2 levels at commits dab7696 and 5ebf5b8 (run 19); a FIFO of more than 16 words in LUT RAM still takes its valid through the bank decode of the write enable (2 levels), which in `sram_ctrl` is the write FIFO behind its skid buffer and not a port |
| weakness | walk request during a walk | found by a probe of `mf_reused_handle_ageing`: the install manager sets `walk_run` on a walk request and clears it when the walk reaches its last bucket, so a request that arrives while a walk still runs is absorbed and the next walk comes a pass later; the walk of 8K buckets takes nearly as long as an ageing pass at `sweep_interval` 8, and with sweeps accepted one cycle sooner the case saw its megaflows aged one pass late |
| weakness | ageing during removals | while removals wait for a purge pass the install manager runs purge passes back to back, about 182 us each at the front table's rate of a sweep every four cycles, and issues no ageing sweep, so no ageing pass ends and no walk starts; in `mf_walk_after_move_paced` no walk ran from 925 us to 3,324 us while four removals were answered every 366 us (run 20); the specification has an ageing sweep issued every `cfg_sweep_interval` cycles and counts a purge pass as 4096 of them, 364.1 us (Specification, ageing and removal protocol) |
| target | block RAM estimate | 195 DP16KD against the estimate of 154 (release 1.1, run 26): 196 at commit a412ad2, one more for the relocation path of 1024 victims, less the four of the front table's second copy of the handle valid bitmap, which the table no longer keeps (84 in its out-of-context synthesis), 193 at release 1.0, and two more for the profile table of header rewrite; the rest of the overrun is the fingerprint table (32), the handle bitmaps, the relocation path and the record buffer; the device has 208 |
| target | HSTL18 I/O standard | nextpnr and Trellis have no HSTL18_I, so the SRAM pins use SSTL18_I at the same 1.8 V with VREF (Timing budget) |
| weakness | routing time | the committed seed of release 1.3 routed in 3,981 s and seeds 3 and 1 in 4,790 and 4,997 s, but seed 4 had 11,531 arcs left after 7,239 s, and seeds 5 and 6 of the same netlist had 12,142 and 12,974 left when they were stopped after 6,390 and 6,484 s (run 31); the netlist of commit 4559e38 finished only two seeds, in 5,705 and 6,092 s (runs 29 and 30), and release 1.2's routed in 2,948 to 5,127 s, so about half the seeds of a netlist now route within the 100 minutes that `scripts/check_timing.py` allows; host control's reset, 3,693 flops as one net in run 29, is split into four copies of 480 to 1,785 flops at release 1.3, but no run compared the two on one placement, so its share in the shorter times is not known; the densest windows lie over the front table and host control at 1.5 to 1.7 times the mean wire count; the other unit resets reach 600 to 900 flops; in run 17 a seed that routed in 5,583 s on an idle machine did not finish within 6,300 s on a loaded one, so the margin depends on the load |
| weakness | port 4 room cases depend on timing | `port4_queue_room`, `port4_queue_room_control` and `port4_queue_room_records` failed on the RTL before the room flags were split and pass on it now, but the harness is deterministic, so their reach was probed only by small changes of the cases: 8 of 9 pacing variants of the first and 4 of 4 of the second stalled port 4 on the old RTL, the second only with dumps of eight slots (seven and nine passed); a change elsewhere can move the timing so that a case no longer reaches the rule; in `port4_queue_room` the stall shows as unanswered requests and missing counts, not as a cut frame |
| weakness | room flag timing | a continuing cell of a new frame is judged on `snk_room` only after that flag has left the previous frame, which rests on the fabric holding a sink four cycles after each cell and on the room latency (one cycle of margin); the testbench probe `tb/probes/sink_room_probe.sv` fails a continuing word that finds its queue full, and was seen to fire with the room flags of egress forced high, but no assertion checks the flag's frame directly |
| weakness | host control behind a waiting control frame | host control sends its frames in the order it builds them through two slots, so a control frame held back by egress 4's credit, or an injected frame waiting for a sink, holds back every frame built after it; while both slots wait no request is executed and no record or link event is sent, and the receive ring of about 4 KB fills as during a profile fence; with port 4's main queue kept busy a control frame waits for at most W(256 - s)/s words of ordinary frames, at most 49,152/s, and at share 0 until the main queue empties (Specification, host control); `port4_inject_overload` bounds register reads at 100 us under one such load only |
| weakness | control share check | `expect_share` counts whole frames by the time they start and checks the share only while ordinary frames wait at port 4, which the share cases arrange by overload; it does not count the edit words of rewritten frames, and an injected frame shorter than 60 bytes would count its padding |
| weakness | record frames in the port 4 derivation | the port 4 table of *Derivations* counts 31 records, 191 words, to a full record frame, but host control sends at most 30 records in a frame (185 words), so the frames hold 120 records, not 124; the figure is older than release 1.3 |
| weakness | false carrier in the PHY model | the PHY model always sends two idle bytes between false carrier and the next preamble, so an RX MAC that clears its error flag on every idle cycle but ignores RX_DV is not told apart, and a frame cut during its false carrier is not reported as offered |
| weakness | SNAP headers in the reference model | the reference model takes the type of a SNAP header with a zero OUI, while *Specification*, flow key, says LLC and SNAP headers are not decoded (dl_type 05FF, as the card does); no case sends such a frame |
| weakness | netlist block RAM model | the netlist smoke test simulates `DP16KD` with the project's own model (`tb/netlist/DP16KD.v`), because Yosys has none; it covers only the modes that Yosys maps memories to, and `tb/unit/netlist_bram` checks it against the project's reading of those modes, not against the device |
| weakness | netlist smoke test reach | one short case of 63 frames; the first-cycle probes are not bound into the netlist, and a synthesis fault in logic that the case does not reach (resets, speed changes, ageing) passes unseen |
| check | flash images of the card | `make images` in run 21 packed the golden image with boot address 0x400000 and the field image of seed 3, 2,375,099 bytes each, device ID 0x41113043, each inside its 4 MB region; no image has been loaded into a card |
