# flatey-mfc

Production image of a five-port gigabit flow-offload card on a Lattice ECP5 LFE5U-85F-8 in CABGA554. Four RGMII ports face the network and a fifth links to the management processor that runs the switch agent. Every frame is parsed to the OpenFlow 1.0 match fields and looked up in a 4K-entry exact-match front table on chip, then on a miss in a tuple-space megaflow table of 64K entries held in an external 18-Mbit synchronous SRAM. The agent controls the card through control frames on port 4.

The specification is in `doc/` (start at `doc/index.rst`). The RTL is SystemVerilog in `rtl/`, the protocol models are in `model/`, the C++ reference model in `refmodel/` and the testbenches in `tb/`.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, pin plan check, budget derivations, unit testbenches, self-tests of the reference model and the checks, short top-level testbench against the reference model, four-state reset check, synthesis of the whole design, packing for the device, planted-fault check |
| `make pnr SEED=n` | place and route with nextpnr-ecp5 and judge every clock and crossing |
| `make ooc UNIT=<unit>` | synthesize and place and route one clk_core unit alone at the clock of `constraints/ooc_units.csv` (120 MHz) and judge its report in `build/ooc/<unit>/` |
| `make release` | the full-size runs from a clean checkout (`flow/release.sh`): lint, pin plan, derivations, unit testbenches, synthesis and packing, then four seeds in the background beside the release cases, line coverage, the netlist smoke test and the four-state run, then the bitstream and flash images of the committed seed (`RELEASE_SEED` in the Makefile); every figure goes to `build/release/summary.txt` |
| `make images` | golden and field images of the committed seed's route, joined into one flash image and checked against the flash layout |
| `make -C tb netlist` | the smoke test on the synthesized netlist (release only) |
| `make -C tb coverage` | line coverage of the RTL over every top-level case, per unit, failing below 90 % |
| `make model` | the Murphi protocol models (needs the Debian package rumur) |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.

`flow/release.sh --dry-run --fail STEP` (with `RELEASE_SEED` set) walks the release without running anything and reports the named steps as failed. `python3 scripts/status_rows.py build/release/summary.txt` prints the rows of the status table below from a release summary.

`make ci` starts synthesis in the background and runs the other stages in turn beside it, each logged in `build/ci/<stage>.log`. A failed stage does not stop the others, and the last line, `ci: N passed, N failed`, counts the ten stages. The unit runner and the planted-fault table are described in `tests/README.md`.

## Status

Figures below name the commit and run they come from. Place-and-route records are in `runs/`.

| Item | State | Figure | From |
|---|---|---|---|
| Unit testbenches | pass | 14 of 14 entries, fault scripts included; `megaflow_table` placed 64,711 megaflows at the first refusal and 65,330 when refusals reached 1 % (seed 1) | `tests/run_unit.sh` at commit e1742df |
| Planted faults | all caught | 7 of 7 active rows, 3 shown equivalent, 1 removed with its logic | `make mutants` at commit e1742df |
| Protocol models | pass | message model 8.5 M and 5.0 M states, pipeline model 3.5 M states, megaflow model 1.6 M and 3.3 M states; the bypass-off variant and five megaflow variants fail as required | `make model` at commit a412ad2 |
| Top-level cases | 49 of 50 pass | 39 of 39 CI cases; 10 of 11 release cases, `mf_model_walk_after_move` listed | `make -C tb run SUITE=all` at commit e1742df, run 06 |
| First bar | met | 64-byte frames at line rate on all five ports for 2 ms, 14,500 forwarded, no drop | `bar_front_hits`, run 06 |
| Second bar | met | 1.25 M front misses a second for 7.7 ms, each probing eight tuples | `bar_misses`, run 06 |
| Third bar | met | 1.054 us worst in bar_latency and bar_latency_spaced against 2 us | run 06 |
| Netlist smoke test | pass | `netlist_smoke` on the synthesized netlist: 63 frames offered, 60 forwarded, 3 punted, 55 front hits, 5 megaflow hits with their installs, as on the RTL; 30 min to build with two compiler jobs, 17.5 min to run | `make -C tb netlist` on the netlist of commit 549e2c1 |
| Line coverage | met | 96.4 % of 4,825 RTL lines over all 50 cases; every unit at 94.4 % or more (front table lowest) | `make -C tb coverage` at commit e1742df, run 06 |
| Pin plan | pass | 141 pins, every bank and PCLK rule | `make pins` |
| Budgets | met on paper except megaflow capacity and the supply of a sink of 69-to-85 and 133-to-138-byte frames behind four hungry sinks | 1804 ns latency sum against 2 us | `make derive` |
| Synthesis and packing | fits | 37,729 LUT4, 32,645 flip-flops, 196 of 208 DP16KD; 53,303 logic cells and 141 I/O after packing | `make synth` and `make pack` at commit a412ad2 |
| Timing | not met | clk_core 77.39 MHz on seed 4 and 74.47 MHz on seed 2 against 90; every other clock met; no hold violation; every crossing within its bound on seed 2, two over on seed 4 (clk_core to clk_ref 8.30 ns against 8, clk_tx to clk_tx90 5.84 ns against 5.5) | run 07, netlist of commit a412ad2 |
| Core units alone | 8 of 8 meet 120 MHz | lookup arbiter 130.28 MHz after its fix, host control 121.27 and 125.05 MHz on seeds 2 and 1, megaflow engine 131.46 MHz and install manager 152.70 MHz after the bucketed table | run 03, `make ooc` at commits 1d6a9cd, de62140 and a412ad2 |
| Four seeds on one netlist | not met | seeds 2 and 4 routed and miss clk_core; seeds 1 and 3 were stopped unfinished after 83 and 71 minutes of routing; no bitstream of seed 1 | run 07 |

## Known issues

Every missed target, failing test and part not yet built, with its reason. The CI judge reads the rows whose kind is `test (ci)`, so each name there is a case file of `tests/cases/`.

| Kind | Name | Reason |
|---|---|---|
| target | clk_core 90 MHz | best 77.39 MHz (run 07, seed 4) after three attempts, each removing the path that failed before it (runs 02, 04 and 07); both routed seeds now fail in port 4's ingress, where the request decision from the parser's address compare selects the length limit that gates the buffer write (13.4 ns, 10.7 of it routing); registering that flag, and the port-level paths that run 03 lists (`fab_rd_sink`, `snk_room`), are the next steps; every clk_core unit meets 120 MHz alone (run 03) |
| target | crossing bounds | on seed 4 of run 07, clk_core to clk_ref (register bridge) is 8.30 ns against 8 ns and clk_tx to clk_tx90 (TXC output register) 5.84 ns against 5.5 ns, after the MAC floorplan regions were dropped because the static placer's strict legalisation stalled with them |
| target | 64K megaflows | two-choice bucketed placement with relocation falls just short of 65,536: the fill testbench `tb/unit/megaflow_table` (seed 1, commit e1742df) placed 64,711 at the first refusal and 65,330 when refusals reached 1 % of installs, and the seeded random walk of Derivations refuses first at 64,231 and holds 65,291 of 65,536 offered; two choices of buckets of eight hold at most 99.785 % of the slots (65,395) with random hashing, and the move limit of 256 stops the fill earlier |
| test (release) | `mf_model_walk_after_move` | the case asks for 25 removals and 25 installs every 400 us, but the card answers a removal of a valid megaflow only after a purge pass, and the agent keeps four requests in flight, so about four removals are answered every 366 us at `sweep_interval` 8; removals of the third round are still unanswered when the case ends and the fourth round is never sent, so whether it reaches the move-sets-used rule is not known; the install manager testbench checks that rule directly |
| weakness | RX FIFO at a receive reset | found by reading the MAC: a reset of a port's receive side (clock lost, rate change, power-down) flushes its RX FIFO, so frames already whole in it, and its count of frames lost to a full FIFO, are dropped without being counted; only the partial frame is counted as truncated |
| weakness | refill margin | a frame started on one cell is refilled within 511 ns against 512 ns when the four other egress sinks and the control unit all take nine-word cells, and within 411 ns behind the egress sinks alone (Derivations) |
| weakness | short last cells | a last cell of two to seven words takes a whole turn, so frames of 69 to 85 and 133 to 138 bytes sent back to back to one sink fall behind while four other sinks are hungry, 822 ns a 69-byte frame against 712 ns of wire time (Derivations) |
| weakness | held install-manager read | found by reading: after an SRAM reset the install manager offers its held read one cycle after `sram_up` rises, because its read buffer gates `ir_valid` with `sram_up`; when only such a read waits, the SRAM read port takes nothing in its first open cycle (the probe reads are offered at once) |
| weakness | record batch sequence | found by reading the records unit: `batch_seq` is read one cycle before `batch_taken`, so a time-out rewind or an acknowledgement landing in that cycle starts the next batch at another sequence; no record is lost, but one more time-out passes; no test reaches it |
| weakness | open record gap | the harness agent accepts records after a gap and does not report a gap that stays open at the end of a case; a lost aged notice, whose counts are zero, would pass unseen |
| weakness | handles above 32767 | the install manager testbench uses handles below 32768 except in one walk step, so a fault in the top bit of a handle elsewhere would go unseen |
| target | LUT estimate | the megaflow engine (10,516 logic cells alone against 6,500), host control (8,104 against 4,000 with the supervisor), the five ingress units with the arbiter and fabric (about 14,800 against 7,000) and the install manager (3,553 against 3,000) are over the requirement's per-unit estimates (run 03) |
| target | block RAM estimate | 196 DP16KD at commit a412ad2 against the estimate of 154: the fingerprint table (32), two copies of the handle valid bitmap in the front table, the handle bitmaps, the relocation path and the record buffer; the device has 208 |
| target | HSTL18 I/O standard | nextpnr and Trellis have no HSTL18_I, so the SRAM pins use SSTL18_I at the same 1.8 V with VREF (Timing budget) |
| target | routing time | router1 takes 53 to 66 minutes a seed on this design where it finishes, and seeds 1 and 3 of run 07 had not finished after 83 and 71 minutes; router2 diverged on two seeds earlier; a sign of congestion around the front table and the 242-bit key paths |
| check | partner clock offsets | the release runs do not report drops against partners faster and slower than the card, because the harness does not count frames that a faster partner cannot deliver (Derivations, link partner clock tolerance) |
| weakness | netlist block RAM model | the netlist smoke test simulates `DP16KD` with the project's own model (`tb/netlist/DP16KD.v`), because Yosys has none; it covers only the modes that Yosys maps memories to, and `tb/unit/netlist_bram` checks it against the project's reading of those modes, not against the device |
| weakness | netlist smoke test reach | one short case of 63 frames; the first-cycle probes are not bound into the netlist, and a synthesis fault in logic that the case does not reach (resets, speed changes, ageing) passes unseen |
| check | flash images of the card | `make images` and its check have been run on a small design routed for the same device, not on a routed configuration of the card, because no seed was routed at the commit of the rule |
| check | release run | `make release` has not been run end to end; its step logic was tried with `--dry-run` and with a stand-in `make` whose lint step hangs and unit step fails |
