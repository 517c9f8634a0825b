# Margin baseline: release 2.1 at 73.3 MHz on grade 7

The release 2.2 bar is core_clk at 73.3 MHz (10% above 66.67 MHz) and rx_clk and tx_clk at 132 MHz on each of seeds 1 to 4 on grade 7. This baseline placed and routed the release 2.1 netlist (RTL of 4a12b4a, netlist SHA-256 2121dd24...) once on seeds 1 to 4 side by side, with the options of `make pnr SPEED=7` of that commit (`--placer static`, default thread count) and one extra LPF line, `FREQUENCY NET "core_clk" 73.3 MHZ;`. This run alone used `--timing-allow-fail`, so that every seed wrote its report, SDF and routed design although core_clk misses the constraint. It is the starting figure of the release, not a closure attempt. Each seed took 12 to 13 min.

nextpnr kept the user constraint over the one it derives from the PLL. Its warning prints the two figures the other way round, but the final report judges core_clk at 73.30 MHz:

```
Warning:     Overriding derived constraint of 73.3 MHz on net core_clk with user-specified constraint of 66.7 MHz.
Warning: Max frequency for clock                   '$glbnet$core_clk': 68.39 MHz (FAIL at 73.30 MHz)
```

| Seed | core_clk | rx_clk | tx_clk | core_clk endpoints failing at 73.3 MHz | worst slack |
|---|---|---|---|---|---|
| 1 | 68.39 MHz | 172.15 MHz | 149.16 MHz | 4 of 52,872 | -0.979 ns |
| 2 | 70.29 MHz | 156.45 MHz | 160.57 MHz | 2 | -0.584 ns |
| 3 | 69.66 MHz | 169.29 MHz | 143.35 MHz | 17 | -0.714 ns |
| 4 | 70.64 MHz | 167.03 MHz | 142.88 MHz | 4 | -0.514 ns |
| bar | 73.3 MHz | 132 MHz | 132 MHz | | |

Every figure equals the release 2.1 run's (`runs/release_g7_2_1.md`), and seed 1's configuration is byte for byte that of a run of the same netlist at the real 66.67 MHz constraint. The static placer therefore places this design the same whatever the core_clk target, so driving the placer at a higher target gains nothing here, and the cut has to be in the RTL. rx_clk and tx_clk already meet their bar on every seed.

## Failing endpoint families

From `scripts/timing_endpoints.py` on each seed's report and SDF, every family that misses at 73.3 MHz:

| Seed | Family | Endpoints | Worst slack | Worst path | Logic + routing | Cells |
|---|---|---|---|---|---|---|
| 1 | clocks.g_core_reset to front | 4 | -0.979 ns | `clocks.g_core_reset[3].copy` to `front.stats` DI | 2.75 + 11.87 ns | 11 |
| 2 | clocks.g_core_reset to front | 2 | -0.584 ns | `clocks.g_core_reset[3].copy` to `front.stats` DI | 2.75 + 11.48 ns | 11 |
| 3 | engine0 to front | 2 | -0.714 ns | `engine0.clear_state` to `front.stats` DI | 2.75 + 11.61 ns | 11 |
| 3 | transmitter.running_sync to merge | 10 | -0.210 ns | the tx running synchronizer to `merge.out_verdict` CE | 3.04 + 10.82 ns | 15 |
| 3 | transmitter.running_sync to transmitter | 5 | -0.167 ns | the tx running synchronizer to the late drop count (tx_link.sv:181) DI | 4.38 + 9.43 ns | 47 |
| 4 | clocks.g_core_reset to front | 2 | -0.514 ns | `clocks.g_core_reset[3].copy` to `front.stats` DI | 2.75 + 11.41 ns | 11 |
| 4 | engine0.decision_queue to engine0 | 1 | -0.306 ns | `engine0.decision_queue.total` to bucket_engine.sv:170 DI | 2.96 + 10.99 ns | 12 |
| 4 | stamps to log | 1 | -0.287 ns | the stamp clock to event_log.sv:143 CE | 3.66 + 10.27 ns | 23 |

The same script with `--margin 1.0` lists the families within 1 ns of failing, which the next placement can turn into misses:

- the merge to transmitter handshake on every seed: `merge.out_verdict`, the tx running synchronizer and the stamp clock through tx_input's late compare and verdict_ready to `merge.out_verdict` CE, the late drop count, the event log, `merge.counters.entry_slot` and the TX FIFO RAM address (+0.07 to +0.8 ns, 14 to 55 cells)
- core reset copies 4 and 5 to the engines' op queues (`engine*.op_queue.stored` DI, +0.41 to +0.52 ns)
- engine 0's decision queue count and op queue head to its issue registers (+0.08 to +0.64 ns)
- the front end's reset copy to the hold memory output register and to the core loss count (+0.89 to +0.97 ns)

Every path of the list is 75 to 85% routing, between units or across a unit that spans the die.
