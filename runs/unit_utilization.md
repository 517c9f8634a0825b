# Utilization per unit

We synthesized the design with its hierarchy kept (`make utilization`, commit 2036e5c, RTL as of e234479) and counted the cells below each unit's instances with `scripts/unit_utilization.py`. read_slang flattens the design as it elaborates it, so the run passes `--keep-hierarchy` to read_slang and `-noflatten` to synth_ecp5. The tables below are the script's output, and these are not the release figures.

## Counts

| Unit | LUT4 | CCU2C | DPR16X4 | FF | EBR | LUTs | Estimate LUTs | Estimate RAMs |
|---|---|---|---|---|---|---|---|---|
| Descriptor link receiver | 1,887 | 138 | 0 | 1,544 | 3 | 2,163 | 2,800 | 4 |
| Verdict link transmitter | 479 | 15 | 0 | 380 | 2 | 509 | 1,400 | 2 |
| Key hashing, bank steering | 1,773 | 664 | 68 | 2,702 | 0 | 3,101 | 3,500 | 0 |
| Bucket engine 0 | 5,478 | 519 | 380 | 2,438 | 0 | 6,516 | 10,500 | 8 |
| Bucket engine 1 | 5,449 | 519 | 380 | 2,438 | 0 | 6,487 | 10,500 | 8 |
| SRAM controller 0 | 8 | 0 | 0 | 628 | 0 | 8 | 1,600 | 0 |
| SRAM controller 1 | 8 | 0 | 0 | 628 | 0 | 8 | 1,600 | 0 |
| Policy table, shadowed, ECC | 1,693 | 24 | 0 | 689 | 64 | 1,741 | 3,500 | 64 |
| Per-service counters | 1,007 | 48 | 0 | 550 | 44 | 1,103 | 4,200 | 32 |
| Aging, overload control | 43 | 84 | 0 | 74 | 0 | 211 | 2,200 | 2 |
| SPI port, event log | 2,363 | 403 | 6 | 1,837 | 4 | 3,169 | 1,900 | 4 |
| Verdict merge | 434 | 0 | 0 | 526 | 0 | 434 |  |  |
| Clocks, resets, top level | 30 | 10 | 0 | 26 | 0 | 50 |  |  |
| Total | 20,652 | 2,424 | 834 | 14,460 | 117 | 25,500 | 43,700 | 124 |

The LUTs column counts each CCU2C as two LUT4. LUT RAM is listed apart, because nextpnr packs each DPR16X4 into several TRELLIS_COMB cells and the LUT sites it takes are not settled until packing. The unit boundaries are instance paths:

- the receiver is `receiver` and the transmitter `transmitter`
- key hashing and bank steering is `front.hash` and the rest of `front` (steering, op build, clear control)
- the policy table is `front.policies`, aging and overload control `front.sweep` and `front.admit`
- the counters are `merge.counters`, and the rest of `merge` is its own row
- the SPI port and event log row is `spi`, `registers` and `log`

Every instance of the design falls under one of these paths, and the script stops on a cell type that it does not count, on an estimate row without an instance, and on a flattened netlist. The target runs it once on the flattened netlist first and expects that failure.

## Against the flattened netlist

| Cell | Hierarchy kept | Flattened (`make synth`) | Difference |
|---|---|---|---|
| LUT4 | 20,652 | 20,200 | +452 |
| CCU2C | 2,424 | 2,363 | +61 |
| DPR16X4 | 834 | 816 | +18 |
| FF | 14,460 | 13,849 | +611 |
| EBR | 117 | 117 | 0 |

With the hierarchy kept, Yosys cannot propagate constants or remove unused outputs across an instance boundary, and it cannot merge equal registers in two units. The kept run therefore holds 2.2% more LUT4 and 4.4% more flip-flops than the netlist that is placed. The per-unit figures therefore run slightly high, and the flattened totals stay the ones to quote for the device.

## Observations

- Every unit stays within its LUT estimate except the SPI port and event log (3,169 against 1,900).
- The SRAM controllers hold almost no LUT logic. Their 628 flip-flops each are the issue, write data and read return stages, and the DDR cells at the pins are not counted here.
- The bucket engines use no EBR, against 8 each estimated, and use LUT RAM instead (380 DPR16X4 each). The counters take 44 EBR against 32 estimated, and the receiver 3 against 4. The total of 117 EBR stays under the estimate of 124.
- No multipliers are used.
