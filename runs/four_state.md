# Four-state runs in Icarus

We ran the design in Icarus Verilog 13.0 (`iverilog -g2012`) for the two
checks that Verilator cannot make exactly: the SRAM part model's contention
and undriven-write flags, and unknown values on control outputs after reset.
The benches are in `tb/four_state/` and their targets in
`tb/four_state/four_state.mk`.

## Reading the design

With the link package and the receiver already rewritten, Icarus still
stopped in the bucket engine with 38 elaboration errors of three kinds:

```
rtl/bucket_engine.sv:324: error: A reference to a net or variable (`copy_entry') is not allowed in a constant expression.
rtl/bucket_engine.sv:484: error: A reference to a net or variable (`w') is not allowed in a constant expression.
rtl/bucket_engine.sv:617: error: This assignment requires an explicit cast.
```

Icarus cannot select a bit of a packed 2-D vector when the outer index is a
variable, cannot take a part select of a variable-indexed element, and does
not carry the enum type through a conditional operator. We changed five
expressions in place (commit a2ab9dc):

- `modified[copy_entry][w]` reads a new vector `copy_modified`, assigned from
  `modified[copy_entry]`.
- `next_snapshot_epochs[w][3:0]` and `carried_epochs[w][3:0]` became the size
  casts `4'(...)`.
- The conditional in `action_code` became an `if` and two returns.
- The two conditionals of the missed SYN verdict got enum casts.

Yosys proved the new engine equal to the old one (`equiv_make`,
`equiv_simple -seq 1`, 10,321 of 10,321 `$equiv` cells proven). After the
change `make icarus-read` elaborates the whole design with `-DSYNTHESIS` and
prints no error. Icarus still prints 458 "sorry: constant selects in
always_* processes" lines. They only mean that the block wakes on every bit
of the vector, so the make targets keep them in the compile log.

| Check | Before (e234479) | After (a2ab9dc) |
|---|---|---|
| `make lint` | pass | pass |
| `make engine-tb` | 18 passed, 0 failed | 18 passed, 0 failed |
| `make tb-ci` | 29 passed, 0 failed | 29 passed, 0 failed |
| `make synth`, constraint check | pass, 237 ports | pass, 237 ports |
| LUT4 | 20,200 | 20,128 |
| TRELLIS_FF | 13,849 | 13,849 |
| CCU2C | 2,363 | 2,363 |
| DP16KD | 117 | 117 |
| Icarus elaboration errors | 38 | 0 |

The 72 LUT4 cells (0.4%) come from ABC on a proven-equal netlist.

## SRAM controllers and parts

`make sram-4state` runs both `sram_ctrl` instances with their I/O cells and two
`sram_part` models each, with the cell and part delays kept (no
`SIM_ZERO_DELAY`). core_clk runs at 15 ns and mem_clk lags it by 3.047 ns.
Each bank gets 4,000 commands: read pairs of adjacent words, write pairs and
lone writes with the second beat deselected. A command is offered in every
cycle except the idle cycle that a read needs after a write. One reset rises
half a cycle after bank 0 takes a write pair, lasts eight cycles, and is
followed by a command in the first cycle after release. Every read pair is
compared with the last data written, at exactly 6 cycles, and every word in
use is compared with the parts at the end.

```
sram_bench: sram_bench.bank0 issued 4000 commands in 5120 cycles, 1286 write pairs
sram_bench: reset from cycle 2592 for eight cycles
sram_bench: bank 0, 2394 read pairs checked, 1602 writes, 0 mismatches, part flag 0
sram_bench: bank 1, 2398 read pairs checked, 1599 writes, 0 mismatches, part flag 0
sram_bench: PASS with fault none
```

`make sram-4state-faults` plants two bus faults on bank 0 after 40 write pairs,
and each run must end with a FAIL and the part flag named below.

| Fault | Plant | First flags |
|---|---|---|
| undriven write | `write_drive` forced low for one cycle | `write data undriven or unknown: zzzzzzzzz` at both parts, both beats, then read mismatches |
| turnaround | a read pair in the cycle after a write pair | the controller's own `read pair in the cycle after a write pair`, then `DQ contention at turn-on` with `bus XXXXXXXXX` |

## Whole device

`make four-state` runs `ddos_top` with four part models, CLEAR_PAIRS of 256,
a 25 MHz oscillator and a 240 MHz descriptor link clock with every lane at
zero, so the receiver never locks. After the power-on reset the bench polls
the SPI status byte, reads ID, loads DEFAULT_POLICY_RESET into service 0 and
swaps the policy table. It then writes CONTROL for an rx, a tx and a core
reset in turn, waits for each domain reset to release and polls the status
byte again. After power-on and after each reset it puts 16 SYN descriptors
from new sources onto the receiver's output (forced at the front end's
inputs, because the bench has no link encoder), so lookups run on both SRAM
buses and verdicts leave on the verdict link. From the release of the
power-on reset to the end it watches these outputs:

| Output | When a level is required |
|---|---|
| SRAM clocks, CE_n, WE_n, ADV/LD, OE_n, BW_n, both banks | always |
| SRAM address | at each SRAM clock edge with CE_n low |
| tx_clk, tx_data | always |
| irq_n | always |
| spi_miso | at each SCLK rising edge with CS_n low |

A value counts once it has been stable for 1 ps. Any SRAM part flag raised
after the power-on reset, a verdict with an unknown bit, or a missing verdict
also fails the run.

```
top_bench: power-on reset released at 172060.0 ns, 8 part flags before it
top_bench: soft resets seen: rx 1, tx 1, core 1; unknown control outputs 0; part flags 0
top_bench: 64 descriptors, 104 engine ops, 64 verdicts, 0 with unknown bits
top_bench: PASS, plant_x 0
```

In an earlier run of the same stimulus every verdict was a pass for a new
source (REASON_NEW). The other 40 ops are not lookups. We take them to be the
aging sweep's AGE ops but did not check them one by one.

`make four-state-plant` holds the verdict link scrambler state at X through
the tx domain reset and releases it just after, as if the register had no
reset. The run fails 407 ns after the power-on reset is released:

```
ERROR: tb/four_state/top_bench.sv:137: top_bench: verdict link {clk, data} unknown at 172467.5 ns: 1xxxx
FATAL: tb/four_state/top_bench.sv:139: top_bench: FAIL, run stopped at 20 unknown control outputs
```

The 8 flags before the power-on reset is released are `CE_n unknown at clock
edge` at 105.5 and 113.0 ns, at all four parts. The issue register of
`sram_ctrl` has no reset, so the first core_clk edge loads X into the
ODDRX1F cells and the next one loads a deselect. On the board the flops start
at zero. The bench counts part flags only from the release.

## Wall time

The SRAM figures come from commit df29456 and the whole-device figures from
commit 024b6a6, on a 15-core machine shared with other builds. Wall time
there varied up to tenfold with the load, while user time stayed put.

| Target | Simulated | Wall time | In CI |
|---|---|---|---|
| `icarus-read` | elaboration only | 1.0 s | yes |
| `sram-4state` | 77 us | 21.0 s | yes |
| `sram-4state-faults` | two runs of 1,000 commands | 11.0 s | yes |
| `four-state` | 255 us | 112 s | no |
| `four-state-plant` | 173 us | 67 s | no |

The CI set grows by about 33 s.

## Not checked

- The part models are wired with 12 address bits in both benches, because
  filling 2M words takes about 13 s per part in Icarus. The parts see only
  the low bits, and the bench itself watches the full address while a bank
  is selected.
- The descriptors bypass the receiver, so its frame path, FIFO and CRC check
  carry no data in four states, and the rx reset meets an unlocked link.
- The 64 lookups all miss and insert. Hits, evictions, shedding and the
  other verdicts are not run in four states.
- The power-on stretch runs at full length (4,096 oscillator cycles), which
  is about two thirds of the simulated time.
- The bucket engine unit testbench has a C++ harness with DPI and was not run
  in Icarus.
- CI installs Icarus from the distribution when it is missing, and those
  packages may be older than 13.0. Only 13.0 was run.

## On the merged design

The runs above were made before the verdict deadline, the fabric word
alignment and the SRAM read delay were merged. On the merged design the
Icarus read first failed on two constructs that Verilator takes (a port and
processes driving one merge input, and a whole unpacked array assigned in
the aligner), and the SRAM bench lacked the new DELAYG cells. After those
were rewritten (ae76011), the whole-device run stopped in the stamp queue's
order check: Icarus evaluated `op[bank].kind != OP_AGE` in the port
expression as true for every op, so each AGE op pushed a stamp. With the push
taken from named signals, and the bench forcing the descriptor's stamp along
with the descriptor, commit 5755eb2 passes:

```
top_bench: soft resets seen: rx 1, tx 1, core 1; unknown control outputs 0; part flags 0
top_bench: 64 descriptors, 106 engine ops, 64 verdicts, 0 with unknown bits
top_bench: PASS, plant_x 0
four-state-plant: the scrambler state left unknown through reset is caught at the verdict link pins
```

sram-4state passes at 5755eb2 with the read delay and mem_clk at 12 steps
(2,394 and 2,398 read pairs, 0 mismatches, 0 part flags), and both planted bus
faults fail as before. `make four-state four-state-plant` took 2 min 11 s.
