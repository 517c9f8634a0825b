#include <algorithm>
#include <cmath>
#include <cstdio>

#include "tb_source.h"

namespace {

constexpr double CORE_PERIOD_PS = 15000.0;

// A source of the given bank under the key in use, scanning upwards from base.
Source bank_source(uint64_t base, unsigned bank, bool ipv6 = false) {
  Bench& b = *bench;
  for (uint64_t value = base;; value++) {
    Source source = make_source(value, ipv6);
    if (confined(source) && ddos::hash(b.key, source.address, source.vrf, source.ipv6).bank == bank) return source;
  }
}

ddos::HashResult place_of(const Source& source) {
  return ddos::hash(bench->key, source.address, source.vrf, source.ipv6);
}

// Keeps the time of each lookup op by tag while a test needs it.
struct OpTimes {
  std::map<uint32_t, uint64_t> lookup_ps;
  void start() {
    lookup_ps.clear();
    bench->score.op_watch = [this](unsigned, const ddos::Op& op, uint64_t time_ps) {
      if (op.kind <= ddos::OP_CLOSE) lookup_ps[op.tag] = time_ps;
    };
  }
  void stop() { bench->score.op_watch = nullptr; }
};

int reason_of(const ddos::Descriptor& descriptor) {
  const SentDescriptor* record = bench->score.record(descriptor.tag);
  return record && record->verdicts == 1 ? static_cast<int>(record->received.reason) : -1;
}

}  // namespace

// PROBE of absent and present sources in both banks, IPv4 and IPv6, each
// result register decoded and compared with the model's effect at the op's
// place in its bank queue. The staging registers and the ignored command
// words 0 and 3 are checked on the way. Then a one-source flood at 24M/s with
// the flooding source probed over and over.
static void test_source_probe() {
  Bench& b = *bench;
  b.score.recent_since(b.sim.now_ps());

  // ABSENT SOURCE
  Source absent = bank_source(0x0A510000, 1);
  SourceStatus status = source_command(absent, reg::SOURCE_PROBE, "source_probe, absent source");
  std::vector<uint32_t> staged = b.cpu.read(reg::SOURCE_KEY_LO, 4);
  if (staged[0] != static_cast<uint32_t>(absent.address) || staged[1] != static_cast<uint32_t>(absent.address >> 32) ||
      staged[2] != (absent.vrf | (absent.ipv6 ? 1u << 16 : 0u)) || staged[3] != reg::SOURCE_PROBE)
    fail("source_probe: staging registers and SOURCE_COMMAND read back otherwise than written");

  // IGNORED COMMAND WORDS
  uint64_t ops_before = b.score.source_op_count;
  for (uint32_t word : {0u, 3u}) {
    b.cpu.write(reg::SOURCE_COMMAND, word);
    std::vector<uint32_t> after = b.cpu.read(reg::SOURCE_STATUS, 6);
    if (after != status.words)
      fail("source_probe: command word " + std::to_string(word) + " changed the result registers to " +
           describe(decode_source_status(after)));
    if (b.cpu.read(reg::SOURCE_COMMAND) != reg::SOURCE_PROBE)
      fail("source_probe: SOURCE_COMMAND does not read the last accepted command after word " + std::to_string(word));
  }
  b.sim.run_for_ns(1000);
  if (b.score.source_op_count != ops_before) fail("source_probe: an ignored command word sent a source op");

  // PRESENT SOURCES
  // Three SYNs from each, a handshake from the IPv6 source, then probes. A
  // second round 30 us later, more than three decay epochs of the CI time
  // base, must return counts decayed below the stored ones.
  std::vector<Source> present = {bank_source(0x0A520000, 0), bank_source(0x0A530000, 1),
                                 bank_source(0x20010DB805200000ull, 0, true), bank_source(0x20010DB805300000ull, 1, true)};
  for (const Source& source : present)
    for (int i = 0; i < 3; i++) b.sender.queue(descriptor(Kind::Syn, source, 1));
  b.sender.queue(descriptor(Kind::Complete, present[2], 1));
  drain();
  unsigned decayed_below = 0, hits = 0;
  bool banks[2] = {false, false};
  for (int round = 0; round < 2; round++) {
    if (round) b.sim.run_for_ns(30000);
    for (const Source& source : present) {
      std::string label = "source_probe, round " + std::to_string(round) + ", source " + std::to_string(&source - &present[0]);
      status = source_command(source, reg::SOURCE_PROBE, label);
      ddos::HashResult place = place_of(source);
      ddos::Entry entry = ddos::entry_unpack(status.entry);
      hits += status.hit;
      if (!status.hit || !entry.valid || entry.fingerprint != place.fingerprint || status.bank != place.bank ||
          status.bucket != place.bucket)
        fail(label + ": the result does not decode to the source's own entry, bank and bucket");
      if (status.hit) banks[status.bank] = true;
      if (status.way >= 4) fail(label + ": way out of range");
      decayed_below += round == 1 && status.rate < entry.rate;
    }
  }
  if (!banks[0] || !banks[1]) fail("source_probe: the probes did not reach both banks");
  if (decayed_below == 0) fail("source_probe: no probe returned a rate decayed below the stored one");

  // FLOODING SOURCE
  // 3,000 SYNs in back-to-back frames, probed while the flood lasts.
  Source flooder = bank_source(0xC6520000, 0);
  double saved = b.sender.rate_per_second;
  b.sender.rate_per_second = 1e9;
  for (int i = 0; i < 3000; i++) b.sender.queue(descriptor(Kind::Syn, flooder, 1));
  b.sim.run_for_ns(2000);
  unsigned probes = 0;
  std::set<uint32_t> rates;
  while (b.sender.queued() > 100 && !b.cpu.failed) {
    status = source_command(flooder, reg::SOURCE_PROBE, "source_probe, flooding source");
    probes++;
    rates.insert(status.words[2] ^ status.words[5]);
  }
  drain();
  b.sender.rate_per_second = saved;
  if (probes < 3) fail("source_probe: only " + std::to_string(probes) + " probes during the flood");
  if (rates.size() < 2) fail("source_probe: every probe of the flood returned the same entry");
  if (!wait_engines_idle(20e3)) fail("source_probe: engines never idle for the table compare");
  compare_table();
  std::printf("source_probe: %u hits of 8 probes of present sources, %u decayed below the stored rate, %u probes "
              "of the flood with %zu different results\n",
              hits, decayed_below, probes, rates.size());
}

// FORGET followed by a SYN of the same source with the two ops entering the
// bank queue a few cycles apart in either order, then FORGETs during a
// one-source flood at 24M/s.
static void test_source_forget() {
  Bench& b = *bench;
  b.score.recent_since(b.sim.now_ps());
  Source source = bank_source(0x0A540000, 0);
  OpTimes times;
  times.start();

  // CALIBRATION
  // The time from the command transfer's start to the FORGET's bank op, and
  // from queueing a SYN on an idle link to its bank op.
  b.sender.queue(descriptor(Kind::Syn, source, 4));
  drain();
  SpiTransfer transfer;
  source_stage(source);
  uint64_t start = source_write_start(source, reg::SOURCE_FORGET, &transfer);
  source_write_end(&transfer);
  SourceStatus status;
  if (!source_wait(&status)) fail("source_forget: FORGET still busy after 50 us");
  check_source_result("source_forget, calibration", status, ddos::STATUS_DONE);
  if (!status.hit) fail("source_forget: the calibration FORGET missed");
  uint64_t forget_delay = b.score.source_ops.empty() ? 0 : b.score.source_ops[0].time_ps - start;
  b.sim.run_for_ns(1000);
  ddos::Descriptor probe = descriptor(Kind::Syn, source, 4);
  uint64_t queued_ps = b.sim.now_ps();
  b.sender.queue(probe);
  drain();
  uint64_t syn_delay = times.lookup_ps.count(probe.tag) ? times.lookup_ps[probe.tag] - queued_ps : 0;
  if (!forget_delay || !syn_delay) fail("source_forget: calibration saw no bank op");

  // BACK TO BACK
  // The SYN is queued so that its op lands from 9 cycles before to 9 after
  // the FORGET's, in steps of one and a half cycles.
  int after = 0, before = 0, close_after = 0, close_before = 0, runs = 0;
  std::string distances;
  for (int step = -6; step <= 6 && !b.cpu.failed; step++) {
    runs++;
    b.sender.queue(descriptor(Kind::Syn, source, 4));
    drain();
    ddos::Descriptor syn = descriptor(Kind::Syn, source, 4);
    int64_t aim = static_cast<int64_t>(forget_delay) - static_cast<int64_t>(syn_delay) +
                  static_cast<int64_t>(step * 1.5 * CORE_PERIOD_PS);
    if (aim < 0) {
      b.sender.queue(syn);
      b.sim.run_for_ns(-aim / 1e3);
      source_write_start(source, reg::SOURCE_FORGET, &transfer);
    } else {
      source_write_start(source, reg::SOURCE_FORGET, &transfer);
      b.sim.run_for_ns(aim / 1e3);
      b.sender.queue(syn);
    }
    source_write_end(&transfer);
    std::string label = "source_forget, step " + std::to_string(step);
    if (!source_wait(&status)) fail(label + ": FORGET still busy after 50 us");
    uint64_t forget_ps = b.score.source_ops.empty() ? 0 : b.score.source_ops[0].time_ps;
    check_source_result(label, status, ddos::STATUS_DONE);
    drain();
    if (!forget_ps || !times.lookup_ps.count(syn.tag)) {
      fail(label + ": the FORGET or the SYN gave no bank op");
      continue;
    }
    double distance = (static_cast<double>(times.lookup_ps[syn.tag]) - static_cast<double>(forget_ps)) / CORE_PERIOD_PS;
    distances += (distances.empty() ? "" : " ") + std::to_string(std::lround(distance));
    int reason = reason_of(syn);
    if (distance > 0) {
      after++;
      close_after += distance <= 3;
      if (reason != ddos::NEW) fail(label + ": SYN entering the bank queue after the FORGET got reason " + std::to_string(reason));
      if (status.hit != true) fail(label + ": FORGET ahead of the SYN missed");
    } else {
      before++;
      close_before += distance >= -3;
      if (!status.hit) fail(label + ": FORGET behind the SYN missed the entry the SYN left");
    }
  }
  if (!close_after || !close_before)
    fail("source_forget: the sweep put no SYN within 3 cycles after (" + std::to_string(close_after) + ") and before (" +
         std::to_string(close_before) + ") the FORGET in its bank queue");
  times.stop();

  // FLOOD
  // 4,000 SYNs of one source in back-to-back frames, FORGET written over and
  // over. Each FORGET hits, and each makes the next SYN NEW.
  Source flooder = bank_source(0xC6540000, 1);
  uint64_t shed_before = b.score.reason_counts[ddos::SHED];
  uint32_t first_tag = b.next_tag;
  double saved = b.sender.rate_per_second;
  b.sender.rate_per_second = 1e9;
  for (int i = 0; i < 4000; i++) b.sender.queue(descriptor(Kind::Syn, flooder, 1));
  b.sim.run_for_ns(2000);
  unsigned forgets = 0, forget_hits = 0;
  while (b.sender.queued() > 150 && !b.cpu.failed) {
    status = source_command(flooder, reg::SOURCE_FORGET, "source_forget, flood");
    forgets++;
    forget_hits += status.hit;
  }
  drain();
  b.sender.rate_per_second = saved;
  unsigned new_verdicts = 0, answered = 0;
  for (uint32_t tag = first_tag; tag < b.next_tag; tag++) {
    const SentDescriptor* record = b.score.record(tag);
    if (!record || !record->verdicts) continue;
    answered++;
    new_verdicts += record->received.reason == ddos::NEW;
  }
  uint64_t shed = b.score.reason_counts[ddos::SHED] - shed_before;
  if (forget_hits != forgets) fail("source_forget: " + std::to_string(forgets - forget_hits) + " FORGETs of the flooding source missed");
  if (new_verdicts != forgets + 1)
    fail("source_forget: " + std::to_string(new_verdicts) + " NEW verdicts in the flood, " + std::to_string(forgets + 1) +
         " expected (the first SYN and one after each FORGET)");
  if (shed) fail("source_forget: " + std::to_string(shed) + " SHED verdicts in the flood");
  if (answered != 4000) fail("source_forget: " + std::to_string(answered) + " verdicts for 4000 SYNs");
  if (forgets < 5) fail("source_forget: only " + std::to_string(forgets) + " FORGETs during the flood");
  if (!wait_engines_idle(20e3)) fail("source_forget: engines never idle for the table compare");
  compare_table();
  std::printf("source_forget: %d runs back to back, SYN op minus FORGET op in cycles: %s; %d after (%d within 3), %d "
              "before (%d within 3)\n",
              runs, distances.c_str(), after, close_after, before, close_before);
  std::printf("source_forget: flood of 4000 SYNs to bank 1 with %u FORGETs, all hit, %u NEW verdicts, %llu SHED\n",
              forgets, new_verdicts, static_cast<unsigned long long>(shed));
}

// Source commands against table clears and core resets: PROBE and FORGET
// written while a clear runs, a key commit made while a source op is held at
// its bank port, a second command while busy, and PROBE and FORGET cut by a
// forced core reset at offsets from before their op enters the bank queue to
// after the FORGET's write.
static void test_source_clear_reset() {
  Bench& b = *bench;
  b.score.recent_since(b.sim.now_ps());
  Source source = bank_source(0x0A560000, 0);
  SourceStatus status;

  // The same key is committed again, so that the sources stay confined.
  auto commit_start = [&]() {
    int clears = core_watch->clears;
    b.cpu.write(reg::HASH_KEY, {b.key[0], b.key[1], b.key[2], b.key[3]});
    b.score.set_key(b.key);
    b.cpu.write(reg::KEY_COMMIT, 1);
    return clears;
  };
  auto commit_end = [&](int clears) {
    if (!wait_for([&] { return core_watch->clears > clears; }, 100e3)) fail("source_clear_reset: key commit started no clear");
    if (!wait_clear_done()) fail("source_clear_reset: table clear did not end");
    b.score.key_settled();
  };

  // DURING A CLEAR
  b.sender.queue(descriptor(Kind::Syn, source, 1));
  drain();
  int clears = commit_start();
  if (!wait_for([&] { return core_watch->clears > clears; }, 20e3)) fail("source_clear_reset: no clear after the commit");
  for (uint32_t command : {reg::SOURCE_PROBE, reg::SOURCE_FORGET}) {
    source_write(source, command);
    if (!source_wait(&status)) fail("source_clear_reset: command during the clear still busy");
    if (!b.sim.top->clearing_tap) fail("source_clear_reset: the clear ended before the command's status was read");
    check_source_result("source_clear_reset, during the clear", status, ddos::STATUS_CLEARING);
  }
  commit_end(clears);

  // KEY COMMIT AGAINST A HELD SOURCE OP
  // Three orders of a FORGET and a key commit. First the bank ports are held
  // before the FORGET is written, so its op may wait in the source op
  // register when the commit comes (CLEARING) or at its bank port (DONE).
  // Then the ports are held from the cycle in which the op is presented, so
  // it is dispatched and must be decided on the old table before the clear
  // starts (DONE). Last the commit is written first (CLEARING).
  const char* order_names[] = {"held in the front end", "held at its bank port", "written after the commit"};
  std::string outcomes;
  int op_clears = 0;   // clears started when the source op entered its bank queue
  b.score.op_watch = [&](unsigned, const ddos::Op& op, uint64_t) {
    if (op.kind == ddos::OP_PROBE || op.kind == ddos::OP_FORGET) op_clears = core_watch->clears;
  };
  for (int order = 0; order < 3; order++) {
    b.sender.queue(descriptor(Kind::Syn, source, 1));
    drain();
    std::string label = std::string("source_clear_reset, FORGET ") + order_names[order];
    if (order < 2) {
      (order == 0 ? b.sim.top->hold_bank_ops : b.sim.top->hold_source_op) = 1;
      source_write(source, reg::SOURCE_FORGET);
      b.sim.run_for_ns(1000);
      if (!(b.cpu.read(reg::SOURCE_STATUS) >> 31)) fail(label + ": FORGET not busy while held");
      clears = commit_start();
    } else {
      clears = commit_start();
      source_write(source, reg::SOURCE_FORGET);
    }
    b.sim.run_for_ns(500);
    b.sim.top->hold_bank_ops = 0;
    b.sim.top->hold_source_op = 0;
    if (!source_wait(&status, 100e3)) fail(label + ": still busy");
    bool done = status.code == ddos::STATUS_DONE;
    if (order == 1 && !done) fail(label + ": a dispatched FORGET was not decided before the clear");
    if (order == 2 && done) fail(label + ": DONE for a command written with the commit made");
    if (done && op_clears > clears) fail(label + ": the op entered its bank queue after the clear had started");
    if (done && !status.hit) fail(label + ": FORGET decided before the clear missed its source");
    check_source_result(label, status, done ? ddos::STATUS_DONE : ddos::STATUS_CLEARING);
    outcomes += std::string(order ? ", " : "") + order_names[order] + " " + status_name(status.code);
    commit_end(clears);
  }
  b.score.op_watch = nullptr;

  // A SECOND COMMAND WHILE BUSY
  b.sender.queue(descriptor(Kind::Syn, source, 1));
  drain();
  b.sim.top->hold_source_op = 1;
  source_write(source, reg::SOURCE_PROBE);
  b.cpu.write(reg::SOURCE_COMMAND, reg::SOURCE_FORGET);
  SourceStatus held = decode_source_status({b.cpu.read(reg::SOURCE_STATUS)});
  if (!held.busy || !held.refused)
    fail("source_clear_reset: a command written while busy left busy " + std::to_string(held.busy) + ", refused " +
         std::to_string(held.refused));
  if (b.cpu.read(reg::SOURCE_COMMAND) != reg::SOURCE_PROBE)
    fail("source_clear_reset: SOURCE_COMMAND reads the refused command word");
  b.sim.top->hold_source_op = 0;
  if (!source_wait(&status)) fail("source_clear_reset: PROBE still busy after the hold");
  if (!status.refused) fail("source_clear_reset: refused cleared before the next accepted command");
  if (!b.score.source_ops.empty() && b.score.source_ops[0].op.kind != ddos::OP_PROBE)
    fail("source_clear_reset: the refused FORGET replaced the PROBE");
  check_source_result("source_clear_reset, PROBE with a FORGET refused", status, ddos::STATUS_DONE);
  status = source_command(source, reg::SOURCE_PROBE, "source_clear_reset, PROBE after the refused command");
  if (status.refused) fail("source_clear_reset: refused still set after an accepted command");
  if (!status.hit) fail("source_clear_reset: the refused FORGET removed the source");

  // CORE RESETS
  // The reset is forced a number of core cycles after the command transfer
  // ends. A reset that rises before the engine's source result must give
  // ABORTED, and one that rises more than four cycles after the result (for
  // a FORGET that hit, after its written pulse) must leave DONE. A PROBE
  // after the reset must then agree with the table as the parts hold it.
  std::map<std::string, int> counts;
  std::string aborted_at, done_at;
  int required_aborted = 0, required_done = 0, free_outcomes = 0;
  for (uint32_t command : {reg::SOURCE_PROBE, reg::SOURCE_FORGET})
    for (int offset = 0; offset <= 45; offset += 5) {
      std::string label = std::string("source_clear_reset, ") + (command == reg::SOURCE_PROBE ? "PROBE" : "FORGET") +
                          " with a reset " + std::to_string(offset) + " cycles after the write";
      const Source& target = source;
      b.sender.queue(descriptor(Kind::Syn, target, 1));
      drain();
      b.score.recent_since(b.sim.now_ps());
      source_port_events.clear();
      int resets = core_watch->core_resets;
      SpiTransfer transfer;
      source_write_start(target, command, &transfer);
      source_write_end(&transfer);
      uint64_t written_cycle = core_watch->cycles;
      wait_for([&] { return core_watch->cycles >= written_cycle + offset; }, 5e3);
      b.sim.top->core_reset_pulse = 1;
      if (!wait_for([&] { return core_watch->core_resets > resets; }, 5e3)) fail(label + ": the forced reset did not rise");
      uint64_t reset_cycle = core_watch->cycles;
      b.sim.top->core_reset_pulse = 0;
      wait_for([&] { return !b.sim.top->core_rst_tap; }, 5e3);
      if (!b.cpu.wait_ready(10e3)) fail(label + ": SPI not ready after the reset");

      // the engine's result and written pulse before the reset
      uint64_t result_cycle = 0, written = 0;
      bool hit = false;
      for (const SourcePortEvent& event : source_port_events) {
        if (event.in_reset) continue;
        if (event.done) result_cycle = event.cycle, hit = event.hit;
        if (event.written) written = event.cycle;
      }
      uint64_t final_cycle = command == reg::SOURCE_FORGET && hit ? written : result_cycle;
      if (!source_wait(&status)) fail(label + ": still busy after the reset");
      unsigned expected = ddos::STATUS_ABORTED;
      bool either = false;
      if (final_cycle && final_cycle + 4 < reset_cycle) expected = ddos::STATUS_DONE;
      else if (final_cycle) either = true;
      if (either && (status.code == ddos::STATUS_DONE || status.code == ddos::STATUS_ABORTED)) expected = status.code;
      (either ? free_outcomes : expected == ddos::STATUS_DONE ? required_done : required_aborted)++;
      check_source_result(label, status, expected);
      (status.code == ddos::STATUS_DONE ? done_at : aborted_at) += " " + std::to_string(offset);
      counts[std::string(command == reg::SOURCE_PROBE ? "PROBE " : "FORGET ") + status_name(status.code)]++;

      // a DONE FORGET left no entry, and the table agrees with the PROBE after
      SourceStatus again = source_command(target, reg::SOURCE_PROBE, label + ", PROBE after the reset");
      if (command == reg::SOURCE_FORGET && status.code == ddos::STATUS_DONE && again.hit)
        fail(label + ": FORGET reported DONE and the source is still in the table");
      if (command == reg::SOURCE_PROBE && !again.hit) fail(label + ": the source left the table with a PROBE");
      b.score.mark_in_flight_lost(core_watch->reset_rise_ps - 2000000, core_watch->reset_fall_ps + 300000);
    }
  if (!wait_engines_idle(20e3)) fail("source_clear_reset: engines never idle for the table compare");
  compare_table();

  std::string text;
  for (const auto& [name, count] : counts) text += (text.empty() ? "" : ", ") + name + " " + std::to_string(count);
  std::printf("source_clear_reset: FORGET and key commit, %s\n", outcomes.c_str());
  std::printf("source_clear_reset: core resets %s; ABORTED at offsets%s; DONE at offsets%s; the rule required "
              "ABORTED %d times and DONE %d times and left %d free\n",
              text.c_str(), aborted_at.c_str(), done_at.c_str(), required_aborted, required_done, free_outcomes);
  if (!counts.count("PROBE ABORTED") || !counts.count("PROBE DONE") || !counts.count("FORGET ABORTED") ||
      !counts.count("FORGET DONE"))
    fail("source_clear_reset: the offsets did not give both ABORTED and DONE for PROBE and FORGET");
}

static RegisterTest register_source_probe("source_probe", 970, test_source_probe);
static RegisterTest register_source_forget("source_forget", 972, test_source_forget);
static RegisterTest register_source_clear_reset("source_clear_reset", 974, test_source_clear_reset);
