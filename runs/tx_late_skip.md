# Late verdicts at the TX prefetch and the tx preamble

Two faults in the verdict transmitter showed in the reset and outage tests of the top-level testbench.

- A late verdict was taken into a slot and sent as an empty slot. After a verdict link outage the TX FIFO holds a run of verdicts that pass the core-side test and are late by the first slot. Each one spent a slot (37.5 ns), so the verdicts behind them aged past LATE_LIMIT too. With one descriptor every 50 ns, a 2 us outage and 600 ns of empty frames, the FIFO holds 37 late verdicts at the first slot, and verdict k is placed at an age of 600 + 1,770 - 12.5k ns, so 48 are dropped, 23 of which reached the merge after verdict_ready had returned.
- The 8 empty frames (600 ns) after a tx release are shorter than the time an NP needs to lock with the rule that *Descriptor and verdict links* recommends. The first verdicts after a release were then lost at the NP and counted nowhere.

## Fix

Commit cc7645e tests the age in the prefetch register, a cycle after the load, into a registered flag. A verdict whose flag is set is skipped without a slot (read pointer advanced, framer late count advanced), one every three tx_clk cycles. The placement test is unchanged. The preamble is the parameter PREAMBLE_FRAMES of tx_frame, now 24 frames (1.8 us), derived in *Descriptor and verdict links* (Preamble). The testbench marks descriptors as possibly lost up to 2 us after the verdict clock returns, because our NP model locks inside the longer preamble.

## Results

Every figure is from `build/tb/short/Vtb_top +test=<name>` run alone. The first column is the merge base 07b8a5a. The middle column is a build of cc7645e with PREAMBLE_FRAMES set to 8, made outside the repository and not committed, to show the prefetch skip alone. Each cell gives late drops and tx losses.

| Test | 07b8a5a | cc7645e, 8 frames | cc7645e |
|---|---|---|---|
| tx_reset | 0, 1 | 0, 1 | 27, 1 |
| pll_b_loss | 77, 1 | 55, 1 | 81, 1 |
| tx_reset_cycle_1 | 5, 6 | 5, 6 | 27, 6 |
| tx_reset_cycle_2 | 24, 0 | 8, 0 | 35, 0 |
| tx_fifo_core_reset | 193, 0 | 193, 0 | 193, 0 |
| tx_fifo_tx_reset | 0, 160 | 0, 160 | 22, 160 |

Every test passed in all three builds, and in each the verdicts missing at the NP equal the late drops plus the tx losses. The prefetch skip alone cuts the late drops of tx_reset_cycle_2 from 24 to 8 and of pll_b_loss from 77 to 55. The longer preamble adds the verdicts that now wait through it, and they are counted.

```
tx_reset_cycle_2: 600 sent, 565 answered; ... 35 late drops, 0 tx losses
pll_b_loss: first verdict after the return 1962.4 ns, first descriptor after the return 1720.6 ns
6 shards in 39 s: 50 passed, 0 failed
```

The first `make tb-ci` of cc7645e's RTL failed two tests, both on the testbench's own windows. tx_fifo_tx_reset found no verdict for a descriptor sent 548 ns after the verdict clock returned, outside the 500 ns window it marked. pll_b_loss, in CI shard 5 after link_drop, lost the first descriptor after our NP model relocked (0.75 us after the return, inside the preamble). Both losses were counted. The window was moved to the end of the preamble, and the marking now waits until then, because descriptors sent later are not yet on record when it runs.

## Place and route

We synthesized the RTL of cc7645e (`make synth`, clean, constraint and time base checks passed) and placed and routed it on grade 8 with seed 1 (`make pnr SPEED=8 SEED=1`, 13 min). Every clock passes and all 12 clock pairs are within their crossing bounds.

```
Info: Max frequency for clock         '$glbnet$transmitter.tx_clk': 128.82 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock            '$glbnet$receiver.rx_clk': 138.75 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock                   '$glbnet$core_clk': 69.57 MHz (PASS at 66.67 MHz)
```

| Run | tx_clk | Worst tx_clk path |
|---|---|---|
| 658df99, seed 1 (*Place and route of the whole design, speed grade 8*, Run 6) | 129.33 MHz | age subtraction into the prefetch control |
| cc7645e, seed 1 | 128.82 MHz | write pointer decode into the pending loss count |

The age subtraction is no longer on the worst tx_clk path. The other three seeds were not run.

## Not checked

- The preamble rests on our receiver's figures for the NP's clock restart and search. No NP figures are held.
- The worked case above (20M/s, 2 us outage) was not run as its own test.
