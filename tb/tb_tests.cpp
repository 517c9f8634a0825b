#include <algorithm>
#include <cstdio>

#include "tb_bench.h"

static void test_smoke() {
  Bench& b = *bench;
  std::vector<Source> pool = sources_from(0x0A000000, 64);
  std::vector<Source> pool6 = sources_from(0x20010DB800000000ull, 16, true);
  Kind kinds[] = {Kind::Syn, Kind::Syn, Kind::Syn, Kind::Complete, Kind::Close, Kind::AckOnly, Kind::Other};
  for (int i = 0; i < 300; i++) {
    const Source& source = i % 5 == 0 ? pool6[b.random() % pool6.size()] : pool[b.random() % pool.size()];
    uint16_t service = static_cast<uint16_t>(1 + b.random() % 4);
    b.sender.queue(descriptor(kinds[b.random() % 7], source, service));
  }
  Source flooder = sources_from(0xC6336401, 1)[0];
  for (int i = 0; i < 100; i++) b.sender.queue(descriptor(Kind::Syn, flooder, 2));
  for (int i = 0; i < 200; i++) b.sender.queue(descriptor(Kind::Syn, random_source(), 1));
  drain();
}

static void test_crc_stall() {
  Bench& b = *bench;
  std::vector<Source> pool = sources_from(0x0B000000, 32);
  uint32_t errors_before = b.cpu.read(reg::COUNT_CRC_ERRORS);
  int broken = 0;
  int in_a_row = 0;
  for (int burst = 0; burst < 10; burst++) {
    for (int i = 0; i < 20; i++) {
      // Four bad frames in a row drop the lock, which is another test's case.
      bool good = b.random() % 4 != 0 || in_a_row == 3;
      in_a_row = good ? 0 : in_a_row + 1;
      broken += !good;
      b.sender.queue(descriptor(Kind::Syn, pool[b.random() % pool.size()], 1), good);
    }
    wait_for([&] { return b.sender.queued() == 0; }, 20e3);
    b.sim.run_for_ns(500.0 * (burst + 1));
  }
  drain();
  uint32_t counted = b.cpu.read(reg::COUNT_CRC_ERRORS) - errors_before;
  if (counted != static_cast<uint32_t>(broken))
    fail("COUNT_CRC_ERRORS moved by " + std::to_string(counted) + " for " + std::to_string(broken) + " broken frames");
}

static void test_line_rate() {
  Bench& b = *bench;
  double saved = b.sender.rate_per_second;
  b.sender.rate_per_second = 1e9;   // every frame, 24M/s
  for (int i = 0; i < 3000; i++) b.sender.queue(descriptor(Kind::Syn, random_source(), 4));
  drain(100e3);
  b.sender.rate_per_second = saved;
}

static void test_counters() {
  Bench& b = *bench;
  const uint16_t service = 4;
  std::vector<uint32_t> before = b.cpu.read(reg::COUNTERS + 4 * service, 3);
  std::array<uint64_t, 3> seen_before;
  for (uint32_t code = 0; code < 3; code++) seen_before[code] = b.score.code_counts[service * 4 + code];
  for (int i = 0; i < 50; i++) b.sender.queue(descriptor(Kind::Syn, random_source(), service));
  drain();
  std::vector<uint32_t> after = b.cpu.read(reg::COUNTERS + 4 * service, 3);
  for (uint32_t code = 0; code < 3; code++) {
    uint64_t seen = b.score.code_counts[service * 4 + code] - seen_before[code];
    if (after[code] - before[code] != seen)
      fail("counter of service 4 code " + std::to_string(code) + " moved by " +
           std::to_string(after[code] - before[code]) + ", verdicts seen " + std::to_string(seen));
  }
}

static void test_swap() {
  Bench& b = *bench;
  std::vector<Source> pool = sources_from(0x0F000000, 64);
  for (int i = 0; i < 400; i++) b.sender.queue(descriptor(Kind::Syn, pool[b.random() % pool.size()], 2));
  for (int i = 0; i < 100; i++) b.sender.queue(descriptor(Kind::Syn, pool[b.random() % pool.size()], 3));
  b.sim.run_for_ns(5000);
  std::map<uint16_t, ddos::Policy> changed = POLICIES;
  changed[2] = make_policy(true, 4095, 255);
  changed[3] = make_policy(true, 512, 16);
  load_policies(changed);
  drain();
}

// Link drop mid-burst: lock must be back within 50 us of the clock's return.
static void test_link_drop() {
  Bench& b = *bench;
  LossCounts before = read_loss_counts();
  uint32_t first_tag = b.next_tag;
  std::vector<Source> pool = sources_from(0x0C000000, 256);
  for (int i = 0; i < 400; i++) b.sender.queue(descriptor(Kind::Syn, pool[b.random() % pool.size()], 1));
  b.sim.run_for_ns(8000);
  uint64_t stop = b.sim.now_ps();
  b.sender.stop_clock(stop, 20000);
  b.sim.run_for_ns(20000);
  uint64_t back = b.sim.now_ps();
  if (b.sim.top->rx_locked_tap) fail("rx_locked still high after a 20 us clock stop");
  uint64_t locked = wait_rx_lock(RESYNC_LIMIT_NS);
  if (!locked) fail("no lock within 50 us of the clock's return");
  else std::printf("link_drop: lock %.2f us after the clock's return\n", (locked - back) / 1e6);
  b.score.mark_in_flight_lost(stop - 1000000, (locked ? locked : back) + 500000);
  drain();
  check_losses("link_drop", first_tag, before);
}

static void test_slip(int direction) {
  Bench& b = *bench;
  LossCounts before = read_loss_counts();
  uint32_t first_tag = b.next_tag;
  std::vector<Source> pool = sources_from(0x0D000000, 256);
  for (int i = 0; i < 400; i++) b.sender.queue(descriptor(Kind::Syn, pool[b.random() % pool.size()], 1));
  b.sim.run_for_ns(8000);
  uint64_t slip = b.sim.now_ps();
  b.sender.slip_edge(direction);
  uint64_t locked = 0;
  if (!wait_for([&] { return !b.sim.top->rx_locked_tap; }, 5e3)) fail("lock not dropped after a bit slip");
  else if (!(locked = wait_rx_lock(RESYNC_LIMIT_NS))) fail("no lock within 50 us of the slip");
  else std::printf("slip: lock %.2f us after the slip\n", (locked - slip) / 1e6);
  b.score.mark_in_flight_lost(slip - 1000000, (locked ? locked : slip) + 500000);
  drain();
  check_losses(direction > 0 ? "slip_extra" : "slip_missing", first_tag, before);
}

static void test_rx_reset() {
  Bench& b = *bench;
  LossCounts before = read_loss_counts();
  uint32_t first_tag = b.next_tag;
  std::vector<Source> pool = sources_from(0x0E000000, 512);
  for (int i = 0; i < 600; i++) b.sender.queue(descriptor(Kind::Syn, pool[b.random() % pool.size()], 1));
  b.sim.run_for_ns(10000);
  uint64_t start = b.sim.now_ps();
  b.cpu.write(reg::CONTROL, reg::CONTROL_RX_RESET);
  uint64_t locked = 0;
  if (!wait_for([&] { return !b.sim.top->rx_locked_tap; }, 2e3)) fail("rx soft reset did not drop lock");
  else if (!(locked = wait_rx_lock(RESYNC_LIMIT_NS))) fail("no lock within 50 us of the rx soft reset");
  else std::printf("rx_reset: lock %.2f us after the register write\n", (locked - start) / 1e6);
  b.score.mark_in_flight_lost(start - 2000000, (locked ? locked : start) + 500000);
  drain(100e3);
  check_losses("rx_reset", first_tag, before);
}

// Verdicts held in the core while the verdict link is down are dropped if
// they would leave late, and every verdict lost is counted. The first
// descriptor sent after the NP has locked again and the preamble has ended
// must be answered in time. Our NP model locks inside the preamble, and a
// verdict that waits there for the first slot may be dropped as late.
static void check_link_return(const std::string& test, uint32_t first_tag, uint64_t back_ps, uint64_t relocked_ps) {
  Bench& b = *bench;
  relocked_ps = std::max(relocked_ps, back_ps + TX_PREAMBLE_PS);
  const SentDescriptor* first_after = nullptr;
  const SentDescriptor* first_received = nullptr;
  for (uint32_t tag = first_tag; tag < b.next_tag; tag++) {
    const SentDescriptor* record = b.score.record(tag);
    if (!record || !record->crc_good) continue;
    if (!first_after && record->last_bit_ps > relocked_ps) first_after = record;
    if (record->verdicts && record->verdict_ps > relocked_ps &&
        (!first_received || record->verdict_ps < first_received->verdict_ps))
      first_received = record;
  }
  if (!first_after || !first_after->verdicts) {
    fail(test + ": the first descriptor after the verdict link returned got no verdict");
    return;
  }
  double first_ns = (first_after->verdict_ps - first_after->last_bit_ps) / 1e3;
  double received_ns = first_received ? (first_received->verdict_ps - first_received->last_bit_ps) / 1e3 : 0;
  std::printf("%s: first verdict after the return %.1f ns, first descriptor after the return %.1f ns\n",
              test.c_str(), received_ns, first_ns);
  if (first_ns > LATENCY_LIMIT_PS / 1e3 || received_ns > LATENCY_LIMIT_PS / 1e3)
    fail(test + ": first verdict after the verdict link returned is late");
}

static void check_drop_count(const std::string& test, uint32_t first_tag, const LossCounts& before) {
  Bench& b = *bench;
  b.sim.run_for_ns(1000);
  uint32_t late = b.cpu.read(reg::COUNT_LATE_DROPS) - before.late_drops;
  uint32_t tx_losses = b.cpu.read(reg::COUNT_TX_LOSSES) - before.tx_losses;
  uint32_t missing = 0;
  for (uint32_t tag = first_tag; tag < b.next_tag; tag++) {
    const SentDescriptor* record = b.score.record(tag);
    if (record && record->crc_good && !record->verdicts) missing++;
  }
  std::printf("%s: %u verdicts missing at the NP, %u late drops, %u tx losses\n", test.c_str(), missing, late,
              tx_losses);
  if (missing != late + tx_losses)
    fail(test + ": " + std::to_string(missing) + " verdicts missing at the NP, drop counts give " +
         std::to_string(late + tx_losses));
}

static void test_tx_reset() {
  Bench& b = *bench;
  LossCounts before = read_loss_counts();
  uint32_t first_tag = b.next_tag;
  std::vector<Source> pool = sources_from(0x0E100000, 512);
  for (int i = 0; i < 600; i++) b.sender.queue(descriptor(Kind::Syn, pool[b.random() % pool.size()], 1));
  b.sim.run_for_ns(10000);
  uint64_t start = b.sim.now_ps();
  uint64_t breaks = b.receiver.clock_breaks;
  b.receiver.break_allowed = true;
  b.cpu.write(reg::CONTROL, reg::CONTROL_TX_RESET);
  uint64_t back = 0, relocked = 0;
  if (!wait_for([&] { return b.receiver.clock_breaks > breaks; }, 5e3)) fail("verdict clock did not stop and return");
  else back = b.sim.now_ps();
  if (!wait_for([&] { return b.receiver.locked(); }, 10e3)) fail("verdict link not locked again within 10 us");
  else relocked = b.sim.now_ps();
  if (relocked) std::printf("tx_reset: verdict link locked %.2f us after the register write\n", (relocked - start) / 1e6);
  b.receiver.break_allowed = false;
  mark_tx_return_lost(start - 2000000, back ? back : b.sim.now_ps());
  drain(100e3);
  if (relocked) check_link_return("tx_reset", first_tag, back, relocked);
  check_drop_count("tx_reset", first_tag, before);
  check_losses("tx_reset", first_tag, before);
}


// Review case DR-5 and the transmitter side of DR-3: PLL B loses lock for
// 3 us mid-traffic. The table must stay intact and every later descriptor
// must be answered. Verdicts that wait out the outage are dropped as late
// rather than sent past 2 us.
static void test_pll_b_loss() {
  Bench& b = *bench;
  LossCounts before = read_loss_counts();
  uint32_t first_tag = b.next_tag;
  std::vector<Source> pool = sources_from(0x17000000, 512);
  for (int i = 0; i < 600; i++) b.sender.queue(descriptor(Kind::Syn, pool[b.random() % pool.size()], 1));
  b.sim.run_for_ns(10000);
  uint64_t start = b.sim.now_ps();
  b.score.recent_since(start - 20000000);
  uint64_t breaks = b.receiver.clock_breaks;
  uint64_t shed_before = b.score.reason_counts[ddos::SHED];
  b.receiver.break_allowed = true;
  b.sim.top->pll_b_unlock = 1;
  b.sim.run_for_ns(3000);
  b.sim.top->pll_b_unlock = 0;
  uint64_t back = 0, relocked = 0;
  if (!wait_for([&] { return b.receiver.clock_breaks > breaks; }, 20e3)) fail("verdict clock did not stop and return");
  else back = b.sim.now_ps();
  if (!wait_for([&] { return b.receiver.locked(); }, 10e3)) fail("verdict link not locked again within 10 us");
  else relocked = b.sim.now_ps();
  b.receiver.break_allowed = false;
  mark_tx_return_lost(start - 2000000, back ? back : b.sim.now_ps());
  drain(100e3);
  compare_table();
  std::printf("pll_b_loss: verdict clock back %.2f us after the lock returned, %llu SHED\n",
              back ? (back - start) / 1e6 - 3.0 : 0.0,
              (unsigned long long)(b.score.reason_counts[ddos::SHED] - shed_before));
  if (relocked) check_link_return("pll_b_loss", first_tag, back, relocked);
  check_drop_count("pll_b_loss", first_tag, before);
  check_losses("pll_b_loss", first_tag, before);
}

// The second word of the transfer (SCRATCH) is the first access after the reset.
static void test_core_reset() {
  Bench& b = *bench;
  LossCounts before = read_loss_counts();
  uint32_t first_tag = b.next_tag;
  std::vector<Source> pool = sources_from(0x0E200000, 512);
  for (int i = 0; i < 600; i++) b.sender.queue(descriptor(Kind::Syn, pool[b.random() % pool.size()], 1));
  b.sim.run_for_ns(10000);
  uint64_t start = b.sim.now_ps();
  int resets = core_watch->core_resets;
  int resynchronized = core_watch->resynchronized_words;
  b.score.recent_since(start - 5000000);
  uint32_t scratch = 0x5CA7C4ED;
  b.cpu.write(reg::CONTROL, {reg::CONTROL_CORE_RESET, scratch});
  if (core_watch->core_resets != resets + 1)
    fail("core soft reset seen " + std::to_string(core_watch->core_resets - resets) + " times");
  if (!b.cpu.wait_ready(10e3)) fail("SPI status byte never read 0xA0 after the core reset");
  uint32_t read_back = b.cpu.read(reg::SCRATCH);
  if (read_back != scratch) fail("SCRATCH written right after the core reset reads " + std::to_string(read_back));
  b.score.mark_in_flight_lost(start - 2000000, core_watch->reset_fall_ps + 300000);
  drain(100e3);
  if (core_watch->core_resets != resets + 1) fail("core reset repeated");
  compare_table();
  std::printf("core_reset: %.0f ns long, first descriptor taken %.0f ns after release, %d table words reloaded\n",
              (core_watch->reset_fall_ps - core_watch->reset_rise_ps) / 1e3,
              (core_watch->first_take_ps - core_watch->reset_fall_ps) / 1e3,
              core_watch->resynchronized_words - resynchronized);
  check_losses("core_reset", first_tag, before);
}

// Review case SR-3: an ACK without HS_VALID never records a handshake.
static void test_ack_without_handshake() {
  Bench& b = *bench;
  Source source = sources_from(0x0A0B0C0D, 1)[0];
  ddos::Descriptor first = descriptor(Kind::Syn, source, 1);
  b.sender.queue(first);
  for (int i = 0; i < 5; i++) b.sender.queue(descriptor(Kind::AckOnly, source, 1));
  ddos::Descriptor second = descriptor(Kind::Syn, source, 1);
  b.sender.queue(second);
  ddos::Descriptor complete = descriptor(Kind::Complete, source, 1);
  b.sender.queue(complete);
  ddos::Descriptor third = descriptor(Kind::Syn, source, 1);
  b.sender.queue(third);
  drain();
  auto reason = [&](const ddos::Descriptor& d) {
    const SentDescriptor* record = b.score.record(d.tag);
    return record && record->verdicts == 1 ? static_cast<int>(record->received.reason) : -1;
  };
  if (reason(first) != ddos::NEW) fail("first SYN was not NEW");
  if (reason(second) != ddos::KNOWN) fail("SYN after bare ACKs was not KNOWN");
  if (reason(complete) != ddos::HANDSHAKE) fail("ACK with HS_VALID was not HANDSHAKE");
  if (reason(third) != ddos::COMPLETED) fail("SYN after a validated ACK was not COMPLETED");
}

// Review case SR-4: CLEARING verdicts while the table clears after a key
// commit, then NEW for sources that were tracked under the old key.
static void test_key_commit() {
  Bench& b = *bench;
  std::array<uint32_t, 4> next = b.key;
  next[0] ^= 0x5A5A5A5A;
  b.live_keys = {b.key, next};
  std::vector<Source> pool = sources_from(0x11000000, 50);
  uint32_t first_tag = b.next_tag;
  uint64_t clearing_before = b.score.reason_counts[ddos::CLEARING];
  for (const Source& source : pool) b.sender.queue(descriptor(Kind::Syn, source, 1));
  b.sim.run_for_ns(3000);
  b.key = next;
  b.sender.rate_per_second = 2e6;
  for (int i = 0; i < 200; i++) b.sender.queue(descriptor(Kind::Syn, pool[i % pool.size()], 1));
  commit_key();
  b.sender.rate_per_second = 20e6;
  drain();
  if (b.score.reason_counts[ddos::CLEARING] == clearing_before)
    fail("no CLEARING verdict during the clear after a key commit");

  // For every source, the first verdict after its CLEARING verdicts must be NEW.
  int not_new = 0, checked = 0;
  for (const Source& source : pool) {
    bool cleared = false;
    for (uint32_t tag = first_tag; tag < b.next_tag; tag++) {
      const SentDescriptor* record = b.score.record(tag);
      if (!record || record->verdicts != 1 || record->descriptor.source != source.address ||
          record->descriptor.vrf != source.vrf)
        continue;
      if (record->received.reason == ddos::CLEARING) {
        cleared = true;
      } else if (cleared) {
        checked++;
        if (record->received.reason != ddos::NEW) not_new++;
        break;
      }
    }
  }
  if (not_new) fail(std::to_string(not_new) + " sources were not NEW after the clear");
  if (checked == 0) fail("no source was looked up after its CLEARING verdicts");
  std::printf("key_commit: %llu CLEARING verdicts, %d sources looked up after the clear\n",
              (unsigned long long)(b.score.reason_counts[ddos::CLEARING] - clearing_before), checked);
}

// Review case DR-14: every descriptor aimed at bank 0 at 20M/s.
static void test_one_bank() {
  Bench& b = *bench;
  uint64_t shed_before = b.score.reason_counts[ddos::SHED];
  for (int queued = 0; queued < 2000;) {
    Source source = random_source();
    if (ddos::hash(b.key, source.address, source.vrf, false).bank != 0) continue;
    b.sender.queue(descriptor(Kind::Syn, source, 4));
    queued++;
  }
  drain(100e3);
  std::printf("one_bank: %llu SHED verdicts\n", (unsigned long long)(b.score.reason_counts[ddos::SHED] - shed_before));
}

// Review case DR-1: a one-word write with the minimum chip-select hold, read
// back after the minimum chip-select high time.
static void test_spi_minimum() {
  Bench& b = *bench;
  SpiTiming saved = b.spi.timing;
  b.spi.timing.cs_hold_ns = 10;
  b.spi.timing.cs_high_ns = 50;
  b.spi.timing.cs_setup_ns = 20;
  for (uint32_t value : {0x12345678u, 0xFEDCBA98u, 0x00000001u}) {
    b.cpu.write(reg::SCRATCH, value);
    uint32_t read_back = b.cpu.read(reg::SCRATCH);
    if (read_back != value) fail("SCRATCH wrote " + std::to_string(value) + " read " + std::to_string(read_back));
  }
  b.spi.timing = saved;
}

// Review case DR-4: a flood whose sources carry the header patterns, sent
// across a clock stop, must not give a false lock.
static void test_header_flood() {
  Bench& b = *bench;
  LossCounts before = read_loss_counts();
  uint32_t first_tag = b.next_tag;
  std::vector<Source> pool = sources_from(0xB2B2B200, 16);
  for (const Source& source : sources_from(0x4D4D4D00, 16)) pool.push_back(source);
  for (const Source& source : sources_from(0xB2B2B2B2B2B2B200ull, 16, true)) pool.push_back(source);
  double saved = b.sender.rate_per_second;
  b.sender.rate_per_second = 1e9;
  for (int i = 0; i < 400; i++) b.sender.queue(descriptor(Kind::Syn, pool[b.random() % pool.size()], 1));
  b.sim.run_for_ns(3000);
  uint64_t stop = b.sim.now_ps();
  b.sender.stop_at_ui(7, 2000);
  b.sim.run_for_ns(3000);
  uint64_t locked = wait_rx_lock(RESYNC_LIMIT_NS);
  if (!locked) fail("no lock within 50 us of the clock's return");
  b.score.mark_in_flight_lost(stop - 1000000, (locked ? locked : stop) + 500000);
  bool kept = wait_for([&] { return !b.sim.top->rx_locked_tap || b.sender.queued() == 0; }, 100e3);
  if (kept && !b.sim.top->rx_locked_tap) fail("lock lost during the header flood, a false lock");
  drain();
  b.sender.rate_per_second = saved;
  check_losses("header_flood", first_tag, before);
}

// Review cases DR-6 and DR-8: the clock stopped at each of the 20 bit times
// of a descriptor frame. Every descriptor written to the RX FIFO gets exactly
// one verdict, so the good-frame count must match the verdicts.
static void test_stop_phases() {
  Bench& b = *bench;
  LossCounts before = read_loss_counts();
  uint32_t first_tag = b.next_tag;
  std::vector<Source> pool = sources_from(0x15000000, 64);
  double saved = b.sender.rate_per_second;
  b.sender.rate_per_second = 1e9;
  double worst_us = 0;
  for (int phase = 0; phase < DESCRIPTOR_FRAME_UI; phase++) {
    uint32_t first_tag = b.next_tag;
    uint32_t good_before = b.cpu.read(reg::COUNT_GOOD_FRAMES);
    uint32_t core_crc_before = b.cpu.read(reg::STAT_CORE_CRC_ERROR);
    uint32_t discarded_before = b.cpu.read(reg::COUNT_DISCARDED);
    for (int i = 0; i < 30; i++) b.sender.queue(descriptor(Kind::Syn, pool[b.random() % pool.size()], 1));
    b.sim.run_for_ns(600);
    uint64_t stop = b.sim.now_ps();
    b.sender.stop_at_ui(phase, 1000);
    b.sim.run_for_ns(1500);
    uint64_t back = stop + 1000000;
    uint64_t locked = wait_rx_lock(RESYNC_LIMIT_NS);
    if (!locked) {
      fail("phase " + std::to_string(phase) + ": no lock within 50 us of the clock's return");
      break;
    }
    worst_us = std::max(worst_us, (locked - back) / 1e6);
    b.score.mark_in_flight_lost(stop - 1000000, locked + 500000);
    drain();
    uint32_t good = b.cpu.read(reg::COUNT_GOOD_FRAMES) - good_before;
    uint32_t answered = 0;
    for (uint32_t tag = first_tag; tag < b.next_tag; tag++) {
      const SentDescriptor* record = b.score.record(tag);
      if (record && record->verdicts > 0) answered++;
    }
    uint32_t core_crc = b.cpu.read(reg::STAT_CORE_CRC_ERROR) - core_crc_before;
    if (good != answered + core_crc) {
      fail("phase " + std::to_string(phase) + ": " + std::to_string(good) + " good frames counted, " +
           std::to_string(answered) + " verdicts, " + std::to_string(core_crc) + " core CRC errors, " +
           std::to_string(b.cpu.read(reg::COUNT_DISCARDED) - discarded_before) + " discarded");
      for (uint32_t tag = first_tag; tag < b.next_tag; tag++) {
        const SentDescriptor* record = b.score.record(tag);
        if (record && record->verdicts == 0 && record->last_bit_ps < stop + 1000000)
          std::printf("  phase %d: tag %u sent %.3f us after the stop, no verdict, %s by the front end\n", phase,
                      tag, (static_cast<double>(record->last_bit_ps) - static_cast<double>(stop)) / 1e6,
                      taken_tags.count(tag) ? "taken" : "not taken");
      }
    }
  }
  b.sender.rate_per_second = saved;
  std::printf("stop_phases: worst lock %.2f us after the clock's return\n", worst_us);
  check_losses("stop_phases", first_tag, before);
}

// Review case DR-9: an error storm followed by a clock loss keeps the
// clock-loss record.
static void test_error_storm() {
  Bench& b = *bench;
  LossCounts before = read_loss_counts();
  uint32_t first_tag = b.next_tag;
  constexpr uint32_t EVENT_TAIL = reg::EVENT_STATUS + 3;
  constexpr uint32_t EVENT_SEAL = reg::EVENT_STATUS + 5;
  constexpr uint32_t EVENT_RECORDS = reg::EVENT_STATUS + 0x800;
  constexpr uint32_t EV_RX_CLOCK_LOST = 0, EV_RX_CRC_ERROR = 3;

  // Consume whatever earlier tests left, so the storm's records start after the seal.
  b.cpu.write(EVENT_SEAL, 0);
  uint32_t head = b.cpu.read(EVENT_SEAL);
  b.cpu.write(EVENT_TAIL, head);
  std::vector<Source> pool = sources_from(0x16000000, 16);
  double saved = b.sender.rate_per_second;
  b.sender.rate_per_second = 1e9;
  for (int i = 0; i < 300; i++) b.sender.queue(descriptor(Kind::Syn, pool[i % pool.size()], 1), i % 2 == 1);
  wait_for([&] { return b.sender.queued() == 0; }, 50e3);
  b.sender.rate_per_second = saved;
  b.sim.run_for_ns(2000);
  uint64_t stop = b.sim.now_ps();
  b.sender.stop_clock(stop, 2000);
  b.sim.run_for_ns(2000);
  if (!wait_rx_lock(RESYNC_LIMIT_NS)) fail("no lock within 50 us of the clock's return");

  uint32_t tail = head & 0x7FF;
  b.cpu.write(EVENT_SEAL, 0);
  head = b.cpu.read(EVENT_SEAL) & 0x7FF;
  bool clock_lost = false;
  uint32_t crc_count = 0;
  for (uint32_t index = tail; index != head; index = (index + 1) & 0x7FF) {
    uint32_t word = b.cpu.read(EVENT_RECORDS + 2 * (index & 0x3FF));
    uint32_t event_class = word >> 27;
    if (event_class == EV_RX_CLOCK_LOST) clock_lost = true;
    if (event_class == EV_RX_CRC_ERROR) crc_count += word & 0xFFFFFF;
  }
  b.cpu.write(EVENT_TAIL, head);
  if (!clock_lost) fail("no clock-loss record after the error storm");
  if (crc_count != 150) fail("CRC error records count " + std::to_string(crc_count) + " of 150 broken frames");
  std::printf("error_storm: %u records, CRC error count %u of 150 broken frames\n", (head - tail) & 0x7FF, crc_count);
  drain();
  check_losses("error_storm", first_tag, before);
}

// Review case DR-10: a counter placed just below its wrap is read as a
// consistent value after it crosses the 32-bit boundary.
static void test_counter_wrap() {
  Bench& b = *bench;
  const uint16_t service = 4;
  uint32_t address = reg::COUNTERS + 4 * service;
  b.cpu.write(address, 0xFFFFFFF0u);
  uint64_t seen_before = b.score.code_counts[service * 4];
  for (int i = 0; i < 40; i++) b.sender.queue(descriptor(Kind::Syn, random_source(), service));
  uint32_t last = b.cpu.read(address);
  uint64_t end = b.sim.now_ps() + 100000000;
  while ((b.sender.queued() > 0 || b.score.waiting() > 0) && b.sim.now_ps() < end) {
    uint32_t value = b.cpu.read(address);
    if (static_cast<uint32_t>(value - last) > 40) fail("pass counter went from " + std::to_string(last) + " to " + std::to_string(value));
    last = value;
  }
  drain();
  uint32_t expected = 0xFFFFFFF0u + static_cast<uint32_t>(b.score.code_counts[service * 4] - seen_before);
  uint32_t value = b.cpu.read(address);
  if (value != expected) fail("pass counter reads " + std::to_string(value) + ", expected " + std::to_string(expected));
}

// REGISTRATION
static RegisterTest register_smoke("smoke", 100, test_smoke);
static RegisterTest register_crc_stall("crc_stall", 110, test_crc_stall);
static RegisterTest register_line_rate("line_rate", 120, test_line_rate);
static RegisterTest register_counters("counters", 130, test_counters);
static RegisterTest register_swap("swap", 140, test_swap);
static RegisterTest register_link_drop("link_drop", 150, test_link_drop);
static RegisterTest register_slip_extra("slip_extra", 160, [] { test_slip(+1); });
static RegisterTest register_slip_missing("slip_missing", 170, [] { test_slip(-1); });
static RegisterTest register_rx_reset("rx_reset", 180, test_rx_reset);
static RegisterTest register_tx_reset("tx_reset", 190, test_tx_reset);
static RegisterTest register_core_reset("core_reset", 200, test_core_reset);
static RegisterTest register_pll_b_loss("pll_b_loss", 210, test_pll_b_loss);
static RegisterTest register_ack_without_handshake("ack_without_handshake", 220, test_ack_without_handshake);
static RegisterTest register_key_commit("key_commit", 230, test_key_commit);
static RegisterTest register_spi_minimum("spi_minimum", 240, test_spi_minimum);
static RegisterTest register_one_bank("one_bank", 270, test_one_bank);
static RegisterTest register_header_flood("header_flood", 280, test_header_flood);
static RegisterTest register_stop_phases("stop_phases", 290, test_stop_phases);
static RegisterTest register_error_storm("error_storm", 300, test_error_storm);
static RegisterTest register_counter_wrap("counter_wrap", 310, test_counter_wrap);
