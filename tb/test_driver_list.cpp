#include <algorithm>
#include <array>
#include <cstdio>
#include <cstring>

#include "ddos_driver.h"
#include "tb_bench.h"

namespace {

// The checks use the testbench's own addresses and the model, never the
// driver's header, so that a wrong field in the driver shows up.
constexpr uint32_t EVENT_MASK = reg::EVENT_STATUS + 1;
constexpr uint32_t ALL_CLASSES = 0x1FFFF;
constexpr uint32_t LIST_PARITY_BIT = 1u << list_reg::EV_LIST_PARITY;

// HOOKS
// The same hooks as the driver test: one SpiTransfer per driver transfer at
// the CPU model's timing, and a wait that runs the simulation.
struct Hooks {
  SpiTransfer current;
  size_t transfers = 0;
};

int transfer_hook(void* context, const uint8_t* out, uint8_t* in, size_t length) {
  Hooks& hooks = *static_cast<Hooks*>(context);
  Bench& b = *bench;
  if (!b.spi.idle()) {
    fail("driver_list: transfer hook entered while an SPI transfer is still running");
    return 1;
  }
  hooks.current.mosi.assign(out, out + length);
  b.spi.start(&hooks.current, b.sim.now_ps());
  double timeout_ns = 2000 + length * 8 * 2e9 / b.spi.timing.sclk_hz;
  if (!b.sim.run_until([&] { return hooks.current.done; }, timeout_ns)) {
    fail("driver_list: SPI transfer of " + std::to_string(length) + " bytes did not finish");
    return 1;
  }
  std::memcpy(in, hooks.current.miso.data(), length);
  hooks.transfers++;
  return 0;
}

void wait_hook(void*, uint32_t microseconds) { bench->sim.run_for_ns(1000.0 * microseconds); }

void expect(ddos_result result, ddos_result wanted, const std::string& call) {
  if (result != wanted)
    fail("driver_list: " + call + " gave " + ddos_result_name(result) + ", " + ddos_result_name(wanted) + " expected");
}

ddos_source_key driver_key(const ddos::ListKey& key) {
  ddos_source_key out{};
  out.source = key.source;
  out.vrf = key.vrf;
  out.ipv6 = key.ipv6;
  return out;
}

// Status fields against the model's result: the slot for DONE, DUPLICATE
// and NOT_FOUND, the moves for an ADD that is DONE.
void expect_status(const ddos_list_status& status, const ddos::ListResult& model, bool add, const std::string& call) {
  bool slot_given = model.status == ddos::STATUS_DONE || model.status == ddos::STATUS_DUPLICATE ||
                    model.status == ddos::STATUS_NOT_FOUND;
  if (status.code != model.status || status.refused || status.busy || (slot_given && status.slot != model.slot) ||
      (add && model.status == ddos::STATUS_DONE && status.moves != model.moves))
    fail("driver_list: " + call + " decoded code " + std::to_string(status.code) + " slot " +
         std::to_string(status.slot) + " moves " + std::to_string(status.moves) + ", model code " +
         std::to_string(model.status) + " slot " + std::to_string(model.slot) + " moves " + std::to_string(model.moves));
}

// A decoded slot against the model's word
bool same_slot(const ddos_list_slot& slot, const ddos::Word84& word) {
  ddos::ListKey key = ddos::list_word_key(word);
  return slot.key.source == key.source && slot.key.vrf == key.vrf && slot.key.ipv6 == key.ipv6 &&
         slot.action == (word.high >> 17 & 1) && slot.valid == (word.high >> 18 & 1) &&
         slot.parity == (word.high >> 19 & 1) && slot.parity_error == !ddos::list_parity_ok(word);
}

}  // namespace

// The reference driver's list calls, the exempt count and the 5-bit event
// class, against the design and the model.
static void test_driver_list() {
  Bench& b = *bench;
  Hooks hooks;
  ddos_device device{};
  device.transfer = transfer_hook;
  device.wait = wait_hook;
  device.context = &hooks;
  device.poll_interval_us = 1;
  drain();
  expect(ddos_init(&device, 1000), DDOS_OK, "ddos_init");

  auto listed = [&](const ddos::ListKey& key, bool add, bool cookie, ddos_list_status* status) {
    b.score.list_command_started(b.sim.now_ps());
    ddos::ListResult model = add ? b.score.list.add(key, cookie) : b.score.list.remove(key);
    ddos_source_key out = driver_key(key);
    ddos_result result = add ? ddos_list_add(&device, &out, cookie ? DDOS_LIST_COOKIE : DDOS_LIST_PASS,
                                             DDOS_LIST_TIMEOUT_US, status)
                             : ddos_list_remove(&device, &out, DDOS_LIST_TIMEOUT_US, status);
    b.score.list_command_ended(b.sim.now_ps());
    expect_status(*status, model, add, add ? "ddos_list_add" : "ddos_list_remove");
    return result;
  };

  // BAD ARGUMENTS
  size_t transfers = hooks.transfers;
  ddos_source_key key{};
  ddos_list_status status{};
  ddos_list_slot slot{};
  expect(ddos_list_add(&device, &key, 2, DDOS_LIST_TIMEOUT_US, &status), DDOS_BAD_ARGUMENT, "ddos_list_add with action 2");
  key.ipv6 = 2;
  expect(ddos_list_remove(&device, &key, DDOS_LIST_TIMEOUT_US, &status), DDOS_BAD_ARGUMENT,
         "ddos_list_remove with IPV6 2");
  expect(ddos_list_slots_read(&device, 4095, 2, &slot), DDOS_BAD_ARGUMENT, "ddos_list_slots_read past slot 4095");
  expect(ddos_list_slots_read(&device, 0, 0, &slot), DDOS_BAD_ARGUMENT, "ddos_list_slots_read of no slot");
  if (hooks.transfers != transfers) fail("driver_list: a call with a bad argument made a transfer");

  // ADD, DUPLICATE, NOT_FOUND
  Source pass_source = sources_from(0x1D600000, 1)[0];
  Source cookie_source = sources_from(0x20010DB81D600000ull, 1, true)[0];
  ddos::ListKey pass_key = list_key(pass_source);
  ddos::ListKey cookie_key = list_key(cookie_source);
  ddos::ListKey absent = list_key(sources_from(0x1D610000, 1)[0]);
  expect(listed(pass_key, true, false, &status), DDOS_OK, "ddos_list_add");
  unsigned pass_slot = status.slot;
  expect(listed(cookie_key, true, true, &status), DDOS_OK, "ddos_list_add");
  unsigned cookie_slot = status.slot;
  expect(listed(pass_key, true, true, &status), DDOS_DUPLICATE, "ddos_list_add of a listed key");
  expect(listed(absent, false, false, &status), DDOS_NOT_FOUND, "ddos_list_remove of a key not listed");

  // SLOT READS
  // One slot, then a run of eight around the other. A run across the
  // driver's 64-slot chunks would take 420 us of SPI time.
  expect(ddos_list_slot_read(&device, pass_slot, &slot), DDOS_OK, "ddos_list_slot_read");
  if (!same_slot(slot, b.score.list.slot(pass_slot))) fail("driver_list: slot " + std::to_string(pass_slot) + " decoded otherwise than the model");
  unsigned first = std::min(cookie_slot / 8 * 8, ddos::kListSlots - 8);
  std::vector<ddos_list_slot> run(8);
  expect(ddos_list_slots_read(&device, first, run.size(), run.data()), DDOS_OK, "ddos_list_slots_read");
  int differ = 0;
  for (unsigned i = 0; i < run.size(); i++)
    if (!same_slot(run[i], b.score.list.slot(first + i)) && ++differ <= 4)
      fail("driver_list: slot " + std::to_string(first + i) + " of the burst decoded otherwise than the model");

  // FILL
  // Four keys on one bucket pair, a duplicate, then a fifth on the pair, which
  // stops the fill with FULL.
  std::vector<ddos::ListKey> pair = list_keys_on(5, 0x7B00, 0x0A650000);
  std::vector<ddos_list_entry> entries;
  for (int i = 0; i < 4; i++) entries.push_back({driver_key(pair[i]), static_cast<uint8_t>(i % 2)});
  entries.push_back({driver_key(pass_key), DDOS_LIST_COOKIE});
  entries.push_back({driver_key(pair[4]), DDOS_LIST_PASS});
  entries.push_back({driver_key(absent), DDOS_LIST_PASS});
  b.score.list_command_started(b.sim.now_ps());
  ddos::ListResult model_last;
  for (int i = 0; i < 4; i++) b.score.list.add(pair[i], i % 2);
  b.score.list.add(pass_key, true);
  model_last = b.score.list.add(pair[4], false);
  struct ddos_list_fill fill{};
  ddos_result filled = ddos_list_fill(&device, entries.data(), entries.size(), DDOS_LIST_TIMEOUT_US, &fill);
  b.score.list_command_ended(b.sim.now_ps());
  expect(filled, model_last.status == ddos::STATUS_FULL ? DDOS_FULL : DDOS_OK, "ddos_list_fill");
  if (fill.added != 4 || fill.duplicates != 1 || fill.next != 5)
    fail("driver_list: ddos_list_fill added " + std::to_string(fill.added) + " with " + std::to_string(fill.duplicates) +
         " duplicates and stopped at entry " + std::to_string(fill.next) + ", 4, 1 and 5 expected");
  expect_status(fill.status, model_last, true, "ddos_list_fill's last status");
  std::vector<unsigned> pair_slots;
  for (int i = 0; i < 4; i++) pair_slots.push_back(2048 * (i / 2) + 2 * (i < 2 ? ddos::list_index0(pair[0]) : ddos::list_index1(pair[0])) + i % 2);
  compare_list("driver_list, after the fill", pair_slots);

  // WAIT after a command the bench wrote
  b.score.list_command_started(b.sim.now_ps());
  ddos::ListResult model = b.score.list.remove(pair[0]);
  list_write(pair[0], list_reg::REMOVE);
  expect(ddos_list_wait(&device, DDOS_LIST_TIMEOUT_US, &status), DDOS_OK, "ddos_list_wait");
  b.score.list_command_ended(b.sim.now_ps());
  expect_status(status, model, false, "ddos_list_wait");
  for (int i = 1; i < 4; i++) expect(listed(pair[i], false, false, &status), DDOS_OK, "ddos_list_remove");

  // EXEMPT COUNT
  uint32_t count_before = 0;
  ExemptCount exempt_before = exempt_count();
  expect(ddos_exempt_count_read(&device, &count_before), DDOS_OK, "ddos_exempt_count_read");
  for (int i = 0; i < 12; i++) b.sender.queue(descriptor(i % 3 ? Kind::Syn : Kind::Close, i % 2 ? pass_source : cookie_source, 1));
  drain();
  uint32_t count_after = 0;
  expect(ddos_exempt_count_read(&device, &count_after), DDOS_OK, "ddos_exempt_count_read");
  uint64_t seen = b.score.reason_counts[ddos::EXEMPT] - exempt_before.verdicts;
  if (count_before != exempt_before.statistic || count_after - count_before != seen || seen != 12)
    fail("driver_list: ddos_exempt_count_read moved by " + std::to_string(count_after - count_before) + " for " +
         std::to_string(seen) + " EXEMPT verdicts of 12 descriptors");

  // EVENT CLASS 16
  // A slot planted with PARITY_TEST, looked up by three SYNs of its source,
  // with only EV_LIST_PARITY unmasked.
  Source planted_source = sources_from(0x1D620000, 1)[0];
  ddos::ListKey planted = list_key(planted_source);
  b.cpu.write(reg::EVENT_STATUS, ALL_CLASSES);
  for (int round = 0; round < 2; round++) {
    b.cpu.write(reg::EVENT_STATUS + 5, 1);
    b.cpu.write(reg::EVENT_STATUS + 3, b.cpu.read(reg::EVENT_STATUS + 5));
  }
  expect(ddos_interrupt_mask(&device, ALL_CLASSES & ~LIST_PARITY_BIT), DDOS_OK, "ddos_interrupt_mask");
  list_add(planted, false, true);
  for (int i = 0; i < 3; i++) b.sender.queue(descriptor(Kind::Syn, planted_source, 1));
  drain();
  b.sim.run_for_ns(1000);
  if (b.sim.top->irq_n) fail("driver_list: irq_n_pin high with EV_LIST_PARITY unmasked and set");
  ddos_interrupt interrupt{};
  expect(ddos_interrupt_service(&device, &interrupt), DDOS_OK, "ddos_interrupt_service");
  long parity_count = 0;
  int other_records = 0;
  for (size_t i = 0; i < interrupt.record_count; i++) {
    if (interrupt.records[i].event_class == list_reg::EV_LIST_PARITY) parity_count += interrupt.records[i].count;
    else other_records++;
  }
  const char* name = ddos_event_class_name(list_reg::EV_LIST_PARITY);
  if (interrupt.classes != LIST_PARITY_BIT || parity_count != 3 || !name || std::string(name) != "LIST_PARITY")
    fail("driver_list: ddos_interrupt_service decoded causes " + std::to_string(interrupt.classes) + " and " +
         std::to_string(parity_count) + " EV_LIST_PARITY events for 3 lookups, class 16 named " +
         (name ? name : "nothing"));
  b.sim.run_for_ns(1000);
  if (!b.sim.top->irq_n) fail("driver_list: irq_n_pin low 1 us after the service");
  expect(listed(planted, false, false, &status), DDOS_NOT_FOUND, "ddos_list_remove of a source whose slot fails parity");
  expect(ddos_interrupt_mask(&device, ALL_CLASSES), DDOS_OK, "ddos_interrupt_mask");

  // ABORTED
  // A core reset aimed 2 cycles after the command write cuts the driver's ADD.
  b.sim.top->list_reset_offset = 2;
  b.sim.top->list_reset_aim = 1;
  ddos::ExemptList kept = b.score.list;
  b.score.list_command_started(b.sim.now_ps());
  ddos::ListKey cut = list_key(sources_from(0x1D630000, 1)[0]);
  ddos::ListResult cut_model = b.score.list.add(cut, false);
  ddos_source_key cut_key = driver_key(cut);
  ddos_result aborted = ddos_list_add(&device, &cut_key, DDOS_LIST_PASS, DDOS_LIST_TIMEOUT_US, &status);
  b.sim.top->list_reset_aim = 0;
  b.score.list_command_ended(b.sim.now_ps());
  expect(aborted, DDOS_ABORTED, "ddos_list_add cut by a core reset");
  std::vector<unsigned> cut_slots;
  for (const auto& [written, word] : b.score.list.last_writes()) cut_slots.push_back(written);
  std::vector<ListSlot> read = list_read(cut_slots.empty() ? 0 : cut_slots[0], 1);
  if (!cut_slots.empty() && !(read[0].word == b.score.list.slot(cut_slots[0])) &&
      !(read[0].word == kept.slot(cut_slots[0])))
    fail("driver_list: the cut ADD left slot " + std::to_string(cut_slots[0]) + " neither as before nor as after");
  if (!cut_slots.empty()) b.score.list.set_slot(cut_slots[0], read[0].word);
  if (cut_model.status != ddos::STATUS_DONE) fail("driver_list: the model's ADD for the cut command did not end DONE");
  ddos_list_status cut_status{};
  listed(cut, false, false, &cut_status);

  expect(listed(pass_key, false, false, &status), DDOS_OK, "ddos_list_remove");
  expect(listed(cookie_key, false, false, &status), DDOS_OK, "ddos_list_remove");
  std::printf("driver_list: %zu transfers, slots %u and %u, fill of %zu entries stopped at %zu, %u EXEMPT counted, "
              "%ld parity events in the service, %d other records\n",
              hooks.transfers, pass_slot, cookie_slot, entries.size(), fill.next, count_after - count_before,
              parity_count, other_records);
}

static RegisterTest register_driver_list("driver_list", 970, test_driver_list);
