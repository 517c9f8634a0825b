#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "ddos_model.h"

namespace tb {

constexpr uint64_t LATENCY_LIMIT_PS = 2000000;   // 2 us, descriptor last bit to verdict last bit

struct SentDescriptor {
  ddos::Descriptor descriptor;
  bool crc_good = true;
  uint64_t last_bit_ps = 0;
  bool may_be_lost = false;     // sent into a link drop or a reset
  bool op_seen = false;
  bool predicted_at_send = false;   // pins-only prediction, in place of the bank op
  unsigned bank = 0;
  uint16_t now = 0;             // tick carried by the bank op
  ddos::Verdict predicted;      // from the bank op, when op_seen
  ddos::Verdict received;
  int verdicts = 0;
  uint64_t verdict_ps = 0;
  bool checked = false;         // counted by an earlier final check
  bool counted = false;         // in the model's counts of the verdict merge
};

struct PolicyVersion {
  std::vector<ddos::Policy> entries = std::vector<ddos::Policy>(8192);
};

class Scoreboard {
 public:
  Scoreboard();

  // STIMULUS SIDE
  void sent(const ddos::Descriptor& descriptor, bool crc_good, uint64_t last_bit_ps);
  void mark_in_flight_lost(uint64_t from_ps, uint64_t to_ps);
  void mark_ops_lost();

  // KEY AND POLICY AS LOADED BY THE CPU MODEL
  void set_key(const std::array<uint32_t, 4>& key);   // commit written, old key still possible
  void key_settled() { previous_key_ = key_; }
  void set_clearing_possible(bool possible) { clearing_possible_ = possible; }
  void table_clear_started();
  PolicyVersion& shadow() { return copies_[1 - active_]; }
  const PolicyVersion& active() const { return copies_[active_]; }
  PolicyVersion& active_now() { return copies_[active_]; }
  void swap_started();
  void swap_finished();
  ddos::Policy default_policy;
  uint64_t latency_limit_ps = LATENCY_LIMIT_PS;
  bool default_policy_possible = false;   // set while an uncorrectable policy entry is planted
  bool predict_at_send = false;           // no bank monitor: ops are applied in the order sent

  // TIME BASE, counted at core_clk from the release of the power-on reset
  ddos::TimeBase time_base;
  uint64_t time_base_cycles = 0;
  uint64_t longest_age_gap = 0;   // core cycles between AGE ops of one bank, since last zeroed

  // DESIGN SIDE
  void op_accepted(unsigned bank, const ddos::Op& op, uint64_t time_ps);
  void op_done(unsigned bank, uint64_t time_ps);
  void age_written(unsigned bank, uint64_t time_ps);
  void core_reset_started(bool power_on);   // the sweep goes back to the oldest AGE op not finished
  void verdict_received(const ddos::Verdict& verdict, uint64_t time_ps);
  void link_error(const std::string& what, uint64_t time_ps);

  // SOURCE COMMANDS
  // A source op must be the op of the command that the bench wrote, hashed
  // under the key in use. It is applied to the table in bank order, and its
  // effect is kept for the check of the result registers.
  struct SourceOp {
    unsigned bank = 0;
    ddos::Op op;
    ddos::OpEffect effect;
    uint64_t time_ps = 0;
  };
  void source_written(const ddos::ListKey& key, uint8_t kind);   // a command that must be accepted
  void source_finished() { source_pending_ = false; }
  void source_op_accepted(unsigned bank, const ddos::Op& op, uint64_t time_ps);
  std::vector<SourceOp> source_ops;   // since the last command written
  uint64_t source_op_count = 0;
  std::function<void(unsigned, const ddos::Op&, uint64_t)> op_watch;   // every op entering a bank queue

  // END OF TEST
  void final_check(uint64_t now_ps);   // every descriptor since the last check has its verdict
  int errors() const { return errors_; }
  const SentDescriptor* record(uint32_t tag) const {
    auto found = sent_.find(tag);
    return found == sent_.end() ? nullptr : &found->second;
  }
  void error(const std::string& message, uint64_t time_ps);

  // FIGURES
  uint64_t descriptors_sent = 0;
  uint64_t verdicts_received = 0;
  uint64_t ops_seen = 0;
  uint64_t age_ops = 0;
  uint64_t age_repeats = 0;       // AGE ops that a core reset sent back to the sweep
  uint64_t max_latency_ps = 0;
  uint64_t test_max_latency_ps = 0;
  uint64_t lost = 0;
  std::map<uint32_t, uint64_t> code_counts;   // service * 4 + code
  uint64_t outstanding() const { return outstanding_; }
  std::map<int, uint64_t> reason_counts;

  // Model counts of the verdict merge, made from the model's verdict of every
  // verdict received. A verdict counted and then lost after the merge (late
  // drop, tx loss, core reset) is missing from them.
  ddos::Counters counts;

  ddos::Table table;
  uint64_t waiting() const;                    // descriptors that must still get a verdict
  void recent_since(uint64_t from_ps);         // collects the buckets of ops from this time on
  std::set<uint64_t> recent_buckets;           // bank << 19 | bucket

  // EXEMPTION LIST
  // The list as the design holds it after the last command. A descriptor
  // sent while a command ran, or up to the verdict bound before it, may have
  // been looked up in the list as it was before the command.
  ddos::ExemptList list;
  void list_command_started(uint64_t time_ps);
  void list_command_ended(uint64_t time_ps);
  void list_settled() { list_change_to_ps_ = 0; }   // every descriptor in flight takes the list as it is

 private:
  std::vector<const ddos::ExemptList*> lists_for(const SentDescriptor& record) const;
  ddos::ExemptList list_before_;
  uint64_t list_change_from_ps_ = 0;
  uint64_t list_change_to_ps_ = 0;

  std::vector<ddos::Verdict> immediate_candidates(const SentDescriptor& record) const;
  void predict(SentDescriptor& record, uint64_t time_ps);
  void note_bucket(unsigned bank, uint32_t bucket, uint64_t time_ps);

  std::map<uint32_t, SentDescriptor> sent_;
  std::array<uint32_t, 4> key_{};
  std::array<uint32_t, 4> previous_key_{};
  PolicyVersion copies_[2];
  int active_ = 0;
  bool swapping_ = false;
  bool clearing_possible_ = true;
  uint64_t outstanding_ = 0;
  std::deque<std::pair<uint64_t, uint64_t>> recent_ops_;   // time, bank << 19 | bucket
  uint64_t recent_from_ps_ = UINT64_MAX;
  uint32_t next_age_bucket_[2] = {0, 0};
  uint64_t undone_[2] = {0, 0};        // ops accepted and not done
  std::deque<uint32_t> unfinished_[2];  // buckets of the AGE ops accepted and not finished
  bool rewind_[2] = {false, false};     // a core reset came since the bank last took an op
  uint64_t last_age_cycle_[2] = {0, 0};
  int errors_ = 0;
  bool source_pending_ = false;
  ddos::ListKey source_key_;
  uint8_t source_kind_ = 0;
};

std::string describe(const ddos::Verdict& verdict);

}  // namespace tb
