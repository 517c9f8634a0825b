Bucket engine
=============

Each SRAM bank has its own bucket engine. It takes ops from its bank queue in
order, reads each bucket once, decides every op on it, and writes back the ways
that changed. The decision rules are in *Flow-protection engine specification*. This note gives
the pipeline, its only stalls and bypasses, and the rules of the in-flight
table, because the pipeline model and the testbench depend on them.

Pipeline
--------

The engine is folded: it takes at most one op into its decision every second
core cycle (33.3M ops/s). The decision and the issue stage are each split over
two cycles, so that no loop of the engine has to close in one 15 ns cycle on
speed grade 7.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - queue
     - op FIFO of 32 entries, written by the front end
   * - compare
     - compare the head op's bucket with the in-flight table and with the
       bucket of the op in the issue stage, made again in every cycle that the
       op waits at the head
   * - issue
     - coalesce or allocate, and for a miss choose the first read pair
   * - read return
     - the four ways arrive in two core cycles, in issue order, into the
       entry's bucket copy
   * - decision queue
     - ops in issue order, each with its in-flight entry number
   * - copy read
     - the head op's bucket copy is read and registered, in every cycle
   * - pre-decision
     - the newest state of the bucket is chosen and the way hits, recent
       handshakes and decay shifts are found
   * - decision 1
     - per-way work: decay, saturating updates, idle test, the victim order
       compares and the new entry
   * - decision 2
     - victim choice, result select, written ways, and the forwarding select
       into the next op's decision 1 input
   * - result
     - verdict formed, copy and write queue updated
   * - write queue
     - write beats in decision order, issued in pairs

An op in decision 1 takes the next cycle for decision 2, so decision 1 is
entered at most every second cycle. Ops are decided strictly in issue order.

Issue
~~~~~

The in-flight table has 16 entries. Each entry holds a bucket address, a copy
of the four ways, a data-valid flag, a 6-bit count of ops issued to it and not
yet decided, and a 6-bit count of write beats queued and not yet retired.

The compare stage works on the registered head of the op queue. It compares
the head op's bucket with the bucket of every valid entry and with the bucket
of the op in the issue stage, and registers the outcome when the op moves into
the issue stage. The op waits at the head while the issue stage is full, and
the compare is made again in every cycle of the wait, so the outcome it takes
along is the one of the cycle in which it moves.

- If the op matched an entry, it coalesces in the issue stage. It issues no
  read, is pushed to the decision queue with that entry's number, and
  increments the entry's op count.
- If the op matched the op in the issue stage, it takes the entry that op
  allocates or coalesces into, in the same cycle, and coalesces into it.
- Otherwise the op allocates a free entry in the issue stage, chooses a read
  pair for ways 0 and 1, which is presented in the next cycle, and a read pair
  for ways 2 and 3 in the cycle after, and is pushed to the decision queue.
- The issue stage stalls when the decision queue is full. A miss also stalls
  when no entry is free, when the command slot of the cycle is taken by a
  write pair or by the second read pair of the miss before, when
  ``mem_ready`` is low, or when the previous cycle carried a write pair. A
  write pair can delay an allocation by two cycles. A coalescing op needs no
  entry and no command slot.
- An allocation clears the entry's per-way flags that select the decision
  copy, so a reused entry reads its new bucket.
- Whether an entry is free is found a cycle ahead, from the count of free
  entries less the one that opens in that cycle, because the OR over the
  table sat on the issue decision and its 350 enables and missed the release
  bar on grade 7. When it is the only free entry, an entry that is freed is
  therefore allocated one cycle later than the table alone would allow. At the memory limit 7
  or 8 of the 16 entries are in flight, so this costs no rate.

An entry is never freed while the op in the compare stage matches it (the
compare of that cycle) or the op in the issue stage has it as its entry. Only
the issue stage allocates, one op at a time and in order, so no entry can
appear for the bucket of a waiting op that did not match. The outcome the
issue stage holds therefore stays true for as long as the op waits there. The hold
needs a second entry: with one entry, an op waiting in the issue stage for a
free entry and an op in the compare stage that holds the only entry would
wait for each other. The compare stage holds at most one entry, so the other
15 of the table always drain.
Two ops on one bucket always share one entry, and an op never reads a bucket
that has an entry, so no read is ever issued for a bucket with an older write
outstanding.

Decision
~~~~~~~~

The op at the head of the decision queue is taken into the pre-decision stage
when its entry's data is valid and the decision 1 input is free. It enters
decision 1 when the verdict output and the write queue have room (see Write
pairing and retirement), and it leaves decision 1 after one cycle whatever
happens behind it.

Every op on an entry must see its predecessor's update, whatever the gap
between their decision 1 cycles. The result of op k is written into the
entry's copy at the end of its result cycle, and the copy read is registered,
so a copy read sees the result two cycles after op k's result cycle. A later
op k+n on the same entry takes the newest of the following, in this order:

.. list-table::
   :header-rows: 1

   * - Gap between decision 1 cycles
     - Path that carries op k's result
   * - 2 cycles
     - forwarding select at the end of op k's decision 2, into the decision 1
       input of op k+n
   * - 3 cycles
     - op k is in its result cycle while op k+n is in pre-decision, and the
       result register is taken instead of the copy read
   * - 4 cycles
     - the copy read of op k+n was made in op k's result cycle, before the
       copy was written, and the second result register (the result register
       one cycle later) is taken instead
   * - 5 cycles or more
     - the registered copy read

The result registers hold the whole bucket, not only the written ways. At a
gap of two cycles the way hits, recent flags and decay shifts of op k+n are
found while op k is in decision 2, from op k's decision 1 input and op k+n's
fingerprint and now, and then corrected for the ways that op k changes:

- A way that op k leaves as it was keeps the flags found from the input.
- A way that a lookup hits keeps its hit. Its recent flag is the one found
  from the input, except after a COMPLETE, which makes it recent at op k's
  now. Its decay shift is counted from op k's now.
- A way that a lookup inserts into hits when op k's fingerprint equals op
  k+n's, is recent only after a COMPLETE, and has its shift counted from op
  k's now.
- A way that an AGE op frees has neither hit nor recent flag, and a way whose
  handshake it clears is not recent. An AGE op changes no stamp.
- A way that a FORGET writes has neither hit nor recent flag. A PROBE
  changes no way (*Operator tools: exemption list and source commands*).

This is the only bypass into decision 1, and decision 2 through the
forwarding select back to the decision 1 input register is the engine's
critical loop.

The op count of an entry falls at the end of the op's result cycle, the edge
at which its write beats are counted, so an entry is never free while an op
on it is in any decision stage.

Each lookup op that hits or inserts pushes one write beat, and an AGE op pushes
four. A lookup op that misses without inserting pushes none, and so does a
PROBE. A FORGET that hits pushes one beat, the all-zero word of its way.

Rates
~~~~~

- An op that reads costs the bank 3 core cycles when its write is paired (two
  read pairs and the idle cycle after a write pair, with half of that pair)
  and 4 when its write goes alone, so the memory limits a bank to 22.2M reading
  ops/s, below the decision rate of 33.3M ops/s.
- A coalesced op reads nothing and is limited by the decision. A one-source
  flood at the descriptor link's limit of 24M descriptors/s, all in one bank,
  fills 72% of that engine's decision cycles, and the other bank is untouched.

Write pairing
~~~~~~~~~~~~~

The controller issues one command pair per core cycle, and both commands of a
pair are of one kind. Write beats leave the write queue in order.

- When two or more beats are queued, a write pair is issued, and it takes
  priority over a read pair in that cycle.
- A lone beat waits for a partner for at most 8 core cycles, then is issued
  alone with the second beat of the cycle idle.
- A read pair is issued when no write pair is due and the previous cycle did
  not carry a write pair.

A read pair is never issued in the core cycle right after a write pair. The
tristate register of the X1 data cells is single-rate, so the write data of
that pair is driven until the next core-clock edge, while the SRAM would start
driving the read data half a core cycle earlier. The cycle after a write pair
therefore carries another write pair or nothing.

The second read pair of a miss follows its first in the next cycle in which
``mem_ready`` is high, and it keeps priority over a write pair due then. An
entry's data is valid after its second read return, whenever that comes.

With the idle cycle, a lookup costs 6 beats when its write is paired (four
read beats, one write beat and one idle beat) and 8 when it is alone.
Admission control charges the lone cost. At the 70% efficiency of the
requirements a bank sustains 11.7M lookups/s at that cost and 15.6M/s with
paired writes, against an average load of 10M/s.

Retirement
~~~~~~~~~~

A write beat retires two core cycles after its command, which is after the
SRAM's late-write data beat. An entry is freed when its op count and its
write-beat count are both zero. Until then a new op on its bucket coalesces, so
the entry's copy is always the newest state of the bucket.

Clear
~~~~~

On clear_start the engine stops taking ops, issues and decides every op
already queued, waits until the op queue, the issue stage, the decision
queue, every decision stage, the write queue and the in-flight table are
empty, and then writes every word of
the bank as zero in write pairs, one pair per core cycle, for 1,048,576 cycles.
clear_busy is high from clear_start to the last retired beat.

Reset
~~~~~

A core reset empties the queue, the in-flight table and the write queue. The
controller completes the data beats of every write command that it took, so
no word is ever left half written, and it takes no command in the first cycle
of the reset. Ops in flight at the reset are lost, and so are the write beats
still queued. Each word of their buckets holds either its value before the op
or after it, so a reset can split an AGE op between ways, and every word of
the table remains a well-formed entry. The table, the hash key and the policy
table are kept.

The engine reports every AGE op whose last write beat the controller took
(age_written), and the aging sweep issues every other AGE op again after the
reset (*Core front end and verdict merge*, Aging sweep).

Implementation
--------------

The RTL is ``bucket_engine`` with three submodules: ``engine_fifo`` (the op
queue and the decision queue, 32 words each, with a registered head word),
``engine_write_queue`` (32 beats in four LUT RAM banks, so that an AGE op can
push its four beats in one cycle) and ``engine_decide`` (the decision). Every
output is driven from registers, except that ``op_ready`` also falls with
``rst``, and the engine never waits on ``verdict_ready`` in the same cycle.

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle of an op
     - Work
   * - a
     - ``op_valid`` and ``op_ready`` high, the op is written to the op queue
   * - a + 2
     - compare, from the registered head of the op queue
   * - a + 3
     - issue, the op is pushed to the decision queue
   * - a + 4, a + 5
     - the two read pairs of a miss are presented on ``mem_cmd_*``
   * - a + 5
     - the op is at the head of the decision queue
   * - every cycle at the head with its entry's data valid
     - copy read, registered
   * - next cycle, when the decision 1 input is free
     - pre-decision
   * - next cycle, when there is room
     - decision 1
   * - next cycle
     - decision 2
   * - next cycle
     - result stage: ``op_done``, stat pulses of the decision a cycle later,
       copy and write queue updated, verdict written to a 4-word output queue
   * - next cycle
     - ``verdict_valid`` high if the output queue was empty

The bucket copy of each in-flight entry is kept in two LUT RAMs: one written by
read returns and one written by decisions, with a flag per way that selects the
newer. The decision 1 input register is loaded at the end of the cycle after
decision 1, at the earliest, so the same register holds op k's input through
op k's decision 2, and the forwarding select can compare op k+1's fingerprint
with it.

Decision 1 registers, for each way, the decayed and the raised rate and
half-open count, the updated and aged way, the idle flag, and the stamp,
rate and handshake-time compares of the victim order. Decision 2 holds the
victim choice from those compares and the recent flags, the select of each
way's result and the written flags. The limits are compared and the verdict
is formed in the result stage, off the loop.

Latency
~~~~~~~

R is the number of core cycles from the cycle in which a read pair is presented
(``mem_cmd_valid`` high) to the cycle in which its data is presented
(``mem_rd_valid`` high). The engine makes no assumption about R. It only relies
on read data returning in issue order.

.. list-table::
   :header-rows: 1

   * - Case, op accepted in cycle a
     - ``op_done``
     - ``verdict_valid`` first high
   * - miss (allocates an entry), no stall
     - a + 10 + R
     - a + 11 + R
   * - coalesced op, entry data already valid, no stall
     - a + 9
     - a + 10
   * - op n places behind an op on the same bucket, back to back
     - 2n cycles after that op
     - 2n cycles after that op

The unfolded engine of release 1.0 took a + 7 + R and a + 6 for the first two
cases and decided one op per cycle. The fold costs three core cycles (45 ns)
of every op's latency.

The figures assume ``verdict_ready`` high and an output queue that drains. With
``verdict_ready`` low the engine decides until four verdicts wait in the output
queue, then stops. An AGE op waits for room like a lookup op, although it
gives no verdict.

Write pairing and retirement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Two queued beats are presented as a pair in the cycle after the second one
  is queued, unless that cycle carries the second read pair of a miss.
- A lone beat is presented alone (``mem_cmd_beats`` = 01) after it has been
  alone in the queue for 8 cycles. For a single miss with no other traffic the
  write is presented 10 cycles after ``op_done``.
- The beat count of an entry falls at the end of the second cycle after its
  write is presented, the entry is freed one cycle later, and a new read of
  that bucket can be presented no earlier than 5 cycles after the write.
- Each beat in the write queue carries a flag that is set on the last beat
  of an AGE op (way 3 of a four-beat push). The flag of a command is
  registered beside it, and ``age_written`` is high in the cycle after a
  command with the flag is presented with ``rst`` low, which is two cycles
  after the beat leaves the write queue. The SRAM controller takes every
  command presented with ``rst`` low, because its ready is low only in a core
  reset, whose copies rise on the same edge. In simulation an assertion
  checks that a command with the flag carries way 3 of the oldest decided
  AGE op that has had no ``age_written``, and that no such op is left once
  the write queue and the command are empty.
- A read pair is presented only when no write is due and the command
  presented in the cycle before was not a write pair. The issue stage
  allocates at most one entry per cycle and coalesces at most one op per cycle.
- Decision 1 is entered only when the verdict output queue, counted with the
  verdict of the op in decision 2, held at most three verdicts in the cycle
  before. That op pushes in the next cycle and the op entering now two cycles
  later, with no push between, so the 4-word queue never overflows.
- Decision 1 is entered only while the write queue held at most 20 beats in
  the cycle before. An op pushes its beats at the end of its result cycle, two
  cycles after decision 1, so the count misses the beats of at most one op
  taken into decision 1 earlier, and with the op entering now at most two AGE
  ops (8 beats) can be pushed beyond the count. The 32-beat queue then
  reaches at most 28 beats, a margin of four beats, however many AGE ops are
  decided back to back or however long ``mem_ready`` stays low. A threshold of
  24 beats would leave no margin, and 25 would let the queue overflow.

Clear and idle
~~~~~~~~~~~~~~

On ``clear_start`` the op queue stops accepting (``op_ready`` low), and every op
already in it is issued and decided before the clear, because the ops already
queued must complete under the old key. The first zero pair is presented three
cycles after ``clear_start`` on an idle engine, and ``clear_busy`` is high from
the cycle after ``clear_start`` for CLEAR_PAIRS + 4 cycles (1,048,580 cycles at
the default CLEAR_PAIRS of 1,048,576). A ``clear_start`` during a clear is
ignored. The parameter CLEAR_PAIRS exists only to shorten simulation.

``idle`` is registered. It is high when the op queue, the issue stage, the
decision queue, the in-flight table and the verdict output queue are empty, no clear is running and
no command was presented in the cycle before.

Statistics and reset
~~~~~~~~~~~~~~~~~~~~

Each stat bit is a one-cycle pulse. ST_INSERT, ST_EVICT and ST_UNTRACKED pulse
one cycle after ``op_done`` of their op, ST_COALESCED in the cycle after the
op's issue and ST_LONE_WRITE in the cycle its write is presented. An AGE op
that frees several entries adds them to a counter, and ST_AGED_FREE pulses
once per cycle while the counter is not zero, so a count of pulses equals the
count of freed entries. The other stat bits are zero.

``age_written`` is reset by ``rst``. A command presented in the last cycle
before ``rst`` rises gives its pulse in the first cycle of ``rst``, and no
other pulse comes during ``rst`` or after it for a beat queued before it.

``op_ready`` is low during ``rst``, and the first op is accepted in the first
cycle after ``rst`` falls. A command is chosen in one cycle and presented in
the next. No command is chosen in a cycle with ``mem_ready`` low, and a command
chosen in the cycle before ``rst`` rises is still presented. Read data of pairs
presented before a reset must not be returned after it, because the engine
takes every ``mem_rd_valid`` for its oldest outstanding read. The memories of the op queue, the decision queue, the
copies and the write queue have no reset, and all their valid flags and
pointers do.

Source op results
~~~~~~~~~~~~~~~~~

A PROBE or FORGET op is decided like a lookup op and pulses ``op_done`` in
its result stage, but it pushes no verdict and does not count against the
verdict room. In the next cycle ``source_done`` pulses and the result
registers take the op's result. They hold it until the next source op's
``source_done`` and have no reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Contents
   * - ``source_done``
     - 1
     - pulse, the cycle after the op's ``op_done``
   * - ``source_hit``
     - 1
     - a valid way held the op's fingerprint
   * - ``source_way``
     - 2
     - that way, the lower if two, 0 on a miss
   * - ``source_entry``
     - 72
     - the way's word as it stood before the op, zero on a miss
   * - ``source_rate``, ``source_half_open``
     - 12, 8
     - the way's rate and half-open count decayed to the op's now, zero on a
       miss
   * - ``source_bucket``, ``source_now``
     - 19, 10
     - the op's bucket and tick
   * - ``source_written``
     - 1
     - pulse, a FORGET's write beat was taken (below)

A FORGET that hits writes its way as the all-zero word. Decision 1 clears
that way through the reset of its register and counts it among the freed ways,
so the forwarding select gives the next op neither a hit nor a recent
handshake on it, as after an AGE op that frees the way. The beat carries a
FORGET flag in the write queue, and ``source_written`` is high in the cycle
after a command with a flagged beat is presented with ``rst`` low, by the rule
of ``age_written``. A write pair that holds two flagged beats gives one pulse.
That needs two FORGET ops that hit with no other beat between them, which the
front end never sends because it runs one source op at a time. An assertion
reports it in simulation.

Further assertions check that a PROBE leaves its bucket as it was and writes
nothing, that a FORGET writes exactly its hit way and leaves it invalid, that
a source op counts no table statistic, and that a command with the FORGET flag
carries the zero word of the oldest decided FORGET without ``source_written``.
