# Tests

## Unit testbenches

`tests/run_unit.sh` runs every folder under `tb/unit` except `io`, which holds shared models. A folder runs its `run.sh`, or else `make test` in its own `Makefile` with `BUILD` set to `build/unit/<name>`. A folder with a `faults.sh` runs that script as a second entry named `<name>.faults`. Up to `UNIT_JOBS` entries (6) run at a time, and each is stopped after `UNIT_TIMEOUT` seconds (480). An entry passes only when it exits with status 0 within the limit and its log has no line starting with `FAIL`, `ERROR`, `FATAL` or `%Error`, because Icarus ends a run that reported `$error` with status 0. Logs are in `build/unit/<entry>.log`. The last line is `unit: N passed, N failed`.

Names given on the command line (`tests/run_unit.sh front_table megaflow_engine.faults`) run only those entries.

A `faults.sh` lists faults as a name, a file under `rtl/` and a Perl substitution, and runs them with `tests/unit_faults.sh`. Each fault is planted in its own copy of `rtl/` under `build/unit/<name>_faults`, and `FAULT_JOBS` copies run at a time (3, or 6 for the install manager and 9 for egress, whose copies then take one round), the first being a clean copy. The script fails when the clean copy does not pass, when a substitution changes nothing in the current RTL, when a copy does not build (its run stops before the simulation log exists) and when a planted fault passes. `RTL_SRC` names another tree to copy.

## Planted faults

`make mutants` plants each active row of `tests/mutants.csv` in its own copy of the tree under `build/mutants/<id>` and runs the catcher that `tests/catchers.csv` gives for the row's file. The stage passes when every active row is caught, at least three rows are caught and one of them is in `constraints/` or `flow/`. A row marked `listed` is still run, and a survivor there is reported as a listed miss with its reason instead of failing the stage.

| Column | Meaning |
|---|---|
| `id` | row number, never reused |
| `file` | file that receives the fault |
| `line` | text of the line, without leading and trailing blanks |
| `nth` | which occurrence of that text in the file, from 0 |
| `operator` | fault from the fixed list below |
| `status` | `active`, `equivalent` or `removed` |
| `draw` | seed of the draw that added the row |
| `note` | reason for an `equivalent` or `removed` status |

A row is anchored by the text of its line, so the fault follows the line when other lines move. When the line itself is renamed or rewritten, the run reports `LINE NOT FOUND` and fails until the row is moved to the new text with `scripts/mutate.py follow ID --line TEXT [--nth N] [--file PATH]`, which keeps the row's operator.

| Operator | Files | Fault |
|---|---|---|
| `eq_ne` | RTL | first `==` becomes `!=`, or the reverse |
| `and_or` | RTL | first `&&` becomes `\|\|`, or the reverse |
| `plus_minus` | RTL | first binary `+` becomes `-`, or the reverse |
| `compare` | RTL | first `<`, `>` or `>=` becomes its complement |
| `bit_flip` | RTL | first `1'b0` or `1'b1` is inverted |
| `number` | RTL | first plain decimal number is increased by one |
| `invert_if` | RTL | the condition of the first `if` is negated |
| `io_standard` | CSV | the `io_type` cell takes another I/O standard |
| `bank_shift` | CSV | the `bank` cell is increased by one |
| `slew_flip` | CSV | the `slew` cell swaps `FAST` and `SLOW` |
| `pin_repeat` | CSV | the `pin` cell takes the pin of the nearest row above |
| `row_delete` | CSV | the row is deleted |

RTL operators act on the code before a line comment and skip lines holding a string.

Each catcher first runs once on a clean copy and must pass there, so that a catcher which cannot run is not taken for a catch. A fault in a file of `flow/rtl.f` must also elaborate (`verilator --lint-only` on the whole design), or the row is reported as `DOES NOT BUILD`. Catchers run `MUTANT_JOBS` (3) at a time and are stopped after `MUTANT_TIMEOUT` seconds (600). A stopped catcher counts as undecided and fails the stage. The pin plan catcher regenerates the LPF under `build/pinplan`, so a fault there is judged by the plan's rules and not merely by the committed LPF falling out of date.

Rows are only ever added:

```
python3 scripts/mutate.py draw --seed S --count N FILE...
```

draws lines of the given files at random with the seed, each with one of the operators that applies to it, and appends a row for each fault that elaborates. A row whose fault survives is a finding: either the catcher is weak and the row stays active, or the fault is shown to be equivalent, the row is marked with `scripts/mutate.py mark ID equivalent "REASON"` and another row is drawn. A row whose line no longer builds or whose logic was deleted is marked `removed` with its reason. Marked rows stay in the table and are listed by every run.

The table was drawn with:

```
python3 scripts/mutate.py draw --seed 1 --count 4 rtl/front_table.sv rtl/megaflow_engine.sv rtl/install_manager.sv rtl/egress.sv
python3 scripts/mutate.py draw --seed 1 --count 1 constraints/pinplan.csv
python3 scripts/mutate.py draw --seed 2 --count 3 rtl/megaflow_engine/megaflow_fingerprint.sv rtl/install_manager/install_manager_read.sv rtl/install_manager/install_manager_write.sv
python3 scripts/mutate.py draw --seed 3 --count 2 rtl/megaflow_engine/megaflow_fingerprint.sv rtl/install_manager/install_manager_read.sv rtl/install_manager/install_manager_write.sv
python3 scripts/mutate.py draw --seed 4 --count 1 rtl/megaflow_engine/megaflow_fingerprint.sv rtl/install_manager/install_manager_read.sv rtl/install_manager/install_manager_write.sv
```

## Flash image check

`tests/flash_image_test.sh` places and routes a small design for the card's device (`tests/cases/flash_image`) and runs `make images` on it, which must pass. It then checks a golden image padded past its 4 MB region and a golden image packed with boot address 800000, and each of these must fail. It takes about 20 s and is not part of CI.


## PLL loop check

`tests/pll_config_test.sh` synthesizes `rtl/clock_gen.sv` with a small wrapper (`tests/cases/pll_config`), places and routes it on the card's device and runs `scripts/check_pll.py` on its configuration, which must pass. A copy of `clock_gen.sv` without the loop settings must fail. The check reads ICP_CURRENT, LPF_RESISTOR, MFG_ENABLE_FILTEROPAMP and MFG_GMCREF_SEL from both PLL tiles and compares them with what `ecppll` emits for 25 to 125 MHz and 25 to 90 MHz. It takes a few seconds and runs in `make checks`. `make pnr` and the release run the same check on the routed design.
