# Unit sizes at release 1.0

The header rewrite upgrade may grow no unit by more than a tenth. This record gives the size of every unit at the release 1.0 commit, 649688d, which the upgrade is judged against. It has two sources, and the upgrade is to be measured the same way with both.

## Whole design

`python3 scripts/unit_usage.py build/synth/flatey_top.json` on the netlist of the release run (run 21). Cells are given to a row by the instance path in their names. LUTs count a carry cell as two LUT4s. LUT RAMs (TRELLIS_DPR16X4, 16 x 4 bits each) are counted apart. The rows follow the units of the requirements' table, with the lookup arbiter, the fabric and the supervisor on rows of their own. Cells that Yosys names after a top-level net (the flash and PHY reset pins, the power-on counter) are under "other".

| Row | Instances | LUTs | LUT4 | CCU2C | LUT RAM | Flip-flops | DP16KD |
|---|---|---|---|---|---|---|---|
| RGMII MAC | 5 | 5,972 | 4,904 | 534 | 0 | 4,606 | 10 |
| parser and input buffer | 5 | 9,646 | 8,416 | 615 | 343 | 9,993 | 10 |
| lookup arbiter | 1 | 881 | 869 | 6 | 0 | 1,673 | 0 |
| front table | 1 | 4,015 | 3,759 | 128 | 66 | 5,868 | 84 |
| megaflow engine | 1 | 8,409 | 7,469 | 470 | 510 | 4,344 | 32 |
| install manager | 1 | 3,721 | 3,523 | 99 | 22 | 2,299 | 16 |
| SRAM controller | 1 | 599 | 483 | 58 | 95 | 1,311 | 0 |
| egress | 5 | 5,077 | 4,369 | 354 | 0 | 5,038 | 30 |
| fabric | 1 | 743 | 743 | 0 | 0 | 906 | 0 |
| host control | 1 | 6,885 | 5,101 | 892 | 21 | 5,471 | 11 |
| supervisor | 1 | 1,652 | 1,204 | 224 | 32 | 774 | 0 |
| other | | 155 | 107 | 24 | 0 | 80 | 0 |
| total | | 47,755 | 40,947 | 3,404 | 1,089 | 42,363 | 193 |

The whole-design figures move with changes elsewhere, because ABC maps the flattened design at once. The front table's RTL is the same at commits dab7696 and 649688d, but its row fell from 4,420 to 4,015 LUTs between the two netlists, and host control's from 7,034 to 6,885. A growth of a tenth in this table is therefore within the noise of a change to another unit, and the upgrade should be judged on the out-of-context figures below wherever a unit has one.

## Units alone

`make ooc UNIT=<unit>` at commit 649688d, seed 3, one thread, 120 MHz. The logic cells and block RAMs are those the judge prints after packing (`cells` line), so a logic cell here is a packed LUT, and they are not the same count as the LUTs above.

| Unit | Logic cells | Flip-flops | DP16KD | LUT RAM | MHz | Port levels in, out |
|---|---|---|---|---|---|---|
| egress (port 0) | 914 | 946 | 6 | 0 | 148.30 | 1, 0 |
| fabric | 834 | 1,028 | 0 | 0 | 168.95 | 1, 0 |
| front table | 4,471 | 5,872 | 84 | 66 | 129.38 | 1, 0 |
| host control | 8,212 | 5,527 | 11 | 21 | 130.89 | 1, 0 |
| ingress, port 0 | 2,579 | 1,999 | 2 | 68 | 152.81 | 1, 0 |
| ingress, port 4 | 2,778 | 2,100 | 2 | 71 | 145.99 | 1, 0 |
| install manager | 3,893 | 2,376 | 16 | 22 | 145.82 | 1, 0 |
| lookup arbiter | 1,319 | 1,835 | 0 | 0 | 138.56 | 1, 0 |
| megaflow engine | 11,876 | 4,218 | 32 | 510 | 128.80 | 1, 0 |

Every unit passed its out-of-context check. The MACs and the SRAM controller have several clocks and no out-of-context run. `make sram-ports` judges the SRAM controller's clk_core ports on its own synthesis and passed in the release run. The MAC, which the upgrade changes on its transmit side, has only its row in the whole-design table, so its growth can only be judged there.

## Not measured

The out-of-context runs used one seed. Their MHz figures vary with the seed, and only the cell counts are the baseline. No out-of-context run of the MAC exists.
