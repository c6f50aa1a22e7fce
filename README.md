# flatey-mfc

Production image of a five-port gigabit flow-offload card on a Lattice ECP5 LFE5U-85F-8 in CABGA554. Four RGMII ports face the network and a fifth links to the management processor that runs the switch agent. Every frame is parsed to the OpenFlow 1.0 match fields and looked up in a 4K-entry exact-match front table on chip, then on a miss in a tuple-space megaflow table of 64K entries held in an external 18-Mbit synchronous SRAM. The agent controls the card through control frames on port 4.

The specification is in `doc/` (start at `doc/index.rst`). The RTL is SystemVerilog in `rtl/`, the protocol models are in `model/`, the C++ reference model in `refmodel/` and the testbenches in `tb/`.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, pin plan check, budget derivations, unit testbenches, self-tests of the reference model and the checks, short top-level testbench against the reference model, four-state reset check, synthesis of the whole design, packing for the device, planted-fault check |
| `make pnr SEED=n` | place and route with nextpnr-ecp5 and judge every clock and crossing |
| `make ooc UNIT=<unit>` | synthesize and place and route one clk_core unit alone at the clock of `constraints/ooc_units.csv` (120 MHz) and judge its report in `build/ooc/<unit>/`; `OOC_PARAM=PORT=4` sets a top parameter and moves the run to `build/ooc/PORT4/<unit>/` |
| `make release` | the full-size runs from a clean checkout (`flow/release.sh`): lint, pin plan, derivations, unit testbenches, synthesis and packing, then four seeds in the background beside the release cases, line coverage, the netlist smoke test and the four-state run, then the bitstream and flash images of the committed seed (`RELEASE_SEED` in the Makefile); every figure goes to `build/release/summary.txt` |
| `make images` | golden and field images of the committed seed's route, joined into one flash image and checked against the flash layout |
| `make -C tb netlist` | the smoke test on the synthesized netlist (release only) |
| `make -C tb coverage` | line coverage of the RTL over every top-level case, per unit, failing below 90 % |
| `make model` | the Murphi protocol models (needs the Debian package rumur) |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.

`flow/release.sh --dry-run --fail STEP` (with `RELEASE_SEED` set) walks the release without running anything and reports the named steps as failed. `python3 scripts/status_rows.py build/release/summary.txt` prints the rows of the status table below from a release summary.

`make ci` starts synthesis in the background and runs the other stages in turn beside it, each logged in `build/ci/<stage>.log`. A failed stage does not stop the others, and the last line, `ci: N passed, N failed`, counts the ten stages. The unit runner and the planted-fault table are described in `tests/README.md`.

## Status

The release run (run 14) was made with `make release` from a clean clone of commit fc2bd5f. Its rows below are printed from its summary by `scripts/status_rows.py`, and the rows after them give the figures made outside that run, each with its commit. The committed seed is 1 (`RELEASE_SEED` in the Makefile). It did not route within the 100 minutes that a seed is allowed, so the release rule, the bitstream and the flash images of this release are not met, and clk_core misses 90 MHz on every seed that routed (Known issues).

| Item | State | Figure | From |
|---|---|---|---|
| Synthesis and packing | fits | 40,667 LUT4, 40,448 flip-flops, 193 of 208 DP16KD | `make release` at commit fc2bd5f, run 14 |
| Timing, seed 1 | not met | no clock figures; hold violations ?; crossings over their bounds: none; router1: 267335 arcs, NOT FINISHED after 6062 s, 110523 arcs routed with rip-up, 54881 arcs left | `make release` at commit fc2bd5f, run 14 |
| Timing, seed 2 | not met | clk_core 78.99 MHz against 90; clk_tx 104.22 MHz against 125; hold violations 0; crossings over their bounds: none; router1: 267126 arcs, finished after 3217 s, 160346 arcs routed with rip-up, 0 arcs left | `make release` at commit fc2bd5f, run 14 |
| Timing, seed 3 | not met | no clock figures; hold violations ?; crossings over their bounds: none; router1: 267036 arcs, NOT FINISHED after 5890 s, 130853 arcs routed with rip-up, 35076 arcs left | `make release` at commit fc2bd5f, run 14 |
| Timing, seed 4 | not met | no clock figures; hold violations ?; crossings over their bounds: none; router1: 267068 arcs, NOT FINISHED after 5966 s, 149940 arcs routed with rip-up, 30930 arcs left | `make release` at commit fc2bd5f, run 14 |
| Four seeds | not met, step FAIL (exit 1) | release rule not met | `make release` at commit fc2bd5f, run 14 |
| Release cases | 14 of 15 pass | failed: `mf_model_walk_after_move` | `make release` at commit fc2bd5f, run 14 |
| Bar `bar_front_hits_partner_slow` | met | 14500 frames offered, 14500 forwarded, 0 punted, 0 without copy, full misses 0 | `make release` at commit fc2bd5f, run 14 |
| Bar `bar_front_hits` | met | 14500 frames offered, 14500 forwarded, 0 punted, 0 without copy, full misses 0 | `make release` at commit fc2bd5f, run 14 |
| Bar `bar_latency` | met | 2981 frames offered, 2981 forwarded, 0 punted, 0 without copy, full misses 0, worst bounded latency 1.190 us | `make release` at commit fc2bd5f, run 14 |
| Bar `bar_latency_spaced` | met | 2181 frames offered, 2181 forwarded, 0 punted, 0 without copy, full misses 0, worst bounded latency 1.190 us | `make release` at commit fc2bd5f, run 14 |
| Bar `bar_misses` | met | 9600 frames offered, 0 forwarded, 7743 punted, 1857 without copy, full misses 9600 | `make release` at commit fc2bd5f, run 14 |
| Bar `bar_misses_every_tuple` | met | 9600 frames offered, 0 forwarded, 7743 punted, 1857 without copy, full misses 9600 | `make release` at commit fc2bd5f, run 14 |
| Bar `bar_front_hits_partner_fast` | met | 14500 frames offered, 14500 forwarded, 0 punted, 0 without copy, full misses 0 | `make release` at commit fc2bd5f, run 14 |
| Line coverage | met | 96.6% of 5,283 RTL lines; lowest unit front_table at 94.5% | `make release` at commit fc2bd5f, run 14 |
| Netlist smoke test | pass | simulated 14737.000 us in 13410637 evaluations, 63 frames offered, 88 received, frames 63 good, 0 bad, 0 injected; 60 forwarded, 3 punted, 0 without copy; requests 20, records 0, dump entries 12; model front hits 55, megaflow hits 5, full misses 3, hit tuple positions 1:5 | `make release` at commit fc2bd5f, run 14 |
| Flash images | fail, step FAIL (exit 2) | no images | `make release` at commit fc2bd5f, run 14 |
| Four-state run | fail, step FAIL (exit 2) | missing: no figures in build/release/icarus.log | `make release` at commit fc2bd5f, run 14 |
| Unit testbenches | pass | 15 of 15 entries, fault scripts included; the release run failed `install_manager.faults` on a planted-fault pattern that named a rewritten line, fixed here | `tests/run_unit.sh` in CI at commit ba0a515, all 15 entries |
| Four-state run | pass | no unknown control output after reset; the release run did not build it, because Icarus rejected one assignment pattern, rewritten here | `make icarus` at commit 3fac66d |
| Planted faults | all caught | 7 of 7 active rows, 2 shown equivalent, 2 removed with their logic (row 6, equivalent before, lost its line when the beat multiplexer gave way to a registered beat word) | `make mutants` at commit 3fac66d |
| Protocol models | pass | message model 8.5 M and 5.0 M states, pipeline model 3.5 M states, megaflow model 1.6 M and 3.3 M states; the bypass-off variant and five megaflow variants fail as required | `make model` at commit 615fa27, whose models are those of fc2bd5f |
| CI cases | 41 of 41 pass (to be rerun on the merged RTL) | none | `make sim` |
| Megaflow capacity | not met | move limit 1024, seeds 1 to 5: 64,971 to 65,239 placed at the first refusal and 65,366 to 65,433 at 1 % refusals, against 65,536 | `tb/unit/megaflow_table`, run 11 |
| Megaflow removal rate | stated | a removal is answered at the end of the first purge pass that starts after its fence, 364.1 us a pass at `sweep_interval` 8, so an agent gets 5,500 to 11,000 removals a second with four requests in flight and 11,000 to 22,000 with the eight that the install manager keeps in progress (Specification, removal protocol); `mf_walk_after_move_paced` is answered at four every 366 us | run 14 |
| Pin plan | pass | 141 pins, every bank and PCLK rule | `make pins` in run 14 |
| Budgets | met on paper except three listed figures | 1,934 ns latency sum against 2 us; open: megaflow capacity, the supply of a sink of 69-to-85 and 133-to-138-byte frames behind four hungry sinks, and the ingress buffer cover (6,709 ns against 6,745 ns) | `make derive` at commit 8f3bbe2 |
| Second netlist, seeds 1 and 2 | not met | netlist of commit d3b018b, whose RTL differs only in the install manager's held read: seed 1 routed in 4,625 s, clk_core 88.22 MHz and clk_tx 121.21 MHz, every other clock and crossing met, no hold violation; seed 2 routed in 6,361 s, over the 100-minute limit, at clk_core 79.08 MHz and clk_tx 153.73 MHz | run 14 |
| Core units alone | 4 of 8 pass the out-of-context check | within the boundary rule and above 120 MHz: egress 140.27, fabric 169.26, ingress (port 0) 139.16 and lookup arbiter 140.81 MHz; above 120 MHz but over the boundary rule: install manager 162.18, host control 127.03 and megaflow engine 125.31 MHz; the front table was stopped unrouted by the 40-minute limit | `make ooc` at commit f247a74, whose RTL is that of fc2bd5f |
| Install manager and megaflow engine alone | install manager passes, engine over the boundary rule as listed | install manager 152.63 MHz with every port within the rule (`ir_ready` at one level, 3 before); megaflow engine 120.70 MHz with the fingerprint port at 6 levels and the record credit as before, the rest of its ports within the rule | `make ooc` at commit 9d6ed43 |
| Flash images of seed 2 | pass, no release | golden image with boot address 0x400000 and field image, 2,375,099 bytes each, device ID 0x41113043, each inside its 4 MB region; seed 2 misses clk_core and clk_tx | `make images` at commit 3fac66d on seed 2's route of run 14 |

## Known issues

Every missed target, failing test and part not yet built, with its reason. The CI judge reads the rows whose kind is `test (ci)`, so each name there is a case file of `tests/cases/`.

| Kind | Name | Reason |
|---|---|---|
| target | clk_core 90 MHz | not met after four attempts; the best release figure is 78.99 MHz (run 14, seed 2, commit fc2bd5f), and the netlist of commit d3b018b, which differs only in the install manager's held read, reached 88.22 MHz on seed 1 (run 14); the attempts were the floorplan and local resets (run 02), the registered arbiter results (run 04), the registered choice of port and the precomputed token counts (run 07) and the boundary rule in every core unit (runs 08 to 12); the limits are now the frame bookkeeping of port 4's ingress, one cycle from the word count through the length limit to a read of the copies RAM, which the placer put 60 rows away (12.66 ns, 11.00 of it routing), the sink registers of the five egress units, which Yosys merged into one flop that feeds all five (11.33 ns on d3b018b), and congestion that left three of four seeds unrouted after 100 minutes; keeping the per-unit copies apart in synthesis and splitting the ingress bookkeeping are the next steps |
| target | clk_tx 125 MHz | 104.22 MHz on seed 2 of run 14 and 121.21 MHz on seed 1 of commit d3b018b, where every earlier run met it with 142 MHz or more; with the MACs placed freely, the TX FIFO's clk_tx read side follows its block RAM toward the core, and the path from the TX MAC's load logic near the pad to the FIFO and back was 9.60 ns with 7.10 ns of routing; a skid buffer now lies between the FIFO's read port and the TX MAC, so the FIFO takes a ready from a flop and no path crosses that distance twice, but no full route has been made with it (the MAC alone, out of context on seed 1, gives clk_tx 186.60 MHz against 189.61 MHz before) |
| target | crossing bounds | every crossing is within its bound on the two seeds that routed, seed 2 of the release netlist and seed 1 of commit d3b018b (run 14), with clk_core to clk_ref at 1.15 and 4.18 ns and clk_tx to clk_tx90 at 0.71 ns against 8 and 5.5 ns, since the bridge fields are sampled in flops and the TXC reset flop sits beside its pad (runs 12 and 14); the three seeds that did not route give no figure, so all four seeds are not shown |
| target | 64K megaflows | two-choice bucketed placement with relocation falls just short of 65,536 after three attempts (one candidate slot, two buckets with a move limit of 256, the limit raised to 1024): the fill testbench `tb/unit/megaflow_table` on seeds 1 to 5 placed 64,971 to 65,239 at the first refusal and 65,366 to 65,433 when refusals reached 1 % of installs (run 11); two choices of buckets of eight hold at most 99.785 % of the slots (65,395) with random hashing, and a third candidate bucket, which would reach 65,535, changes the probe path (Specification, capacity) |
| test (release) | `mf_model_walk_after_move` | the case asks for 25 removals and 25 installs every 400 us, but the card answers a removal of a valid megaflow only after a purge pass, and the agent keeps four requests in flight, so about four removals are answered every 366 us at `sweep_interval` 8; removals of the third round are still unanswered when the case ends and the fourth round is never sent, so whether it reaches the move-sets-used rule is not known; the install manager testbench checks that rule directly |
| weakness | move sets used at the top level | `mf_walk_after_move_paced` (release) keeps its removals within the rate the card answers, about four every 366 us at `sweep_interval` 8, and passes, but it also passed on a copy of the RTL in which a move does not set the used bit, and so did two probe cases, not kept, of 24 and 60 rounds of fresh megaflows relocated 100 to 250 us after they were installed; no top-level case is known to reach the rule, while the install manager testbench fails on that copy (handle 62514 aged at the first walk read since its install or its last move) |
| target | ingress buffer cover | the ingress buffer of 512 words covers 6,709 ns of megaflow latency behind a 1518-byte miss at line rate, against a worst case of 6,745 ns at the miss bar (Derivations, ingress buffer); the registered ingress ports, the key and miss registers of the arbiter and the front table and the engine's input skid buffer added the cycles; in that worst case a frame would be refused as buffer full and counted; a deeper buffer costs ten block RAMs and seven misses in flight would take 0.5 us off the worst case |
| weakness | ingress bookkeeping depth | the end-of-frame decision is registered, so the last word's flag reaches only the decision flops, through 3 LUT levels (6 to 7 on port 4, from the parser's registered compares through the request and length checks), and the registered decision reaches the per-tag ring state through 2; the fabric read path (`rd_sink` to the sink heads) still takes 7 levels. Out of context port 0 routes at 160.64 MHz and port 4 at 148.85 MHz (commit 6a73b04), but the change has not been routed on the full device, where run 14 lost 11 ns to routing in this unit |
| weakness | frames during a receive reset | a frame whose carrier begins while the RX MAC is held in reset, that is until `rst_rx_port` ends and the RX FIFO has been drained, or in the two cycles after the release that close a frame cut by the reset, is skipped and counted nowhere; so is a frame whose first byte is still inside the input cells when the receive clock stops (Specification, RX FIFO overflow) |
| weakness | refill margin | a frame started on one cell is refilled within 511 ns against 512 ns when the four other egress sinks and the control unit all take nine-word cells, and within 411 ns behind the egress sinks alone (Derivations) |
| weakness | short last cells | a last cell of two to seven words takes a whole turn, so frames of 69 to 85 and 133 to 138 bytes sent back to back to one sink fall behind while four other sinks are hungry, 822 ns a 69-byte frame against 712 ns of wire time (Derivations) |
| target | LUT estimate | the megaflow engine (11,765 logic cells alone against 6,500, run 10; 10,516 before its ports were registered), host control (8,104 against 4,000 with the supervisor), the five ingress units with the arbiter and fabric (about 14,800 against 7,000) and the install manager (3,553 against 3,000) are over the requirement's per-unit estimates (run 03) |
| target | engine fingerprint port | the install manager's fingerprint port (`fp_rd_bucket`, `fp_we`, `fp_wr_slot`) reaches the fingerprint block RAMs of the megaflow engine through 6 LUT levels (write enable per bank and column, the port B address shared with the clear pass, and the compare that forwards a write into a probe word of the same cycle) against the boundary rule's 1; registering it would return `fp_rd_word` a cycle later and let a write reach the next cycle's read a cycle late, and both are the install manager's contracts (run 10) |
| target | SRAM request port | `sr_valid` reaches the write pointers of the request FIFO in `sram_ctrl` through 4 levels; a skid buffer there, as on the write port, costs a cycle on every probe read, which takes the worst miss latency to 6.83 us against the 6.78 us that the ingress buffer covers (run 10) |
| weakness | write skid drop | no test shows that the write skid buffer of `sram_ctrl` drops a beat that it holds when `sram_up` falls; an earlier form of the buffer with its drop tied off also passed the SRAM controller testbench |
| weakness | engine read priority | probe reads keep the SRAM port ahead of a held install-manager read because that read only enters an empty request register; the term that also keeps it out in the one cycle in which the register is empty and a probe read becomes ready (`!any_read` in `ir_move`) is not covered, and the engine testbench passes with it removed, although the read is then lost |
| test (unit) | core reset during a transmission | `make -C tb/unit/rgmii_mac core-reset-cut` asserts a core reset 2 us into a 1500-byte frame on the MAC's loopback and then sends a 90-byte frame; it fails with the 90-byte frame not received, because the framer, which the core reset does not reach, is left discarding the rest of the cut frame until a last word that the emptied TX FIFO never delivers, and the next frame that the check receives is 276 bytes long against 60. A trial that cleared the discard on a core reset got the 90-byte frame through but received it 306 bytes long, so the receive side also joins part of the cut frame to the next one; neither is fixed, and the check is kept out of `make unit` so that CI runs the rest |
| test (unit) | engine testbench on Icarus | `SIM=icarus tb/unit/megaflow_engine/run.sh` leaves misses unfinished from the eight-misses phase on (`not idle after 4000 cycles`), with the engine of commit 549e2c1 (3 misses) and with that of run 10 (1 miss), while the Verilator run passes; the cause is not known, and the Verilator run is the one `make unit` uses |
| weakness | kept cut points | the port levels of the megaflow engine rely on nets marked keep, which stop ABC from folding a late input into a deeper cone; a Yosys that merged through them would raise the counts, which the out-of-context judge would show |
| weakness | walk request during a walk | found by a probe of `mf_reused_handle_ageing`: the install manager sets `walk_run` on a walk request and clears it when the walk reaches its last bucket, so a request that arrives while a walk still runs is absorbed and the next walk comes a pass later; the walk of 8K buckets takes nearly as long as an ageing pass at `sweep_interval` 8, and with sweeps accepted one cycle sooner the case saw its megaflows aged one pass late |
| target | block RAM estimate | 193 DP16KD against the estimate of 154: 196 at commit a412ad2, one more for the relocation path of 1024 victims, less the four of the front table's second copy of the handle valid bitmap, which the table no longer keeps (84 in its out-of-context synthesis); the rest of the overrun is the fingerprint table (32), the handle bitmaps, the relocation path and the record buffer; the device has 208 |
| target | HSTL18 I/O standard | nextpnr and Trellis have no HSTL18_I, so the SRAM pins use SSTL18_I at the same 1.8 V with VREF (Timing budget) |
| target | routing time | a seed must finish routing within 100 minutes, and `scripts/check_timing.py` fails a run that is unfinished or slower; in run 14 seed 2 routed in 3,217 s and seeds 1, 3 and 4 were stopped at 100 minutes with 54,881, 35,076 and 30,930 arcs left, and on the netlist of commit d3b018b seed 1 took 4,625 s and seed 2 6,361 s; the densest routing lies over the front table and host control and over the ingress units of ports 2 to 4, at 1.6 to 1.7 times the mean (run 14), and the front table alone does not route within 40 minutes |
| weakness | netlist block RAM model | the netlist smoke test simulates `DP16KD` with the project's own model (`tb/netlist/DP16KD.v`), because Yosys has none; it covers only the modes that Yosys maps memories to, and `tb/unit/netlist_bram` checks it against the project's reading of those modes, not against the device |
| weakness | netlist smoke test reach | one short case of 63 frames; the first-cycle probes are not bound into the netlist, and a synthesis fault in logic that the case does not reach (resets, speed changes, ageing) passes unseen |
| check | flash images of the card | the release run made no bitstream and no flash image, because the committed seed 1 did not route; `make images` with `IMAGE_CONFIG` set to seed 2's route (run by hand at commit 3fac66d on the route of fc2bd5f) packed the golden image with boot address 0x400000 and the field image, 2,375,099 bytes each, and its check passed (device ID 0x41113043, each image inside its 4 MB region); that route misses clk_core and clk_tx, so these images are no release |
| target | release rule and bitstream | run 14 (`make release` at commit fc2bd5f) meets no clock set on any seed: seed 2 misses clk_core and clk_tx, and seeds 1, 3 and 4 did not route within 100 minutes, so the committed seed (1, `RELEASE_SEED` in the Makefile) has no bitstream; the run's unit step failed on a planted-fault pattern and its four-state run did not build, both fixed in later commits (f247a74 and 3fac66d) whose RTL differs only in the form of one assignment |
