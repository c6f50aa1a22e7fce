# flatey-mfc

Production image of a five-port gigabit flow-offload card on a Lattice ECP5 LFE5U-85F-8 in CABGA554. Four RGMII ports face the network and a fifth links to the management processor that runs the switch agent. Every frame is parsed to the OpenFlow 1.0 match fields and looked up in a 4K-entry exact-match front table on chip, then on a miss in a tuple-space megaflow table of 64K entries held in an external 18-Mbit synchronous SRAM. The agent controls the card through control frames on port 4.

The specification is in `doc/` (start at `doc/index.rst`). The RTL is SystemVerilog in `rtl/`, the protocol models are in `model/`, the C++ reference model in `refmodel/` and the testbenches in `tb/`.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, pin plan check, budget derivations, unit testbenches, self-tests of the reference model and the checks, short top-level testbench against the reference model, four-state reset check, synthesis of the whole design, packing for the device, planted-fault check |
| `make pnr SEED=n` | place and route with nextpnr-ecp5 and judge every clock and crossing |
| `make ooc UNIT=<unit>` | synthesize and place and route one clk_core unit alone at the clock of `constraints/ooc_units.csv` (120 MHz) and judge its report in `build/ooc/<unit>/` |
| `make release` | the full-size runs from a clean checkout: four seeds, bitstream, long simulations, coverage, netlist smoke test |
| `make model` | the Murphi protocol models (needs the Debian package rumur) |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.

`make ci` starts synthesis in the background and runs the other stages in turn beside it, each logged in `build/ci/<stage>.log`. A failed stage does not stop the others, and the last line, `ci: N passed, N failed`, counts the ten stages. The unit runner and the planted-fault table are described in `tests/README.md`.

## Status

Figures below name the commit and run they come from. Place-and-route records are in `runs/`.

| Item | State | Figure | From |
|---|---|---|---|
| Unit testbenches | 12 of 14 entries pass | `megaflow_engine` does not build against the fingerprint engine and `install_manager.faults` finds two of its fault lines missing (Known issues); `megaflow_table` placed 64,596 megaflows at the first refusal and 65,320 when refusals reached 1 % (seed 1) | `tests/run_unit.sh` at commit f079824 |
| Planted faults | all caught | 5 of 5 rows | `make mutants` at commit 6a599ca |
| Protocol models | pass | message model 7.1 M and 3.8 M states, pipeline model 3.5 M states, bypass-off variant fails as required | `make model` at commit 40901ba |
| Top-level CI cases | pass but for one listed case | 38 of 39, `mf_reinstall_counts` listed; `reset_sram_tx` passes with its first-cycle probe on the SRAM read port | `make -C tb run SUITE=ci` at commit 879a871 |
| Release cases | pass but for one listed case | 10 of 11, `mf_model_walk_after_move` listed; `ageing_megaflow` reported both megaflows aged once, 1.66 and 1.85 ms after the card was ready | `make -C tb run SUITE=release` at commit 5dbcad6 |
| Latency bar | met in bar_latency and bar_latency_spaced | 1.054 us and 1.054 us against 2 us | release cases at commit 5dbcad6 |
| Pin plan | pass | 141 pins, every bank and PCLK rule | `make pins` |
| Budgets | met on paper except megaflow capacity and the supply of a sink of 69-to-85 and 133-to-138-byte frames behind four hungry sinks | 1804 ns latency sum against 2 us | `make derive` |
| Synthesis | runs | 38,033 LUT4, 32,712 flip-flops, 3,323 CCU2C, 196 DP16KD | `make synth` at commit f079824 |
| Packing | fits | 52,078 logic cells, 186 of 208 block RAMs, 141 I/O | `make pack` at commit 28a2c65 |
| Timing | not met | every clock met except clk_core, 65.35 MHz against 90; all crossings within their bounds; no hold violation in the log | run 02, netlist of commit 661c2d1, seed 2 |
| Core units alone | 7 of 8 meet 120 MHz | lookup arbiter 106.04 MHz before its fix, 130.28 MHz after; host control 118.95 MHz on seed 2 before its fix, 121.27 and 125.05 MHz on seeds 2 and 1 after; install manager not placed by the static placer | run 03, `make ooc` at commits 17cc4a6, 1d6a9cd and de62140 |
| Four seeds on one netlist | not run | the release rule needs the committed seed (1) and one of three others to meet every clock | |

## Known issues

Every missed target, failing test and part not yet built, with its reason. The CI judge reads the rows whose kind is `test (ci)`, so each name there is a case file of `tests/cases/`.

| Kind | Name | Reason |
|---|---|---|
| target | clk_core 90 MHz | 65.35 MHz in run 02: a path from the front table through the megaflow engine into the arbiter's punt bucket; the arbiter now registers its result ports (commit after run 02), which has not been placed and routed yet |
| target | 64K megaflows | two-choice bucketed placement with relocation falls just short of 65,536: the fill testbench `tb/unit/megaflow_table` (seed 1, commit f079824) placed 64,596 at the first refusal and 65,320 when refusals reached 1 % of installs, and the seeded random walk of Derivations refuses first at 64,231 and holds 65,291 of 65,536 offered |
| test (release) | `mf_model_walk_after_move` | the case asks for 25 removals and 25 installs every 400 us, but the card answers a removal of a valid megaflow only after a purge pass, and the agent keeps four requests in flight, so about four removals are answered every 366 us at `sweep_interval` 8 (the first round's 25 took 2.2 ms), four removals of the third round are still unanswered when the case ends and the fourth round is never sent; the later rounds run at other times than the case intends, so whether it reaches the move-sets-used rule is not known |
| test (ci) | `mf_reinstall_counts` | the counts of one frame of the flow `new` (tp_src 20039, handle 0x9f36) are in neither the records nor the final dump; the case passes on the RTL of commit e557884 and fails from commit a412ad2, whose only RTL change is the reworked install manager (one entry buffer, queued used-bit sets), and the used-bit module of commit e557884 put back alone does not make it pass; the rework also moves the timing of installs and removals, so the fault may lie in another unit, and the cause is not found yet |
| weakness | RX FIFO at a receive reset | found by reading the MAC: a reset of a port's receive side (clock lost, rate change, power-down) flushes its RX FIFO, so frames already whole in it, and its count of frames lost to a full FIFO, are dropped without being counted; only the partial frame is counted as truncated |
| weakness | refill margin | a frame started on one cell is refilled within 511 ns against 512 ns when the four other egress sinks and the control unit all take nine-word cells, and within 411 ns behind the egress sinks alone (Derivations) |
| weakness | short last cells | a last cell of two to seven words takes a whole turn, so frames of 69 to 85 and 133 to 138 bytes sent back to back to one sink fall behind while four other sinks are hungry, 822 ns a 69-byte frame against 712 ns of wire time (Derivations) |
| target | block RAM estimate | 196 DP16KD in `make synth` at commit f079824 against the estimate of 154: the fingerprint table (32), the handle bitmaps and the record buffer; the device has 208 |
| target | HSTL18 I/O standard | nextpnr and Trellis have no HSTL18_I, so the SRAM pins use SSTL18_I at the same 1.8 V with VREF (Timing budget) |
| weakness | hit count at 1022 | found by reading the megaflow engine: two hits on one tuple finishing in consecutive cycles at a count of 1022 read the old count, so the count wraps to 0 instead of halving every count; the wrap-race test of the megaflow engine testbench failed on the engine before the fingerprint table; the testbench in the tree does not build against the fingerprint engine, and its unmerged rewrite, run apart on the RTL of commit b905d45, passed the wrap-race phase but failed the run on `ir_ready` (next row) |
| weakness | `ir_ready` in reset | the unmerged rewrite of the megaflow engine testbench, run apart on the RTL of commit b905d45, found the engine's `ir_ready` high throughout `rst`, because it depends only on `sram_up` and the pending read; the install manager is reset with it, so no transfer is taken at the top level |
| test (unit) | `megaflow_engine` | the testbench still drives the engine ports from before the fingerprint table (`ir_*`, `ip_*`, `fp_*` and `clear_busy` are missing) and does not build; its rewrite is not merged |
| test (unit) | `install_manager.faults` | two of its planted faults (valid set without waiting for the acknowledgement, queued used set ignored by the ageing scan) no longer find their lines in the reworked install manager |
| check | `megaflow_engine.faults` | counts a fault as caught whenever the testbench run fails, so with a testbench that does not build it reports all four faults caught without running them |
| target | routing time | router1 takes about 45 minutes on this design and router2 diverged on two seeds, a sign of congestion around the front table and the 242-bit key paths |
| check | release runs | four seeds, bitstream, long simulations, coverage and the netlist smoke test have not been run to the end |
