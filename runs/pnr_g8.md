# Place and route of the whole design, speed grade 8

Command: `make pnr SPEED=8 SEED=1` (nextpnr-ecp5 0.11.1, `--placer static`, LFE5U-85F, CABGA554, the committed LPF files), after `make synth` (Yosys 0.69, `synth_ecp5 -nowidelut`).

## Run 1

Run 1 was made from commit 0d3f316 with the descriptor and verdict link units still uncommitted in the working tree, so it cannot be rebuilt from a commit. Synthesis took 8 min 9 s (ABC9 350 s) and place and route 12 min 40 s.

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB (LUT4, carry halves, LUT RAM) | 31,654 | 83,640 |
| TRELLIS_FF | 13,448 | 83,640 |
| DP16KD | 117 | 208 |
| EHXPLLL | 2 | 4 |
| I/O (pins 253 of 259, LVDS pairs counted once) | 237 | |
| MULT18X18D | 0 | 156 |

Synthesis gives 20,425 LUT4, 2,363 CCU2C and 816 TRELLIS_DPR16X4, about 27,000 LUTs against the requirements' estimate of 43,700. The estimate was not used as a target.

| Clock | Target | Achieved | Result |
|---|---|---|---|
| core_clk | 66.67 MHz | 21.16 MHz | fail |
| rx_clk | 120.02 MHz | 61.47 MHz | fail |
| tx_clk | 120.02 MHz | 141.18 MHz | pass |
| spi_sclk | 25.00 MHz | 118.96 MHz | pass |
| osc_clk | 25.00 MHz | 467.73 MHz | pass |

mem_clk and the two 240 MHz edge clocks drive only I/O cells, and nextpnr reports no fabric path for them. Hold is not reported by nextpnr for this device and was not checked.

```
ERROR: Max frequency for clock            '$glbnet$receiver.rx_clk': 61.47 MHz (FAIL at 120.02 MHz)
ERROR: Max frequency for clock                   '$glbnet$core_clk': 21.16 MHz (FAIL at 66.67 MHz)
Info: Max frequency for clock       '$glbnet$transmitter.tx_clk': 141.18 MHz (PASS at 120.02 MHz)
```

Both failing paths are CRC-32C engines of the receiver. The core_clk path runs from `receiver.output_side.first_word` through about 45 LUT levels to `desc_crc_ok`, the CRC check made again after the RX FIFO, and on into the front end. The rx_clk path runs from `receiver.framer.candidate` through `crc_next`. Both CRCs are written as a bit-serial loop over the data, which synthesis leaves as a chain instead of a flat XOR tree, so the depth is set by the number of data bits.

Placement (engine 0 red, engine 1 blue, front end green, receiver purple, merge gold, transmitter cyan, SPI and registers grey, SRAM controllers pale):

![placement](pnr_g8_s1_run1.png)

The engines sit on their own sides near their SRAM banks, as the floorplan of the plan intends, without any region constraint.

Next: compute both CRCs as flat XOR matrices, registered at their outputs, and run again. The bucket engine loop was not the worst path in this run, so its slack in the full device is not yet known.

## Run 2

Run 2 was made from commit d3e76e4, which writes both CRC-32C checks of the receiver as parity trees (a reduction XOR over the data under a constant mask per CRC bit) and carries the receiver and engine fixes found by the testbenches. Synthesis took 4 min 2 s, because ABC no longer maps the long XOR chains, and place and route 15 min 12 s. Every clock meets its target on grade 8 with seed 1.

| Resource | Run 1 | Run 2 | Device |
|---|---|---|---|
| TRELLIS_COMB | 31,654 | 31,475 | 83,640 |
| TRELLIS_FF | 13,448 | 13,704 | 83,640 |
| DP16KD | 117 | 117 | 208 |
| I/O | 237 | 237 | |

| Clock | Target | Run 1 | Run 2 | Slack in run 2 |
|---|---|---|---|---|
| core_clk | 66.67 MHz | 21.16 MHz | 80.24 MHz | 2.54 ns |
| rx_clk | 120.02 MHz | 61.47 MHz | 129.70 MHz | 0.62 ns |
| tx_clk | 120.02 MHz | 141.18 MHz | 160.95 MHz | 2.12 ns |
| spi_sclk | 25.00 MHz | 118.96 MHz | 121.74 MHz | |
| osc_clk | 25.00 MHz | 467.73 MHz | 467.73 MHz | |

```
Info: Max frequency for clock         '$glbnet$transmitter.tx_clk': 160.95 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock            '$glbnet$receiver.rx_clk': 129.70 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock                   '$glbnet$core_clk': 80.24 MHz (PASS at 66.67 MHz)
```

The worst core_clk path is now the forwarding loop of engine 0, from `engine0.d2_hit` through the decision (eleven LUT and carry levels) to `engine0.d2_bucket_in`: 12.46 ns, of which 2.90 ns is logic and 9.56 ns routing. This is the path that the requirements expect to fail on grade 7. The worst rx_clk path runs through the receiver's frame judgement (`receiver.framer.accept`) in 7.71 ns (2.63 ns logic, 5.08 ns routing).

The largest delays between clock domains are 2.97 ns (core_clk to the SPI clock) and 2.83 ns (osc_clk to core_clk, the power-on reset). They have not yet been compared with the bounds of the clocking specification.

![placement](pnr_g8_s1_run2.png)

Not run or not checked in this run: the other three release seeds, hold (nextpnr reports no hold figure for this device), the routed crossing delays against their bounds, and the bitstream. The SRAM and LVDS interface budgets are paper budgets with assumed figures, and nextpnr checks none of them.

## Seeds 2 to 4

The same netlist of commit d3e76e4 was placed and routed with seeds 2, 3 and 4 side by side (`make pnr-seeds SEEDS="2 3 4"`). Every clock meets its target on all four seeds.

| Seed | core_clk | rx_clk | tx_clk | spi_sclk |
|---|---|---|---|---|
| 1 | 80.24 MHz | 129.70 MHz | 160.95 MHz | 121.74 MHz |
| 2 | 77.56 MHz | 122.22 MHz | 158.45 MHz | 129.94 MHz |
| 3 | 79.12 MHz | 124.41 MHz | 156.99 MHz | 110.06 MHz |
| 4 | 77.79 MHz | 125.71 MHz | 156.64 MHz | 123.61 MHz |
| target | 66.67 MHz | 120.02 MHz | 120.02 MHz | 25.00 MHz |

rx_clk has the least margin, 1.8% on seed 2. Hold was not checked on any seed.

## Crossings

`scripts/check_crossings.py` compares each clock pair's routed delay in the nextpnr log with the tightest bound of the crossings that the clocking specification lists for that pair, and fails on a pair the table does not list. It now runs after every `make pnr`, and CI shows it failing on a bad log. Run afterwards on the four logs of commit d3e76e4, all 12 clock pairs are within their bounds on every seed. On seed 1 the tightest are core_clk to rx_clk (2.32 ns against 6 ns, the soft reset) and <async> to spi_clk (5.05 ns against 10 ns, chip select). Paths between a pin and a clock are reported as pin paths and not checked here.

## Run 3

Run 3 synthesized and placed commit 03f6d9a, whose only RTL change from run 2 builds the CRC part masks of the receiver's core side bit by bit for lint. The logic is the same, but the netlist is not, and rx_clk fails on seed 1:

```
ERROR: Max frequency for clock            '$glbnet$receiver.rx_clk': 115.26 MHz (FAIL at 120.02 MHz)
Info: Max frequency for clock                   '$glbnet$core_clk': 75.49 MHz (PASS at 66.67 MHz)
Info: Max frequency for clock         '$glbnet$transmitter.tx_clk': 143.95 MHz (PASS at 120.02 MHz)
```

The failing path is 8.68 ns, 2.63 ns of it logic. It starts at the RX FIFO pointers, runs through the 9-bit carry chain of the room test (write pointer less read pointer, compared with 256) into the frame judgement's accept, and on through six LUT levels into the FIFO write and count logic. Run 2 had the same path as its worst rx_clk path with 0.62 ns to spare, so the margin was never more than placement luck.

The room test does not need to be combinational. Descriptors are judged at most once a frame of five rx_clk cycles, so the write pointer has been still for two cycles at every judgement, and the read pointer only grows. The room flag is now a register computed a cycle ahead, which takes the carry chain off the accept path.

## Run 4

Run 4 synthesized commit b82b572, which registers the room test, and placed and routed it with seeds 1 to 4 side by side (`make synth`, then `make pnr-seeds SEEDS="1 2 3 4"`). Every clock meets its target on every seed, and all 12 clock pairs are within their crossing bounds on every seed. The seed 1 configuration packs into a bitstream with ecppack.

| Seed | core_clk | rx_clk | tx_clk | spi_sclk |
|---|---|---|---|---|
| 1 | 77.29 MHz | 131.08 MHz | 156.86 MHz | 121.83 MHz |
| 2 | 74.97 MHz | 140.11 MHz | 148.83 MHz | 119.93 MHz |
| 3 | 76.23 MHz | 129.47 MHz | 156.37 MHz | 121.30 MHz |
| 4 | 77.83 MHz | 135.30 MHz | 159.18 MHz | 127.39 MHz |
| target | 66.67 MHz | 120.02 MHz | 120.02 MHz | 25.00 MHz |

| Clock | Run 3, seed 1 | Run 4, worst of four seeds |
|---|---|---|
| core_clk | 75.49 MHz | 74.97 MHz |
| rx_clk | 115.26 MHz (fail) | 129.47 MHz |
| tx_clk | 143.95 MHz | 148.83 MHz |

On seed 1 the worst core_clk path now starts at the RX FIFO's EBR output (4.26 ns clock to output) and runs through the CRC check made again on the core side, 12.94 ns in all (6.24 ns logic, 6.70 ns routing). The worst rx_clk path is 7.63 ns (2.72 ns logic, 4.91 ns routing) through the frame judgement.

![placement](pnr_g8_s1_run4.png)

Hold was not checked, because nextpnr gives no hold figure for this device.

## Run 5

Run 5 checks the receiver's fabric bit alignment, which adds a capture register, a previous-word register and a 4-to-1 select per bit ahead of the word register in rx_clk. Commit 133fade was synthesized with `make synth` and placed and routed on seed 1 only, with the options of `make pnr` (nextpnr started by hand on that netlist). Seeds 2 to 4 were not run.

```
Info: Max frequency for clock            '$glbnet$receiver.rx_clk': 135.81 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock                   '$glbnet$core_clk': 77.74 MHz (PASS at 66.67 MHz)
```

| Clock | Run 4, seed 1 | Run 5, seed 1 |
|---|---|---|
| core_clk | 77.29 MHz | 77.74 MHz |
| rx_clk | 131.08 MHz | 135.81 MHz |
| tx_clk | 156.86 MHz | 129.95 MHz |
| spi_sclk | 121.83 MHz | 97.62 MHz |

Synthesis gives 20,382 LUT4 and 13,921 flip-flops, against 20,200 and 13,849 for commit e234479 before the change.

The worst rx_clk path is 7.36 ns, from `receiver.framer.epoch` through the frame judgement to a discard count flop. The critical path reports name no cell of `receiver.aligner`, whose select sits between two registers. tx_clk lost 27 MHz on this seed without any change to the transmitter, which we take as placement spread, and it still has 0.64 ns of slack. All 12 clock pairs are within their crossing bounds. Hold was not checked.

## Run 6: arrival stamps in the engine queues, core_clk fails

Run 6 synthesized commit 658df99, which adds the verdict deadline and the loss counts, and placed and routed it with seed 1 (`make synth`, then `make pnr SPEED=8 SEED=1`). Synthesis gave 20,476 LUT4, 2,482 CCU2C, 856 TRELLIS_DPR16X4, 14,787 flip-flops and 118 DP16KD, against 20,200, 2,363, 816, 13,849 and 117 for the base commit e234479 synthesized the same way. Place and route took 44 min on a heavily loaded machine.

```
ERROR: Max frequency for clock                   '$glbnet$core_clk': 66.43 MHz (FAIL at 66.67 MHz)
Info: Max frequency for clock         '$glbnet$transmitter.tx_clk': 129.33 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock            '$glbnet$receiver.rx_clk': 125.82 MHz (PASS at 120.02 MHz)
```

| Clock | Run 4, seed 1 | Run 6, seed 1 | Target |
|---|---|---|---|
| core_clk | 77.29 MHz | 66.43 MHz (fail) | 66.67 MHz |
| rx_clk | 131.08 MHz | 125.82 MHz | 120.02 MHz |
| tx_clk | 156.86 MHz | 129.33 MHz | 120.02 MHz |
| spi_sclk | 121.83 MHz | 126.58 MHz | 25.00 MHz |

The failing path is 15.05 ns, 12.05 ns of it routing. It starts at the head register of engine 0's op queue, runs through the allocation and coalescing logic, and ends at the write enable of the decision queue's LUT RAM, 2.91 ns away. The commit had carried the 16-bit stamp in op_t, which widened both queues of each engine and spread their LUT RAM. The fix keeps the stamp out of the engine: a stamp queue per bank beside the engine pairs each stamp with its verdict at the merge input, and the engine is back to the netlist of the base commit apart from a constant stamp field in its verdict.

tx_clk lost 27 MHz and still passes. Its worst path now runs through the framer's 16-bit age subtraction into the prefetch control. All 12 clock pairs are within their crossing bounds (`scripts/check_crossings.py` run by hand on this log, because `make pnr` stops at the failed clock first).

The fix, commit a7031fa, synthesizes to 20,303 LUT4, 2,498 CCU2C, 824 TRELLIS_DPR16X4, 14,597 flip-flops and 120 DP16KD. Yosys maps each 128 x 16 stamp queue to one EBR, and the TX FIFO takes a third EBR for the stamp.

Not run in run 6: the other three seeds, hold, and the bitstream.

## Run 7: stamp queues beside the engines

Run 7 synthesized commit a7031fa and placed and routed it with seed 1 (`make synth`, then `make pnr SPEED=8 SEED=1`). Every clock meets its target, and all 12 clock pairs are within their crossing bounds.

| Clock | Run 4, seed 1 | Run 6, seed 1 | Run 7, seed 1 | Target |
|---|---|---|---|---|
| core_clk | 77.29 MHz | 66.43 MHz (fail) | 70.31 MHz | 66.67 MHz |
| rx_clk | 131.08 MHz | 125.82 MHz | 120.98 MHz | 120.02 MHz |
| tx_clk | 156.86 MHz | 129.33 MHz | 138.66 MHz | 120.02 MHz |
| spi_sclk | 121.83 MHz | 126.58 MHz | 126.84 MHz | 25.00 MHz |

The worst core_clk path is still the engine's path from the op queue head to its decision queue, now in engine 1 (14.22 ns, 10.91 ns routing), and it has 0.78 ns of slack against 7.29 ns in run 4. The worst rx_clk path ends at the room flag of the frame judgement (8.27 ns, 5.41 ns routing) and has 0.06 ns of slack. That path has no stamp logic on it, and it is the netlist-dependent receiver margin of known issue 2.

Not run in run 7: the other three seeds, hold, and the bitstream.

## Run 8: the merged design on four seeds

Run 8 is the first run of the design with every change of this round merged: the fabric word alignment, the arrival stamps and loss counts, the shortened-time-base parameters, the SRAM read delay of 42 taps at phase 12, the receiver's DELAYG with its 11 taps written out, the AGE timer kept through a core reset and the write-1-to-clear POLICY_STATUS. Commit a92b641 was synthesized with `make synth` and placed and routed with `make pnr-seeds` (seeds 1 to 4 side by side, 15 min 23 s of wall time on a loaded machine). Every clock passes on all four seeds, the log check finds no hold line and a critical path report after routing on each, all 12 clock pairs are within their crossing bounds on each, and `make io-delays` on seed 1 finds 42 taps on the 140 SRAM data pins that carry reads and 11 taps on the ten descriptor lanes.

```
Info: Max frequency for clock                   '$glbnet$core_clk': 71.63 MHz (PASS at 66.67 MHz)
Info: Max frequency for clock            '$glbnet$receiver.rx_clk': 121.94 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock         '$glbnet$transmitter.tx_clk': 121.51 MHz (PASS at 120.02 MHz)
```

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|
| core_clk | 71.63 MHz | 67.78 MHz | 68.86 MHz | 68.79 MHz | 66.67 MHz |
| rx_clk | 121.94 MHz | 129.57 MHz | 129.40 MHz | 139.55 MHz | 120.02 MHz |
| tx_clk | 121.51 MHz | 138.45 MHz | 131.27 MHz | 131.53 MHz | 120.02 MHz |
| spi_sclk | 147.80 MHz | 129.47 MHz | 110.33 MHz | 125.09 MHz | 25.00 MHz |

The worst path of each clock, from the reports after routing:

| Seed | core_clk | rx_clk | tx_clk |
|---|---|---|---|
| 1 | merge verdict register to a counter EBR address, 3.71 ns logic and 10.25 ns routing | room flag of the frame judgement, 2.95 + 5.25 ns | framer loss count, 2.95 + 5.28 ns |
| 2 | stamp queue pointer to a counter EBR address, 3.71 + 11.04 ns | room flag, 2.95 + 4.76 ns | tx view of the stamp clock to the scrambler, 2.64 + 4.59 ns |
| 3 | core reset synchronizer to the enables of the front end's op registers, 1.65 + 12.87 ns | room flag, 2.87 + 4.86 ns | framer fetch through the age carry chain to the scrambler, 2.30 + 5.32 ns |
| 4 | engine 1 forwarding loop, d2_bucket_in to d2_bucket_in, 2.91 + 11.62 ns | room flag, 2.88 + 4.29 ns | framer loss count, 2.97 + 4.63 ns |

Synthesis gives 32,020 LUT cells (TRELLIS_COMB) and 14,525 flip-flops in place, 120 EBRs and no multipliers. Every core_clk path above is at least 70% routing, and the worst now start or end at the per-service counters and the merge, which sit between the engines (`scripts/placement_png.py --regions`). Margins are thin: core_clk keeps 0.24 ns on seed 2, rx_clk 0.13 ns and tx_clk 0.10 ns on seed 1. Seed 1 is the committed seed, and seeds 2 to 4 pass as well.

Hold: nextpnr analyses hold for register paths within one clock and prints a line only for a violation (basis in *Clocks, crossings and resets*, Hold). No seed prints one. Paths through the pads, the edge-clock side of the IDDRX2F and ODDRX2F cells, the SPI falling-edge flops and paths between unrelated clocks are not analysed for hold. The bitstream of seed 1 packs with ecppack.

![Run 8, seed 1](pnr_g8_s1_run8.png)


## Run 9: the admission limit and the prefetch age test

Run 9 placed and routed commit d795e21, which adds the prefetch age test, the 24-frame tx preamble and QUEUE_LIMIT 102 to run 8's design (`make synth pnr-seeds`, 14 min 5 s). Seeds 1 and 4 meet every clock. Seed 2 misses rx_clk and seed 3 misses core_clk.

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|
| core_clk | 69.55 MHz | 71.62 MHz | 66.15 MHz (fail) | 70.43 MHz | 66.67 MHz |
| rx_clk | 120.06 MHz | 119.20 MHz (fail) | 130.67 MHz | 120.13 MHz | 120.02 MHz |
| tx_clk | 133.94 MHz | 125.02 MHz | 127.83 MHz | 129.58 MHz | 120.02 MHz |

rx_clk was the thin clock. Its worst path on seeds 1 and 4 ran from the gray decode of the synchronized read pointer through the subtraction into the registered room flag (8.3 ns), and on seeds 2 and 3 from the frame judgement through a counter's adder and gray encode (8.4 ns). Commit 3031b29 splits both: the room flag takes a read pointer decoded a cycle earlier, which can only make the FIFO look fuller, and each count step is registered before the adder, which delays a count by one rx_clk. The room flag assertion now allows two cycles of lag after a read, and rx_fifo_full and the planted BREAK_RX_ROOM_SPACING still exercise it.

## Run 10: the split receiver paths

Run 10 placed and routed commit 3031b29 (`make synth pnr-seeds`, 11 min 45 s of wall time for synthesis and four seeds side by side). Seeds 1 and 3 meet every clock, so the committed seed and one other pass. Seed 2 misses core_clk by 0.15 ns and seed 4 misses tx_clk.

```
Info: Max frequency for clock                   '$glbnet$core_clk': 68.09 MHz (PASS at 66.67 MHz)
Info: Max frequency for clock            '$glbnet$receiver.rx_clk': 149.48 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock         '$glbnet$transmitter.tx_clk': 130.80 MHz (PASS at 120.02 MHz)
```

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|
| core_clk | 68.09 MHz | 66.02 MHz (fail) | 67.79 MHz | 68.08 MHz | 66.67 MHz |
| rx_clk | 149.48 MHz | 147.15 MHz | 155.47 MHz | 135.14 MHz | 120.02 MHz |
| tx_clk | 130.80 MHz | 126.77 MHz | 126.57 MHz | 114.13 MHz (fail) | 120.02 MHz |
| spi_sclk | 127.75 MHz | 129.13 MHz | 146.07 MHz | 142.78 MHz | 25.00 MHz |

| Seed | core_clk worst path | tx_clk worst path |
|---|---|---|
| 1 | engine 0 op queue head to its stored flag, 3.32 ns logic and 11.37 ns routing | tx view of the stamp clock to the late-drop counter enable, 2.58 + 5.06 ns |
| 2 | the same path, 3.32 + 11.83 ns | the placement age test to the late-drop counter enable, 2.36 + 5.53 ns |
| 3 | engine 1 forwarding loop, d2_bucket_in to d2_recent, 3.10 + 11.66 ns | tx view of the stamp clock to the late-drop counter enable, 2.36 + 5.54 ns |
| 4 | engine 0 op queue, 3.49 + 11.19 ns | the placement age test to the late-drop counter enable, 2.29 + 6.47 ns |

rx_clk gained 15 MHz or more on every seed against run 9, and its worst path is now the frame judgement into the discard count (6.7 to 7.4 ns). core_clk is back on the engines, at 75 to 78% routing, and keeps 0.31 ns on seed 1. tx_clk now fails on one seed on the combinational placement test: the 16-bit age subtraction and compare feed the late-drop counter's enable in the same cycle. Registering that test would need LATE_LIMIT and the admission limit derived again, so it is left as a known issue.

On every seed the log check finds no hold line and a critical path report after routing, and all 12 clock pairs are within their crossing bounds. On seed 1, `make io-delays` finds 42 taps on the 140 SRAM data pins that carry reads and 11 on the ten descriptor lanes, and the bitstream packs. The placement uses 32,068 TRELLIS_COMB cells (30,377 LUT4 in use), 14,542 flip-flops and 120 of 208 EBRs. Where each unit sits, from `scripts/placement_png.py --regions` on seed 1:

| Unit | Cells | EBRs | Columns | Rows |
|---|---|---|---|---|
| engine0 | 11,497 | 0 | 16 to 77 | 5 to 47 |
| engine1 | 11,561 | 0 | 96 to 122 | 18 to 81 |
| front.hash | 4,210 | 0 | 65 to 109 | 38 to 61 |
| front.policies | 2,241 | 64 | 21 to 78 | 23 to 45 |
| merge | 2,598 | 44 | 59 to 96 | 62 to 79 |
| receiver | 2,990 | 3 | 34 to 66 | 48 to 73 |
| transmitter | 1,171 | 3 | 90 to 107 | 67 to 75 |
| sram0 | 761 | 0 | 0 to 74 | 0 to 69 |
| sram1 | 761 | 0 | 110 to 126 | 6 to 92 |

Commit 5755eb2, the last RTL change after run 10, only gives the stamp queue's push inputs named signals and moves a simulation assertion, for Icarus. Its synthesis still differs from run 10's netlist (20,378 LUT4 against 20,427, the other cell counts equal), so run 11 places and routes it again. Not run: grade 7.

![Run 10, seed 1](pnr_g8_s1_run10.png)

## Run 11: the landed RTL

Run 11 placed and routed commit 5755eb2, the RTL of this record (`make synth pnr-seeds`, 14 min 25 s of wall time). Seeds 1, 2 and 3 meet every clock, so the committed seed and two others pass. Seed 4 misses tx_clk on the same placement test as in run 10.

```
Info: Max frequency for clock                   '$glbnet$core_clk': 69.49 MHz (PASS at 66.67 MHz)
Info: Max frequency for clock            '$glbnet$receiver.rx_clk': 147.71 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock         '$glbnet$transmitter.tx_clk': 126.52 MHz (PASS at 120.02 MHz)
```

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|
| core_clk | 69.49 MHz | 67.24 MHz | 67.42 MHz | 69.41 MHz | 66.67 MHz |
| rx_clk | 147.71 MHz | 135.74 MHz | 149.88 MHz | 141.52 MHz | 120.02 MHz |
| tx_clk | 126.52 MHz | 128.53 MHz | 127.71 MHz | 112.56 MHz (fail) | 120.02 MHz |
| spi_sclk | 124.88 MHz | 128.34 MHz | 121.98 MHz | 120.80 MHz | 25.00 MHz |

| Seed | core_clk worst path | rx_clk worst path | tx_clk worst path |
|---|---|---|---|
| 1 | engine 1 decision queue head to d2_hit, 2.56 ns logic and 11.84 ns routing | frame epoch to the accept, 2.02 + 4.76 ns | placement age test to the loss count, 3.03 + 4.87 ns |
| 2 | engine 1 forwarding loop, d2_bucket_in to d2_hit, 2.91 + 11.96 ns | frame epoch to the accept, 2.02 + 5.35 ns | placement age test to the late count, 2.36 + 5.42 ns |
| 3 | engine 0 op queue head to its enable, 2.56 + 12.28 ns | frame epoch to the accept, 2.02 + 4.66 ns | placement age test to the loss count, 2.95 + 4.88 ns |
| 4 | engine 1 op queue head to its read index, 3.11 + 11.29 ns | frame epoch to the discard count, 2.19 + 4.87 ns | tx view of the stamp clock to the late count, 2.36 + 6.53 ns |

Every core_clk path is an engine path at about 80% routing, and core_clk keeps between 0.13 ns (seed 2) and 0.61 ns (seed 1) of slack. rx_clk keeps at least 0.97 ns on every seed. tx_clk keeps 0.43 to 0.55 ns on seeds 1 to 3 and fails on seed 4, where the tx view of the stamp clock reaches the combinational age test and the late-drop counter 8.9 ns away. Registering the placement test would need LATE_LIMIT and the admission limit derived again, so it is a known issue.

On every seed the log check finds no hold line and a critical path report after routing, and all 12 clock pairs are within their crossing bounds. On seed 1 `make io-delays` passes (42 taps on the 140 SRAM data pins that carry reads, 11 on the ten descriptor lanes) and the bitstream packs. The placement uses 32,019 TRELLIS_COMB cells (30,328 LUT4 in use), 14,542 flip-flops and 120 of 208 EBRs. Not run: grade 7.

| Unit (seed 1) | Cells | EBRs | Columns | Rows |
|---|---|---|---|---|
| engine0 | 11,503 | 0 | 16 to 74 | 5 to 43 |
| engine1 | 11,485 | 0 | 96 to 122 | 18 to 80 |
| front.hash | 4,210 | 0 | 60 to 106 | 45 to 67 |
| front.policies | 2,242 | 64 | 22 to 77 | 23 to 45 |
| merge | 2,608 | 44 | 55 to 93 | 62 to 80 |
| receiver | 3,167 | 3 | 32 to 65 | 43 to 72 |
| transmitter | 1,164 | 3 | 88 to 108 | 67 to 76 |
| sram0 | 761 | 0 | 0 to 74 | 0 to 67 |
| sram1 | 761 | 0 | 111 to 126 | 9 to 91 |
| front (steering, op build, clear control) | 2,701 | 0 | 55 to 94 | 39 to 69 |
| spi, registers, log | 524, 328, 3,561 | 0, 0, 4 | 53 to 61, 54 to 83, 37 to 72 | 44 to 60, 41 to 49, 37 to 53 |
| other (stamp queues and top level) | 2,920 | 2 | 37 to 111 | 14 to 69 |

The same script on seeds 2 to 4 gives engine0 in columns 16 to 76 and rows 5 to 44, engine1 in columns 95 to 122 and rows 18 to 80, the policy table in columns 21 to 78 and rows 21 to 47, the merge in columns 56 to 99 and rows 59 to 81, the receiver in columns 34 to 66 and rows 43 to 74, and the transmitter in columns 94 to 110 and rows 67 to 78.

![Run 11, seed 1](pnr_g8_s1_run11.png)

## Run 12: the framer's late test registered

Runs 10 and 11 failed tx_clk on seed 4 through the framer's combinational late test, a 16-bit subtraction of the prefetched stamp from the tx view of the stamp clock and a compare, which fed the late count, the slot headers and the FIFO read in the same cycle. Commit a847dc9 computes the test a cycle ahead: the framer registers the outcome for a stamp view that stays and for one that steps by one, and a registered step of the view's gray code selects between them. The prefetched stamp holds in the cycle before the flag is used, so the flag equals the direct test exactly, and LATE_LIMIT and QUEUE_LIMIT stay as derived. An assertion compares the two, and its planted break (BREAK_TX_LATE_AHEAD) fails tx_reset. The CI set passes 50 of 50 on the change.

Run 12 placed and routed commit a847dc9 (`make synth pack pnr-seeds`, 14 min 57 s of wall time). All four seeds meet every clock.

```
Info: Max frequency for clock                   '$glbnet$core_clk': 68.38 MHz (PASS at 66.67 MHz)
Info: Max frequency for clock            '$glbnet$receiver.rx_clk': 132.38 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock         '$glbnet$transmitter.tx_clk': 130.43 MHz (PASS at 120.02 MHz)
```

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|
| core_clk | 68.38 MHz | 68.05 MHz | 67.23 MHz | 72.71 MHz | 66.67 MHz |
| rx_clk | 132.38 MHz | 147.30 MHz | 150.40 MHz | 137.85 MHz | 120.02 MHz |
| tx_clk | 130.43 MHz | 129.00 MHz | 135.01 MHz | 143.55 MHz | 120.02 MHz |
| spi_sclk | 130.45 MHz | 135.98 MHz | 121.71 MHz | 130.24 MHz | 25.00 MHz |

| Seed | core_clk worst path | rx_clk worst path | tx_clk worst path |
|---|---|---|---|
| 1 | engine 1 op queue head to its read index, 3.29 ns logic and 11.33 ns routing | frame result to the discard count, 2.38 + 5.18 ns | fetch control to the loss count, 2.95 + 4.71 ns |
| 2 | engine 0 op queue head to its enable, 2.56 + 12.14 ns | lock state to the discard count, 2.38 + 4.41 ns | fetch control to the loss count, 3.01 + 4.74 ns |
| 3 | engine 1 op queue head to its enable, 2.56 + 12.32 ns | frame result to the result epoch, 2.38 + 4.27 ns | fetch control to the read pointer enable, 2.02 + 5.39 ns |
| 4 | engine 1 op queue head to its read index, 3.29 + 10.46 ns | frame result to the result epoch, 2.38 + 4.88 ns | fetch control to the loss count, 3.01 + 3.96 ns |

The other two clocks keep wide margins. spi_sclk's worst path runs from the request register to a falling-edge flop, the MISO output flop on seeds 1, 3 and 4 and the busy status path on seed 2, in half a period (1.12 to 1.29 ns logic and 2.54 to 2.81 ns routing against 20 ns), and osc_clk's is the power-on release counter (1.36 + 0.85 ns against 40 ns).

| Clock | Run 11 (5755eb2), least slack over seeds 1 to 4 | Run 12 (a847dc9) |
|---|---|---|
| core_clk | 0.13 ns | 0.13 ns |
| rx_clk | 0.97 ns | 0.78 ns |
| tx_clk | -0.55 ns (seed 4 fails) | 0.58 ns |

The age test no longer appears in any tx_clk report. The worst tx_clk paths now run from the fetch control into the loss count and the read pointer, and keep 0.58 to 1.37 ns. core_clk stays on the engines' op queues at 76 to 83% routing with 0.13 to 1.25 ns of slack, and its thinnest seed is seed 3 (67.23 MHz).

On every seed the log check finds no hold line and a critical path report after routing, and all 12 clock pairs are within their crossing bounds. The placement uses 32,131 TRELLIS_COMB cells, 14,559 flip-flops and 120 of 208 EBRs. Synthesis gives 20,490 LUT4, 2,503 CCU2C, 824 DPR16X4 and 14,703 flip-flops. The units sit in the regions of run 11, each extent within three columns or rows of it. Not run in this record: io-delays and packing (both are in the release run), grade 7.

![Run 12, seed 1](pnr_g8_s1_run12.png)
