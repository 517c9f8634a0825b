# SRAM read delay and mem_clk phase, grade 8 seed 1

## Cause and fix

The SRAM budget closed only for mem_clk phases of 13 and 14 steps, and at the
chosen 13 steps its read hold slack on grade 8 was 0.02 ns, one fine PLL step
from failing. The read window itself was wide (1.68 ns of setup and hold
slack together), but it sat late, because core_clk captures the read data at a
fixed phase while the data follows mem_clk through the SRAM and back.

We put a DELAYG of 42 taps (USER_DEFINED) between every DQ pad and its
IDDRX1F and moved mem_clk to 12 steps (2.812 ns). The delay moves read slack
from setup to hold, so the phase range is then set by the address setup and
the read-to-write turnaround, and 12 steps is the only phase at which every
check has at least 0.25 ns on both grades. The derivation is in *SRAM
interface*, section Timing budget. `make sram-budget` (commit 8d5bdaf)
computes the table below and fails below 0.25 ns.

| Check | Grade 8 before | Grade 8 after | Grade 7 before | Grade 7 after |
|---|---|---|---|---|
| address and control setup | 0.50 | 0.26 | 0.50 | 0.26 |
| address and control hold | 3.40 | 3.64 | 3.40 | 3.64 |
| write data setup | 0.70 | 0.47 | 0.66 | 0.42 |
| write data hold | 3.30 | 3.54 | 3.30 | 3.54 |
| read setup | 1.66 | 0.85 | 1.35 | 0.54 |
| read hold | 0.02 | 0.52 | 0.19 | 0.69 |
| read to write, turnaround | 0.24 | 0.47 | 0.27 | 0.50 |
| write to read, one idle cycle | 12.10 | 11.87 | 12.06 | 11.82 |
| phases passing every check | 13 to 14 | 11 to 14 | 13 to 14 | 11 to 14 |

Before is 13 steps without delay, after is 12 steps with 42 taps, slack in ns.
Every FPGA cell figure is from the timing database and every other figure is
assumed.

## Place and route

`make synth` and `make pnr SPEED=8 SEED=1` on the RTL of commit 8d5bdaf.
Synthesis took 2 min 55 s and place and route 16 min 9 s, with other jobs on
the machine. The packer put every delay into the I/O logic of its pad:

```
Info: IOLOGIC component sram1.g_data[9].in_delay connected to PIO Bel X126/Y38/PIOB
```

The routed configuration has DEL_VALUE 42 on 140 I/O logic cells. DQ bits 0
and 1 of each bank carry no delay, because the engine never uses read bits 1:0
and Yosys removes their IDDRX1F and DELAYG, leaving 140 IDDRX1F in the netlist.
The ten rx_data_pin cells have DEL_VALUE 0, not the 11 taps of their
ECLK_CENTERED mode (see *Descriptor and verdict links*, section LVDS timing
budget). `make io-delays`, added after this run, reads the same routed netlist
and fails on those ten pins only:

```
check_io_delays: 140 SRAM data pins with captured reads, 10 descriptor link pins
check_io_delays: rx_data_pin[0]$tr_io$IOL has 0 taps, not 11
check_io_delays: FAIL
```

```
Info: Max frequency for clock         '$glbnet$transmitter.tx_clk': 152.93 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock '$glbnet$spi_sclk_pin$TRELLIS_IO_IN': 104.65 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock            '$glbnet$receiver.rx_clk': 128.92 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock  '$glbnet$osc_clk_pin$TRELLIS_IO_IN': 467.73 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock                   '$glbnet$core_clk': 74.32 MHz (PASS at 66.67 MHz)
```

| Clock | Run 4, seed 1 | This run, seed 1 | Target |
|---|---|---|---|
| core_clk | 77.29 MHz | 74.32 MHz | 66.67 MHz |
| rx_clk | 131.08 MHz | 128.92 MHz | 120.02 MHz |
| tx_clk | 156.86 MHz | 152.93 MHz | 120.02 MHz |
| spi_sclk | 121.83 MHz | 104.65 MHz | 25.00 MHz |

Resources are 31,339 TRELLIS_COMB, 13,705 TRELLIS_FF, 117 DP16KD and 237 I/O.
The worst core_clk path is again the RX FIFO read and the CRC check made on the
core side (13.46 ns, 6.42 ns logic, 7.03 ns routing). All 12 clock pairs are
within their crossing bounds, and ecppack packs the configuration into a
bitstream. The log has critical path reports after
`Router1 time 230.55s`, no hold line and no `Clock to clock delay` line, so no
path of the classes that nextpnr analyses for hold fails (*Clocks, crossings
and resets*, section Hold).

## Simulation

| Run | Result |
|---|---|
| `make engine-tb`, pin delays, mem_clk at 2813 ps | 18 passed, 0 failed |
| engine testbench at mem_clk 0, 1000, 4000, 5000, 6000, 7000 ps | fails (read data at 0, 1000 and 7000 ps, DQ contention before the part turns off at 4000 to 6000 ps) |
| engine testbench at mem_clk 2000 ps | 18 passed, 0 failed |
| `make tb-smoke-delayed` | 2 passed, 0 failed, worst latency 857.7 ns |
| `make tb-ci` | 29 passed, 0 failed |

The engine testbench and the delayed smoke test first ran with a DELAYG model
that gave the receiver's ECLK_CENTERED cells 11 taps. The model now takes
DEL_VALUE alone, as the flow does, and both were run again with the same
results. The sweep used the first model, which differs only on the receiver.

The delayed models carry nominal delays and no flight time, so the window that
passes in simulation is wider than the budget's. The sweep shows that the
delay and phase put the capture on the intended beat and that the turnaround
limit is where the budget places it, not that the budget's margins hold.

## Not checked

- The budget rests on assumed SRAM, board and DELAYG figures, and nextpnr
  times no path through the pads.
- Grade 7 was not placed and routed, and seeds 2 to 4 were not run on this
  netlist.
