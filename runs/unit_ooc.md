# Units out of context, grades 7 and 8

We placed and routed each unit of the release 1.0 RTL alone with its `make ooc-<unit>` target, which runs `flow/ooc_unit.sh` (the flow files of commit b23056c, RTL unchanged since 54986c1). `make ooc-units` runs all six, and we ran them in three batches of two units on a shared machine. The script synthesizes the unit's files with `read_slang -D SYNTHESIS` and `synth_ecp5 -nowidelut`, and runs `nextpnr-ecp5 --85k --package CABGA554 --out-of-context --placer static --threads 1` on grades 7 and 8 with seeds 1 and 2, the four runs of a unit at once. The aim is about a third above each clock, 88.9 MHz for core_clk (66.67 MHz) and 160 MHz for rx_clk and tx_clk (120.02 MHz), because routes between the units will lengthen every path in the full device. The failing endpoints come from `scripts/timing_endpoints.py` on each run's report and SDF, with the synthesized netlist for the register names.

The command of each unit, as `make -n` prints it:

```
BUILD=build/ooc/bucket_engine FREQ=88.9 SEEDS="1 2" SPEEDS="7 8" flow/ooc_unit.sh bucket_engine rtl/ddos_pkg.sv rtl/engine_fifo.sv rtl/engine_decide.sv rtl/engine_write_queue.sv rtl/bucket_engine.sv
BUILD=build/ooc/descriptor_front FREQ=88.9 SEEDS="1 2" SPEEDS="7 8" flow/ooc_unit.sh descriptor_front rtl/ddos_pkg.sv rtl/secded_pkg.sv rtl/key_hash.sv rtl/policy_memory.sv rtl/policy_table.sv rtl/admission.sv rtl/aging_sweep.sv rtl/descriptor_front.sv
BUILD=build/ooc/service_counters FREQ=88.9 SEEDS="1 2" SPEEDS="7 8" flow/ooc_unit.sh service_counters rtl/ddos_pkg.sv rtl/service_counters.sv
BUILD=build/ooc/verdict_merge FREQ=88.9 SEEDS="1 2" SPEEDS="7 8" flow/ooc_unit.sh verdict_merge rtl/ddos_pkg.sv rtl/service_counters.sv rtl/verdict_merge.sv
BUILD=build/ooc/rx_link FREQ=88.9 SEEDS="1 2" SPEEDS="7 8" LIBRARY= LPF=flow/ooc_rx_link.lpf flow/ooc_unit.sh rx_link flow/ooc_io_stubs.sv rtl/ddos_pkg.sv rtl/link_pkg.sv rtl/link_sync.sv rtl/link_reset_sync.sv rtl/async_fifo_ram.sv rtl/rx_align.sv rtl/rx_frame.sv rtl/rx_output.sv rtl/rx_monitor.sv rtl/rx_link.sv
BUILD=build/ooc/tx_link FREQ=88.9 SEEDS="1 2" SPEEDS="7 8" LIBRARY= LPF=flow/ooc_tx_link.lpf flow/ooc_unit.sh tx_link flow/ooc_io_stubs.sv rtl/ddos_pkg.sv rtl/link_pkg.sv rtl/link_sync.sv rtl/link_reset_sync.sv rtl/async_fifo_ram.sv rtl/tx_control.sv rtl/tx_input.sv rtl/tx_frame.sv rtl/tx_link.sv
```

The counters and the merge are separate modules, and the merge instantiates the counters, so `verdict_merge` is timed with them and `service_counters` also alone.

## Links

nextpnr packs an IDDRX2F or ODDRX2F only next to a pad, and out of context there is none, so the first tx_link run stopped in packing ("ODDRX2F 'g_lane[3].gearing' Q output must be connected only to a top level output"). The links are therefore read with `flow/ooc_io_stubs.sv` in place of the cell library. It keeps the data side of each gearing cell as flip-flops on the fabric clock and makes ECLKSYNCB, CLKDIVF and DELAYG wires, so one clock runs the whole link side and takes the 160 MHz aim. The paths into the transmit gearing and out of the receive gearing end and start at flip-flops with a setup of 0 ns and a clock to output of 0.46 ns, where the I/O registers have 0.1 ns and 0.5 ns, and the edge clock side is not timed at all. Each link has two clocks, so their targets come from an LPF (`flow/ooc_rx_link.lpf`, `flow/ooc_tx_link.lpf`), which needs `--lpf-allow-unconstrained` because no port has a pin out of context. No run placed an I/O cell, and no run promoted a clock to a global buffer.

## Results

| Unit | Clock | Aim | Grade 7, seed 1 | Grade 7, seed 2 | Grade 8, seed 1 | Grade 8, seed 2 | Aim met on grade 7 |
|---|---|---|---|---|---|---|---|
| bucket_engine | core_clk | 88.9 MHz | 75.77 MHz | 74.63 MHz | 87.79 MHz | 86.04 MHz | no, nor on grade 8 |
| descriptor_front | core_clk | 88.9 MHz | 95.19 MHz | 83.84 MHz | 110.40 MHz | 104.06 MHz | seed 1 only |
| service_counters | core_clk | 88.9 MHz | 118.74 MHz | 120.32 MHz | 141.30 MHz | 144.49 MHz | yes |
| verdict_merge with the counters | core_clk | 88.9 MHz | 114.60 MHz | 107.03 MHz | 129.05 MHz | 124.86 MHz | yes |
| rx_link | core_clk | 88.9 MHz | 103.48 MHz | 104.96 MHz | 113.55 MHz | 121.92 MHz | yes |
| rx_link | rx_clk | 160 MHz | 141.26 MHz | 138.08 MHz | 158.65 MHz | 147.41 MHz | no, nor on grade 8 |
| tx_link | core_clk | 88.9 MHz | 111.63 MHz | 113.48 MHz | 131.93 MHz | 134.23 MHz | yes |
| tx_link | tx_clk | 160 MHz | 110.31 MHz | 113.22 MHz | 131.96 MHz | 124.60 MHz | no, and below the 120.02 MHz clock itself |

```
bucket_engine grade 7 seed 1: Max frequency for clock 'clk': 75.77 MHz (FAIL at 88.90 MHz)
tx_link grade 7 seed 1: Max frequency for clock  'tx_eclk': 110.31 MHz (FAIL at 160.00 MHz)
rx_link grade 7 seed 2: Max frequency for clock 'rx_clk_pin': 138.08 MHz (FAIL at 160.00 MHz)
```

Four units miss the aim on grade 7: the bucket engine, the front end on seed 2, the receiver's rx_clk side and the transmitter's tx_clk side. The transmitter misses even its clock, so the grade 7 failure of tx_clk in the full device (run 1 of the grade 7 record) is in the unit and not in its placement among the others.

| Unit, after synthesis | LUT4 | CCU2C | LUT RAM (DPR16X4) | Flip-flops | EBR |
|---|---|---|---|---|---|
| bucket_engine | 5,625 | 519 | 380 | 2,422 | 0 |
| descriptor_front | 3,469 | 774 | 76 | 3,590 | 64 |
| service_counters | 1,007 | 48 | 0 | 550 | 44 |
| verdict_merge with the counters | 1,456 | 48 | 0 | 1,188 | 44 |
| rx_link with the stand-ins | 1,988 | 138 | 0 | 1,682 | 3 |
| tx_link with the stand-ins | 580 | 104 | 0 | 612 | 3 |

## Worst paths on grade 7

The worst path of each run, from the critical path report at the end of its log. A register that Yosys named after the cells it feeds is given by its source line.

| Unit | Clock | Seed | Worst path | Logic + routing |
|---|---|---|---|---|
| bucket_engine | core_clk | 1 | the forwarding loop, `d2_hit` to `d2_bucket_in` | 3.42 + 9.78 ns |
| bucket_engine | core_clk | 2 | decision queue head through the copy read to `d2_flush` | 3.70 + 9.70 ns |
| descriptor_front | core_clk | 1 | `op_valid` to the admission's `shed` | 2.86 + 7.64 ns |
| descriptor_front | core_clk | 2 | `side_valid` to the write enable of a policy EBR | 2.05 + 9.88 ns |
| service_counters | core_clk | 1 | counter EBR output to `memory_word` | 5.46 + 2.96 ns |
| service_counters | core_clk | 2 | counter EBR output to `memory_word` | 5.46 + 2.85 ns |
| verdict_merge | core_clk | 1 | `last_grant` to a counter EBR address | 1.69 + 7.04 ns |
| verdict_merge | core_clk | 2 | `buffer_count` to a counter EBR address | 1.69 + 7.65 ns |
| rx_link | core_clk | 1 | RX FIFO EBR output through the core side CRC check to rx_output.sv:44 | 5.88 + 3.79 ns |
| rx_link | core_clk | 2 | RX FIFO EBR output through the core side CRC check to rx_output.sv:44 | 5.88 + 3.65 ns |
| rx_link | rx_clk | 1 | the framer's `epoch` to the lock state registers of rx_frame.sv:88 | 2.12 + 4.95 ns |
| rx_link | rx_clk | 2 | the aligner's `word` to the frame result registers of rx_frame.sv:190 | 1.71 + 5.53 ns |
| tx_link | tx_clk | 1 | a link_sync register through the loss sum to the loss registers of tx_frame.sv:70 | 3.41 + 5.66 ns |
| tx_link | tx_clk | 2 | the frame sequencer of tx_frame.sv:170 to the clock enable of the framer's `read_pointer` | 2.12 + 6.71 ns |
| tx_link | core_clk | 1 | a core side link_sync register to the port A address of a TX FIFO EBR | 2.81 + 6.15 ns |

The failing families of the units that miss the aim, on grade 7:

| Unit | Seed | Failing endpoints | Families, worst slack |
|---|---|---|---|
| bucket_engine | 1 | 1,125 of 12,885 | forwarding loop 311 (-1.948 ns), decision queue head to `d2_flush` 7 (-1.579 ns), op queue head to its read index 133 (-1.344 ns), op queue head to the engine's state resets 415 (-1.172 ns), op queue head to the decision queue's LUT RAM 258 (-0.686 ns) |
| bucket_engine | 2 | 1,176 of 12,885 | decision queue head to `d2_flush` 9 (-2.150 ns), op queue head to the state resets 505 (-1.724 ns), forwarding loop 217 (-1.719 ns), op queue head to its read index 151 (-1.688 ns), op queue head to the decision queue's LUT RAM 290 (-1.392 ns) |
| descriptor_front | 2 | 8 of 8,313 | `side_valid` to the policy EBR write enables 5 (-0.679 ns), the hold memory's output to `desc_ready` 3 (-0.322 ns) |
| rx_link, rx_clk | 1 | 207 of 2,843 | the framer's `epoch` to its lock state 13 (-0.829 ns), the aligner's `word` to the frame result registers 190 (-0.770 ns), `epoch` to the RX FIFO address 4 (-0.059 ns) |
| rx_link, rx_clk | 2 | 507 of 2,843 | the aligner's `word` to the frame result and lock state registers 503 (-0.992 ns) |
| tx_link, tx_clk | 1 | 50 of 1,102 | link_sync register to the loss registers 11 (-2.815 ns), the framer's `late_if_step` to `read_pointer` and the FIFO read enable 32 (-1.892 ns), the frame sequencer to the gearing data 6 (-1.142 ns), the stamp synchronizer to `stamp_tx` 1 (-0.102 ns) |
| tx_link, tx_clk | 2 | 54 of 1,102 | the frame sequencer to `read_pointer` 22 (-2.582 ns), link_sync register to the loss registers 10 (-2.036 ns), the frame sequencer to the FIFO read enable, its own registers and the gearing data 21 (-1.655 ns), `stamp_tx` to `late_if_still` 1 (-0.012 ns) |

On grade 8 the bucket engine misses the aim by 0.14 and 0.37 ns on 8 and 14 endpoints, rx_clk by 0.05 and 0.53 ns, and tx_clk by 1.33 and 1.78 ns, always on the loss sum.

## Cause

- The bucket engine on grade 7 (74.63 to 75.77 MHz) is where the earlier engine record left it (74.42 MHz, step I). Its failing paths are the forwarding loop, the copy read and the issue stage, which the plan's fold cuts. Routing is 72 to 74% of each worst path.
- The front end misses on one seed by 0.68 ns, from `side_valid` to the policy EBRs' write enables with 9.88 ns of routing. Out of context the 64 policy EBRs are placed freely, so the full device, where they sit in their rows between the engines, may give a different route.
- The counters alone and the merge with them keep at least 18 MHz above the aim. Their failures in the full device (run 1, the merge's verdict register to the counter EBR addresses at 72 to 76% routing) therefore point to the distance between the merge and the EBR rows, as the review expected, rather than to the logic.
- The receiver's rx_clk paths have 1.7 to 2.1 ns of logic and 4.9 to 5.5 ns of routing. They are short paths that the placement spreads.
- On grade 7 the transmitter's loss sum (11 bits, the held count plus the write pointer less the read pointer, tx_frame.sv:67) takes 8.3 to 9.1 ns out of context, and the framer's paths into the read pointer enable 8.1 to 8.8 ns, against a period of 8.33 ns. Each needs a register before the link can close on grade 7 with any margin.

`flow/ooc_engine.sh` now calls `flow/ooc_unit.sh` with its old defaults (100 MHz, grades 8 and 7, seed 1) and reads the sources with `-D SYNTHESIS` like the full flow, which the earlier script did not. Run again on this RTL it gives 87.79 MHz on grade 8 and 75.77 MHz on grade 7, against 88.19 MHz (step J) and 74.42 MHz (step I) in the engine record, and the same figures as the runs above at the 88.9 MHz aim.

## Not run or open

- Seeds other than 1 and 2, and any floorplan region.
- The gearing cells, their edge clocks and the pads of both links are replaced by stand-ins, so the I/O side of the links is not timed here. The interface budgets cover it.
- The ports of every unit are untimed out of context, so paths that start or end at another unit are missing, which is where most of the full device's failures are.
- The SPI port, register file and event log, the key hash alone, the SRAM controllers and the stamp queues were not timed alone.
- nextpnr put no global buffer on any clock out of context, and clock skew is not analysed in either case.

## Link register cuts, commit 12c66ef

Both links were run again with `make ooc-rx_link ooc-tx_link` (seeds 1 and 2, grades 7 and 8, the flow files above) on commit 12c66ef, which cuts the rx_clk and tx_clk paths of the grade 7 record by registers and moves no cycle at the pins or on the latency path.

The transmitter missed its own clock on the loss sum and on the frame sequencer into the read pointer's enable. The loss sum is now built over three cycles from registered copies of the pointers, which only delays the count. The FIFO empty test compares gray codes, so the write pointer's decode is off the fetch path, the frame counter is one-hot, the preamble end is a flag, and the next 16-bit word is registered a cycle ahead through an AND-OR select with empty slots masked there. The age compare is written bit by bit, so that it maps to LUTs and not to a second carry chain.

The receiver's worst paths ran from the aligned word and the search state through the judgement into the lock state, the counts and the frame registers. The aligner now registers the two header compares with the word, the frame phase is one-hot, the judgement's epoch and state tests are registered a cycle ahead, and a judged discard enters the pending count a cycle later. Synthesis then left two deep paths, the CRC loop and the arrival stamp's gray decode, at 7 and 8 LUT levels. The CRC step's data term is registered a cycle ahead, and the stamp is decoded by nibbles and then across them, with bits 15:12 in the first RX FIFO word and bits 11:0 in the second.

| Unit | Clock | Grade 7, seed 1 | Grade 7, seed 2 | Grade 8, seed 1 | Grade 8, seed 2 |
|---|---|---|---|---|---|
| rx_link before | rx_clk | 141.26 MHz | 138.08 MHz | 158.65 MHz | 147.41 MHz |
| rx_link after | rx_clk | 156.13 MHz | 175.35 MHz | 207.38 MHz | 205.25 MHz |
| rx_link before | core_clk | 103.48 MHz | 104.96 MHz | 113.55 MHz | 121.92 MHz |
| rx_link after | core_clk | 101.46 MHz | 99.42 MHz | 122.70 MHz | 120.63 MHz |
| tx_link before | tx_clk | 110.31 MHz | 113.22 MHz | 131.96 MHz | 124.60 MHz |
| tx_link after | tx_clk | 165.76 MHz | 160.59 MHz | 166.33 MHz | 180.83 MHz |
| tx_link before | core_clk | 111.63 MHz | 113.48 MHz | 131.93 MHz | 134.23 MHz |
| tx_link after | core_clk | 118.64 MHz | 117.86 MHz | 141.02 MHz | 134.34 MHz |

```
rx_link grade 7 seed 1: Max frequency for clock 'rx_clk_pin': 156.13 MHz (FAIL at 160.00 MHz)
rx_link grade 7 seed 2: Max frequency for clock 'rx_clk_pin': 175.35 MHz (PASS at 160.00 MHz)
tx_link grade 7 seed 1: Max frequency for clock  'tx_eclk': 165.76 MHz (PASS at 160.00 MHz)
tx_link grade 7 seed 2: Max frequency for clock  'tx_eclk': 160.59 MHz (PASS at 160.00 MHz)
timing_endpoints: rx_clk_pin 156.13 MHz against 160.00 MHz, 1 of 2917 endpoints fail, worst slack -0.155 ns
    -0.155 ns      1  framer -> framer
                      framer.result_class -> framer rx_frame.sv:89 register.DI, 1.92 ns logic and 4.49 ns routing, 7 cells
```

Both links now meet their 120.02 MHz clocks out of context on grade 7 with at least 30% to spare. The transmitter meets the 160 MHz aim on both seeds. Its worst path on seed 2 is the TX FIFO's EBR output straight into the prefetch register, 5.05 ns of clock to output and 1.18 ns of routing with no logic, so the aim is the most this FIFO allows without the EBR's output register, which would add a cycle to the verdict's path. The receiver meets the aim on seed 2 and misses it on seed 1 by 0.155 ns on one endpoint, the judgement's class register through the judgement and the search state machine into a state bit (6 LUT levels). The core_clk sides still meet 88.9 MHz. The receiver's core side changed only in where it takes the stamp bits, and its 2 to 5% lower figures on grade 7 come from placement.

| Unit, after synthesis | LUT4 | CCU2C | Flip-flops | EBR |
|---|---|---|---|---|
| rx_link before | 1,988 | 138 | 1,682 | 3 |
| rx_link after | 2,152 | 138 | 1,751 | 3 |
| tx_link before | 580 | 104 | 612 | 3 |
| tx_link after | 489 | 108 | 664 | 3 |

Not run or open:

- Full-device place and route with the cut links, and seeds other than 1 and 2.
- The receiver's seed 1 path above. Synthesis maps the whole flattened design with one ABC run, which relaxes paths off its critical path, and this path takes 6 LUT levels where its 14 register inputs would allow about 3. The cuts do not remove that effect, they only shorten what it can stretch.

## Cuts outside the bucket engine

The grade 7 baseline (*Place and route of the whole design, speed grade 7*, run 1) fails core_clk on five families outside the bucket engine. They run between units, so a unit alone does not show them, and we cut each with a register rather than a timing exception:

- The counter slot is registered in an entry stage before the counter EBRs' address and enable pins. This cuts the merge's grant logic and the tx handshake (`running_sync`) off those pins (up to 117 endpoints, -1.137 ns). The read and the write both follow the new stage, so the forwarding distance is unchanged.
- Every core unit takes core_rst from its own register, preset by the power-on reset and loaded from the synchronizer. This cuts the synchronizer's net to the front end's `desc_ready` (-0.575 ns).
- Both RX FIFO words pass a register after the RAM, before the core-side CRC check. This takes the RAM's 4.85 ns clock to output off the path into the front end's `side` register (-0.781 ns, every seed), at one more core cycle on the fixed path.
- The takes and the core reset pass one register before the in-core count of `core_losses` (-0.097 ns).
- In the front end, the policy lookup request and the scrubber's collision flag are registered a cycle ahead, a popped hold slot is credited a cycle later, and the op and verdict output registers load whenever they are free.

The units were run as above on grades 7 and 8, seeds 1 and 2, with the RTL of commit 82059bb, which the later commits do not change. The counters and the merge ran on the RTL of 01931a3 and the receiver on that of d4579b6 for grade 7, with the same unit files. The release figures above are the "before" for every unit except the front end, whose RTL changed after the release (the AGE repeat of the sweep and QUEUE_LIMIT 96), so it was also run at commit dbdc7af, the base of these cuts.

| Unit | Clock | Grade 7 before, seeds 1 and 2 | Grade 7 after | Grade 8 before | Grade 8 after |
|---|---|---|---|---|---|
| descriptor_front | core_clk | 95.19, 83.84 MHz (release); 97.16, 100.93 MHz (dbdc7af) | 105.44, 108.81 MHz | 110.40, 104.06 MHz (release) | 127.58, 123.52 MHz |
| service_counters | core_clk | 118.74, 120.32 MHz | 120.29, 117.69 MHz | 141.30, 144.49 MHz | 140.77, 139.68 MHz |
| verdict_merge with the counters | core_clk | 114.60, 107.03 MHz | 123.93, 119.70 MHz | 129.05, 124.86 MHz | 144.89, 137.61 MHz |
| rx_link | core_clk | 103.48, 104.96 MHz | 134.37, 132.91 MHz | 113.55, 121.92 MHz | 155.79, 153.19 MHz |
| rx_link | rx_clk | 141.26, 138.08 MHz | 144.40, 143.47 MHz | 158.65, 147.41 MHz | 175.75, 169.26 MHz |

```
descriptor_front grade 7 seed 1: Max frequency for clock 'clk': 105.44 MHz (PASS at 88.90 MHz)
descriptor_front grade 7 seed 2: Max frequency for clock 'clk': 108.81 MHz (PASS at 88.90 MHz)
rx_link grade 7 seed 1: Max frequency for clock   'core_clk': 134.37 MHz (PASS at 88.90 MHz)
verdict_merge grade 7 seed 2: Max frequency for clock 'clk': 119.70 MHz (PASS at 88.90 MHz)
```

The core_clk side of every unit in the table now meets the 88.9 MHz aim on both grades and seeds. The rx_clk side of the receiver is not changed by these cuts, and its figures moved only with the placement. It still misses 160 MHz on grade 7.

The front end needed two steps. After the first (commit d34bc77) it reached 106.18 MHz on seed 2 but 82.74 MHz on seed 1, failing 12 endpoints (-0.837 ns) from the hold memory's output through the dispatch decision into the enables of the op registers (146 flops per bank with the stamp), 1.71 ns logic and 10.38 ns routing. The same enables were the worst paths at dbdc7af (`op_valid` to `op_held` CE, 10.29 ns, and the hold memory to the `verdict` register's CE, 9.91 ns). Commit 82059bb loads those registers whenever they are free and lets the decision set only the valid flags. Its message calls the op register 228 bits wide, after the index in a Yosys cell name; it holds 130 bits of op_t (the tick is attached later) and 16 of stamp per bank.

| Unit | Seed | Worst path on grade 7 after the cuts | Logic + routing |
|---|---|---|---|
| descriptor_front | 1 | policy EBR output to the table's `raw_word` register | 5.67 + 3.81 ns |
| descriptor_front | 2 | hash stage 5 to hash stage 6 | 3.25 + 5.94 ns |
| service_counters | 1, 2 | counter EBR output to `memory_word` | 5.46 + 2.85 to 3.04 ns |
| verdict_merge | 1, 2 | counter EBR output to `memory_word` | 5.46 + 2.61 to 2.89 ns |
| rx_link, core_clk | 1, 2 | discard count synchronizer to `count_discarded` | 3.47 to 3.53 + 3.98 to 3.99 ns |

| Unit, after synthesis | LUT4 | CCU2C | LUT RAM (DPR16X4) | Flip-flops | EBR |
|---|---|---|---|---|---|
| descriptor_front, dbdc7af | 3,534 | 806 | 92 | 3,666 | 64 |
| descriptor_front, after | 3,532 | 810 | 92 | 3,669 | 64 |
| service_counters, after | 1,010 | 48 | 0 | 600 | 44 |
| verdict_merge with the counters, after | 1,460 | 48 | 0 | 1,238 | 44 |
| rx_link with the stand-ins, after | 1,997 | 138 | 0 | 1,791 | 3 |

The whole design (`make synth`) goes from 21,728 LUT4, 2,535 CCU2C and 17,959 flip-flops at dbdc7af to 21,941 LUT4, 2,539 CCU2C and 18,137 flip-flops, with 840 DPR16X4 and 120 EBRs in both. The flip-flops are mostly the counter entry stage (50) and the RX FIFO word register (109). We did not trace the 213 LUT4.

The cuts cost one core cycle on the fixed latency path (the RX FIFO register), which takes it from 907.1 to 922.1 ns and QUEUE_LIMIT from 96 to 94 half cycles (*Latency budget*). A counter access answers one cycle later, COUNT_CORE_LOSSES and its event come one cycle later, and a soft reset reaches the units two cycles later with the same length. In the CI set of the top-level testbench (`make tb-ci`, 62 passed, 0 failed) the worst latency of smoke went from 916.2 to 949.5 ns and of line_rate from 949.5 to 965.0 ns, against a CI run of dbdc7af. The shedding test gave 361 SHED verdicts against 359 and the same peak backlog of 106 half cycles.

On the final RTL `make lint` passes, `make tb-ci` gives 62 passed and 0 failed in six shards (the two new tests policy_swap_at_lookup and rx_read_stall included), `make engine-tb` 19 passed, `make tb-plants`, `make synth` and `make pack` pass, and `make four-state` passes in Icarus. `make spacing-breaks` catches all 11 top-level breaks, the six new ones included, but fails on the engine's BREAK_ENGINE_WRITE_ROOM, which the engine testbench of dbdc7af already passes on (*Test plan*, Assertions on values computed a cycle ahead).

Not run or not shown here:

- No place and route of the whole device with these cuts. The five families are paths between units, so only a full-device run can show that they now fit 15 ns on grade 7, and the new routes (the synchronizer to each reset copy, each copy to its unit, the counter entry stage to the EBR rows) are timed only there.
- The core reset synchronizer, its copies and `core_losses` are not out-of-context units.
- Seeds 3 and 4, and the front end at dbdc7af on grade 8.

## Release 2.1: the counter unit with the port counts

The counters alone and the merge with them were run again at commit 25d9d36 (`make ooc-service_counters ooc-verdict_merge`, grades 7 and 8, seeds 1 and 2, aim 88.9 MHz). Both keep more than 30 MHz above the aim on grade 7, and the worst path is still the service counter EBR's output into `memory_word`, so the port memory and its comparisons are not the limit.

| Unit | Grade 7, seeds 1 and 2, release 2 | Grade 7, release 2.1 | Grade 8, release 2 | Grade 8, release 2.1 |
|---|---|---|---|---|
| service_counters | 120.29, 117.69 MHz | 118.93, 121.71 MHz | 140.77, 139.68 MHz | 138.52, 140.53 MHz |
| verdict_merge with the counters | 123.93, 119.70 MHz | 123.52, 119.32 MHz | 144.89, 137.61 MHz | 146.48, 140.73 MHz |

| Unit | Seed | Worst path on grade 7, release 2.1 | Logic + routing |
|---|---|---|---|
| service_counters | 1, 2 | counter EBR output to `memory_word` | 5.46 + 2.75 to 2.95 ns |
| verdict_merge | 1, 2 | counter EBR output to `memory_word` | 5.46 + 2.63 to 2.92 ns |

| Unit, after synthesis | LUT4 | CCU2C | LUT RAM (DPR16X4) | Flip-flops | EBR |
|---|---|---|---|---|---|
| service_counters, release 2 | 1,010 | 48 | 0 | 600 | 44 |
| service_counters, release 2.1 | 1,223 | 64 | 0 | 777 | 45 |
| verdict_merge with the counters, release 2 | 1,460 | 48 | 0 | 1,238 | 44 |
| verdict_merge with the counters, release 2.1 | 1,769 | 64 | 0 | 1,422 | 45 |

The front end and the stamp queue gained one bit each and were not run alone again.
