# Fill of the megaflow table with a move limit of 1024

The install manager refused an install after 256 victims of its relocation search, which stopped the fill short of the two-choice threshold of 65,395 megaflows. The random walk of *Derivations* with the same placement rule was run first at limits of 256 and 1024. On four placement seeds the longer limit moved the first refusal from between 64,231 and 64,751 to between 65,100 and 65,214, and the count held at 65,536 offered from between 65,291 and 65,328 to between 65,364 and 65,415, around the threshold. Raising the limit costs no probe time and one block RAM for the relocation path, so the limit became 1024 (`MOVE_LIMIT`, with an 11-bit path length and a 10-bit path address).

The fill testbench `tb/unit/megaflow_table` (engine and install manager, zero-latency SRAM model, eight tuples, random keys) was then run on Verilator seeds 1 to 5, each with the limit of 256 (commit ddabfc6) and of 1024 (the RTL of this change, built apart before it was committed, with the write port of commit b531c53, which differs from ddabfc6 only in how the valid gate is written).

| Seed | First refusal, 256 | First refusal, 1024 | 1 % refusals, 256 | 1 % refusals, 1024 |
|---|---|---|---|---|
| 1 | 64,647 | 65,046 | 65,328 | 65,366 |
| 2 | 64,649 | 65,171 | 65,346 | 65,384 |
| 3 | 64,606 | 64,971 | 65,399 | 65,426 |
| 4 | 64,401 | 65,239 | 65,402 | 65,433 |
| 5 | 64,798 | 65,171 | 65,383 | 65,425 |

Placed megaflows are counted when the first install is refused and when refusals first reach 1 % of the installs offered. The run with the limit of 1024 takes about 2.5 times the simulated time of the run with 256 (580 ms against 226 ms on seed 1), because installs near the end walk long paths.

The requirement's 65,536 megaflows is still not met. The table has exactly 65,536 slots, and no walk of two candidate buckets can pass the threshold. *Specification*, capacity, gives the cost of a third candidate bucket and of a stash, the two placements that would place more.

Not run: the fill with a real SRAM latency, and the full install time at the limit, which *Specification* estimates from the cycle counts of the sequencer.
