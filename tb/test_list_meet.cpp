#include <algorithm>
#include <cstdio>
#include <set>

#include "tb_bench.h"

namespace {

constexpr uint32_t EVENT_OPEN = reg::EVENT_STATUS + 4;
constexpr uint32_t ALL_CLASSES = 0x1FFFF;
constexpr uint32_t LIST_PARITY_BIT = 1u << list_reg::EV_LIST_PARITY;
constexpr uint16_t FILLER_VRF = 0x7C00;   // keys that no descriptor carries

std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "0x%llX", (unsigned long long)value);
  return text;
}

unsigned slot_of(unsigned table, unsigned bucket, unsigned way) { return 2048 * table + 2 * bucket + way; }

// A state in which ADD of key needs moves. Two listed sources A fill
// index0(key) of table 0 and two filler keys on key's own bucket pair fill
// index1(key) of table 1, so the victim in table 0 moves to its bucket of
// table 1. With long set, two more filler keys fill that bucket, and the
// path goes on through the other A to its free bucket of table 1.
struct MoveSetup {
  ddos::ExemptList list;
  std::vector<ddos::ListKey> victims;   // the two A, real sources of VRF 1
  ddos::ListResult result;              // of the model's ADD
};

MoveSetup move_setup(const ddos::ListKey& key, bool long_path, uint32_t base) {
  MoveSetup setup;
  unsigned b0 = ddos::list_index0(key), b1 = ddos::list_index1(key);
  std::vector<ddos::ListKey> candidates = list_keys_on(8, 1, base, static_cast<int>(b0));
  std::set<unsigned> used = {b1};
  for (const ddos::ListKey& candidate : candidates) {
    if (setup.victims.size() == 2) break;
    if (used.insert(ddos::list_index1(candidate)).second) setup.victims.push_back(candidate);
  }
  for (const ddos::ListKey& victim : setup.victims) setup.list.add(victim, true);
  for (const ddos::ListKey& filler : list_keys_on(2, FILLER_VRF, base, static_cast<int>(b0), static_cast<int>(b1)))
    setup.list.add(filler, false);
  if (long_path) {
    unsigned way = (b0 ^ b1) & 1;
    ddos::ListKey first_victim = ddos::list_word_key(setup.list.slot(slot_of(0, b0, way)));
    unsigned c1 = ddos::list_index1(first_victim);
    for (const ddos::ListKey& filler :
         list_keys_on(2, FILLER_VRF + 1, base, static_cast<int>(b0), static_cast<int>(c1)))
      setup.list.add(filler, false);
  }
  ddos::ExemptList trial = setup.list;
  setup.result = trial.add(key, false);
  return setup;
}

// Slots that a command of the model writes, in its order
std::vector<unsigned> writes_of(const ddos::ExemptList& list) {
  std::vector<unsigned> slots;
  for (const auto& [slot, word] : list.last_writes()) slots.push_back(slot);
  return slots;
}

// Sets the design's list and the model to one state.
void restore(const ddos::ExemptList& state) {
  bench->score.list = state;
  list_load(state);
  bench->score.list_settled();
}

}  // namespace

// CORE RESET
// A core reset aimed at chosen cycles of a command: the command ends ABORTED,
// and its writes are a prefix of the model's write order (ADD) or any of its
// writes (REMOVE), each slot holding the model's word before or after.
namespace {

struct CutResult {
  bool aborted = false;
  int prefix = -1;           // writes of the ADD's order found done, -1 if no prefix fits
  int done = 0;              // REMOVE: writes found done
  int reset_cycle = 0;       // from the write cycle to the reset's first cycle
};

CutResult cut_command(const std::string& label, const ddos::ExemptList& state, const ddos::ListKey& key, bool add,
                      int offset, bool through_window) {
  Bench& b = *bench;
  CutResult cut;
  restore(state);
  b.score.list_command_started(b.sim.now_ps());
  ddos::ListResult model = add ? b.score.list.add(key, false) : b.score.list.remove(key);
  std::vector<std::pair<unsigned, ddos::Word84>> writes = b.score.list.last_writes();
  ddos::ExemptList after = b.score.list;
  int resets = core_watch->core_resets;
  b.sim.top->list_reset_offset = static_cast<uint8_t>(offset);
  b.sim.top->list_reset_aim = 1;
  list_write(key, add ? list_reg::ADD : list_reg::REMOVE);
  if (!wait_for([&] { return core_watch->core_resets > resets && !b.sim.top->core_rst_tap; }, 5e3))
    fail(label + ": no core reset at offset " + std::to_string(offset));
  b.sim.top->list_reset_aim = 0;
  if (!b.cpu.wait_ready(10e3)) fail(label + ": SPI status byte never read 0xA0 after the core reset");
  cut.reset_cycle = b.sim.top->list_reset_cycles;
  bool busy = b.sim.top->list_busy_at_reset;
  ListStatus status = list_status(b.cpu.read(list_reg::STATUS));
  b.score.list_command_ended(b.sim.now_ps());
  cut.aborted = status.code == ddos::STATUS_ABORTED && !status.busy;
  if (!busy) fail(label + ": the reset at offset " + std::to_string(offset) + " came after the command ended");
  if (!cut.aborted)
    fail(label + ": LIST_STATUS " + hex(status.word) + " after a core reset cut the command, ABORTED expected");

  // Slots that the command writes, from the memories. Through the window as
  // well at one cut of each command, because every read takes 7 us of SPI time.
  std::vector<unsigned> slots;
  for (const auto& [slot, word] : writes) slots.push_back(slot);
  std::map<unsigned, ddos::Word84> read;
  for (unsigned slot : slots) {
    long long low;
    int high;
    tb_list_peek(static_cast<int>(slot), &low, &high);
    read[slot].low = static_cast<uint64_t>(low);
    read[slot].high = static_cast<uint32_t>(high) & 0xFFFFF;
    if (!through_window) continue;
    ddos::Word84 window = list_read(slot, 1)[0].word;
    if (!(window == read[slot]))
      fail(label + ": slot " + std::to_string(slot) + " reads " + describe_slot(window) + " through the window, " +
           describe_slot(read[slot]) + " in the memory");
  }

  if (add) {
    // the state after p writes of the model's order
    ddos::ExemptList partial = state;
    for (size_t p = 0; p <= writes.size() && cut.prefix < 0; p++) {
      if (p > 0) partial.set_slot(writes[p - 1].first, writes[p - 1].second);
      bool same = true;
      for (unsigned slot : slots) same &= read[slot] == partial.slot(slot);
      if (same) cut.prefix = static_cast<int>(p);
    }
    if (cut.prefix < 0) fail(label + ": the slots after the cut at offset " + std::to_string(offset) +
                             " are no prefix of the model's writes");
  } else {
    for (unsigned slot : slots) {
      bool before = read[slot] == state.slot(slot), done = read[slot] == after.slot(slot);
      cut.done += done && !before;
      if (!before && !done) fail(label + ": slot " + std::to_string(slot) + " reads " + describe_slot(read[slot]) +
                                 ", neither the model's word before nor after the command");
    }
  }

  // The model takes the design's list, and no other slot may have changed.
  for (const auto& [slot, word] : read) b.score.list.set_slot(slot, word);
  for (unsigned slot = 0; slot < ddos::kListSlots; slot++)
    if (!read.count(slot)) b.score.list.set_slot(slot, state.slot(slot));
  compare_list_memory(label + ", offset " + std::to_string(offset));
  if (model.status != ddos::STATUS_DONE) fail(label + ": the model's command does not end DONE");
  return cut;
}

// Write cycles of a command run without a reset, from the shell's monitor,
// and the last busy cycle.
std::vector<int> command_cycles(const ddos::ExemptList& state, const ddos::ListKey& key, bool add, int* last) {
  Bench& b = *bench;
  restore(state);
  list_monitor.clear();
  if (add) list_add(key, false);
  else     list_remove(key);
  std::vector<int> cycles;
  for (const ListWrite& write : list_monitor.writes)
    if (!write.held) cycles.push_back(write.cycle);
  *last = cycles.empty() ? 0 : cycles.back();
  return cycles;
}

}  // namespace

static void test_list_core_reset() {
  Bench& b = *bench;
  drain();
  ddos::ExemptList empty;
  struct Case {
    std::string name;
    ddos::ExemptList state;
    ddos::ListKey key;
    bool add;
  };
  std::vector<Case> cases;

  // ADD without moves, REMOVE of a key in two slots beside a slot that fails
  // parity, ADD with moves
  ddos::ListKey single = list_keys_on(1, FILLER_VRF + 2, 0x0A700000)[0];
  cases.push_back({"ADD", empty, single, true});

  ddos::ListKey doubled = list_keys_on(1, FILLER_VRF + 3, 0x0A710000)[0];
  ddos::ExemptList remove_state;
  ddos::Word84 copy = ddos::list_word(doubled, true);
  remove_state.set_slot(slot_of(0, ddos::list_index0(doubled), 1), copy);
  remove_state.set_slot(slot_of(1, ddos::list_index1(doubled), 0), copy);
  ddos::Word84 failing = ddos::list_word(list_keys_on(1, FILLER_VRF + 4, 0x0A720000)[0], false);
  failing.high ^= 1u << 19;
  remove_state.set_slot(slot_of(1, ddos::list_index1(doubled), 1), failing);
  cases.push_back({"REMOVE", remove_state, doubled, false});

  ddos::ListKey moved = list_keys_on(1, FILLER_VRF + 5, 0x0A730000)[0];
  MoveSetup setup = move_setup(moved, true, 0x0A740000);
  if (setup.result.status != ddos::STATUS_DONE || setup.result.moves < 2)
    fail("list_core_reset: the move setup gives " + std::to_string(setup.result.moves) + " moves in the model");
  cases.push_back({"ADD with moves", setup.list, moved, true});

  // The reset reaches the list a fixed number of cycles after the forced
  // request, which a first cut at offset 0 measures. The other cuts place
  // the reset's first cycle on each write cycle and on the cycle after each,
  // so that every prefix of the writes is aimed at.
  int delay = -1;
  std::string summary;
  ddos::ListKey split;          // a moved entry left in two slots
  bool split_found = false;
  ddos::ExemptList split_state;
  for (const Case& item : cases) {
    int last = 0;
    std::vector<int> cycles = command_cycles(item.state, item.key, item.add, &last);
    if (cycles.empty()) {
      fail("list_core_reset: " + item.name + " wrote nothing without a reset");
      continue;
    }
    std::string outcomes;
    std::set<int> found_set;
    if (delay < 0) {
      CutResult first = cut_command("list_core_reset, " + item.name, item.state, item.key, item.add, 0, false);
      delay = first.reset_cycle;
      found_set.insert(item.add ? first.prefix : first.done);
      outcomes = "offset 0 reset at cycle " + std::to_string(first.reset_cycle) + " (" +
                 std::to_string(item.add ? first.prefix : first.done) + ")";
    }
    std::set<int> targets = {cycles.front()};
    for (int cycle : cycles) targets.insert(cycle + 1);
    int window_target = *std::next(targets.begin(), static_cast<long>(targets.size() / 2));
    for (int target : targets) {
      int offset = target - delay;
      if (offset <= 0) continue;
      CutResult cut = cut_command("list_core_reset, " + item.name, item.state, item.key, item.add, offset,
                                  target == window_target);
      int found = item.add ? cut.prefix : cut.done;
      found_set.insert(found);
      outcomes += std::string(outcomes.empty() ? "" : ", ") + "offset " + std::to_string(offset) + " reset at cycle " +
                  std::to_string(cut.reset_cycle) + " (" + std::to_string(found) + ")";

      // a victim copied and not yet overwritten stays in both slots
      if (item.add && item.state.entries() > 0 && !split_found && cut.prefix >= 1 &&
          cut.prefix < static_cast<int>(cycles.size())) {
        const ddos::ExemptList& check = b.score.list;
        for (unsigned slot = 0; slot < 2048 && !split_found; slot++) {
          ddos::Word84 word = check.slot(slot);
          if (!(word.high >> 18 & 1)) continue;
          ddos::ListKey candidate = ddos::list_word_key(word);
          unsigned other = slot_of(1, ddos::list_index1(candidate), 0);
          for (unsigned way = 0; way < 2; way++)
            if (check.slot(other + way) == word) {
              split = candidate;
              split_found = true;
              split_state = check;
            }
        }
      }
    }
    std::printf("list_core_reset: %s, writes at cycles", item.name.c_str());
    for (int cycle : cycles) std::printf(" %d", cycle);
    std::printf(", reset %d cycles after the request; %s (writes found done)\n", delay, outcomes.c_str());
    if (found_set.size() != cycles.size() + 1)
      fail("list_core_reset: " + item.name + " gave " + std::to_string(found_set.size()) + " different outcomes for " +
           std::to_string(cycles.size()) + " writes, so the cuts did not fall between every two writes");
    summary += item.name + " " + std::to_string(found_set.size()) + " outcomes; ";
  }

  // A moved entry in two slots: ADD gives DUPLICATE and REMOVE empties both.
  if (!split_found) {
    fail("list_core_reset: no cut left a moved entry in two slots");
  } else {
    restore(split_state);
    ListStatus duplicate = list_add(split, true);
    ddos::ExemptList before_remove = b.score.list;
    ListStatus removed = list_remove(split);
    std::vector<unsigned> cleared = writes_of(b.score.list);
    if (duplicate.code != ddos::STATUS_DUPLICATE) fail("list_core_reset: ADD of the entry left in two slots did not end DUPLICATE");
    if (removed.code != ddos::STATUS_DONE || cleared.size() != 2)
      fail("list_core_reset: REMOVE of the entry left in two slots wrote " + std::to_string(cleared.size()) + " slots");
    compare_list("list_core_reset, after REMOVE of the entry left in two slots", cleared);
  }
  restore(empty);
  std::printf("list_core_reset: %s\n", summary.c_str());
}

// WRITE HOLD
// Review case R3-3. A descriptor held at the RX FIFO output is taken so that
// its lookup read falls in the cycle of a list write to its own table and
// bucket. The write must be held for a cycle, no lookup may meet a slot that
// fails parity, and the descriptor's verdict must be the old or the new one,
// which the scoreboard allows while the command runs.
namespace {

struct Aim {
  bool met = false;
  bool held = false;
  int offset = -1;
  int tries = 0;
};

// The command goes out as one SPI transfer, and the descriptor is queued
// lead_ns before the transfer ends, so that it waits at the RX FIFO output
// for well under the verdict bound and its verdict is not dropped as late.
ListStatus command_with(const ddos::ListKey& key, bool add, const ddos::Descriptor& d, double lead_ns) {
  Bench& b = *bench;
  b.score.list_command_started(b.sim.now_ps());
  ddos::ListResult expected = add ? b.score.list.add(key, false) : b.score.list.remove(key);
  uint32_t words[4] = {static_cast<uint32_t>(key.source), static_cast<uint32_t>(key.source >> 32),
                       key.vrf | (key.ipv6 ? 1u << 16 : 0u), add ? list_reg::ADD : list_reg::REMOVE};
  SpiTransfer transfer;
  transfer.mosi = {0x02, static_cast<uint8_t>(list_reg::KEY_LO >> 16), static_cast<uint8_t>(list_reg::KEY_LO >> 8),
                   static_cast<uint8_t>(list_reg::KEY_LO)};
  for (uint32_t word : words)
    for (int shift = 24; shift >= 0; shift -= 8) transfer.mosi.push_back(static_cast<uint8_t>(word >> shift));
  b.spi.start(&transfer, b.sim.now_ps());
  double bits_ns = transfer.mosi.size() * 8 * 1e9 / b.spi.timing.sclk_hz;
  b.sim.run_for_ns(bits_ns - lead_ns);
  b.sender.queue(d);
  if (!wait_for([&] { return transfer.done; }, 5e3)) fail("list_write_hold: command transfer did not finish");
  ListStatus status = list_wait();
  b.score.list_command_ended(b.sim.now_ps());
  list_check(add ? "ADD" : "REMOVE", status, expected);
  return status;
}

Aim aim_write(const std::string& label, const ddos::ExemptList& state, const ddos::ListKey& key, bool add,
              unsigned target_slot, const Source& looked_up) {
  Bench& b = *bench;
  Aim aim;
  int last = 0;
  std::vector<int> cycles = command_cycles(state, key, add, &last);
  int write_cycle = -1;
  for (const ListWrite& write : list_monitor.writes)
    if (write.slot == target_slot && write_cycle < 0) write_cycle = write.cycle;
  if (write_cycle < 0) {
    fail(label + ": the command writes no slot " + std::to_string(target_slot));
    return aim;
  }

  // The lookup read comes in cycle 4 after the accept cycle and the hold
  // compare a cycle ahead, so the take is aimed 3 cycles ahead of the write,
  // and one cycle either side if the monitor reports no meeting.
  for (int offset : {write_cycle - 3, write_cycle - 4, write_cycle - 2, write_cycle - 5, write_cycle - 1}) {
    if (offset < 0) continue;
    restore(state);
    b.cpu.write(reg::EVENT_STATUS, ALL_CLASSES);
    list_monitor.clear();
    ddos::Descriptor d = descriptor(Kind::Syn, looked_up, 1);
    b.sim.top->list_aim_offset = static_cast<uint8_t>(offset);
    b.sim.top->list_aim = 1;
    command_with(key, add, d, 600);
    b.sim.top->list_aim = 0;
    drain();
    aim.tries++;
    for (const ListWrite& write : list_monitor.writes)
      if (write.slot == target_slot && write.meeting) {
        aim.met = true;
        aim.held |= write.held;
      }
    if (list_monitor.take_tag != d.tag) fail(label + ": the aimed descriptor was not the one taken");
    uint32_t events = b.cpu.read(reg::EVENT_STATUS);
    uint32_t open = b.cpu.read(EVENT_OPEN);
    if ((events & LIST_PARITY_BIT) || (open & LIST_PARITY_BIT))
      fail(label + ": EV_LIST_PARITY raised by the lookup aimed at the write (EVENT_STATUS " + hex(events) + ")");
    compare_list(label + ", slots written", writes_of(b.score.list));
    if (aim.met) {
      aim.offset = offset;
      break;
    }
  }
  if (!aim.met) fail(label + ": no aimed lookup met the write to slot " + std::to_string(target_slot));
  else if (!aim.held) fail(label + ": the write to slot " + std::to_string(target_slot) + " met its lookup and was not held");
  std::printf("%s: write to slot %u in cycle %d, met at take offset %d after %d tries, %s\n", label.c_str(),
              target_slot, write_cycle, aim.offset, aim.tries, aim.held ? "held" : "not held");
  return aim;
}

}  // namespace

static void test_list_write_hold() {
  Bench& b = *bench;
  drain();
  uint32_t mask_before = b.cpu.read(reg::EVENT_STATUS + 1);
  ddos::ExemptList empty;

  // ADD of a source into an empty bucket, looked up by that source
  Source source = sources_from(0x1D700000, 1)[0];
  ddos::ListKey key = list_key(source);
  ddos::ExemptList trial = empty;
  unsigned added_slot = trial.add(key, false).slot;
  aim_write("list_write_hold, ADD", empty, key, true, added_slot, source);

  // REMOVE of it
  aim_write("list_write_hold, REMOVE", trial, key, false, added_slot, source);

  // the first move of an ADD, looked up by the entry that moves
  Source moving = sources_from(0x1D710000, 1)[0];
  MoveSetup setup = move_setup(list_key(moving), false, 0x0A780000);
  ddos::ExemptList moved = setup.list;
  moved.add(list_key(moving), false);
  if (setup.result.moves != 1) fail("list_write_hold: the move setup gives " + std::to_string(setup.result.moves) + " moves");
  unsigned target = moved.last_writes().front().first;
  Source victim;
  victim.address = moved.last_writes().front().second.low;
  victim.vrf = static_cast<uint16_t>(moved.last_writes().front().second.high & 0xFFFF);
  aim_write("list_write_hold, move", setup.list, list_key(moving), true, target, victim);

  restore(empty);
  b.cpu.write(reg::EVENT_STATUS, ALL_CLASSES);
  b.cpu.write(reg::EVENT_STATUS + 1, mask_before);
}

static RegisterTest register_list_core_reset("list_core_reset", 975, test_list_core_reset);
static RegisterTest register_list_write_hold("list_write_hold", 976, test_list_write_hold);
