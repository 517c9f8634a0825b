#pragma once

#include <array>
#include <chrono>
#include <cstdint>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <unordered_map>
#include <vector>

#include "ddos_model.h"

class Vengine_tb_top;
class VerilatedContext;

namespace engine_tb {

using Bucket = std::array<ddos::Word72, 4>;

struct ExpectedVerdict {
  ddos::Verdict verdict;
  ddos::Op op;
  uint64_t index = 0;
  uint64_t accept_cycle = 0;
};

struct ExpectedBeat {
  uint32_t address = 0;
  ddos::Word72 data;
  uint64_t index = 0;
  bool forget = false;
};

// Result of a PROBE or FORGET as the model gives it.
struct ExpectedSource {
  ddos::Op op;
  ddos::OpEffect effect;
  uint64_t index = 0;
};

// An op whose verdict or write beats are still outstanding.
struct Outstanding {
  uint64_t index = 0;
  ddos::Op op;
  Bucket before;
  Bucket after;
  bool verdict_due = false;
  unsigned beats_due = 0;
};

// A command taken by the controller.
struct Command {
  uint64_t cycle = 0;
  bool write = false;
  unsigned beats = 0;
  uint32_t address[2] = {0, 0};
};

struct Latency {
  uint64_t count = 0;
  uint64_t sum = 0;
  uint64_t minimum = UINT64_MAX;
  uint64_t maximum = 0;
  void add(uint64_t value);
};

class Bench {
 public:
  Bench(int argc, char** argv);
  ~Bench();

  // CONFIGURATION
  uint32_t clear_pairs() const { return clear_pairs_; }
  uint32_t usable_buckets() const { return clear_pairs_ / 2; }
  bool behavioral() const { return behavioral_; }

  // CLOCKS
  void tick();
  void run(uint64_t cycles);
  uint64_t cycle() const { return cycle_; }

  // STIMULUS
  bool op_slot_free() const { return !op_presented_; }
  void offer(const ddos::Op& op);
  void withdraw(ddos::Op* op);
  void withdraw_all() { ddos::Op op; if (op_presented_) withdraw(&op); }
  void set_verdict_ready(bool ready);
  void set_reset(bool active);
  void set_mem_hold(bool hold);
  void start_clear();
  bool reset_active() const;

  // OBSERVATION
  bool idle() const;
  bool clear_busy() const;
  ddos::Word72 peek(uint32_t address);
  Bucket peek_bucket(uint32_t bucket);

  // TESTS
  void begin_test(const std::string& name);
  void fail(const std::string& message);
  unsigned test_errors() const { return test_errors_; }
  double test_seconds() const;
  bool drain(uint64_t timeout_cycles = 5000);
  void check_counts();
  void check_table();
  bool check_well_formed(uint32_t first_word, uint32_t words);
  void after_reset_checks();
  void recover();
  void reset_counters();
  uint32_t next_tag() { return tag_++; }
  bool read_taken(uint32_t address) const { return read_taken_ == address + 1; }
  bool write_taken(uint32_t address) const { return write_taken_ == address + 1; }
  unsigned entries_valid() const { return entries_valid_; }   // at the last edge
  uint64_t write_backlog() const { return write_backlog_; }
  uint64_t write_backlog_peak = 0;

  // OP TIMING, by op index in acceptance order, zero until it happens
  uint64_t next_op_index() const { return op_index_; }
  uint64_t accept_cycle_of(uint64_t index) const { return index < accept_cycles_.size() ? accept_cycles_[index] : 0; }
  uint64_t done_cycle_of(uint64_t index) const { return index < done_cycles_.size() ? done_cycles_[index] : 0; }
  uint64_t verdict_cycle_of(uint64_t index) const {
    return index < verdict_cycles_.size() ? verdict_cycles_[index] : 0;
  }
  uint64_t source_cycle_of(uint64_t index) const { return index < source_cycles_.size() ? source_cycles_[index] : 0; }
  // As the front end's one source command at a time: a result not yet out,
  // or a FORGET that hit without its source_written pulse.
  bool source_op_outstanding() const { return !sources_.empty() || forgets_unwritten_ > 0; }
  uint64_t written_cycle_of(uint64_t index) const {   // source_written pulse of a FORGET that hit
    return index < written_cycles_.size() ? written_cycles_[index] : 0;
  }
  bool record_commands = false;
  std::vector<Command> commands;
  std::vector<uint64_t> read_returns;
  std::vector<std::pair<uint64_t, unsigned>> issue_trace;   // cycle and issue probe bits, while recording

  // FIGURES
  Latency latency;
  uint64_t ops_accepted = 0;
  uint64_t first_accept_cycle = 0;
  uint64_t last_accept_cycle = 0;
  uint64_t clear_pairs_seen = 0;
  uint64_t clear_start_cycle = 0;
  uint64_t clear_end_cycle = 0;
  std::map<unsigned, uint64_t> reasons;          // whole run
  std::map<unsigned, uint64_t> source_distance;  // cycles between ops on one source, whole run
  std::map<unsigned, uint64_t> bucket_distance;  // same bucket, other source, whole run
  uint64_t inserted_total = 0;
  uint64_t evicted_total = 0;
  uint64_t freed_total = 0;
  uint64_t coalesced_total = 0;
  uint64_t lone_total = 0;
  uint64_t lone_writes = 0;                      // at the command tap, this test
  uint64_t last_lone_write_cycle = 0;
  uint64_t last_op_done_cycle = 0;
  uint64_t source_ops_total = 0;
  uint64_t source_hits_total = 0;
  uint64_t source_written_total = 0;
  std::map<unsigned, uint64_t> source_result_delay;   // source_done cycle less op_done cycle, whole run

  ddos::Table model{524288};
  std::set<uint32_t> touched;

 private:
  void sample();
  void after_edge();
  void accept(const ddos::Op& op);
  void take_verdict();
  void take_source_result();
  void written_sample(bool command_taken);
  void write_beat(uint32_t address, const ddos::Word72& data);
  void read_command(uint32_t address0, uint32_t address1);
  Bucket model_bucket(const ddos::Table& table, uint32_t bucket) const;

  std::unique_ptr<VerilatedContext> context_;
  Vengine_tb_top* top_;
  uint32_t clear_pairs_ = 0;
  bool behavioral_ = false;

  uint64_t cycle_ = 0;
  uint64_t next_core_ps_ = 15000;
  uint64_t next_mem_ps_ = 3750;
  bool core_level_ = false;
  bool mem_level_ = false;

  bool op_presented_ = false;
  bool op_taken_ = false;
  ddos::Op presented_;
  bool clear_pulse_ = false;
  uint32_t tag_ = 1;

  ddos::Table committed_{524288};   // model table with only the beats the controller took
  std::deque<ExpectedVerdict> verdicts_;
  std::deque<ExpectedBeat> beats_;
  std::deque<ExpectedSource> sources_;
  std::deque<Outstanding> outstanding_;
  std::unordered_map<uint32_t, unsigned> beats_pending_;   // word address to beats not yet issued
  std::unordered_map<uint64_t, uint64_t> source_seen_;
  std::unordered_map<uint32_t, std::pair<uint32_t, uint64_t>> bucket_seen_;
  uint64_t op_index_ = 0;
  std::vector<uint64_t> accept_cycles_;
  std::vector<uint64_t> done_cycles_;
  std::vector<uint64_t> verdict_cycles_;
  std::vector<uint64_t> source_cycles_;
  std::vector<uint64_t> written_cycles_;
  std::vector<uint64_t> forgets_taken_;    // FORGET beats taken at this edge, by op index
  std::vector<uint64_t> written_due_;      // the same, taken at the edge before
  unsigned forgets_unwritten_ = 0;
  bool hold_before_ = false;               // mem_hold in the cycle before
  bool reset_seen_ = false;
  bool busy_prev_ = false;
  unsigned outstanding_history_ = 0;       // outstanding after the last two edges
  uint64_t decided_ = 0;                   // ops with their op_done pulse
  unsigned memory_flags_ = 0;
  bool trace_ = false;
  int errors_seen_ = 0;
  uint32_t clear_next_ = 0;

  // per test counts
  std::string test_name_;
  unsigned test_errors_ = 0;
  std::chrono::steady_clock::time_point test_start_;
  uint64_t op_done_ = 0;
  uint64_t ops_counted_ = 0;
  uint64_t read_commands_ = 0;
  uint64_t read_returns_ = 0;
  bool write_before_ = false;
  uint32_t read_taken_ = 0;       // first word of the pair taken at the last edge, plus one
  uint32_t write_taken_ = 0;
  unsigned entries_valid_ = 0;
  uint64_t write_backlog_ = 0;    // beats of decided ops not yet taken by the controller
  std::array<uint64_t, 16> stats_seen_{};
  uint64_t expect_insert_ = 0;
  uint64_t expect_evict_ = 0;
  uint64_t expect_untracked_ = 0;
  uint64_t expect_freed_ = 0;
  uint64_t source_done_ = 0;
  uint64_t source_written_ = 0;
  uint64_t expect_source_done_ = 0;
  uint64_t forget_beats_taken_ = 0;
};

std::string describe(const ddos::Op& op);
std::string describe(const ddos::Verdict& verdict);
std::string hex(const ddos::Word72& word);

}  // namespace engine_tb
