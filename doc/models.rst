Protocol models
===============

Two Murphi models check the protocols whose ordering and replay rules are a
main job of their blocks. The bucket pipeline model follows one folded bucket
engine cycle by cycle, with its SRAM controller and bank. The link message model
follows descriptors and verdicts between the network processor (NP), the
receiver, the core and the transmitter, with the two FIFOs, link loss and the
policy swap. Both are checked with rumur (Debian package rumur) by
``make -C model/murphi all``, which is wired to ``make model`` and runs outside
CI. The generated C is compiled with ``cc -O2 -mcx16`` and every run uses three
threads. A run fails on any error, on a counterexample, on a rumur or compiler
error, on a cover that is never reached and on a time-out. The runner
(model/murphi/check.sh) stops the verifier after 300 s of wall time and fails
the run, and it prints each run's state count and verifier time on its
result line. Generating and compiling the verifier takes about 10 s more and
is not counted. The run fault_time_limit sets the limit to 5 s on
bucket_pipeline and must see that run fail with a time-out.

Both models are as small as the collisions allow. Idle fields are undefined
so that states that differ only in stale contents are merged.


Bucket pipeline model
---------------------

The model runs the folded bucket engine of the bucket engine note cycle by
cycle: op queue, compare, issue with the in-flight table, read pairs, decision
queue, copy read, pre-decision, decision 1, decision 2, result stage, write
queue with pairing and the lone-write time-out, late write data, retirement
and free. It has the stalls of the note and no others:

- the compare stage waits while the issue stage holds an op that does not
  issue, and makes its compare again in every cycle of the wait
- the issue stage stalls on a full decision queue, and a miss also stalls with
  no free entry, with the command slot taken, or after a write in the cycle
  before
- the pre-decision waits for its entry's data and for a free decision 1 input
- decision 1 waits for verdict_ready and for write room
- no command is chosen while mem_ready is low

The bypasses are the three of the pre-decision: the forwarding select (a gap of
two cycles between decision 1 cycles), the result register (three) and the
second result register (four). A gap of five or more takes the registered copy
read. At a gap of two the whole bucket of the op ahead is forwarded, as in the
RTL. The way hits, recent flags and decay shifts of the forwarded op are found
a cycle early, and the note corrects them per way: a way that the op ahead
writes takes its flags from that op, and any other way keeps the flags found
from that op's input. The runs with the way flags model this split, and the
other runs take the flags from the forwarded bucket. The core cycle is one Murphi rule, and its parameters are the
environment's choices for that cycle: no op or an op on one of the two buckets
of one of four kinds (five in the runs with FORGET), verdict_ready and
mem_ready. A core reset is a second rule that stands for one cycle.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - ops in one run
     - unbounded
     - 4 (3 in bucket_liveness, bucket_read_latency, bucket_forget_stalls
       and bucket_forget_latency)
   * - buckets, ways
     - 524,288, 4
     - 2, 4
   * - op kinds
     - SYN, COMPLETE, CLOSE, AGE, PROBE, FORGET
     - lookup writing way 1, lookup writing way 2, lookup writing nothing,
       AGE, and FORGET in the four runs whose names begin with
       bucket_forget. bucket_forget and bucket_forget_latency_four offer no
       lookup writing nothing.
   * - sources per bucket
     - any
     - one in the runs with FORGET, not modeled in the others
   * - in-flight table
     - 16 entries
     - 2 entries (1 in bucket_one_entry)
   * - op queue, decision queue
     - 32, 32
     - 2, 2
   * - write queue, room threshold
     - 32 beats, 20
     - 16 beats, 4 (the same 12 beats above the threshold)
   * - read latency, command to data at the engine
     - 6 core cycles
     - 2 core cycles (6 in bucket_read_latency, bucket_read_latency_four,
       bucket_forget_latency and bucket_forget_latency_four)
   * - queue head words
     - registered
     - not registered
   * - lone-write time-out
     - 8 core cycles
     - 2 core cycles
   * - retirement
     - 2 cycles after the command
     - 2 cycles after the command
   * - entry free
     - the cycle after both counts are zero
     - the cycle in which they reach zero, or as in the design in the eight
       runs with the note's timing
   * - flags at a gap of two
     - per way
     - from the forwarded bucket, or per way in the eight runs with the
       note's timing
   * - mem_ready
     - from the controller
     - high, or free in every cycle (bucket_memory_stalls, bucket_liveness,
       bucket_way_flags_stalls, bucket_read_latency, bucket_forget_stalls,
       bucket_forget_latency)
   * - core resets
     - any
     - 1 (none in bucket_memory_stalls, bucket_way_flags_stalls,
       bucket_read_latency_four and bucket_forget_latency_four)

Data is abstracted to op numbers. A lookup that hits or inserts writes its own
number into one way (way 1, which is in the first read pair, or way 2, which is
in the second), a lookup that misses without inserting writes nothing, and an
AGE op writes its number into all four ways. A reference copy of each bucket
is updated at every decision 1, in decision order. The bank is written only by
the late-write data beats, one core cycle after the write command.

In the runs with FORGET each bucket has one source, and every lookup that
writes is a SYN of it. A word holds the source when a lookup wrote it. A
lookup hits the way that holds the source and writes its number there, and
when no way holds the source it inserts in its own way (way 1 or way 2). A
FORGET finds the same way from its decision 1 input. When it hits, it writes
that way invalid (the value 0, as at power-on) and pushes one write beat, and
when it misses it writes nothing. The words of an AGE op hold no source, so an
AGE op stands for the source aging out. A lookup that writes nothing also
stands for a PROBE, which changes nothing. For the check below, the model
keeps per bucket the number of the entry that the last FORGET cleared, until
a SYN inserts the source again.

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
   * - every decision 1 sees its bucket equal to the reference copy, so it sees
       exactly every earlier op on its bucket
     - assertion at decision 1 (data, order)
   * - ops are decided in arrival order
     - assertion at decision 1 (order)
   * - the early flags of every decision 1 input were found from its bucket,
       way by way (runs with the way flags)
     - assertion at decision 1 (data)
   * - no op decided after a FORGET that hit on its bucket sees the entry that
       the FORGET cleared, so a SYN of the source misses and inserts it anew
       (runs with FORGET)
     - assertion at decision 1, made ahead of the bucket compare (data, order)
   * - no read is issued for a bucket that has a write beat queued or whose
       data beat has not reached the bank
     - assertion at the read command (ownership)
   * - at most one in-flight entry per bucket
     - invariant (ownership)
   * - an op joins only an entry that holds its bucket
     - assertion at the issue (ownership)
   * - a result is written only into an entry that holds its bucket
     - assertion at the result stage (ownership)
   * - no command pair carries read and write data in one core cycle, and no
       read pair follows a write in the next cycle
     - assertions at the command and its data phase
   * - the bank equals the reference copy, and every arrived op is decided,
       whenever the engine is empty
     - invariants (data)
   * - read data arrives only for a read outstanding in its entry
     - assertion at the read return
   * - the write queue never overflows, and never holds more than the room
       threshold and two AGE ops (8 beats)
     - assertion at the push, invariant
   * - no word is ever cut by a reset
     - invariant
   * - a reset leaves every op either whole or absent in the bank (off by
       default, stricter than the reset rule)
     - assertion at the reset
   * - no more than 4 cycles with verdict_ready, mem_ready and pending work
       pass without progress
     - assertion (deadlock)
   * - from every state, a state with every op decided and every write
       retired can be reached
     - rumur liveness (deadlock), bucket_liveness only
   * - the runs reach decisions on one bucket 2, 3 and 4 cycles apart (each op
       entering decision 1 in the cycle after its pre-decision), a write pair
       in the allocation cycle of a miss with an op on its bucket behind it,
       an entry kept only by the compare stage, an entry kept only by the issue
       stage and a decision 1 held for write room, and every run with
       mem_ready free reaches the room bound of 12 beats. The runs with FORGET
       also reach an op 2, 3 and 4 cycles behind a FORGET that hit, a SYN that
       inserts its source anew after a FORGET, and a FORGET lost in a core
       reset where the run has a reset.
     - rumur covers, a run fails if one is never reached

Deadlock detection of rumur is switched off, because a finished run stays in
one state. The progress bound and the liveness property take its place. Each
op and each beat makes a bounded number of steps, so the progress bound alone
shows that every run with verdict_ready and mem_ready high comes to an end.

Run configurations
~~~~~~~~~~~~~~~~~~

The model with four ops, one reset and mem_ready high has 6.6M states at the
short read latency. In a run with the liveness check, made while the model
was written and stopped by the time-out, rumur explored every state in about
two minutes and then proved the liveness of about 1.8M of them before the
300 s ran out. At the read latency of 6 the same configuration has 10.9M
states and took 190 s on the shared machine, and the liveness check on three
ops with a reset and mem_ready free took 221 s. Both are too close to the
limit, so neither is a run.

The model is therefore checked in twelve runs, listed with their figures in
Runs. Every run is the one source with its constants (OPS, READ_LATENCY,
LATE_FREE, WAY_FLAGS, FORGETS, MISSES, RESETS, MEM_STALLS and the covers) set
by the Makefile in a build copy. Four of the eight runs without FORGET have
the note's timing: the entry free a cycle after the counts reach zero and the
per-way flags, at the short latency in bucket_way_flags and
bucket_way_flags_stalls, and at the read latency of 6 in bucket_read_latency
and bucket_read_latency_four. The other four keep the
early free and take the flags from the forwarded bucket. The early free is
kept because it is a harder case for the entry holds, and because the planted
fault of the compare hold is caught there with mem_ready high.

The four runs with FORGET all have the note's timing. A fifth kind on two
buckets makes the configuration of bucket_way_flags too large: in a trial run
made while the kind was written, with the runner's limit raised, it had
11,959,206 states and took 274 s at a load average of about 5. A trial with
four ops and no AGE op failed its cover of a decision 1 held for write room,
because four lookups push at most four beats. The runs of four ops therefore
keep AGE and leave out the lookup that writes nothing, since a FORGET that
misses also writes nothing. The runs are:

- bucket_forget, four ops at the short latency with a reset and mem_ready high
- bucket_forget_stalls, three ops of all five kinds with a reset and mem_ready
  free
- bucket_forget_latency, as bucket_forget_stalls at the read latency of 6
- bucket_forget_latency_four, four ops at the read latency of 6 with no reset
  and mem_ready high

Decisions
~~~~~~~~~

The bucket engine note left these points open, and the model fixes them as
follows. The RTL must match them or the model must be changed with it.

- A coalescing op needs no command slot, so it can issue in a cycle that
  carries a write pair or a second read pair. A miss needs the slot.
- The second read pair of a miss has priority over a write pair and over a
  due lone write. A lone write that has timed out is due and has priority over
  the first read pair of a miss.
- A lone write blocks a read pair in the next cycle like a write pair does,
  because its beat drives the data bus in the same way.
- The lone-write wait counts the cycles in which one beat sits alone in the
  write queue. With a time-out of T the beat is issued T + 1 cycles after its
  push.
- Every op waits for verdict_ready at decision 1, AGE included, as the note
  reads.
- The room flag of a cycle compares the write queue count at the start of the
  cycle before with the threshold.
- The op count of an entry falls in the op's result cycle, together with the
  push of its beats. The note counts ops "not yet decided", and a count that
  falls at decision 1 frees the entry before its beats are queued
  (counterexample 6).
- An entry is freed when its op count and beat count are zero, unless the
  compare of that cycle matches it or the op in the issue stage during that
  cycle has it. In the runs with the note's timing, the counts are those at
  the start of the cycle, so the entry is freed at the end of the cycle after
  they reach zero, as the RTL does. The other runs use the counts at the end
  of the cycle and free the entry one cycle earlier.
- With the note's free, an op in the issue stage can join an entry in the
  cycle in which its counts are already zero, so the issue-stage hold is
  needed with a decision queue that is not full. bucket_read_latency reaches
  the cover of that hold with three ops, which cannot reach it with the early
  free (fault_cover_unreached).
- The flags of a forwarded op are checked as the op numbers they were found
  from. A way that the op ahead writes takes that op's number, and any other
  way takes its value in that op's decision 1 input, which the model keeps
  through decision 2 as the RTL keeps the input register. The written ways
  are those of the op's kind: the way of a lookup that hits or inserts, none
  for a lookup that misses without inserting, and all four for an AGE op,
  whose freed and cleared ways the note corrects. This checks which ways the
  note corrects, not the arithmetic of the hit, recent and shift flags, which
  the engine's early match assertion checks in simulation.
- The copy read is made of the decision queue head in every cycle, from the
  copy as it was at the start of the cycle, and is dropped when the head moves
  on. Read data is written into the copy at the end of its return cycle.
- A read samples the bank before the data beats of its own cycle. NoBL parts
  forward a pending write internally, but the design does not rely on it.
- The controller drops the read data of commands issued before a core reset
  (see counterexample 3).
- The model's two queues have no registered head word, and a command is chosen
  and presented in one cycle. An op is compared one cycle after it arrives and
  reaches the decision queue head one cycle after its issue, against two
  cycles each in the RTL. A miss waits for its read data in both, so a
  coalesced op behind a miss reaches decision 1 one cycle nearer to it in the
  model than in the RTL for the same arrival times. The model's arrivals are
  free in every cycle, so other arrival times give the same gaps.
- A FORGET is decided as a lookup is. Its hit comes from its decision 1
  input, whichever path gave that input, it pushes one write beat when it
  hits and none when it misses, and its op count falls in its result cycle.
  Like an AGE op it waits for verdict_ready and write room at decision 1,
  although it gives no verdict.
- At a gap of two the way that a FORGET clears is forwarded with neither hit
  nor recent flag, as a way that an AGE op frees. The rule for a way that a
  lookup writes, a hit when the two fingerprints are equal, must not be used
  for it, because a SYN of the source behind the FORGET has the FORGET's
  fingerprint and would hit an invalid word. In bucket_engine the forwarded
  hit of a written way is that compare (forward_hit), and its recent flag is
  kept from the input (forward_recent), so the FORGET of the RTL needs the
  correction of a freed way there. The model checks the flag as the value 0
  that the way holds after the FORGET, and the planted fault forget_flag_hit
  takes the lookup's rule.
- A FORGET whose beat is still in the write queue at a core reset is lost,
  and the source's entry stays in the bank (*Operator tools: exemption list
  and source commands*, Core reset and table clear). The reference copy after
  a reset is the bank, so later ops may see that entry again, and the check
  of the forgotten entry starts afresh.

Leaves out
~~~~~~~~~~

The decision arithmetic, the victim choice and the hash are not modeled,
because the data check needs only which ops a decision saw. The bucket copy
is one array per entry, where the RTL keeps a copy written by read returns
and one written by decisions with a flag per way that selects the newer, so
the model does not check that an allocation clears those select flags. The
verdict output queue is represented by verdict_ready alone. The clear
sequence, the statistics, bank 1 and the order between banks are left out.

Every run leaves out the registered head words of the two queues and has a
lone-write time-out of 2 cycles instead of 8. Sizes are cut as in the table
above, so the model does not show the depth that a write queue or a decision
queue needs at full size. The liveness check runs only on three ops at the
short latency with the early free. No run has both resets and mem_ready low
with four ops, and at the read latency of 6 the runs have either three ops or
no reset and mem_ready high.

The runs with FORGET have one source per bucket, so a SYN of another source
never evicts the source and a FORGET never meets two matching ways. An AGE op
always ages the source out, so a FORGET behind an AGE op on its bucket always
misses. PROBE has no kind of its own, and the source command's path through
the front end, its busy bit, status and DONE timing are not modeled. The runs
of four ops with FORGET offer no lookup that writes nothing, and no FORGET
run has four ops with both a reset and mem_ready low. The liveness check is not
run with FORGET, and the planted faults of the other bucket runs are not
repeated on the FORGET runs.


Link message model
------------------

The model is a set of asynchronous rules, one per message or event. The NP
sends descriptors with good or bad CRC and idle frames, parks each packet under
its tag, and frees a packet on its verdict or, after a drop, on its own
time-out. The receiver takes frames from a one-frame wire, passes good ones
through a CRC stage into the RX FIFO, and runs the search, locking and locked
states with a bad-frame count. The descriptor clock can stop, come back before
the heartbeat loss is seen (which slips the word alignment) or after it (which
holds the receiver in reset until the core runs the restart sequence). A
search can fail, and the core then repeats the restart. The core reads the RX
FIFO, checks the CRC again, reads the policy in an address stage and a data
stage, and hands the verdict to the TX FIFO. The transmitter sends verdicts on
a one-frame wire. The CPU writes the two words of a shadow entry, requests the
swap and waits for the done event.

Each FIFO has binary pointers with a wrap bit and one synchronized copy of the
other side's pointer. A synchronizer rule copies the pointer at any moment,
so every copy can be arbitrarily stale. Pointers and synchronizer registers
are cleared only at power-on. A released read side flushes up to its
synchronized copy of the write pointer. A released write side keeps its own
pointer. Each FIFO slot carries a ghost flag that is set by a write and
cleared by a read or a flush, and each descriptor carries a ghost serial
number, so that a replayed entry and a stale verdict can be told from a
fresh one.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - descriptors, tags
     - unbounded, 32-bit
     - 3, 2 (the third reuses a tag)
   * - FIFO depth
     - 256 and 512
     - 2 each
   * - frames to lock, bad frames to lose lock
     - 8, the specification's count
     - 2, 2
   * - bad CRCs, clock stops, failed searches
     - any
     - 1 each
   * - core resets, tx resets
     - any
     - 1 each
   * - policy swaps
     - any
     - 1 (2 in a run without link events)

A message that a state does not expect is an error. Every descriptor's fate is
recorded as verdict, discarded (dropped and counted by the receiver or the
core) or lost (dropped by a core or tx reset, as the clocking note allows).

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
   * - a descriptor gets at most one outcome: one verdict, or one counted
       discard, or one loss in a reset
     - assertion at every outcome
   * - a verdict reaches the NP only for the packet that is parked under its
       tag, so no stale or replayed verdict is taken
     - assertion at the NP
   * - no verdict for a descriptor damaged after the receiver's CRC check
     - assertion at the NP
   * - no FIFO entry is read twice or read before it is written
     - assertion at every FIFO read
   * - no FIFO entry is overwritten before it is read or flushed
     - assertion at every FIFO write
   * - every descriptor reads one policy version, never older than the one
       before it
     - assertion at the policy read
   * - a swap reported done has been made
     - assertion at the CPU
   * - every descriptor reaches an outcome and every packet is freed
     - rumur liveness
   * - every swap completes
     - rumur liveness

Decisions
~~~~~~~~~

- Descriptors that arrive while the receiver searches or locks count toward
  lock and are dropped and counted.
- A descriptor that finds the RX FIFO full is dropped and counted, because the
  link has no back-pressure.
- Pointer synchronizer registers are cleared only at power-on, like the
  pointers. A side reset that cleared them would replay old entries (see the
  planted faults).
- The NP frees a packet without a verdict only after the engine dropped its
  descriptor. This stands for an NP time-out that is longer than any verdict's
  latency.
- A swap is made only when no lookup is between its address and data stages,
  which is the single policy read in cycle 6 of the core note.
- A clock stop can corrupt the last RX FIFO write (a runt last edge), and the
  core's CRC check drops it.

Leaves out
~~~~~~~~~~

The model has no time, so it does not check the 50 us resynchronization limit
or the 2 us verdict bound. Frame phases, the 4 bit and 5 cycle search, CRC and
check-byte arithmetic, the interrupt and the event log are not modeled. The rx
software reset is not modeled on its own, and the clock-loss path stands for
it. The policy table's SECDED, scrubber and refused commits are left out.


Runs
----

The figures are from ``make model`` at commit 8c28e07, one run at a time, on
the shared machine with a load average of 12 to 22 from other work. The whole
target took 23 min 8 s. Every bucket run also leaves out what Leaves out
lists for the model.

.. list-table::
   :header-rows: 1
   :widths: 18 34 11 7 30

   * - Run
     - Configuration
     - States
     - Time
     - Leaves out
   * - bucket_pipeline
     - 4 ops, read latency 2, early free, flags from the bucket, one reset,
       mem_ready high
     - 6,599,358
     - 123 s
     - liveness, mem_ready low, the note's timing
   * - bucket_memory_stalls
     - as bucket_pipeline, mem_ready free, no reset
     - 5,220,946
     - 143 s
     - liveness, resets, the note's timing
   * - bucket_liveness
     - 3 ops, read latency 2, early free, flags from the bucket, one reset,
       mem_ready free, liveness checked, covers off
     - 605,114
     - 64 s
     - covers, because three ops cannot keep an entry for the issue stage
       with the early free (the run fault_cover_unreached shows it), four
       ops, the note's timing
   * - bucket_one_entry
     - as bucket_pipeline with one in-flight entry, covers off, must show a
       deadlock
     - 34,479
     - 1 s
     - (see counterexample 5)
   * - bucket_way_flags
     - 4 ops, read latency 2, the note's free and per-way flags, one reset,
       mem_ready high
     - 6,951,292
     - 147 s
     - liveness, mem_ready low, read latency 6
   * - bucket_way_flags_stalls
     - as bucket_way_flags, mem_ready free, no reset
     - 5,448,437
     - 171 s
     - liveness, resets, read latency 6
   * - bucket_read_latency
     - 3 ops, read latency 6, the note's free and per-way flags, one reset,
       mem_ready free
     - 2,025,562
     - 55 s
     - liveness, four ops
   * - bucket_read_latency_four
     - 4 ops, read latency 6, the note's free and per-way flags, no reset,
       mem_ready high
     - 4,989,451
     - 86 s
     - liveness, resets, mem_ready low
   * - bucket_forget
     - 4 ops with FORGET and without the lookup that writes nothing, read
       latency 2, the note's timing, one reset, mem_ready high
     - 7,090,736
     - 130 s
     - liveness, mem_ready low, read latency 6, the lookup that writes
       nothing
   * - bucket_forget_stalls
     - 3 ops of all five kinds, read latency 2, the note's timing, one reset,
       mem_ready free
     - 953,627
     - 25 s
     - liveness, four ops, read latency 6
   * - bucket_forget_latency
     - as bucket_forget_stalls at read latency 6
     - 3,273,597
     - 88 s
     - liveness, four ops
   * - bucket_forget_latency_four
     - as bucket_forget at read latency 6, no reset
     - 4,917,235
     - 89 s
     - liveness, resets, mem_ready low, the lookup that writes nothing
   * - link_messages
     - the model as written, pending swap kept over a core reset
     - 5,617,980
     - 66 s
     - see Leaves out of the link model
   * - link_policy
     - two swaps, no link events
     - 48,468
     - 0 s
     - link events

Every bucket run passed, with every cover reached where covers are on, and
bucket_one_entry stopped on "engine made no progress" as it must. The
longest run took 171 s, which leaves 129 s to the limit. The eight bucket runs
without FORGET have the same state counts as at commit c04fdf1, before the
kind was added, so the kind adds no state to a run that does not offer it
(bucket_one_entry aside, whose count varies from run to run). The first
``make model`` after the kind was added, at commit c0234f8, failed
bucket_memory_stalls, bucket_way_flags_stalls and bucket_read_latency_four,
because the cover of a FORGET lost in a core reset sat in the reset rule and
is never reached in a run without a reset. The cover moved to the core cycle,
where it holds trivially in those runs.

In the *Release 1.0 runs, grade 8* record, the bucket pipeline model of the
unfolded engine had 1,127,000 states in one run with the liveness check
(57 s), and its one-entry run passed with 400,172 states (23 s). The state count of bucket_one_entry varies
from run to run, because the three threads reach the deadlock in different
orders.

Before the core specification adopted the fix of counterexample 4, the link
model cleared a pending swap at a core reset and failed after 6,047,394 states
(102 s). That rule is kept as the run fault_reset_clears_swap, which must
fail, and it did on the current model.

The full link model with two swaps and every link event (13,797,534 states,
199 s) was run once with the pending swap kept and found no error. That run
was made before the check that a swap reported done has been made was added. It is not
part of ``make model`` because it is too close to the five-minute limit.
Counterexample 2 does not fail ``make model``, because the model holds
decision 1 for write room as the note now does.


Counterexamples
---------------

1. A core reset splits an AGE op. An AGE op pushes four write beats, which
   leave as two pairs in different cycles, and a lone beat ahead of them
   spreads them over three. A reset after the first pair's command completes
   that pair and drops the rest, so ways 0 and 1 are aged and ways 2 and 3 are
   not. The first reset rule of the bucket engine note said that each bucket
   holds the state before or after the op. The note now says it per word, and
   the model checks it per word. The stricter check is kept as the run
   fault_op_atomic_reset, which must fail. The testbench's table compare
   after a core reset must accept a partly aged bucket. Trace: AGE op on
   bucket 0, its decision, the write pair for ways 0 and 1, core reset in the
   next cycle. Test model_reset_splits_age.
2. The write queue has no full stall. An AGE op pushes four beats in one
   decision and a write pair drains two, so back-to-back AGE ops grow the queue
   by two beats per cycle. One writing lookup followed by three AGE ops on one
   bucket, decided in consecutive cycles, leaves 9 beats queued (the model
   overflows with a depth of 8). The note now gives the queue 32 beats, but
   the sweep rule gives AGE ops a minimum rate and no maximum. By hand count
   the queue holds about 2n + 2 beats after n AGE ops decided in consecutive
   cycles, so about 16 in a row overflow it (the model does not reach that
   size). We propose a decision stall while fewer than four beats are free.
   The note now holds decision 1 for write room, and the model checks the
   margin that the note derives for it. Test model_write_queue_depth.
3. Read data of a command issued before a core reset. The controller finishes
   the data beats of issued writes across a core reset, and the note says
   nothing about reads. If the controller also delivers the read data of a
   command issued in the cycle before the reset, the engine takes it after the
   reset as data for a read it never issued. The note now requires that read
   data of pairs presented before a reset is not returned after it, which is
   the model's rule. The controller's note must carry the same rule. Trace: a lookup
   on bucket 0, its first read pair, core reset in the next cycle, read data
   delivered after the reset. Test model_reset_read_return.
4. A core reset during a pending swap. The core note clears a pending swap at
   a core reset without making it. The CPU then waits for a done event that
   never comes, which breaks the liveness of the swap. A CPU that polls
   swap_pending instead takes the cleared flag as done, although no swap was
   made, and the model shows it as "swap reported done but not made". The
   core specification now keeps swap_pending over a core reset like
   active_copy, so the swap is made after the release, and the link model
   checks that rule.
   Trace: the CPU writes both words of the shadow, requests the swap, and a
   core reset comes before the sequencer makes it. Test
   model_swap_core_reset.
5. A table of one entry deadlocks under the compare hold. A miss N1 on
   bucket 0 takes the only entry, a miss N2 on bucket 1 waits in the issue
   stage for a free entry, and an op N3 on bucket 0 arrives behind it. When
   N1's result leaves the entry with no op and no write, N3 in the compare
   stage matches it, so the entry is kept, N3 cannot pass N2, and N2 waits for
   the entry forever. The run bucket_one_entry must show this deadlock. The
   design has 16 entries, and the compare stage holds at most one, so every
   other entry is freed by its own ops and writes. The note does not say that
   the hold needs a second entry. There is no test, because the table size of
   the RTL is fixed.
6. The op count must not fall before the result cycle. The note keeps in each
   entry a count of ops "issued to it and not yet decided", and pushes an op's
   beats at the end of its result cycle, two cycles after decision 1. If the
   count falls at decision 1, the entry can be freed while the beats of its
   last op are still in decision 2 and the result stage. Trace: N1 (no write)
   and A2 (AGE) on bucket 0 share one entry, A2 enters decision 1 in cycle 11
   and the entry is freed at its end, N3 on bucket 0 arrives in cycle 11,
   misses in cycle 12 and issues its reads of bucket 0 in cycles 13 and 14,
   while A2's four beats are queued only at the end of cycle 13. The model
   takes the count down in the result cycle. Test model_free_then_read, where
   a second SYN of one source follows the first at every distance from 1 to
   32 cycles.
7. The traces of the fold's planted faults give three more tests. Without the
   result register, an op three cycles behind its predecessor on one bucket
   decides on the copy read made before the predecessor's result was written,
   and without the second result register the same happens at four cycles
   (test model_decision_gaps, which also covers two and five cycles). A write
   pair in a miss's allocation cycle makes the op behind it on the same bucket
   wait at the compare stage, where it must match the miss in the issue stage
   (test model_allocation_wait). An op waiting at the compare stage behind a
   stalled miss must keep the entry whose last write retires during the wait
   (test model_compare_hold). The issue-stage hold has no test: it needs the
   32-word decision queue full behind an op whose entry loses its last write
   while decisions are held, and a case file can hold verdict_ready low only
   for the whole case, which stops the decision of that op as well. The engine
   case format can change verdict_ready between ops, but only relative to op
   acceptance, and the cycle in which that entry loses its last write depends
   on the timing of the folded RTL, which we do not have yet.
8. The trace of the planted fault forget_unforwarded gives the test of the
   source ops for the RTL. A SYN of a source inserts it in way 2 of bucket 1,
   a FORGET of the source hits there, and a SYN of the same source enters
   the pre-decision while the FORGET is in decision 2, at a gap of two
   cycles. It must miss and insert in its own way, but in the fault the
   forwarding select passes over the FORGET, and the SYN takes an older
   bucket that still holds the source. The test should place the second SYN
   two, three, four and five decision cycles behind the FORGET, as
   model_decision_gaps does for lookups. No case file is written yet, because
   the engine testbench has no FORGET op and the RTL does not decide source
   ops.


Planted faults
--------------

Every check was seen to fail on a planted fault. ``make -C model/murphi
faults`` runs them all and fails if any is not caught with its expected
message. A fault is a constant switch in the model or a one-line edit made by
the Makefile in the build copy. The figures below are from ``make
model-faults`` at commit db7bc8d, with the faults four at a time and the
equivalent runs two at a time, on the shared machine with a load average of
7 to 21. The whole target took 22 min 54 s, caught all 110 faults and passed
all 13 equivalent runs. The bucket faults run on the configuration of
bucket_pipeline, except fault_write_depth and fault_room_late
(bucket_memory_stalls), fault_lone_liveness (bucket_liveness),
fault_cover_unreached (three ops) and the FORGET faults below.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
     - States, time
   * - reset check per op instead of per word (counterexample 1)
     - reset split the write beats of one op
     - 349,971, 7 s
   * - no coalescing, a hit allocates a second entry
     - one entry per bucket
     - 564, 0 s
   * - no forwarding select (gap of two cycles)
     - decision did not see every earlier op on its bucket
     - 19,489, 1 s
   * - no result register at the pre-decision (gap of three cycles)
     - decision did not see every earlier op on its bucket
     - 26,952, 1 s
   * - no second result register (gap of four cycles)
     - decision did not see every earlier op on its bucket
     - 16,914, 0 s
   * - compare made once, on the op's first cycle at the head, with its hold
       on the entry in that cycle only
     - op joined an entry that does not hold its bucket
     - 50,448, 1 s
   * - no hold for the entry matched by the compare stage
     - op joined an entry that does not hold its bucket
     - 395,257, 7 s
   * - no hold for the entry of the op in the issue stage
     - op joined an entry that does not hold its bucket
     - 638,308, 12 s
   * - op count falls at decision 1 (counterexample 6)
     - result written to an entry that does not hold its bucket
     - 19,713, 1 s
   * - beat count raised at the beat's command instead of its push
     - the beat count's underflow in this run, or read issued for a bucket
       with a write outstanding
     - 31,617, 1 s
   * - lone write shares its cycle with a read pair
     - read and write data on the bus in one core cycle
     - 218,185, 4 s
   * - read pair in the cycle after a write
     - read pair in the cycle after a write
     - 255,100, 5 s
   * - reset cuts the data beat of an issued write
     - no word is ever cut
     - 40,580, 1 s
   * - no lone-write time-out
     - engine made no progress
     - 797,043, 22 s
   * - no lone-write time-out, progress bound removed, three ops
     - liveness, every op decided and every write retired
     - 425,256, 88 s
   * - pre-decision takes the second op when the head waits for data
     - op decided out of order
     - 26,257, 0 s
   * - data beat writes a stale value
     - bank holds the last decided state when quiet
     - 22,278, 0 s
   * - arrival drops an op
     - every arrived op decided when quiet
     - 1, 0 s
   * - controller keeps read data over a core reset
     - read data with no read outstanding
     - 605, 0 s
   * - write queue of 8 beats, mem_ready free
     - write queue overflow
     - 71,672, 2 s
   * - room flag two cycles old, mem_ready free
     - write queue within its room margin
     - 1,130,052, 33 s
   * - covers checked with three ops
     - cover "entry kept by the issue stage" not hit
     - 393,252, 7 s
   * - runner limit cut to 5 s on the configuration of bucket_pipeline
     - time-out, the run fails
     - 5 s
   * - pending swap cleared by a core reset (counterexample 4)
     - liveness, every swap completes
     - 6,047,394, 113 s
   * - write-side reset loads the synchronized read pointer
     - stale entry replayed
     - 82,190, 1 s
   * - pointer synchronizers cleared by a side reset
     - stale entry replayed
     - 67,565, 0 s
   * - no CRC check after the RX FIFO
     - verdict for a damaged descriptor
     - 48,370, 0 s
   * - swap and done flag while a lookup is in flight
     - descriptor saw a torn or older policy entry
     - 9,575, 0 s
   * - heartbeat divider held in the rx reset
     - liveness, every descriptor settled
     - 1,396,996, 28 s
   * - restart sequence run only once
     - liveness, every descriptor settled
     - 4,287,828, 59 s
   * - verdict frame kept on the wire over a tx reset
     - second outcome for one descriptor
     - 46,432, 1 s
   * - flushed entry left marked as written
     - entry overwritten before it was read
     - 26,724, 0 s
   * - NP frees a packet that is still waiting
     - verdict for a packet that is not parked
     - 43,245, 0 s
   * - swap never made
     - liveness, every swap completes
     - 10,248, 0 s
   * - CPU polls swap_pending and a core reset clears a pending swap
       (counterexample 4)
     - swap reported done but not made
     - 147, 0 s

The bucket faults are planted again on bucket_way_flags,
bucket_way_flags_stalls, bucket_read_latency and bucket_read_latency_four, as
fault_NAME.RUN on that run's configuration, where RUN is the run's name
without ``bucket_``. Two faults of the per-way
flags are planted on those runs only, and both are caught by the assertion
that the early way flags equal the bucket at decision 1:

- flag_unwritten: a lookup that misses without inserting flags its victim way
  as written, so the op behind it takes that way's flags from the lookup
  although the way did not change
- flag_age: an AGE op flags no way, so the op behind it keeps the flags found
  from the AGE op's input for the ways that the AGE op freed or cleared

A fault is left off a run that cannot reach its case. The three reset faults
are not run where there is no reset, and fault_write_depth and
fault_room_late are not run where mem_ready stays high. fault_room_late is
not run on bucket_read_latency either, because three ops push at most the 12
beats that the room margin allows. fault_lone_liveness and
fault_cover_unreached belong to their own configurations and are not
repeated. Every repeated fault was caught with the message of the table
above, with two differences. fault_count_at_command stopped on the beat
count's underflow in every repeat. fault_free_in_issue can also stop on
"engine made no progress", as it did on three of the four runs here, because
with the note's free the entry can be freed at the end of the cycle in which
the op joins it, and the op then waits for data forever.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Fault
     - bucket_way_flags
     - bucket_way_flags_stalls
     - bucket_read_latency
     - bucket_read_latency_four
   * - op_atomic_reset
     - 161,499, 3 s
     - not run
     - 40,606, 1 s
     - not run
   * - reset_cuts_write
     - 147,389, 4 s
     - not run
     - 120,588, 3 s
     - not run
   * - reset_keeps_reads
     - 677, 0 s
     - not run
     - 24,443, 0 s
     - not run
   * - no_coalesce
     - 453, 0 s
     - 12,358, 1 s
     - 3,299, 0 s
     - 457, 0 s
   * - no_forward
     - 15,686, 0 s
     - 11,306, 1 s
     - 124,612, 3 s
     - 24,832, 1 s
   * - count_at_command
     - 61,014, 1 s
     - 606,488, 27 s
     - 232,946, 6 s
     - 65,698, 2 s
   * - mixed_pair
     - 189,304, 4 s
     - 473,312, 21 s
     - 113,205, 3 s
     - 31,350, 1 s
   * - no_lone_timeout
     - 474,715, 10 s
     - 857,721, 25 s
     - 18,061, 0 s
     - 64,608, 2 s
   * - decide_ahead
     - 95,430, 3 s
     - 213,473, 10 s
     - 30,521, 1 s
     - 27,368, 0 s
   * - stale_bank
     - 49,783, 1 s
     - 146,979, 4 s
     - 235,275, 8 s
     - 81,058, 3 s
   * - lost_op
     - 1, 0 s
     - 1, 0 s
     - 1, 0 s
     - 1, 0 s
   * - write_depth
     - not run
     - 732,729, 31 s
     - 303,667, 12 s
     - not run
   * - room_late
     - not run
     - 614,982, 25 s
     - not run
     - not run
   * - no_result_bypass
     - 35,634, 1 s
     - 170,288, 10 s
     - 156,575, 8 s
     - 202,726, 9 s
   * - no_second_result_bypass
     - 158,309, 3 s
     - 286,409, 15 s
     - 164,113, 8 s
     - 285,716, 12 s
   * - compare_once
     - no error in 7,060,348 states, equivalent run
     - 343,752, 17 s
     - 183,647, 8 s
     - no error in 5,145,355 states, equivalent run
   * - free_matched
     - 7,943, 0 s
     - 795,154, 30 s
     - 34,899, 2 s
     - 81,753, 3 s
   * - free_in_issue
     - 16,634, 1 s
     - 417,116, 16 s
     - 438,781, 19 s
     - 123,328, 5 s
   * - count_at_decision
     - 9,307, 0 s
     - 53,489, 2 s
     - 14,329, 0 s
     - 25,579, 0 s
   * - read_after_write
     - 86,501, 3 s
     - 233,687, 10 s
     - 198,568, 10 s
     - 382,279, 14 s
   * - flag_unwritten
     - 23,791, 1 s
     - 272,678, 9 s
     - 167,811, 7 s
     - 13,186, 0 s
   * - flag_age
     - 48,731, 2 s
     - 146,713, 4 s
     - 56,818, 3 s
     - 26,319, 1 s

The compare made once with its hold cut to the first cycle (compare_once) is
caught on the two of those four runs where mem_ready can be low, and
finds no error on the two where mem_ready stays high. With the early free it
is caught with mem_ready high (fault_compare_once). We have not worked out
by hand which order of ops the late free closes. Both runs without an error
are kept as equivalent runs (fault_compare_once.way_flags and
fault_compare_once.read_latency_four), so that a later change of the model
that exposes the fault there fails ``make model-faults``.

Three faults belong to the FORGET runs. Each is planted on the configuration
of bucket_forget as fault_NAME and repeated on the other three FORGET runs as
fault_NAME.RUN:

- forget_unforwarded: the forwarding select passes over a FORGET in
  decision 2, so the op two cycles behind it takes an older bucket
- forget_flag_hit: the way that a FORGET clears takes the flags of a way that
  a lookup writes, so the op two cycles behind it has a hit on that way
- forget_copy: the result of a FORGET is not written into the entry's copy,
  so an op five or more cycles behind it reads the cleared entry from the copy

Their figures are from ``make model-faults`` at commit 8c28e07, with the
faults four at a time and the equivalent runs two at a time, on the shared
machine with a load average of 12 to 26. That target took 28 min 10 s,
caught all 122 faults (the 110 above and these 12) and passed all 13
equivalent runs, each with the state count of the table below. Every FORGET
fault was caught on every run by the check named in its row.

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 15 15 15

   * - Fault
     - Caught by
     - bucket_forget
     - bucket_forget_stalls
     - bucket_forget_latency
     - bucket_forget_latency_four
   * - forget_unforwarded
     - op saw the entry of a source forgotten before it
     - 17,731, 1 s
     - 74,232, 3 s
     - 1,196,662, 76 s
     - 182,201, 11 s
   * - forget_flag_hit
     - early way flags differ from the bucket
     - 28,394, 1 s
     - 107,697, 5 s
     - 294,764, 21 s
     - 52,297, 2 s
   * - forget_copy
     - op saw the entry of a source forgotten before it
     - 71,874, 2 s
     - 210,063, 11 s
     - 389,653, 23 s
     - 792,987, 27 s

The fault list first held a CPU that polls swap_pending on its own. Once a
core reset keeps a pending swap, that CPU is safe, and the run finds no error
in all 48,468 states, so the fault is equivalent. It stays as the run
fault_cpu_polls_pending of ``make -C model/murphi equivalent``, which must
pass, and the fault drawn in its place combines the polling CPU with a reset
that clears the swap. The equivalent fault was found when the faults were
run for the release, where it was the one of 25 not caught.

Two faults of the bucket pipeline model became equivalent with the fold, and
both are run by ``make -C model/murphi equivalent``, which must find no
error. A write beat retired in its command cycle frees its entry two cycles
early, but no read pair may follow a write, so the earliest read of the same
bucket comes after the late data beat (fault_early_retire, 6,475,006 states).
It was replaced by a beat count that is raised at the command. Keeping the
outcome of the first compare through a wait is safe as long as the compare
of every cycle still holds the matched entry, because only the issue stage
allocates and the op in it is the one the waiting op was compared with
(fault_compare_outcome_kept, 6,708,670 states). The fault drawn in its place
also limits the hold to the first cycle. Both stay equivalent on the four
runs without FORGET that have the note's timing.

.. list-table::
   :header-rows: 1

   * - Equivalent run
     - States
     - Time
   * - fault_cpu_polls_pending
     - 48,468
     - 1 s
   * - fault_early_retire
     - 6,475,006
     - 134 s
   * - fault_early_retire.way_flags
     - 6,496,964
     - 106 s
   * - fault_early_retire.way_flags_stalls
     - 5,114,381
     - 140 s
   * - fault_early_retire.read_latency
     - 1,888,656
     - 50 s
   * - fault_early_retire.read_latency_four
     - 4,662,361
     - 90 s
   * - fault_compare_outcome_kept
     - 6,708,670
     - 133 s
   * - fault_compare_outcome_kept.way_flags
     - 7,060,348
     - 141 s
   * - fault_compare_outcome_kept.way_flags_stalls
     - 5,611,061
     - 155 s
   * - fault_compare_outcome_kept.read_latency
     - 2,057,562
     - 54 s
   * - fault_compare_outcome_kept.read_latency_four
     - 5,145,355
     - 75 s
   * - fault_compare_once.way_flags
     - 7,060,348
     - 113 s
   * - fault_compare_once.read_latency_four
     - 5,145,355
     - 80 s

The write-side pointer fault is the review case of the clocking note in small.
The receiver's copy of the read pointer lags the core's, the released receiver
loads it, and the core then sees the FIFO as full of old entries and reads
them again.


Directed tests
--------------

Each counterexample that concerns the design is a test description in
tests/cases, named model_*.txt. The model's cycle counts do not carry over to
the RTL, so events are placed relative to what the engine does. A file has one
event or expectation per line, and text from # to the end of a line is a
comment. Both testbenches read the files when they run, so an edit to a case
changes its test, and a line that a testbench does not understand fails the
test.

.. list-table::
   :header-rows: 1

   * - Case
     - Read by
   * - model_reset_splits_age, model_write_queue_depth, model_reset_read_return,
       model_decision_gaps, model_allocation_wait, model_compare_hold,
       model_free_then_read
     - the engine unit testbench, which takes every case that begins with
       ``engine N``
   * - model_swap_core_reset, model_fifo_side_reset
     - the top-level tests swap_core_reset and fifo_side_reset

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``engine N``
     - the ops go to bank N, steered by a test key
   * - ``at C op bucket=B kind=K [way=W]``
     - an op enters the bank queue in cycle C after the start, or in the first
       cycle after a reset when C is reset_end. K is syn_hit (writes way W),
       syn_miss_no_insert (writes nothing) or age
   * - ``verdict_ready V``
     - verdict_ready held at V
   * - ``on EVENT ... then reset core cycles=N``
     - core reset of N cycles in the cycle after the named engine event
       (write_command or read_command with its bucket and ways)
   * - ``np send descriptor tag=T crc=good|bad``, ``np send idle``
     - NP frames in order
   * - ``stop rx_clk until heartbeat_lost``, ``start rx_clk``
     - descriptor clock loss and return
   * - ``cpu write policy shadow service=S word=W``, ``cpu request swap``
     - CPU accesses over SPI in order
   * - ``reset core cycles=N [before CONDITION]``
     - core reset of N cycles, placed before the condition becomes true
   * - ``wait CONDITION``
     - wait until the condition holds (rx_locked, a FIFO level)
   * - ``expect ...``
     - the outcome the testbench must check

The four cases of the fold (counterexamples 6 and 7) place their ops at
cycles worked out from the latency table of the bucket engine note with the
read latency R of 6 cycles. model_allocation_wait, model_compare_hold and
model_free_then_read repeat their group on fresh buckets with the later ops
one cycle further out each time, so that an RTL that is a few cycles off the
table still meets the window in one of the groups. They were run only on the
release RTL, which is not folded: all four pass there, and on a copy of that
engine whose beat count stays at zero, model_free_then_read fails with "read
of word 8141 while the write of decided op 153 is not yet issued". Whether
they reach the fold's windows can only be seen on the folded RTL.

The top-level testbench maps each line onto one action, in file order, and
checks the expectations after the actions. The test case_files fails when a
model case is read by neither testbench, and it reads tests/cases/bad_model_case.txt,
which the reader must reject on exactly the lines marked ``# unparsed``.

.. list-table::
   :header-rows: 1

   * - Line
     - Top-level action or check
   * - ``np send descriptor``
     - a SYN for service 1 from a new source, in back-to-back frames. The model's
       tag is not reused, because the testbench never reuses a tag, so a replay
       shows as a second take of one tag.
   * - ``np send idle``
     - exactly one idle frame before the next descriptor
   * - ``wait rx_fifo level=N``
     - the last bit of every frame is on the pins, then the core side of the RX
       FIFO holds at least N descriptors (2 us time-out)
   * - ``stop rx_clk until heartbeat_lost``, ``start rx_clk``
     - the NP clock stops until rx_clock_present falls, then restarts
   * - ``wait rx_locked``
     - rx_locked within 50 us. Descriptors from 1 us before the stop to 0.5 us
       after the lock may go without a verdict.
   * - ``reset core cycles=N``
     - a core soft reset written over SPI. The design sets the length (about
       18 cycles), and the test fails if it is shorter than N.
   * - ``reset core ... before the swap is made``
     - the register file's core_soft_reset forced for one cycle right after
       the swap request, with the core reset synchronizer set in the same
       cycle so that the units are in reset before the swap can be made. It
       must directly follow ``cpu request swap``.
   * - ``cpu write policy shadow service=S word=W``
     - word W of a new entry for S (enabled, rate limit 256, half-open limit 8,
       or 128 and 4 if the active entry already has those). Before a swap the
       shadow of services 1 to 4 is first made equal to the active copy.
   * - ``cpu request swap``
     - a SWAP write, then a wait of up to 20 us for swap_pending to fall
   * - ``expect no descriptor taken twice from the rx fifo``
     - no tag taken twice by the front end, and at least one case descriptor
       taken
   * - ``expect every good descriptor gets one verdict or is counted as discarded``
     - the good descriptors without a verdict are no more than the advance of
       COUNT_DISCARDED
   * - ``expect swap made after the reset ends``
     - one core reset, swap_pending high when it rose, low now, and
       active_copy changed
   * - ``expect done event raised once``
     - EV_SWAP_DONE set, and the records of the event log placed since the case
       began count it exactly once
   * - ``expect every descriptor after the swap reads the new entry of service S``
     - 20 SYNs for S after the swap, each answered and checked against the new
       entry alone, and at least one of them would get a different op or
       verdict under the old entry


Exemption list capacity
-----------------------

The exemption list must hold 2,048 sources in its 4,096 slots, two tables of
1,024 buckets by two ways with up to 16 cuckoo moves per ADD. Its indexes are
a fixed three-round mix of the key (*Operator tools: exemption list and
source commands*, Index functions). list_test in ``make model-test`` adds
keys to an empty model list in order, with alternating actions. A set passes
when its first 2,048 keys all give DONE. Random and consecutive sets go on
to the first FULL. The aligned operator lists stop at 2,048 keys, because
their pattern does not continue past that.

Every kind has 1,000 sets. The first IPv4 set starts at 10.0.0.0 and the
first IPv6 set at 2001:db8::, both in VRF 0, and every other set starts at a
random address in a random VRF. A set takes the same /27 or /28 from each of
its /24s, the first in the first set and a random one in the others. The figures for the mix are from ``make model-test`` at commit
8212ae7.

.. list-table::
   :header-rows: 1
   :widths: 34 8 14 26 18

   * - Key set
     - Sets
     - Sets passing
     - Entries at the first FULL (min, median, max)
     - Most moves in the first 2,048
   * - random 64-bit source, VRF and IPV6 flag
     - 1,000
     - 1,000
     - 2,484, 3,020, 3,305
     - 9
   * - consecutive IPv4 addresses
     - 1,000
     - 1,000
     - 2,383, 3,012, 3,278
     - 9
   * - consecutive IPv6 /64 prefixes
     - 1,000
     - 1,000
     - 2,380, 3,018, 3,286
     - 7
   * - random keys of even weight
     - 1,000
     - 1,000
     - 2,520, 3,020, 3,278
     - 9
   * - IPv4 hosts 1 to 8 of each of 256 /24s (one /16)
     - 1,000
     - 1,000
     - no FULL in 2,048
     - 7
   * - IPv4 one /27 of each of 64 /24s (one /18)
     - 1,000
     - 1,000
     - no FULL in 2,048
     - 11
   * - IPv4 one /28 of each of 128 /24s (one /17)
     - 1,000
     - 1,000
     - no FULL in 2,048
     - 9
   * - IPv4 first /24 of each of 8 /22s (one /19)
     - 1,000
     - 1,000
     - no FULL in 2,048
     - 9
   * - IPv6 /64s 0 to 7 of each of 256 /56s (one /48)
     - 1,000
     - 1,000
     - no FULL in 2,048
     - 9
   * - IPv6 /64s 0 to 15 of each of 128 /48s (one /41)
     - 1,000
     - 1,000
     - no FULL in 2,048
     - 11

The five IPv4 addresses 10.0.0.0, 10.16.12.2, 10.32.24.4, 10.48.20.6 and
10.64.48.8 in VRF 0 are also listed with no FULL. The lowest first FULL of
any set, 2,380 entries for consecutive IPv6 prefixes, is 332 entries above
the requirement. Sets that the model did not try can still reach FULL below
2,048 entries, as the note says.

The list first took XOR folds of the key's 10-bit chunks as its indexes.
They were replaced by the mix after the review of the note, because the folds
are linear and share a kernel. To show what that changed, we linked
list_test of 8212ae7 in a scratch build against the model of commit
4a297ce, which has the folds, with the same sets and seeds:

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Key set
     - Sets passing, folds
     - Entries at the first FULL, folds (min, median, max)
   * - random 64-bit source, VRF and IPV6 flag
     - 1,000
     - 2,458, 2,997, 3,254
   * - consecutive IPv4 addresses
     - 1,000
     - 3,309, 4,094, 4,096
   * - consecutive IPv6 /64 prefixes
     - 1,000
     - 3,124, 4,094, 4,096
   * - random keys of even weight
     - 0
     - 1,239, 1,546, 1,719
   * - IPv4 hosts 1 to 8 of each of 256 /24s
     - 0
     - 196, 198, 198
   * - IPv4 one /27 of each of 64 /24s
     - 0
     - 512, 512, 512
   * - IPv4 one /28 of each of 128 /24s
     - 0
     - 256, 256, 256
   * - IPv4 first /24 of each of 8 /22s
     - 0
     - 1,024, 1,024, 1,024
   * - IPv6 /64s 0 to 7 of each of 256 /56s
     - 0
     - 192, 192, 192
   * - IPv6 /64s 0 to 15 of each of 128 /48s
     - 0
     - 768, 768, 768
   * - the five addresses above
     - 0
     - 4 (the fifth key)

Under the folds the combined map of index0 and index1 had rank 19 over
GF(2), so keys of one weight parity used one half of the slots. The aligned
lists reached FULL at 192 to 1,024 entries. Random and consecutive sets
passed under both index functions.
