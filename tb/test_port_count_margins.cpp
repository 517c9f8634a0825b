#include <cstdio>

#include "tb_bench.h"

namespace {

// COUNTER WINDOW ANSWERS, from the shell at every reg_ack of the merge
struct WindowAnswer {
  uint32_t offset;
  bool write;
  int cycles;   // from reg_req
  int slots;    // counter slots taken by the access
};

std::vector<WindowAnswer> window_answers;

bool takes_slot(uint32_t offset) { return (offset < 0x8000 && (offset & 3) != 3) || (offset >> 8) == 0x80; }

std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%04X", value);
  return text;
}

}  // namespace

extern "C" void tb_counter_window_answer(int offset, int write, int cycles, int slots) {
  window_answers.push_back({static_cast<uint32_t>(offset), write != 0, cycles, slots});
}

// COUNTER WINDOW ANSWER CYCLE
// Reads and writes of the offsets that take no counter slot (4 x service + 3,
// 0x8100 and up) among counter and port count accesses, while cookie
// handshakes keep the merge's slots busy. A slot access must answer in the
// sixth core cycle after reg_req and take one slot, any other in the second
// and take none. The offsets read zero, the writes are ignored, and the
// counters and port counts that their low bits name move as the model's.
static void test_counter_window_answer() {
  Bench& b = *bench;
  drain();
  const uint32_t no_slot[] = {0x8100, 0x8101, 0x81A5, 0x81FF, 0x8200, 0x9000, 0xA0A5, 0xC000,
                              0xFF00, 0xFFFE, 0x0003, 0x0007, 0x00A7, 0x7FFF};
  const uint32_t slot[] = {0x0004, 0x0005, 0x0006, 0x00A5, 0x8000, 0x80A5, 0x80FF};
  const uint8_t ports[] = {0x00, 0x01, 0xA5, 0xFF};
  const uint16_t services[] = {0, 1, 41, 8191};

  // Earlier tests of a shard can lose counted verdicts, so the counts are
  // compared by how far they move.
  auto read_counts = [&](std::vector<uint32_t>& read, std::vector<uint32_t>& model) {
    read.clear();
    model.clear();
    for (uint8_t port : ports) {
      read.push_back(b.cpu.read(reg::PORT_COUNTS + port));
      model.push_back(expected_port_count(port));
    }
    for (uint16_t service : services) {
      std::vector<uint32_t> words = b.cpu.read(reg::COUNTERS + 4u * service, 3);
      for (uint8_t code = 0; code < 3; code++) {
        read.push_back(words[code]);
        model.push_back(b.score.counts.service(service, code));
      }
    }
  };
  std::vector<uint32_t> read_before, model_before;
  read_counts(read_before, model_before);
  window_answers.clear();

  double saved_rate = b.sender.rate_per_second;
  b.sender.rate_per_second = 1e9;
  std::vector<Source> pool = sources_from(0x1D000000, 64);
  for (int i = 0; i < 400; i++)
    b.sender.queue(descriptor(Kind::CookieComplete, pool[i % pool.size()], 1 + (i & 1) * 3, ports[i % 4]));
  b.sim.run_for_ns(2000);

  std::set<uint32_t> issued;
  int nonzero = 0;
  for (int round = 0; round < 2; round++) {
    for (uint32_t offset : no_slot) {
      if (round == 1) b.cpu.write(reg::COUNTERS + offset, 0xFFFFFFFFu);
      uint32_t value = b.cpu.read(reg::COUNTERS + offset);
      issued.insert(offset);
      if (value != 0 && nonzero++ < 4)
        fail("counter_window_answer: offset " + hex(offset) + " reads " + std::to_string(value));
    }
    for (uint32_t offset : slot) {
      b.cpu.read(reg::COUNTERS + offset);
      issued.insert(offset);
    }
  }
  drain();
  b.sender.rate_per_second = saved_rate;

  // ANSWER CYCLES
  int seen_slot = 0, seen_other = 0, wrong = 0;
  std::set<uint32_t> answered;
  for (const WindowAnswer& answer : window_answers) {
    bool slotted = takes_slot(answer.offset);
    int cycles = slotted ? 6 : 2;
    int slots = slotted ? 1 : 0;
    answered.insert(answer.offset);
    (slotted ? seen_slot : seen_other)++;
    if ((answer.cycles != cycles || answer.slots != slots) && wrong++ < 8) {
      char text[160];
      std::snprintf(text, sizeof text,
                    "counter_window_answer: %s of offset 0x%04X answered %d cycles after reg_req with %d counter slots, "
                    "expected %d and %d",
                    answer.write ? "write" : "read", answer.offset, answer.cycles, answer.slots, cycles, slots);
      fail(text);
    }
  }
  for (uint32_t offset : issued)
    if (!answered.count(offset)) fail("counter_window_answer: no answer seen for offset " + hex(offset));
  if (seen_other == 0 || seen_slot == 0) fail("counter_window_answer: no access of one of the two kinds was seen");

  // ALIASED COUNTS
  std::vector<uint32_t> read_after, model_after;
  read_counts(read_after, model_after);
  for (size_t i = 0; i < read_after.size(); i++) {
    uint32_t moved = read_after[i] - read_before[i];
    uint32_t expected = model_after[i] - model_before[i];
    if (moved == expected) continue;
    std::string what = i < 4 ? "port " + std::to_string(ports[i])
                             : "service " + std::to_string(services[(i - 4) / 3]) + " code " + std::to_string((i - 4) % 3);
    fail("counter_window_answer: the count of " + what + " moved by " + std::to_string(moved) + ", the model's by " +
         std::to_string(expected));
  }
  std::printf("counter_window_answer: %d accesses without a counter slot answered in cycle 2, %d with one in cycle 6, "
              "%d off the rule, %zu offsets\n",
              seen_other, seen_slot, wrong, answered.size());
}

// PORT COUNTS ONE ABOVE AND ONE BELOW
// Core resets aimed at the counter slot of a cookie handshake verdict, from
// the merge's signals: the verdict held in the merge's output register while
// the reset comes three cycles after its slot, which leaves its port count one
// above the handshakes answered, and the verdict taken by the TX FIFO in the
// cycle before a reset two cycles after its slot, which leaves it one below.
// Each reset must move exactly its port off the model by one, and every
// other port must move as the model's.
static void test_port_counts_reset_margins() {
  Bench& b = *bench;
  Vtb_top* top = b.sim.top;
  const uint8_t first_port = 0x60;
  const int port_count = 16;
  drain();
  LossCounts losses_before = read_loss_counts();
  uint32_t first_tag = b.next_tag;
  std::array<int, 256> offset{};
  std::vector<uint32_t> base = b.cpu.read(reg::PORT_COUNTS + first_port, port_count);
  std::array<uint32_t, 256> model_base{};
  for (int i = 0; i < port_count; i++) model_base[first_port + i] = expected_port_count(static_cast<uint8_t>(first_port + i));
  auto from_model = [&](uint8_t port, uint32_t value) {
    return static_cast<int32_t>((value - base[port - first_port]) - (expected_port_count(port) - model_base[port]));
  };
  std::vector<Source> pool = sources_from(0x1D100000, 256);
  int above = 0, below = 0;

  for (int round = 0; round < 4; round++) {
    bool up = round % 2 == 0;
    for (int i = 0; i < 200; i++)
      b.sender.queue(descriptor(Kind::CookieComplete, pool[b.random() % pool.size()], 1 + (i & 1) * 3,
                                static_cast<uint8_t>(first_port + i % port_count)));
    b.sim.run_for_ns(3000 + 370 * round);

    // AIMED RESET
    uint64_t start = b.sim.now_ps();
    int resets = core_watch->core_resets;
    uint8_t aims = top->port_resets_aimed;
    b.score.recent_since(start - 5000000);
    top->aim_port_reset = up ? 1 : 2;
    bool aimed = wait_for([&] { return top->port_resets_aimed != aims; }, 5e3);
    wait_for([&] { return core_watch->core_resets > resets; }, 2e3);
    top->aim_port_reset = 0;
    uint8_t port = top->aimed_port;
    uint32_t tag = top->aimed_tag;
    if (!aimed || core_watch->core_resets != resets + 1 || port < first_port || port >= first_port + port_count) {
      fail("port_counts_reset_margins: round " + std::to_string(round) + " made no aimed core reset on its ports");
      continue;
    }
    if (!b.cpu.wait_ready(10e3)) fail("SPI status byte never read 0xA0 after the core reset");
    b.score.mark_in_flight_lost(start - 2000000, core_watch->reset_fall_ps + 300000);
    wait_for([&] { return b.sender.queued() == 0; }, 50e3);
    drain(100e3);

    const SentDescriptor* record = b.score.record(tag);
    int verdicts = record ? record->verdicts : -1;
    if (up && verdicts != 0)
      fail("port_counts_reset_margins: the verdict held in the merge for tag " + std::to_string(tag) + " reached the NP");
    if (!up && verdicts != 1)
      fail("port_counts_reset_margins: the verdict taken before the reset for tag " + std::to_string(tag) +
           " did not reach the NP once");
    offset[port] += up ? 1 : -1;
    int32_t difference = from_model(port, b.cpu.read(reg::PORT_COUNTS + port));
    if (difference == offset[port])
      (up ? above : below)++;
    else
      fail("port_counts_reset_margins: round " + std::to_string(round) + ", port " + std::to_string(port) + " is " +
           std::to_string(difference) + " from the model, " + std::to_string(offset[port]) + " expected");
    std::printf("port_counts_reset_margins: round %d, reset aimed at the verdict of tag %u, port %u, %s, count %+d "
                "from the model\n",
                round, tag, port, up ? "held in the merge's output register" : "taken by the TX FIFO in the cycle before",
                difference);
  }
  compare_table();

  // CHECKS
  std::vector<uint32_t> values = b.cpu.read(reg::PORT_COUNTS + first_port, port_count);
  int off_rule = 0;
  for (int i = 0; i < port_count; i++) {
    uint8_t port = static_cast<uint8_t>(first_port + i);
    int32_t difference = from_model(port, values[i]);
    if (difference != offset[port] && off_rule++ < 8)
      fail("port_counts_reset_margins: port " + std::to_string(port) + " count is " + std::to_string(difference) +
           " from the model, the aimed resets give " + std::to_string(offset[port]));
  }
  if (above == 0) fail("port_counts_reset_margins: no reset left a port count one above the model");
  if (below == 0) fail("port_counts_reset_margins: no reset left a port count one below the model");
  std::printf("port_counts_reset_margins: %d resets left their port one above the model and %d one below, %d of %d "
              "ports off the aimed margins at the end\n",
              above, below, off_rule, port_count);
  check_losses("port_counts_reset_margins", first_tag, losses_before);

  // The ports are set back to the model's counts for any later test.
  std::vector<uint32_t> model_values;
  for (int i = 0; i < port_count; i++) model_values.push_back(expected_port_count(static_cast<uint8_t>(first_port + i)));
  b.cpu.write(reg::PORT_COUNTS + first_port, model_values);
}

static RegisterTest register_counter_window_answer("counter_window_answer", 962, test_counter_window_answer);
static RegisterTest register_port_counts_reset_margins("port_counts_reset_margins", 963, test_port_counts_reset_margins);
