#include <cstdio>
#include <cstring>
#include <functional>

#include "ddos_driver.h"
#include "tb_source.h"

namespace {

struct SourceHooks {
  SpiTransfer current;
  size_t writes = 0;
  std::function<void()> on_wait;   // called at every poll wait of the driver
};

int source_transfer(void* context, const uint8_t* out, uint8_t* in, size_t length) {
  SourceHooks& hooks = *static_cast<SourceHooks*>(context);
  Bench& b = *bench;
  if (!b.spi.idle()) {
    fail("driver_source: transfer hook entered while an SPI transfer is still running");
    return 1;
  }
  hooks.current = SpiTransfer{};
  hooks.current.mosi.assign(out, out + length);
  b.spi.start(&hooks.current, b.sim.now_ps());
  if (!b.sim.run_until([&] { return hooks.current.done; }, 2000 + length * 8 * 2e9 / b.spi.timing.sclk_hz)) {
    fail("driver_source: SPI transfer of " + std::to_string(length) + " bytes did not finish");
    return 1;
  }
  std::memcpy(in, hooks.current.miso.data(), length);
  hooks.writes += length > 4 && out[0] == 0x02;
  return 0;
}

void source_wait_hook(void* context, uint32_t microseconds) {
  SourceHooks& hooks = *static_cast<SourceHooks*>(context);
  if (hooks.on_wait) hooks.on_wait();
  bench->sim.run_for_ns(1000.0 * microseconds);
}

ddos_source_key driver_key(const Source& source) {
  ddos_source_key key{};
  key.source = source.address;
  key.vrf = source.vrf;
  key.ipv6 = source.ipv6;
  return key;
}

Source source_in_bank(uint64_t base, unsigned bank) {
  for (uint64_t value = base;; value++) {
    Source source = make_source(value, false);
    if (confined(source) && ddos::hash(bench->key, source.address, source.vrf, false).bank == bank) return source;
  }
}

// The driver's result against the registers as the bench reads them, and
// those against the model.
void check_driver_result(const std::string& label, ddos_result result, ddos_result wanted,
                         const ddos_source_result& decoded, unsigned code) {
  if (result != wanted)
    fail("driver_source: " + label + " gave " + ddos_result_name(result) + ", " + ddos_result_name(wanted) + " expected");
  SourceStatus status = decode_source_status(bench->cpu.read(reg::SOURCE_STATUS, 6));
  ddos::Entry entry = ddos::entry_unpack(status.entry);
  bool same = decoded.code == status.code && decoded.refused == status.refused && decoded.busy == status.busy &&
              decoded.hit == status.hit && decoded.way == status.way && decoded.bank == status.bank &&
              decoded.bucket == status.bucket && decoded.tick == status.tick &&
              decoded.entry_words[0] == status.words[2] && decoded.entry_words[1] == status.words[3] &&
              decoded.entry_words[2] == status.words[4] && decoded.decayed_rate == status.rate &&
              decoded.decayed_half_open == status.half_open && decoded.entry.valid == entry.valid &&
              decoded.entry.fingerprint == entry.fingerprint && decoded.entry.half_open == entry.half_open &&
              decoded.entry.rate == entry.rate && decoded.entry.stamp == entry.stamp &&
              decoded.entry.hs_valid == entry.hs_valid && decoded.entry.hs_time == entry.hs_time;
  if (!same && result != DDOS_TIMEOUT)
    fail("driver_source: " + label + ": the driver's result differs from the registers (" + describe(status) + ")");
  check_source_result("driver_source, " + label, status, code);
}

}  // namespace

// The reference driver's source calls against the design: PROBE and FORGET
// of absent and present sources in both banks, the entry decode, a command
// during a table clear, a call while another command is busy, a refused
// command, a time-out and a command cut by a core reset.
void test_driver_source() {
  Bench& b = *bench;
  SourceHooks hooks;
  ddos_device device{};
  device.transfer = source_transfer;
  device.wait = source_wait_hook;
  device.context = &hooks;
  device.poll_interval_us = 1;
  ddos_source_result result{};
  ddos_result outcome;
  b.score.recent_since(b.sim.now_ps());
  if (ddos_init(&device, 1000) != DDOS_OK) fail("driver_source: ddos_init failed");

  // PROBE AND FORGET
  Source present[2] = {source_in_bank(0x1C600000, 0), source_in_bank(0x1C610000, 1)};
  Source absent = source_in_bank(0x1C620000, 1);
  for (const Source& source : present) {
    for (int i = 0; i < 2; i++) b.sender.queue(descriptor(Kind::Syn, source, 1));
    b.sender.queue(descriptor(Kind::Complete, source, 1));
  }
  drain();
  auto call = [&](const std::string& label, const Source& source, bool forget, ddos_result wanted, unsigned code) {
    ddos_source_key key = driver_key(source);
    b.score.source_written(list_key(source), forget ? ddos::OP_FORGET : ddos::OP_PROBE);
    outcome = forget ? ddos_source_forget(&device, &key, DDOS_SOURCE_TIMEOUT_US, &result)
                     : ddos_source_probe(&device, &key, DDOS_SOURCE_TIMEOUT_US, &result);
    check_driver_result(label, outcome, wanted, result, code);
  };
  call("probe of an absent source", absent, false, DDOS_OK, ddos::STATUS_DONE);
  if (result.hit) fail("driver_source: probe of an absent source hit");
  for (const Source& source : present) {
    call("probe of a present source", source, false, DDOS_OK, ddos::STATUS_DONE);
    if (!result.hit || !result.entry.hs_valid) fail("driver_source: probe of a source with a handshake decoded otherwise");
    call("forget of a present source", source, true, DDOS_OK, ddos::STATUS_DONE);
    if (!result.hit) fail("driver_source: forget of a present source missed");
    call("probe after the forget", source, false, DDOS_OK, ddos::STATUS_DONE);
    if (result.hit) fail("driver_source: the source is still there after its forget");
  }
  call("forget of an absent source", absent, true, DDOS_OK, ddos::STATUS_DONE);
  ddos::Descriptor again = descriptor(Kind::Syn, present[0], 1);
  b.sender.queue(again);
  drain();
  const SentDescriptor* record = b.score.record(again.tag);
  if (!record || record->verdicts != 1 || record->received.reason != ddos::NEW)
    fail("driver_source: a SYN after the forget was not NEW");

  // DURING A CLEAR
  int clears = core_watch->clears;
  b.cpu.write(reg::HASH_KEY, {b.key[0], b.key[1], b.key[2], b.key[3]});
  b.score.set_key(b.key);
  b.cpu.write(reg::KEY_COMMIT, 1);
  if (!wait_for([&] { return core_watch->clears > clears; }, 20e3)) fail("driver_source: no clear after the commit");
  call("probe during a clear", present[1], false, DDOS_CLEARING, ddos::STATUS_CLEARING);
  if (!wait_clear_done()) fail("driver_source: table clear did not end");
  b.score.key_settled();

  // BUSY, REFUSED AND TIME-OUT
  // The bench's command is held at its bank port while the driver calls.
  b.sender.queue(descriptor(Kind::Syn, present[0], 1));
  drain();
  b.sim.top->hold_source_op = 1;
  source_staging_unknown();
  source_write(present[0], reg::SOURCE_PROBE);
  size_t writes = hooks.writes;
  ddos_source_key key = driver_key(absent);
  outcome = ddos_source_forget(&device, &key, DDOS_SOURCE_TIMEOUT_US, &result);
  if (outcome != DDOS_BUSY || hooks.writes != writes)
    fail(std::string("driver_source: forget while busy gave ") + ddos_result_name(outcome) + " with " +
         std::to_string(hooks.writes - writes) + " writes, DDOS_BUSY and none expected");
  outcome = ddos_source_wait(&device, 5, &result);
  if (outcome != DDOS_TIMEOUT || !result.busy)
    fail(std::string("driver_source: a 5 us wait on a held command gave ") + ddos_result_name(outcome));
  b.cpu.write(reg::SOURCE_COMMAND, reg::SOURCE_FORGET);
  hooks.on_wait = [&] { b.sim.top->hold_source_op = 0; };
  outcome = ddos_source_wait(&device, DDOS_SOURCE_TIMEOUT_US, &result);
  hooks.on_wait = nullptr;
  check_driver_result("wait for a command with a second one refused", outcome, DDOS_REFUSED, result, ddos::STATUS_DONE);
  if (!result.hit) fail("driver_source: the held probe missed its source");

  // CORE RESET
  // A forget is held at its bank port, and the driver's first poll wait
  // forces a core reset.
  bool pulsed = false;
  int resets = core_watch->core_resets;
  b.sim.top->hold_source_op = 1;
  hooks.on_wait = [&] {
    if (pulsed) return;
    pulsed = true;
    b.sim.top->core_reset_pulse = 1;
    wait_for([&] { return core_watch->core_resets > resets; }, 5e3);
    b.sim.top->core_reset_pulse = 0;
    b.sim.top->hold_source_op = 0;
    wait_for([&] { return !b.sim.top->core_rst_tap; }, 5e3);
  };
  b.score.recent_since(b.sim.now_ps());
  call("forget cut by a core reset", present[0], true, DDOS_ABORTED, ddos::STATUS_ABORTED);
  hooks.on_wait = nullptr;
  if (!pulsed || core_watch->core_resets != resets + 1) fail("driver_source: the core reset was not made in the poll");
  b.score.mark_in_flight_lost(core_watch->reset_rise_ps - 2000000, core_watch->reset_fall_ps + 300000);
  call("probe after the core reset", present[0], false, DDOS_OK, ddos::STATUS_DONE);
  if (!result.hit) fail("driver_source: a forget that never reached its bank queue removed the source");
  source_staging_unknown();
  std::printf("driver_source: %zu write transfers of the driver\n", hooks.writes);
}

static RegisterTest register_driver_source("driver_source", 959, test_driver_source, false);
