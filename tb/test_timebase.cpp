#include <cstdio>

#include "tb_bench.h"

// A source whose bucket lies inside the aging sweep under every live key.
static Source swept_source(uint64_t base) {
  uint32_t limit = bench->score.time_base.sweep_buckets();
  for (uint64_t value = base;; value++) {
    Source source = make_source(value, false);
    bool swept = true;
    for (const auto& key : bench->live_keys)
      swept = swept && ddos::hash(key, source.address, source.vrf, source.ipv6).bucket < limit;
    if (swept) return source;
  }
}

// Review case DR-7: a source completes one handshake and then sends only SYNs,
// one every four ticks, until more than one wrap of the time base has passed.
// Aging must clear its handshake time, so that no SYN after the first 64
// ticks is answered as COMPLETED, least of all those whose tick age has come
// round to 64 or less again after the wrap.
static void test_syn_only_wrap() {
  Bench& b = *bench;
  const ddos::TimeBase& time_base = b.score.time_base;
  const double tick_ns = 15.0 * time_base.tick_cycles();
  if (time_base.sweep_buckets() * 250.0 > 127.0 * time_base.tick_cycles())
    fail("aging sweep longer than 127 ticks in this build");
  if (1100 * tick_ns > 5e6) {
    std::printf("syn_only_wrap: a wrap takes %.1f ms here, which only the shortened time base reaches\n",
                1024 * tick_ns / 1e6);
    fail("time base not shortened in this build");
    return;
  }

  Source source = swept_source(0x0A170000);
  b.score.recent_since(b.sim.now_ps());
  ddos::Descriptor complete = descriptor(Kind::Complete, source, 1);
  b.sender.queue(complete);
  drain();
  const SentDescriptor* handshake = b.score.record(complete.tag);
  if (!handshake || handshake->verdicts != 1 || handshake->received.reason != ddos::HANDSHAKE) {
    fail("validated ACK was not answered HANDSHAKE");
    return;
  }
  uint64_t handshake_ps = handshake->verdict_ps;
  uint16_t handshake_tick = handshake->now;
  b.score.longest_age_gap = 0;

  // SYNs until 1,100 ticks after the handshake
  std::vector<uint32_t> tags;
  while (b.sim.now_ps() < handshake_ps + static_cast<uint64_t>(1100 * tick_ns * 1000)) {
    ddos::Descriptor syn = descriptor(Kind::Syn, source, 1);
    tags.push_back(syn.tag);
    b.sender.queue(syn);
    b.sim.run_for_ns(4 * tick_ns);
  }
  drain();

  int completed = 0, known = 0, wrapped = 0, wrapped_young = 0, wrong = 0;
  for (uint32_t tag : tags) {
    const SentDescriptor* record = b.score.record(tag);
    if (!record || record->verdicts != 1 || !record->op_seen) {
      fail("SYN with tag " + std::to_string(tag) + " has no verdict from the table");
      continue;
    }
    unsigned age = (record->now - handshake_tick) & 0x3FF;
    bool after_wrap = (record->last_bit_ps - handshake_ps) / 1000.0 > 1000 * tick_ns;
    bool recent = !after_wrap && age <= 64;
    int reason = record->received.reason;
    completed += reason == ddos::COMPLETED;
    known += reason == ddos::KNOWN;
    wrapped += after_wrap;
    wrapped_young += after_wrap && age <= 64;
    if (reason != (recent ? ddos::COMPLETED : ddos::KNOWN) && wrong++ < 5)
      fail("SYN at tick age " + std::to_string(age) + (after_wrap ? " after the wrap" : "") + " answered " +
           describe(record->received));
  }
  compare_table();

  // The stored entry holds the none code, hs_valid and hs_time both zero.
  ddos::HashResult place = ddos::hash(b.key, source.address, source.vrf, source.ipv6);
  bool found = false;
  for (uint32_t way = 0; way < 4; way++) {
    long long low;
    int high;
    tb_sram_peek(static_cast<int>(place.bank), static_cast<int>(place.bucket * 4 + way), &low, &high);
    ddos::Word72 word;
    word.low = static_cast<uint64_t>(low);
    word.high = static_cast<uint8_t>(high);
    ddos::Entry entry = ddos::entry_unpack(word);
    if (!entry.valid || entry.fingerprint != place.fingerprint) continue;
    found = true;
    if (entry.hs_valid || entry.hs_time != 0) fail("handshake time of the SYN-only source not cleared to none");
  }
  if (!found) fail("SYN-only source not found in its bucket");

  std::printf("syn_only_wrap: %zu SYNs, %d COMPLETED, %d KNOWN, %d after the wrap of which %d at tick age 64 or "
              "less, handshake at tick %u\n",
              tags.size(), completed, known, wrapped, wrapped_young, handshake_tick);
  if (wrapped_young < 8) fail("too few SYNs reached the young tick ages after the wrap");

  // An AGE op must enter each bank queue at least every 254 cycles, or the sweep can exceed 127 ticks.
  double sweep_ticks = static_cast<double>(b.score.longest_age_gap) * time_base.sweep_buckets() / time_base.tick_cycles();
  std::printf("syn_only_wrap: longest gap between AGE ops of one bank %llu cycles, a sweep of at most %.1f ticks\n",
              (unsigned long long)b.score.longest_age_gap, sweep_ticks);
  if (b.score.longest_age_gap > 254 || b.score.longest_age_gap == 0) fail("AGE ops further apart than 254 cycles");
}

static RegisterTest register_syn_only_wrap("syn_only_wrap", 600, test_syn_only_wrap);
