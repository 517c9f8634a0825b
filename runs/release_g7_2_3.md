# Release 2.3 runs, grade 7

`make release SPEED=7` ran every full-size run of release 2.3 from a fresh clone of commit e4d6300 on a 15-core machine, several steps at a time, in 103.2 min of wall time, with an empty HOME, while a clean-clone `make ci` run of the same commit shared the machine for its first 24 minutes. The netlist has SHA-256 b85b88cb.... It differs from that of run 12 (`runs/pnr_g7.md`) by the list stage registers that 3605149 rewrote for Icarus, and the Makefile now gives every `make pnr` the engine regions, so the seeds were placed afresh.

| Seed | core_clk | rx_clk | tx_clk | failing endpoints | bar check |
|---|---|---|---|---|---|
| 1 | 80.76 MHz | 167.14 MHz | 154.39 MHz | 0 | meets |
| 2 | 82.17 MHz | 173.79 MHz | 159.41 MHz | 0 | meets |
| 3 | 83.63 MHz | 158.98 MHz | 136.91 MHz | 0 | meets |
| 4 | 75.94 MHz | 167.03 MHz | 146.91 MHz | 0 | meets |
| bar | 73.3 MHz | 132 MHz | 132 MHz | | |

```
check_margin: build/pnr/g7_s4/nextpnr.log core_clk   75.94 MHz meets the bar of 73.30 MHz (+3.6%)
check_margin: build/pnr/g7_s3/nextpnr.log tx_clk    136.91 MHz meets the bar of 132.00 MHz (+3.7%)
check_margin: every clock meets its bar in 4 logs
```

Every seed meets every clock with no allow-fail option, no log has a hold line, the 12 clock pairs are within their bounds, and the detailed report of each seed has no failing endpoint (59,246 core_clk, 2,947 rx_clk and 1,205 tx_clk endpoints). The weakest margins are core_clk on seed 4 and tx_clk on seed 3, 3.6% and 3.7% above the bar. Seed 1 routed on grade 8 on its own reaches core_clk 89.37 MHz, rx_clk 191.86 MHz and tx_clk 169.61 MHz.

## Repeatability and the shipped image

| Build | Routed design SHA-256 | Bitstream SHA-256 |
|---|---|---|
| grade 7, seed 1 | 70fdc52afa8c61f688fdf27e8a5ba9df6a5664a22cee8be4630d26f5f3b65600 | 47bbd8fcce363b7eb6e6c5890f5ba408862504a20fd6fe9411004b50609b36d0 |
| grade 7, seed 1, again | 70fdc52afa8c61f688fdf27e8a5ba9df6a5664a22cee8be4630d26f5f3b65600 | 47bbd8fcce363b7eb6e6c5890f5ba408862504a20fd6fe9411004b50609b36d0 |
| grade 8, seed 1 | 1b5166b18a1951870c12c8c9e4c34720b79c3f90d340bcf1a32158feb3fd9fe4 | 6bde340a7485fb07d15b6eaf47339006ca3c5b55fecf3cedb5a5a0a6a5d85be0 |
| grade 8, seed 1, again | 1b5166b18a1951870c12c8c9e4c34720b79c3f90d340bcf1a32158feb3fd9fe4 | 6bde340a7485fb07d15b6eaf47339006ca3c5b55fecf3cedb5a5a0a6a5d85be0 |

Both pairs are byte-identical. The grade 7 seed 1 design held on grade 8 (`make pnr-held`) meets every clock, setup and hold, so one image ships for both grades: the grade 7 seed 1 bitstream, 2,254,567 bytes, SHA-256 47bbd8fcce363b7eb6e6c5890f5ba408862504a20fd6fe9411004b50609b36d0.

```
check_nextpnr_log: clock $glbnet$core_clk                           92.12 MHz against   66.67 MHz PASS
check_nextpnr_log: clock $glbnet$receiver.rx_clk                   193.16 MHz against  120.00 MHz PASS
check_nextpnr_log: clock $glbnet$transmitter.tx_clk                169.35 MHz against  120.00 MHz PASS
check_crossings: 12 clock pairs within their bounds
```

## Full-size runs

| Step | Result |
|---|---|
| tb_long | 499,972 verdicts for 499,999 descriptors, the 27 others in the clock-drop window; 384 listed sources with 24,935 EXEMPT verdicts for 24,936 descriptors; 1,048 source commands at the CPU's pace (524 PROBE, 524 FORGET, 690 hits); every verdict, both banks and all 256 port counts equal to the model; worst latency 982.3 ns |
| engine_tb_long | 37 of 37 with the full clear |
| netlist_smoke | 600 of 600 verdicts on the synthesized netlist, worst 915.1 ns; netlist_fault caught |
| coverage | 98.7% of 2,669 lines of `rtl/` by the CI set (bar 90%), the list unit 327 of 332 and the front end 312 of 316 |
| smoke_delayed | passes with the pin delays, worst 949.5 ns |
| four_state | no unknown control output after power-on and every reset; the planted unknown caught |
| spacing_breaks | 34 of 34 planted breaks caught (22 top-level, 12 in the engine testbench), the two list write hold breaks, BREAK_ENGINE_FREE_KNOWN and the two FORGET breaks among them |
| statistic | worst 0.6995% over six hash keys and seeds (bound 1%) |
| model | 13 runs pass, the longest 192 s (bucket_pipeline), the FORGET runs 73 to 119 s |
| model_faults | 122 planted faults caught, the 12 FORGET faults among them, and the equivalent runs pass |
| utilization | 32,134 LUTs with the hierarchy kept, 21,798 flip-flops, 141 EBRs |

One thing was not checked by this run: the CI time, which the clean-clone run beside it gave as 23 min 40 s.

![Release 2.3, grade 7 seed 1](pnr_g7_s1_release_2_3.png)
