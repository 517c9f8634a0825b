#include "tb_scoreboard.h"

#include <algorithm>
#include <cstdio>

namespace tb {

static const char* const REASON_NAMES[] = {"NEW", "KNOWN", "COMPLETED", "RATE", "HALF_OPEN", "UNTRACKED",
                                           "HANDSHAKE", "CLOSE", "NOT_CONTROL", "DISABLED", "SHED", "CLEARING",
                                           "EXEMPT"};

std::string describe(const ddos::Verdict& verdict) {
  char text[96];
  const char* reason = verdict.reason < 13 ? REASON_NAMES[verdict.reason] : "?";
  std::snprintf(text, sizeof text, "tag %08x code %u reason %s service %u", verdict.tag, verdict.code, reason,
                verdict.service);
  return text;
}

static bool same_on_wire(const ddos::Verdict& a, const ddos::Verdict& b) {
  return a.tag == b.tag && a.code == b.code && a.reason == b.reason && a.service == b.service;
}

static bool same_op(const ddos::Op& a, const ddos::Op& b) {
  return a.kind == b.kind && a.bucket == b.bucket && a.fingerprint == b.fingerprint && a.tag == b.tag &&
         a.service == b.service && a.port == b.port && a.rate_limit == b.rate_limit &&
         a.half_open_limit == b.half_open_limit && a.new_action == b.new_action &&
         a.rate_action == b.rate_action && a.half_open_action == b.half_open_action &&
         a.untracked_action == b.untracked_action && a.cookie == b.cookie;
}

Scoreboard::Scoreboard() : table(524288) {}

void Scoreboard::error(const std::string& message, uint64_t time_ps) {
  errors_++;
  if (errors_ <= 40) std::printf("ERROR at %.3f us: %s\n", time_ps / 1e6, message.c_str());
  if (errors_ == 40) std::printf("ERROR further errors not printed\n");
}

void Scoreboard::sent(const ddos::Descriptor& descriptor, bool crc_good, uint64_t last_bit_ps) {
  SentDescriptor record;
  record.descriptor = descriptor;
  record.crc_good = crc_good;
  record.last_bit_ps = last_bit_ps;
  if (sent_.count(descriptor.tag)) error("testbench reused a tag", last_bit_ps);
  descriptors_sent++;
  if (crc_good) outstanding_++;
  if (predict_at_send && crc_good) predict(record, last_bit_ps);
  sent_[descriptor.tag] = record;
}

// Without the bank monitor each descriptor's op is applied to the model when
// the descriptor is sent, with a time stamp of zero. That matches the bank
// order and the verdict only while no descriptor is shed and no lookup meets
// a full bucket, because the front end keeps arrival order per bank and the
// stamps then only decide between victims. Either event fails the run.
void Scoreboard::predict(SentDescriptor& record, uint64_t time_ps) {
  const ddos::Policy& policy = copies_[active_].entries[record.descriptor.service];
  ddos::FrontResult result = ddos::front(key_, record.descriptor, policy, 0, false, &list);
  record.predicted_at_send = true;
  if (!result.to_table) {
    record.predicted = result.verdict;
    return;
  }

  ddos::OpEffect effect;
  table.apply(result.bank, result.op, &record.predicted, &effect);
  ops_seen++;
  record.bank = result.bank;
  note_bucket(result.bank, result.op.bucket, time_ps);
  if (effect.evicted || record.predicted.reason == ddos::UNTRACKED)
    error("tag " + std::to_string(record.descriptor.tag) + " meets a full bucket, which the pins-only "
          "prediction cannot order", time_ps);
}

void Scoreboard::note_bucket(unsigned bank, uint32_t bucket, uint64_t time_ps) {
  uint64_t place = (uint64_t(bank) << 19) | bucket;
  recent_ops_.emplace_back(time_ps, place);
  if (recent_ops_.size() > 4096) recent_ops_.pop_front();
  if (time_ps >= recent_from_ps_) recent_buckets.insert(place);
}

void Scoreboard::mark_in_flight_lost(uint64_t from_ps, uint64_t to_ps) {
  for (auto& [tag, record] : sent_)
    if (record.verdicts == 0 && record.last_bit_ps >= from_ps && record.last_bit_ps <= to_ps)
      record.may_be_lost = true;
}

void Scoreboard::mark_ops_lost() {
  for (auto& [tag, record] : sent_)
    if (record.verdicts == 0) record.may_be_lost = true;
}

uint64_t Scoreboard::waiting() const {
  uint64_t count = 0;
  for (const auto& [tag, record] : sent_)
    if (!record.checked && record.crc_good && record.verdicts == 0 && !record.may_be_lost) count++;
  return count;
}

void Scoreboard::recent_since(uint64_t from_ps) {
  recent_from_ps_ = from_ps;
  recent_buckets.clear();
  for (const auto& [time_ps, place] : recent_ops_)
    if (time_ps >= from_ps) recent_buckets.insert(place);
}

void Scoreboard::set_key(const std::array<uint32_t, 4>& key) {
  previous_key_ = key_;
  key_ = key;
}

void Scoreboard::table_clear_started() { table.clear(); }

void Scoreboard::swap_started() { swapping_ = true; }

void Scoreboard::swap_finished() {
  swapping_ = false;
  active_ = 1 - active_;
  copies_[1 - active_] = copies_[active_];
}

void Scoreboard::op_done(unsigned bank, uint64_t time_ps) {
  if (undone_[bank & 1] == 0) {
    error("bank " + std::to_string(bank) + " op_done with no op outstanding", time_ps);
    return;
  }
  undone_[bank & 1]--;
}

void Scoreboard::age_written(unsigned bank, uint64_t time_ps) {
  if (unfinished_[bank & 1].empty()) {
    error("bank " + std::to_string(bank) + " age_written with no AGE op unfinished", time_ps);
    return;
  }
  unfinished_[bank & 1].pop_front();
}

// A core reset loses every op inside the engine and every AGE op whose last
// write beat the SRAM controller had not taken. The pulse of a beat taken in
// the cycle before the reset comes in its first cycle, so the sweep is
// rewound to the oldest unfinished AGE op when the bank next takes an op.
void Scoreboard::core_reset_started(bool power_on) {
  for (unsigned bank = 0; bank < 2; bank++) {
    undone_[bank] = 0;
    rewind_[bank] = !power_on;
    if (power_on) unfinished_[bank].clear();
  }
}

void Scoreboard::op_accepted(unsigned bank, const ddos::Op& op, uint64_t time_ps) {
  if (rewind_[bank & 1]) {
    rewind_[bank & 1] = false;
    if (!unfinished_[bank & 1].empty()) next_age_bucket_[bank & 1] = unfinished_[bank & 1].front();
    age_repeats += unfinished_[bank & 1].size();
    unfinished_[bank & 1].clear();
  }
  ops_seen++;
  undone_[bank & 1]++;
  if (op.kind == ddos::OP_AGE) unfinished_[bank & 1].push_back(op.bucket);
  note_bucket(bank, op.bucket, time_ps);

  uint16_t tick = time_base.tick(time_base_cycles);
  if (op.now != tick)
    error("bank " + std::to_string(bank) + " op carries tick " + std::to_string(op.now) + ", time base gives " +
          std::to_string(tick), time_ps);

  if (op_watch) op_watch(bank, op, time_ps);
  if (op.kind == ddos::OP_PROBE || op.kind == ddos::OP_FORGET) {
    source_op_accepted(bank, op, time_ps);
    return;
  }

  if (op.kind == ddos::OP_AGE) {
    age_ops++;
    if (op.bucket != next_age_bucket_[bank & 1])
      error("bank " + std::to_string(bank) + " AGE op on bucket " + std::to_string(op.bucket) + ", sweep expects " +
            std::to_string(next_age_bucket_[bank & 1]), time_ps);
    next_age_bucket_[bank & 1] = time_base.next_sweep_bucket(op.bucket);
    if (last_age_cycle_[bank & 1] != 0)
      longest_age_gap = std::max(longest_age_gap, time_base_cycles - last_age_cycle_[bank & 1]);
    last_age_cycle_[bank & 1] = time_base_cycles;
    ddos::Verdict unused;
    table.apply(bank, op, &unused);
    return;
  }

  auto found = sent_.find(op.tag);
  if (found == sent_.end()) {
    error("bank " + std::to_string(bank) + " op with unknown tag " + std::to_string(op.tag), time_ps);
    return;
  }
  SentDescriptor& record = found->second;
  if (!record.crc_good) error("bank op for a descriptor sent with a bad CRC", time_ps);
  if (record.op_seen) error("second bank op for one tag", time_ps);

  // The op must be exactly what the front end makes of the descriptor under one policy version and key.
  bool matched = false;
  std::vector<const ddos::Policy*> policies = {&copies_[active_].entries[record.descriptor.service]};
  if (swapping_) policies.push_back(&copies_[1 - active_].entries[record.descriptor.service]);
  for (const auto* key : {&key_, &previous_key_}) {
    for (const ddos::Policy* policy : policies) {
      for (const ddos::ExemptList* candidate : lists_for(record)) {
        ddos::FrontResult expected = ddos::front(*key, record.descriptor, *policy, op.now, false, candidate);
        if (expected.to_table && expected.bank == bank && same_op(expected.op, op)) matched = true;
      }
    }
  }
  if (!matched) {
    bool listed = true;
    for (const ddos::ExemptList* candidate : lists_for(record))
      listed &= candidate->lookup({record.descriptor.source, record.descriptor.vrf,
                                   (record.descriptor.flags & 0x20) != 0}).exempt;
    error("bank " + std::to_string(bank) + " op does not match its descriptor, tag " + std::to_string(op.tag) +
          (listed ? ", a listed source whose verdict the model gives without the table" : ""), time_ps);
  }

  // The cookie bit of the verdict is the model's, so that the counts stay the
  // model's even when the op's own bit is wrong.
  ddos::Op applied = op;
  applied.cookie = ddos::cookie_handshake(record.descriptor.flags);
  record.op_seen = true;
  record.bank = bank;
  record.now = op.now;
  table.apply(bank, applied, &record.predicted);
}

std::vector<ddos::Verdict> Scoreboard::immediate_candidates(const SentDescriptor& record) const {
  std::vector<ddos::Verdict> candidates;
  std::vector<const ddos::Policy*> policies = {&copies_[active_].entries[record.descriptor.service]};
  if (default_policy_possible) policies.push_back(&default_policy);
  if (swapping_) policies.push_back(&copies_[1 - active_].entries[record.descriptor.service]);
  for (const ddos::Policy* policy : policies) {
    for (const ddos::ExemptList* candidate : lists_for(record)) {
      for (bool clearing : {false, true}) {
        if (clearing && !clearing_possible_) continue;
        ddos::FrontResult result = ddos::front(key_, record.descriptor, *policy, 0, clearing, candidate);
        if (!result.to_table) candidates.push_back(result.verdict);
        else if (!clearing) candidates.push_back(ddos::shed_verdict(record.descriptor, *policy));
      }
    }
  }
  return candidates;
}

void Scoreboard::verdict_received(const ddos::Verdict& verdict, uint64_t time_ps) {
  verdicts_received++;
  reason_counts[verdict.reason]++;
  auto found = sent_.find(verdict.tag);
  if (found == sent_.end()) {
    error("verdict for a tag never sent: " + describe(verdict), time_ps);
    return;
  }
  SentDescriptor& record = found->second;
  if (!record.crc_good) {
    error("verdict for a descriptor sent with a bad CRC: " + describe(verdict), time_ps);
    return;
  }
  record.verdicts++;
  if (record.verdicts > 1) {
    error("duplicate verdict: " + describe(verdict), time_ps);
    return;
  }
  outstanding_--;
  record.verdict_ps = time_ps;
  record.received = verdict;

  code_counts[verdict.service * 4u + verdict.code]++;
  uint64_t latency = time_ps - record.last_bit_ps;
  if (latency > max_latency_ps) max_latency_ps = latency;
  if (latency > test_max_latency_ps) test_max_latency_ps = latency;
  if (latency > latency_limit_ps)
    error("latency " + std::to_string(latency / 1000) + " ns over the bound: " + describe(verdict), time_ps);

  if (record.op_seen || record.predicted_at_send) {
    if (!same_on_wire(verdict, record.predicted))
      error("verdict " + describe(verdict) + " expected " + describe(record.predicted), time_ps);
    counts.count(record.predicted);
    record.counted = true;
    return;
  }

  // No bank op was seen, so only a verdict decided without the table can be right.
  for (const ddos::Verdict& candidate : immediate_candidates(record)) {
    if (!same_on_wire(verdict, candidate)) continue;
    counts.count(candidate);
    record.counted = true;
    return;
  }
  std::string expected;
  for (const ddos::Verdict& candidate : immediate_candidates(record)) expected += " [" + describe(candidate) + "]";
  error("verdict " + describe(verdict) + " without a bank op, expected one of" + expected, time_ps);
}

// EXEMPTION LIST
void Scoreboard::list_command_started(uint64_t time_ps) {
  list_before_ = list;
  list_change_from_ps_ = time_ps;
  list_change_to_ps_ = UINT64_MAX;
}

void Scoreboard::list_command_ended(uint64_t time_ps) { list_change_to_ps_ = time_ps; }

std::vector<const ddos::ExemptList*> Scoreboard::lists_for(const SentDescriptor& record) const {
  std::vector<const ddos::ExemptList*> lists = {&list};
  if (record.last_bit_ps <= list_change_to_ps_ && record.last_bit_ps + latency_limit_ps >= list_change_from_ps_)
    lists.push_back(&list_before_);
  return lists;
}

void Scoreboard::link_error(const std::string& what, uint64_t time_ps) { error("verdict link: " + what, time_ps); }

void Scoreboard::final_check(uint64_t now_ps) {
  uint64_t missing = 0, lost_here = 0;
  for (auto& [tag, record] : sent_) {
    if (record.checked) continue;
    record.checked = true;
    if (!record.crc_good || record.verdicts > 0) continue;
    if (record.may_be_lost) {
      lost_here++;
      continue;
    }
    missing++;
    if (missing <= 10)
      error("no verdict for tag " + std::to_string(tag) + " sent at " +
            std::to_string(record.last_bit_ps / 1000) + " ns", now_ps);
  }
  lost += lost_here;
  if (missing > 10) error(std::to_string(missing) + " descriptors got no verdict", now_ps);
}

}  // namespace tb
