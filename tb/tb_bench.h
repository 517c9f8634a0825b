#pragma once

#include <algorithm>
#include <array>
#include <cstdint>
#include <functional>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "tb_link.h"
#include "tb_scoreboard.h"
#include "tb_sim.h"
#include "tb_spi.h"

using namespace tb;

extern "C" void tb_sram_peek(int bank, int address, long long* low, int* high);
extern "C" void tb_policy_peek(int address, long long* low, int* high);
extern "C" void tb_list_peek(int slot, long long* low, int* high);
extern "C" void tb_list_poke(int slot, long long low, int high);

// REGISTER MAP
namespace reg {
constexpr uint32_t ID = 0x000000;
constexpr uint32_t STATUS = 0x000002;
constexpr uint32_t CONTROL = 0x000003;
constexpr uint32_t SCRATCH = 0x000004;
constexpr uint32_t HASH_KEY = 0x000008;     // four words, k0 first
constexpr uint32_t KEY_COMMIT = 0x00000C;
constexpr uint32_t SWAP = 0x00000D;
constexpr uint32_t COUNT_GOOD_FRAMES = 0x000010;
constexpr uint32_t COUNT_CRC_ERRORS = 0x000011;
constexpr uint32_t COUNT_HEADER_ERRORS = 0x000012;
constexpr uint32_t COUNT_DISCARDED = 0x000013;
constexpr uint32_t COUNT_LATE_DROPS = 0x000015;
constexpr uint32_t COUNT_TX_LOSSES = 0x000016;
constexpr uint32_t COUNT_CORE_LOSSES = 0x000017;
constexpr uint32_t STAT_CORE_CRC_ERROR = 0x000020;
constexpr uint32_t POLICY = 0x010000;       // shadow entry of service s: bits 31:0 at 2s, bits 63:32 at 2s + 1
constexpr uint32_t COUNTERS = 0x020000;     // 4 x service + code
constexpr uint32_t PORT_COUNTS = 0x028000;  // cookie handshakes of ingress port p at PORT_COUNTS + p
constexpr uint32_t COUNTER_WINDOW_END = 0x030000;
constexpr uint32_t EVENT_STATUS = 0x030000;

constexpr uint32_t ID_VALUE = 0x53594E46;
constexpr uint32_t CONTROL_RX_RESET = 1u << 0;
constexpr uint32_t CONTROL_TX_RESET = 1u << 1;
constexpr uint32_t CONTROL_CORE_RESET = 1u << 2;
constexpr uint32_t STATUS_CLEARING = 1u << 0;
constexpr uint32_t STATUS_SWAP_PENDING = 1u << 1;
constexpr uint32_t STATUS_ACTIVE_COPY = 1u << 2;
constexpr uint32_t STATUS_RX_LOCKED = 1u << 3;
constexpr int EV_SWAP_DONE = 11;
}  // namespace reg


constexpr double RESYNC_LIMIT_NS = 50e3;
constexpr uint64_t TX_PREAMBLE_PS = 2000000;   // verdict clock return to the first slot, 1.95 us rounded up

#ifdef TB_NETLIST
constexpr bool NETLIST_BUILD = true;
#else
constexpr bool NETLIST_BUILD = false;
#endif

struct Bench {
  Sim sim;
  Scoreboard score;
  ClockAgent oscillator;
  NpSender sender;
  NpReceiver receiver;
  SpiAgent spi;
  Cpu cpu;
  std::mt19937_64 random{1};
  uint32_t next_tag = 1;
  std::array<uint32_t, 4> key = {0x243F6A88, 0x85A308D3, 0x13198A2E, 0x03707344};
  std::vector<std::array<uint32_t, 4>> live_keys;   // sources must stay in the cleared buckets under each
  uint32_t bucket_limit = 0;
  bool pins_only = false;   // no taps into the design, as on the netlist

  Bench(int argc, char** argv)
      : sim(argc, argv),
        oscillator(&sim.top->osc_clk, 25e6, 30.0),
        sender(&sim.top->rx_clk, &sim.top->rx_data, score),
        receiver(&sim.top->tx_clk, &sim.top->tx_data, score),
        spi(&sim.top->spi_sclk, &sim.top->spi_cs_n, &sim.top->spi_mosi, &sim.top->spi_miso),
        cpu(sim, spi) {
    sim.add(&oscillator);
    sim.add(&sender);
    sim.add(&receiver);
    sim.add(&spi);
    live_keys = {key};

    // A CPU write to the counter window sets the model's count as well.
    cpu.on_write = [this](uint32_t address, const std::vector<uint32_t>& words) {
      for (size_t i = 0; i < words.size(); i++)
        if (address + i >= reg::COUNTERS && address + i < reg::COUNTER_WINDOW_END)
          score.counts.write(static_cast<uint32_t>(address + i - reg::COUNTERS), words[i]);
    };
  }
};

extern Bench* bench;
void fail(const std::string& message);

// Any protocol flag of an SRAM part fails the run.
class SramWatch : public Agent {
 public:
  explicit SramWatch(Bench& bench) : bench_(bench) {}
  uint64_t next_ps() const override { return UINT64_MAX; }
  void fire(uint64_t) override {}
  void observe(uint64_t now_ps) override {
    uint8_t flags = bench_.sim.top->sram_error;
    if (flags & ~reported_) bench_.score.error("SRAM bank flags " + std::to_string(flags), now_ps);
    reported_ |= flags;
  }

 private:
  Bench& bench_;
  uint8_t reported_ = 0;
};
// Reset and clear edges seen at core_clk. The model's table is emptied when
// the engines start their clear, because every op accepted before that is
// decided on the old contents.
class CoreWatch : public Agent {
 public:
  explicit CoreWatch(Bench& bench) : bench_(bench) {}
  uint64_t next_ps() const override { return UINT64_MAX; }
  void fire(uint64_t) override {}
  void observe(uint64_t now_ps) override {
    Vtb_top* top = bench_.sim.top;
    bool core_clk = top->core_clk_tap;
    if (core_clk == last_core_clk_) return;
    last_core_clk_ = core_clk;
    if (!core_clk) return;
    if (cycles++ == 0) first_edge_ps = now_ps;
    if (top->clearing_tap || top->core_rst_tap) last_pause_cycle = cycles;
    for (unsigned bank = 0; bank < 2; bank++)
      backlog_peak[bank] = std::max<uint32_t>(backlog_peak[bank], (top->backlog_tap >> (12 * bank)) & 0xFFF);

    // The reset level seen after the previous edge is the one this edge sampled.
    if (was_power_on_rst_) bench_.score.time_base_cycles = 0;
    else bench_.score.time_base_cycles++;
    was_power_on_rst_ = top->core_power_on_rst_tap;

    if (top->clear_start_tap && !was_clear_start_) {
      bench_.score.table_clear_started();
      clears++;
    }
    was_clear_start_ = top->clear_start_tap;

    if (top->clearing_tap) clearing_seen_ps = now_ps;
    bench_.score.set_clearing_possible(top->clearing_tap || now_ps < clearing_seen_ps + 3000000);

    bool locked = top->rx_locked_tap;
    if (locked != was_locked_) {
      if (!locked) unlocked_from_ps = now_ps;
      else unlocked_windows.push_back({unlocked_from_ps, now_ps});
      was_locked_ = locked;
    }

    bool core_rst = top->core_rst_tap;
    if (core_rst && !was_core_rst_) {
      core_resets++;
      reset_rise_ps = now_ps;
      swap_pending_at_reset = top->swap_pending_tap;
      if (!top->power_on_reset_tap) bench_.score.mark_ops_lost();
      bench_.score.core_reset_started(top->power_on_reset_tap);
    }
    if (!core_rst && was_core_rst_) {
      reset_fall_ps = now_ps;
      first_take_ps = 0;
      if (!top->power_on_reset_tap) resynchronize();
    }
    if (!core_rst && first_take_ps == 0 && top->desc_taken_tap) first_take_ps = now_ps;
    was_core_rst_ = core_rst;
  }

  uint64_t cycles = 0;
  uint64_t first_edge_ps = 0;
  uint64_t last_pause_cycle = 0;    // last cycle with clearing or core_rst high
  std::array<uint32_t, 2> backlog_peak{};   // admission backlog per bank, half core cycles, since last zeroed
  int clears = 0;
  int core_resets = 0;
  bool swap_pending_at_reset = false;
  uint64_t clearing_seen_ps = 0;
  uint64_t reset_rise_ps = 0;
  uint64_t reset_fall_ps = 0;
  uint64_t first_take_ps = 0;
  int resynchronized_words = 0;
  uint64_t unlocked_from_ps = 0;
  std::vector<std::pair<uint64_t, uint64_t>> unlocked_windows;   // rx_locked low, core_clk view

 private:
  // Ops lost in a core reset may or may not have been written. Every word of
  // their buckets is read back from the parts, checked to be a well-formed
  // entry, and loaded into the model.
  void resynchronize() {
    for (uint64_t place : bench_.score.recent_buckets) {
      unsigned bank = static_cast<unsigned>(place >> 19);
      uint32_t bucket = static_cast<uint32_t>(place & 0x7FFFF);
      for (uint32_t way = 0; way < 4; way++) {
        long long low;
        int high;
        tb_sram_peek(static_cast<int>(bank), static_cast<int>(bucket * 4 + way), &low, &high);
        ddos::Word72 word;
        word.low = static_cast<uint64_t>(low);
        word.high = static_cast<uint8_t>(high);
        ddos::Word72 expected = bench_.score.table.word(bank, bucket * 4 + way);
        if (word == expected) continue;
        ddos::Entry entry = ddos::entry_unpack(word);
        bool well_formed = (word.low & 3) == 0 && (entry.valid || (word.low == 0 && word.high == 0));
        if (!well_formed)
          bench_.score.error("bank " + std::to_string(bank) + " bucket " + std::to_string(bucket) +
                             " holds a malformed word after a core reset", bench_.sim.now_ps());
        bench_.score.table.set_word(bank, bucket * 4 + way, word);
        resynchronized_words++;
      }
    }
  }

  Bench& bench_;
  bool last_core_clk_ = false;
  bool was_clear_start_ = false;
  bool was_core_rst_ = false;
  bool was_locked_ = false;
  bool was_power_on_rst_ = true;
};

extern CoreWatch* core_watch;

// AGE OP PERIOD
// Core cycles between the AGE ops of one bank. An interval that spans a clear
// or a core reset is kept apart, because the sweep timer stops for both.
constexpr uint64_t AGE_PERIOD_LIMIT = 254;
constexpr uint32_t BANK_BUCKETS = 524288;

struct AgeMonitor {
  struct Bank {
    bool seen = false;
    uint64_t last_cycle = 0;
    uint32_t last_bucket = 0;
    uint64_t intervals = 0;
    uint64_t minimum = UINT64_MAX;
    uint64_t maximum = 0;
    uint64_t total = 0;
    uint64_t paused = 0;            // intervals across a clear or a core reset
    uint64_t paused_maximum = 0;
    uint64_t out_of_order = 0;      // AGE op not on the bucket after the previous one
    uint64_t stepped_back = 0;      // likewise across a clear or core reset
  };
  std::array<Bank, 2> banks;

  void op(unsigned bank, uint32_t bucket, uint64_t cycle, uint64_t last_pause_cycle);
  void restart();                   // drops the figures, keeps the last op of each bank
  double core_period_ns() const;
  std::string summary() const;
  int check(const std::string& where, uint64_t minimum_intervals) const;   // errors raised
};

extern AgeMonitor age_monitor;

// COUNTER SLOT MONITOR
// Slots of the counter pipeline as the merge grants them: cookie handshake
// counts of one port in consecutive cycles, and port count reads 1 to 3
// cycles after a count of their port, which only the forwarding can serve.
// A CPU slot also writes back the word that it does not address (the port
// of offset bits 7:0, the service of bits 14:2), so those meetings are
// counted as well.
struct PortSlotMonitor {
  uint64_t cookie_updates = 0;
  uint64_t port_reads = 0;
  uint64_t back_to_back = 0;
  std::array<uint64_t, 4> read_after{};   // by distance in cycles, 1 to 3
  uint64_t service_access_after_port = 0;   // within 3 cycles of a count of its port field
  uint64_t port_access_after_service = 0;   // within 3 cycles of a count of its service field
  std::array<int64_t, 256> last_update{};
  std::vector<int64_t> last_service_update = std::vector<int64_t>(8192, -8);

  PortSlotMonitor() { last_update.fill(-8); }
  void slot(int64_t cycle, bool access, bool write, bool port_access, uint16_t service, uint8_t port, bool cookie);
};

extern PortSlotMonitor port_slots;
extern std::set<uint32_t> taken_tags;   // descriptors the front end took from the RX FIFO
extern std::map<uint32_t, uint64_t> verdict_written_ps;   // last TX FIFO write of each tag
extern uint64_t double_takes;

// STIMULUS
enum class Kind { Syn, Complete, Close, AckOnly, Other, CookieComplete };

struct Source {
  uint64_t address = 0;
  uint16_t vrf = 0;
  bool ipv6 = false;
};

bool confined(const Source& source);
Source make_source(uint64_t value, bool ipv6);
std::vector<Source> sources_from(uint64_t base, size_t count, bool ipv6 = false);
Source random_source(bool ipv6 = false);
ddos::Descriptor descriptor(Kind kind, const Source& source, uint16_t service);
ddos::Descriptor descriptor(Kind kind, const Source& source, uint16_t service, uint8_t port);
ddos::Policy make_policy(bool enable, uint16_t rate_limit, uint8_t half_open_limit);

bool wait_for(const std::function<bool()>& done, double timeout_ns);
bool wait_status(uint32_t mask, uint32_t wanted, double timeout_ns);
double clear_timeout_ns();
bool wait_clear_done();
uint64_t wait_rx_lock(double timeout_ns);
void mark_tx_return_lost(uint64_t from_ps, uint64_t back_ps);
void drain(double timeout_ns = 50e3);

void commit_key();
void load_policies(const std::map<uint16_t, ddos::Policy>& entries);
extern const std::map<uint16_t, ddos::Policy> POLICIES;

void power_on();
void compare_table();

// LOSS ACCOUNTING
// Read at a quiet moment before a test's traffic and again after its drain,
// with the tx counts settled.
struct LossCounts {
  uint32_t good = 0;
  uint32_t crc_errors = 0;
  uint32_t header_errors = 0;
  uint32_t discarded = 0;
  uint32_t core_crc = 0;
  uint32_t late_drops = 0;
  uint32_t tx_losses = 0;
  uint32_t core_losses = 0;
  int core_resets = 0;
  uint32_t taken_in_reset = 0;   // testbench monitor of the ports
};

// PORT COUNTS
std::vector<uint32_t> read_port_counts();
void set_port_counts(const std::vector<uint32_t>& values);   // all 256, model as well
extern uint32_t port_count_plant;   // added to the model's count of port 0x5A, to see the checks fail
uint32_t expected_port_count(uint8_t port);
int check_port_counts(const std::string& label, const std::vector<uint32_t>& values);   // mismatches

extern uint32_t loss_count_plant;   // added to the late drops read, to see the check fail
LossCounts read_loss_counts();
void check_losses(const std::string& test, uint32_t first_tag, const LossCounts& before,
                  const std::set<uint32_t>& injected = {});
bool wait_engines_idle(double timeout_ns);
int compare_cleared_table(const std::string& label);
std::string plusarg(const std::string& name, const std::string& fallback);

// EXEMPTION LIST
// Operator window registers, the list's statistic and event class.
namespace list_reg {
constexpr uint32_t WINDOW = 0x040000;
constexpr uint32_t KEY_LO = WINDOW + 0x0000;   // KEY_HI, KEY_VRF and COMMAND follow
constexpr uint32_t COMMAND = WINDOW + 0x0003;
constexpr uint32_t STATUS = WINDOW + 0x0004;
constexpr uint32_t SLOTS = WINDOW + 0x4000;    // four words per slot, the last reads zero
constexpr uint32_t ADD = 1;
constexpr uint32_t REMOVE = 2;
constexpr uint32_t ACTION_COOKIE = 1u << 4;
constexpr uint32_t PARITY_TEST = 1u << 8;
constexpr uint32_t ST_EXEMPT = 0x00002D;
constexpr int EV_LIST_PARITY = 16;
}  // namespace list_reg

struct ListStatus {
  uint32_t word = 0;
  uint8_t code = 0;
  unsigned slot = 0;
  unsigned moves = 0;
  bool refused = false;
  bool busy = false;
};

struct ListSlot {
  ddos::Word84 word;
  bool parity_error = false;
  uint32_t spare = 0;           // word 2 bits 31:21 and word 3, which read zero
};

ListStatus list_status(uint32_t word);
ddos::ListKey list_key(const Source& source);
void list_write(const ddos::ListKey& key, uint32_t command);   // staged key and command in one transfer
ListStatus list_wait(double timeout_ns = 20e3);
ListStatus list_add(const ddos::ListKey& key, bool cookie, bool parity_test = false);
ListStatus list_remove(const ddos::ListKey& key);
bool list_check(const std::string& label, const ListStatus& status, const ddos::ListResult& expected);
std::vector<ListSlot> list_read(unsigned first, unsigned count);   // through the window
int compare_list(const std::string& label, const std::vector<unsigned>& slots);   // slots that differ
std::string describe_slot(const ddos::Word84& word);

// Keys from consecutive IPv4 addresses of one VRF, upwards from base: with
// index0 and index1 given (a negative one is free), or when both are
// negative, the first count keys that share a bucket pair.
std::vector<ddos::ListKey> list_keys_on(unsigned count, uint16_t vrf, uint32_t base, int index0 = -1, int index1 = -1);

// Backdoor to the list's memories, for states that would take too long to
// build over SPI
void list_load(const ddos::ExemptList& list);
int compare_list_memory(const std::string& label);   // every slot against the model, slots that differ

// Command writes as the shell reports them, with the list's busy cycle
// counted from the command's write cycle, and the aimed descriptor's take
struct ListWrite {
  int cycle = 0;
  unsigned slot = 0;
  bool held = false;
  bool meeting = false;         // a lookup read of its table and bucket came with it
  int purpose = 0;              // 0 new entry, 1 REMOVE, 2 move
};

struct ListMonitor {
  std::vector<ListWrite> writes;
  int take_cycle = -1;
  uint32_t take_tag = 0;
  void clear() {
    writes.clear();
    take_cycle = -1;
    take_tag = 0;
  }
};

extern ListMonitor list_monitor;

// ST_EXEMPT against the EXEMPT verdicts received, where the test loses none
struct ExemptCount {
  uint32_t statistic = 0;
  uint64_t verdicts = 0;
};
ExemptCount exempt_count();
void check_exempt_count(const std::string& label, const ExemptCount& before);

// TEST REGISTRY
// Tests run in the order of their rank. A test outside the CI set runs only
// when it is named.
struct TestEntry {
  std::string name;
  int rank;
  std::function<void()> run;
  bool in_ci;
};

std::vector<TestEntry>& test_registry();

struct RegisterTest {
  RegisterTest(const char* name, int rank, std::function<void()> run, bool in_ci = true) {
    test_registry().push_back({name, rank, std::move(run), in_ci});
  }
};
