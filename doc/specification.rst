Flow-protection engine specification
====================================

The engine filters TCP connection-control packets for the line card's network
processor (NP). For every such packet the NP sends a 24-byte descriptor on the
descriptor link and parks the packet. The engine looks the source up in a
hashed table held in two banks of external SRAM, updates its state, and returns
a 64-bit verdict carrying the descriptor's tag: pass, answer with a SYN cookie,
or drop. The device is an LFE5U-85F in CABGA554.

This document fixes the formats and rules that the RTL, the bit-exact model
and the testbench share. The link physical layer, the SRAM interface, the
clocks and resets, the latency budget, the register map and the pin plan are
in their own documents:

- *Descriptor and verdict links*, with lock and resynchronization
- *SRAM interface*, with the I/O timing budget
- *Core front end and verdict merge*, with the policy table, admission and
  counters
- *SPI port and register map*, with the event log
- *Clocks, crossings and resets*
- *Latency budget*, with the admission limit
- *Pin and bank plan*
- *Bucket engine*, the pipeline of the read-modify-write path

Bit numbering is MSB first: bit 191 of a descriptor is the first payload bit on
the wire. Every field is unsigned unless stated.


Descriptor
----------

A descriptor is 192 bits. Reserved bits are sent as zero and ignored on
receipt.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 191:128
     - source
     - IPv6 /64 prefix, or an IPv4 address in bits 159:128 with bits 191:160 zero
   * - 127:112
     - vrf
     - routing instance of the source
   * - 111:109
     - reserved
     -
   * - 108:96
     - service
     - protected-service index, 0 to 8191
   * - 95:88
     - flags
     - see below
   * - 87:80
     - port
     - ingress port
   * - 79:48
     - tag
     - opaque sequence tag, returned in the verdict
   * - 47:32
     - reserved
     -
   * - 31:0
     - crc
     - CRC-32C of bits 191:32

Flags:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - SYN
     - TCP SYN set
   * - 1
     - ACK
     - TCP ACK set
   * - 2
     - RST
     - TCP RST set
   * - 3
     - FIN
     - TCP FIN set
   * - 4
     - HS_VALID
     - the NP has validated this ACK's SYN cookie or sequence number, so the
       handshake is complete
   * - 5
     - IPV6
     - source is an IPv6 prefix
   * - 6
     - COOKIE_ACK
     - the ACK that HS_VALID marks carried a SYN cookie, which the NP
       validated, rather than the sequence number of a SYN-ACK that the NP sent
       with its own state
   * - 7
     - reserved
     -

The NP sets HS_VALID only after its own check of the ACK. The engine cannot
check a cookie, so an ACK without HS_VALID never records a handshake. This is
what stops a flood of spoofed ACKs from filling the table with protected
sources.

CRC-32C is the Castagnoli CRC (polynomial 0x1EDC6F41, reflected input and
output, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF). It is computed over the
20 bytes of bits 191:32, byte 0 being bits 191:184. Bit 31 of the crc field is
the most significant bit of the CRC value. The CRC of the ASCII string
"123456789" is 0xE3069283.

Op kinds
~~~~~~~~

The flags select what the engine does with a descriptor.

.. list-table::
   :header-rows: 1

   * - Flags
     - Op
     - Table action
   * - SYN=1, ACK=0, RST=0, FIN=0
     - SYN
     - look up, insert if missing, count
   * - ACK=1, HS_VALID=1, SYN=0, RST=0
     - COMPLETE
     - look up, insert if missing, record the handshake
   * - RST=1 or FIN=1, SYN=0, HS_VALID=0
     - CLOSE
     - look up, decrement the half-open count, never insert
   * - any other combination
     - none
     - no table access, verdict pass with reason NOT_CONTROL

A descriptor whose service is disabled (policy enable bit clear) gets pass with
reason DISABLED and no table access. A descriptor of a source on the
exemption list gets reason EXEMPT and no table access (*Operator tools:
exemption list and source commands*).

COOKIE_ACK changes no op kind and no verdict. It only selects the descriptors
counted per port (Cookie handshake counts, below).


Verdict
-------

A verdict is 64 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:32
     - tag
     - the descriptor's tag
   * - 31:30
     - code
     - 0 pass, 1 cookie, 2 drop (3 is never sent)
   * - 29:24
     - reason
     - see below
   * - 23:21
     - reserved
     - zero
   * - 20:8
     - service
     - the descriptor's service index
   * - 7:0
     - check
     - CRC-8 of bits 63:8

The check is CRC-8 with polynomial 0x07, initial value 0x00, no reflection and
no final XOR, over the seven bytes of bits 63:8, bit 63 first.

.. list-table::
   :header-rows: 1

   * - Reason
     - Name
     - Set when
   * - 0
     - NEW
     - a SYN inserted a new source and no limit was exceeded
   * - 1
     - KNOWN
     - a SYN hit a tracked source within its limits, no recent handshake
   * - 2
     - COMPLETED
     - a SYN hit a source with a recent handshake, within its limits
   * - 3
     - RATE
     - the source's SYN rate is over the service's rate limit
   * - 4
     - HALF_OPEN
     - the source's half-open count is over the service's limit
   * - 5
     - UNTRACKED
     - a SYN missed and could not be inserted
   * - 6
     - HANDSHAKE
     - a COMPLETE op recorded a handshake
   * - 7
     - CLOSE
     - a CLOSE op
   * - 8
     - NOT_CONTROL
     - the flags match no op kind
   * - 9
     - DISABLED
     - the service is disabled
   * - 10
     - SHED
     - admission control refused the op
   * - 11
     - CLEARING
     - the table is being cleared
   * - 12
     - EXEMPT
     - the source is on the exemption list (*Operator tools: exemption list
       and source commands*)

Internally a verdict also carries the descriptor's ingress port and whether
the descriptor is a cookie handshake. Both are used by the counters and not
sent.


Cookie handshake counts
-----------------------

The engine keeps, for each of the 256 ingress ports, a count of the handshakes
that the NP completed with a SYN cookie. A descriptor is a cookie handshake
when its flags are ACK=1, HS_VALID=1, COOKIE_ACK=1, SYN=0 and RST=0, that
is a COMPLETE op with COOKIE_ACK set. FIN and IPV6 may take either value.
COOKIE_ACK with any other combination is ignored.

A cookie handshake is counted once, for its port field, in the counter slot
that counts its verdict for its service as the verdict passes the verdict
merge. It is counted when that slot is not dropped by a core reset. The count
therefore follows the NP's handshakes, not the table, and every verdict counts,
drop included. The CPU cannot tell from the port counts how many of the ACKs
were then dropped.

.. list-table::
   :header-rows: 1

   * - Cookie handshake
     - Counted
   * - verdict from the table (reason HANDSHAKE)
     - yes
   * - service disabled (DISABLED)
     - yes
   * - shed by admission control (SHED)
     - yes
   * - taken while the table is clearing (CLEARING)
     - yes
   * - verdict counted, then dropped as late or lost in a tx reset
     - yes, as its service count
   * - CRC-32C fails at the receiver or in the core
     - no. No verdict is formed and the flags cannot be trusted.
   * - any descriptor in COUNT_DISCARDED
     - no
   * - lost in a core reset before its verdict is granted by the merge,
       including a verdict waiting in a merge input buffer
     - no. It is counted in COUNT_CORE_LOSSES as every such descriptor is.
   * - granted by the merge in the last cycles before a core reset
     - as the counter slot fares in the reset (*Interface*, Counters and
       statistics). A verdict can be sent without its count, or counted and
       then lost in the merge's output register.
   * - flags that match no op kind (NOT_CONTROL)
     - never a cookie handshake

The counts are 32 bits and wrap. At the descriptor link's highest rate
(24.0M/s) on one port a count wraps after 179 s, which bounds the CPU's
polling interval as it does for the service counters. They are read and written through the counter
window with the service counters' snapshot rule, and no reset clears them
(*Interface*, Counter window).


Keyed hash
----------

The hash maps a source to a bank, a bucket and a fingerprint. It uses only
32-bit additions, rotations and XORs, arranged as the SipHash round on 32-bit
words. The 128-bit key is written by the CPU as four words k0 (bits 31:0) to k3
(bits 127:96).

The message is three 32-bit words:

- m0 = source bits 31:0
- m1 = source bits 63:32
- m2 = {vrf, 15'b0, IPV6 flag}

The state is four 32-bit words, initialized as

- v0 = k0
- v1 = k1
- v2 = k2 XOR 0x6C796765
- v3 = k3 XOR 0x74656462

One round is::

   v0 = v0 + v1;  v1 = rotl(v1, 5) ^ v0;  v0 = rotl(v0, 16);
   v2 = v2 + v3;  v3 = rotl(v3, 8) ^ v2;
   v0 = v0 + v3;  v3 = rotl(v3, 7) ^ v0;
   v2 = v2 + v1;  v1 = rotl(v1, 13) ^ v2;  v2 = rotl(v2, 16);

For each message word m in the order m0, m1, m2: v3 ^= m, two rounds, v0 ^= m.
Then v2 ^= 0x000000FF and four rounds follow, ten rounds in all. The result is
the 64-bit value h = {v0 ^ v2, v1 ^ v3}, of which

- bank = h[0]
- bucket = h[19:1]
- fingerprint = h[47:20]

The fingerprint is 28 bits wide. A lookup of a source that is not in its
bucket compares against at most four valid ways, so the chance of a false
match is at most 4 x 2^-28, or 1.5e-8 per lookup. A false match makes the new
source share the state of the matched one, and it is not detected.

Writing a new key and committing it starts a table clear (see Clearing below),
because entries placed under the old key are in the wrong buckets.


Table
-----

Each bank holds 2,097,152 words of 72 bits. A word is one entry, and a bucket is
the four words at word address {bucket, way}, ways 0 to 3. The two banks hold
4,194,304 entries in 1,048,576 buckets.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 71
     - valid
     - entry in use
   * - 70:43
     - fingerprint
     - from the hash
   * - 42:35
     - half_open
     - half-open count, saturating at 255
   * - 34:23
     - rate
     - decayed SYN rate, in SYNs with four fractional bits, saturating at 4095
   * - 22:13
     - stamp
     - tick of the last op on this source
   * - 12
     - hs_valid
     - a handshake time is recorded
   * - 11:2
     - hs_time
     - tick of the last completed handshake
   * - 1:0
     - reserved
     - written as zero

An invalid entry is written as all zero.

Time base
~~~~~~~~~

The time base counts ticks of 2^20 core cycles (15.73 ms at 66.67 MHz) in a
10-bit counter, which wraps after 1024 ticks (16.1 s). Every op carries the
tick at which it entered its bank queue, called now. All age arithmetic is
modulo 1024: age(t) = (now - t) mod 1024.

- A handshake is recent when hs_valid is set and age(hs_time) <= 64 ticks.
  A handshake recorded anywhere in a tick therefore stays recent for at least
  64 whole ticks (1.007 s) of wall time. With a limit of age < 64 it could
  lapse after 0.991 s, which the first statistic run showed to matter.
- An entry is idle when age(stamp) >= 256 ticks (4.03 s).

Aging visits every bucket at least every 127 ticks (the sweep period of
1.998 s), so a stored time is never older than 256 + 127 ticks when it is read,
and a handshake time never older than 65 + 127. The wrap must exceed twice the
sum of the recent limit and the sweep period, 2 x (65 + 127) = 384 ticks, and
1024 does.

Rate decay
~~~~~~~~~~

The rate halves at every epoch boundary of 8 ticks (126 ms) that has passed
since the entry's stamp. The shift count is

   n = ((now >> 3) - (stamp >> 3)) mod 128

and the decayed values are rate >> n and half_open >> n, where a shift of 12 or
more gives zero. Every op that hits an entry first decays it to now and sets
stamp = now. No multiplier is needed.

Decision
~~~~~~~~

A lookup op compares its fingerprint with the four ways. A way hits when it is
valid and its fingerprint is equal. At most one way can hit in normal
operation, because an insert only happens on a miss. If the SRAM ever holds two
matching ways, the lowest-numbered one is taken.

SYN op, on a hit:

1. decay the entry, then rate = min(rate + 16, 4095) and
   half_open = min(half_open + 1, 255), stamp = now;
2. if rate > rate_limit, the verdict is the policy's rate action, reason RATE;
3. else if half_open > half_open_limit, the half-open action, reason HALF_OPEN;
4. else if the handshake is recent, pass, reason COMPLETED;
5. else pass, reason KNOWN.

SYN op, on a miss, with a victim way chosen as below: the new entry is
{valid, fingerprint, half_open = 1, rate = 16, stamp = now, hs_valid = 0}, and
steps 2 and 3 are applied to it. If neither limit is exceeded the verdict is
the policy's new-source action with reason NEW. If there is no victim, nothing
is written and the verdict is the policy's untracked action with reason
UNTRACKED.

COMPLETE op, on a hit: decay, half_open = max(half_open - 1, 0), hs_valid = 1,
hs_time = now, stamp = now. On a miss the new entry is {valid, fingerprint,
half_open = 0, rate = 0, stamp = now, hs_valid = 1, hs_time = now}, placed in the
victim way. The verdict is always pass with reason HANDSHAKE.

CLOSE op, on a hit: decay, half_open = max(half_open - 1, 0), stamp = now. A
miss changes nothing. The verdict is always pass with reason CLOSE.

Every lookup op that hits or inserts writes back exactly the one way it
changed. An op that misses and does not insert writes nothing.

Victim choice
~~~~~~~~~~~~~

1. The lowest-numbered invalid way, if any.
2. Otherwise, among the ways whose handshake is not recent, the one with the
   largest age(stamp). Ties go to the smaller stored rate (not decayed), then
   to the lower way number.
3. Otherwise (all four ways hold recent handshakes) a SYN op has no victim and
   inserts nothing. A COMPLETE op takes the way with the largest age(hs_time),
   ties going to the lower way number.

Rule 3 keeps a spoofed SYN flood from evicting sources that have completed a
handshake in the last second.

Aging
~~~~~

Aging is an op of kind AGE on one bucket. It carries no tag and gives no
verdict. For each way:

- a valid entry that is idle is freed (written as all zero);
- otherwise, a valid entry whose hs_valid is set and age(hs_time) >= 65 has
  hs_valid and hs_time cleared;
- anything else is unchanged.

An AGE op writes back all four ways. Rates and half-open counts are not
decayed by aging. Each bank has a sweep pointer over its 524,288 buckets, and
an AGE op enters the bank queue at least every 254 core cycles, so a sweep takes
at most 133,169,152 cycles (1.998 s). The AGE timer is reset only at
power-on. A core reset holds the op back, and the next AGE op enters within 4
cycles of the reset's release once its interval has passed, so the interval
that spans a core reset is longer by at most the reset and those 4 cycles,
and repeated core resets cannot stop the sweep. Every AGE op whose last write
beat the SRAM controller had not taken when the reset came is issued again
after it, and each of them adds one interval to the sweep. Aging a way twice
gives the same result as aging it once at the later tick, so a repeat is
harmless whatever part of the first write reached the SRAM. The exact rule and the bound that follows are
in *Core front end and verdict merge* (Aging sweep).

Clearing
~~~~~~~~

After power-on and after every key commit, the table is cleared. Lookups stop
entering the bank queues, every op already queued completes, and each bank then
writes all 2,097,152 words as zero, two words per core cycle, which takes
1,048,576 cycles (15.7 ms). Aging pauses. The request for a clear survives a
core reset, so a core reset during a clear starts the clear again from the
first word once the reset ends, and lookups get CLEARING verdicts until it
completes. The end-of-clear event is raised only by a completed clear. While a clear is running, a
descriptor that would have become a lookup op gets the policy's untracked
action with reason CLEARING and does not touch the table. The STATUS register
shows the clear, and an event is logged when it ends. The reference model
empties the table at the point where the clear starts.


Policy entry
------------

The policy table holds one 64-bit entry per service, protected by eight SECDED
check bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - enable
     - service is protected; when clear, descriptors pass with reason DISABLED
   * - 62:61
     - new_action
     - verdict for a new source within limits
   * - 60:59
     - rate_action
     - verdict when the rate limit is exceeded
   * - 58:57
     - half_open_action
     - verdict when the half-open limit is exceeded
   * - 56:55
     - untracked_action
     - verdict when a SYN cannot be inserted or the table is clearing
   * - 54:53
     - overload_action
     - verdict for a shed descriptor
   * - 52:51
     - reserved
     -
   * - 50:39
     - rate_limit
     - in rate units (SYNs with four fractional bits)
   * - 38:31
     - half_open_limit
     -
   * - 30:0
     - reserved
     -

An action field of 3 is treated as drop.

SECDED
~~~~~~

The code is an extended Hamming (72,64) code. Data bit i (0 to 63) is placed
at Hamming position p(i), the i-th integer from 3 upwards that is not a power
of two (3, 5, 6, 7, 9, ..., 71). Check bit j (0 to 6) is the XOR of every data
bit whose position has bit j set. Check bit 7 is the XOR of all 64 data bits and
check bits 0 to 6. All-zero data has all-zero check bits, so a table loaded as
zero at configuration is valid and disables every service.

On a read, the syndrome s (bits 0 to 6) is recomputed, with p the overall
parity of all 72 bits:

- s = 0 and p = 0: no error;
- p = 1 and s <= 71: a single error at position s (s = 0 means check bit 7),
  corrected, and data is unchanged when s is the position of a check bit;
- p = 1 and s > 71, or s != 0 and p = 0: an uncorrectable error. The lookup
  uses the default policy register instead, and the event is logged.

The remaining policy rules (two copies, swap, scrubber) are in
*Core front end and verdict merge*.


Bank ops
--------

The hash stage hands each lookup to its bank as an op record. The record also
carries the policy fields that the decision needs, so the engine never reads
the policy table.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - kind
     - 3
     - 0 SYN, 1 COMPLETE, 2 CLOSE, 3 AGE, 4 PROBE, 5 FORGET (source ops,
       *Operator tools: exemption list and source commands*)
   * - bucket
     - 19
     - bucket within the bank
   * - fingerprint
     - 28
     -
   * - now
     - 10
     - tick at queue entry
   * - tag
     - 32
     -
   * - service
     - 13
     -
   * - port
     - 8
     -
   * - rate_limit, half_open_limit
     - 12, 8
     - from the policy entry
   * - new_action, rate_action, half_open_action, untracked_action
     - 2 each
     - from the policy entry

Ops on one bank are decided in the order in which they enter its queue, and an
op sees the result of every earlier op on its bucket. The reference model is fed
each bank's ops in that order, and its verdicts must match the RTL's bit for
bit. The order between the two banks is free, so verdicts may leave in any
order.
