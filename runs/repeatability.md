# Repeatable place and route, and one image for both grades

## The run that differed

Run 4 of `runs/pnr_g7.md` and the release 2.1 run placed the same netlist with the same options, and seeds 2 to 4 gave equal figures, but seed 1 gave core_clk 72.67 MHz in run 4 against 68.39 MHz in the release run. A clean clone of 4a12b4a built with `make release SPEED=7` on another machine gave the release run's 68.39 MHz and a seed 1 bitstream with SHA-256 ee44e64f1780a42caddd29429136462452f832064fa8cb3bf58b8cea7735da73. The logs of the two runs had first parted in the last digit of the analytic placer's potential in its first iterations.

## What was tried

All runs below used the release 2.1 netlist (RTL of 4a12b4a, netlist SHA-256 2121dd24...), grade 7, seed 1, the committed LPF files and `--placer static`, on one machine with eight to twelve nextpnr processes and several Verilator builds running at once.

| Runs | Options | Result |
|---|---|---|
| 2 full runs side by side | default threads (8) | routed designs byte-identical, configurations byte-identical, core_clk 68.39, rx_clk 172.15, tx_clk 149.16 MHz; the bitstream packed from the configuration has SHA-256 ee44e64f..., equal to the other machine's |
| 2 full runs side by side | `--threads 1` | routed designs byte-identical to each other, configurations byte-identical to the default runs' (the routed designs differ from the default runs' only in the stored thread setting) |
| 30 runs stopped after the first placer iterations | default threads | 29 logs identical; one (probe 28) parts from the others in the first gradient step, `initial steplen=0.010000 next steplen = 0.685695` against `0.685698`, and its potential differs from the first line on, which is the symptom of run 4 |
| 28 runs stopped after the first placer iterations | `--threads 1` | all 28 logs identical |
| 4 seeds at a 73.3 MHz core_clk constraint | default threads | seed 1's configuration byte-identical to the 66.67 MHz run's, so the clock target does not move the placement (`runs/margin_baseline_g7.md`) |

Memory layout and environment were not varied on purpose, but the probes ran under different loads and start orders, which is where the one different run came from. We read the static placer's source (the stored public copy of nextpnr's static placer, its thread pool and its FFT step). The pool gives each cell group (COMB, FF, RAM and MUL here) its own thread for the density and FFT step, and every group's FFT uses one work area and one table that the placer holds once, so when two groups run their FFTs at once their results can depend on thread timing. With one thread the groups run in turn, which removes that race by construction. We did not rebuild nextpnr to prove the cause, so the race is the likely cause and not a proven one, but one run in thirty parted with eight threads and none of 28 (and none of the full runs) with one.

## The flow setting

`make pnr` now runs nextpnr with `--threads 1`. The two full runs took 864 and 877 s against 760 and 779 s with eight threads, about 100 s (13%) more per seed. The release script builds the committed seed twice on grade 7 and seed 1 twice on grade 8, and fails unless both pairs give byte-identical routed designs and bitstreams.

## Grade 8 timing of the grade 7 image

`make pnr-held SPEED=7 SEED=1 HELD_SPEED=8` (`scripts/fixed_timing.py`) reads the grade 7 routed design into nextpnr with grade 8 delays, skips packing and placement, and lets the router find no arc to route (`Routing 0 arcs`), so its final timing analysis is that of the grade 7 placement and routing on grade 8, setup and hold. Two things had to be handled:

- The global router numbers the clock nets afresh when it reads a design, in reverse name order of their buffers, and on the routed design it then stops with `cannot route global`. The script renames the six clock buffers so that they keep the run's global numbers. Cell names do not reach the bitstream.
- The clock constraints that nextpnr derives during packing are absent when packing is skipped, so the script writes each clock of the run's log as a net constraint on its global net.

The script fails unless every cell keeps its bel, every net keeps its pips and the configuration equals the run's. The written configuration lacks 5,210 constant input ties of EBR ports and one dedicated arc on the rx_clk input (`S2W2_JINCK S2W2_JPADDI`, whose pip the routed design holds), because these come from the packer's state, so the held run checks timing and the image remains the grade 7 bitstream.

On the same grade the held analysis is more pessimistic than the run's own. Held on grade 7, the release 2.1 seed 1 design gives core_clk 66.87 MHz against the run's 68.39 MHz, because 5,619 sink delays are higher (mostly DI and distributed RAM address pins) and none lower. A pass of the held analysis is therefore a pass of the image.

Release 2.1 netlist, grade 7 seed 1 routed design, held on grade 8:

```
Info: Max frequency for clock            '$glbnet$receiver.rx_clk': 198.69 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock         '$glbnet$transmitter.tx_clk': 171.06 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock                   '$glbnet$core_clk': 76.45 MHz (PASS at 66.67 MHz)
check_nextpnr_log: pass
check_crossings: 12 clock pairs within their bounds
```

Every clock meets, no hold line, the crossings are within bounds, and no endpoint fails. The release 2.2 record gives the same check on the release netlist.
