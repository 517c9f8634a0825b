#include "tb_source.h"

#include <cstdio>

std::vector<SourcePortEvent> source_port_events;

const char* status_name(unsigned code) {
  static const char* const names[] = {"IDLE", "DONE", "DUPLICATE", "NOT_FOUND", "FULL", "ABORTED", "CLEARING"};
  return code < 7 ? names[code] : "?";
}

SourceStatus decode_source_status(const std::vector<uint32_t>& words) {
  SourceStatus status;
  status.words = words;
  status.words.resize(6, 0);
  const std::vector<uint32_t>& w = status.words;
  status.code = w[0] & 0xF;
  status.hit = (w[0] >> 4) & 1;
  status.way = (w[0] >> 5) & 3;
  status.bank = (w[0] >> 7) & 1;
  status.refused = (w[0] >> 30) & 1;
  status.busy = (w[0] >> 31) & 1;
  status.bucket = w[1] & 0x7FFFF;
  status.tick = (w[1] >> 20) & 0x3FF;
  status.entry.low = (uint64_t{w[3]} << 32) | w[2];
  status.entry.high = static_cast<uint8_t>(w[4] & 0xFF);
  status.rate = w[5] & 0xFFF;
  status.half_open = static_cast<uint8_t>((w[5] >> 16) & 0xFF);
  return status;
}

std::string describe(const SourceStatus& status) {
  char text[200];
  std::snprintf(text, sizeof text,
                "%s hit %d way %u bank %u refused %d busy %d bucket %u tick %u entry %02x_%016llx rate %u half-open %u",
                status_name(status.code), status.hit, status.way, status.bank, status.refused, status.busy,
                status.bucket, status.tick, status.entry.high, static_cast<unsigned long long>(status.entry.low),
                status.rate, status.half_open);
  return text;
}

// BENCH CALLS
// The staging registers keep their value through a core reset, so a source
// staged already is not written again.
static bool staged_valid = false;
static Source staged;

void source_stage(const Source& source) {
  Bench& b = *bench;
  if (staged_valid && staged.address == source.address && staged.vrf == source.vrf && staged.ipv6 == source.ipv6)
    return;
  uint32_t vrf_word = source.vrf | (source.ipv6 ? 1u << 16 : 0u);
  b.cpu.write(reg::SOURCE_KEY_LO, {static_cast<uint32_t>(source.address), static_cast<uint32_t>(source.address >> 32),
                                   vrf_word});
  staged = source;
  staged_valid = true;
}

void source_staging_unknown() { staged_valid = false; }

void source_write(const Source& source, uint32_t command) {
  Bench& b = *bench;
  source_stage(source);
  b.score.source_written(list_key(source), command == reg::SOURCE_PROBE ? ddos::OP_PROBE : ddos::OP_FORGET);
  b.cpu.write(reg::SOURCE_COMMAND, command);
}

uint64_t source_write_start(const Source& source, uint32_t command, SpiTransfer* transfer) {
  Bench& b = *bench;
  source_stage(source);
  b.score.source_written(list_key(source), command == reg::SOURCE_PROBE ? ddos::OP_PROBE : ddos::OP_FORGET);
  *transfer = SpiTransfer{};
  transfer->mosi = {0x02, static_cast<uint8_t>(reg::SOURCE_COMMAND >> 16), static_cast<uint8_t>(reg::SOURCE_COMMAND >> 8),
                    static_cast<uint8_t>(reg::SOURCE_COMMAND), 0, 0, 0, static_cast<uint8_t>(command)};
  uint64_t start = b.sim.now_ps();
  b.spi.start(transfer, start);
  return start;
}

bool source_write_end(SpiTransfer* transfer) {
  if (bench->sim.run_until([&] { return transfer->done; }, 10e3)) return true;
  fail("SPI transfer of SOURCE_COMMAND did not finish");
  bench->cpu.failed = true;
  return false;
}

bool source_wait(SourceStatus* status, double timeout_ns) {
  Bench& b = *bench;
  uint64_t end = b.sim.now_ps() + static_cast<uint64_t>(timeout_ns * 1000);
  while (!b.cpu.failed) {
    uint32_t word = b.cpu.read(reg::SOURCE_STATUS);
    if (!(word >> 31)) break;
    if (b.sim.now_ps() >= end) {
      *status = decode_source_status({word});
      return false;
    }
  }
  *status = decode_source_status(b.cpu.read(reg::SOURCE_STATUS, 6));
  return !status->busy;
}

SourceStatus source_command(const Source& source, uint32_t command, const std::string& label) {
  SourceStatus status;
  source_write(source, command);
  if (!source_wait(&status)) fail(label + ": SOURCE_STATUS still busy after 50 us");
  check_source_result(label, status, ddos::STATUS_DONE);
  return status;
}

int check_source_result(const std::string& label, const SourceStatus& status, unsigned expected_code) {
  Bench& b = *bench;
  int errors = 0;
  auto complain = [&](const std::string& what) {
    errors++;
    fail(label + ": " + what + " (" + describe(status) + ")");
  };
  const auto& ops = b.score.source_ops;
  if (status.busy) complain("SOURCE_STATUS busy");
  if ((status.words[0] >> 8) & 0x3FFFFF) complain("a reserved bit of SOURCE_STATUS is set");
  if (status.code != expected_code)
    complain(std::string("status ") + status_name(status.code) + ", " + status_name(expected_code) + " expected");

  if (expected_code == ddos::STATUS_DONE) {
    if (ops.size() != 1) {
      complain(std::to_string(ops.size()) + " source ops entered the bank queues, one expected");
    } else {
      // On a miss hit, way, entry and the decayed fields are zero, and bank,
      // bucket and tick are still the op's.
      const Scoreboard::SourceOp& op = ops[0];
      bool hit = op.effect.hit;
      ddos::Word72 zero;
      if (status.hit != hit) complain(std::string("hit ") + (hit ? "1" : "0") + " expected");
      if (status.way != (hit ? static_cast<unsigned>(op.effect.way) : 0u))
        complain("way " + std::to_string(hit ? op.effect.way : 0) + " expected");
      if (status.bank != op.bank) complain("bank " + std::to_string(op.bank) + " expected");
      if (status.bucket != op.op.bucket || status.tick != op.op.now)
        complain("bucket " + std::to_string(op.op.bucket) + " and tick " + std::to_string(op.op.now) + " expected");
      if (!(status.entry == (hit ? op.effect.stored : zero))) {
        char text[64];
        std::snprintf(text, sizeof text, "entry %02x_%016llx expected", op.effect.stored.high,
                      static_cast<unsigned long long>(op.effect.stored.low));
        complain(text);
      }
      // Planted fault: the expected rate is one too high, to see the check fail.
      static const bool plant = plusarg("plant", "") == "source";
      uint16_t rate = op.effect.decayed_rate + (plant ? 1 : 0);
      if (status.rate != rate || status.half_open != op.effect.decayed_half_open)
        complain("decayed rate " + std::to_string(rate) + " and half-open count " +
                 std::to_string(op.effect.decayed_half_open) + " expected");
      if (status.words[1] >> 30 || status.words[1] >> 19 & 1 || status.words[4] >> 8 || status.words[5] >> 24 ||
          (status.words[5] >> 12) & 0xF)
        complain("a reserved bit of the result registers is set");
    }
  } else if (expected_code == ddos::STATUS_CLEARING || expected_code == ddos::STATUS_IDLE) {
    if (!ops.empty()) complain(std::to_string(ops.size()) + " source ops entered the bank queues, none expected");
    for (size_t i = 1; i < status.words.size(); i++)
      if (status.words[i]) complain("result register " + std::to_string(i) + " not zero");
    if (status.hit || status.way || status.bank) complain("hit, way or bank not zero");
  } else if (expected_code == ddos::STATUS_ABORTED) {
    if (ops.size() > 1) complain(std::to_string(ops.size()) + " source ops entered the bank queues");
  }
  b.score.source_finished();
  return errors;
}

// SCOREBOARD SIDE
namespace tb {

void Scoreboard::source_written(const ddos::ListKey& key, uint8_t kind) {
  source_pending_ = true;
  source_key_ = key;
  source_kind_ = kind;
  source_ops.clear();
}

void Scoreboard::source_op_accepted(unsigned bank, const ddos::Op& op, uint64_t time_ps) {
  SourceOp record;
  record.bank = bank;
  record.op = op;
  record.time_ps = time_ps;
  source_op_count++;
  if (!source_pending_) {
    error("bank " + std::to_string(bank) + " source op with no source command written", time_ps);
  } else {
    // The cookie bit beside the op is not compared, because it has a meaning
    // only beside a lookup op, which pushes it into the stamp queue.
    bool matched = false;
    for (const auto* key : {&key_, &previous_key_}) {
      unsigned expected_bank = 0;
      ddos::Op expected = ddos::source_op(*key, source_key_, source_kind_, op.now, &expected_bank);
      matched = matched || (expected_bank == bank && expected.kind == op.kind && expected.bucket == op.bucket &&
                            expected.fingerprint == op.fingerprint && op.tag == 0 && op.service == 0 && op.port == 0 &&
                            op.rate_limit == 0 && op.half_open_limit == 0 && op.new_action == 0 &&
                            op.rate_action == 0 && op.half_open_action == 0 && op.untracked_action == 0);
    }
    if (!matched) {
      unsigned expected_bank = 0;
      ddos::Op expected = ddos::source_op(key_, source_key_, source_kind_, op.now, &expected_bank);
      char text[400];
      std::snprintf(text, sizeof text,
                    "bank %u source op (kind %u, bucket %u, fingerprint %07x, tag %u, service %u, port %u, limits "
                    "%u/%u, actions %u%u%u%u) is not the op of the command written (kind %u for source "
                    "%016llx VRF %u IPv6 %d: bank %u, bucket %u, fingerprint %07x, every other field zero)",
                    bank, op.kind, op.bucket, op.fingerprint, op.tag, op.service, op.port, op.rate_limit,
                    op.half_open_limit, op.new_action, op.rate_action, op.half_open_action, op.untracked_action,
                    source_kind_, static_cast<unsigned long long>(source_key_.source), source_key_.vrf,
                    source_key_.ipv6, expected_bank, expected.bucket, expected.fingerprint);
      error(text, time_ps);
    }
  }
  table.apply(bank, op, nullptr, &record.effect);
  source_ops.push_back(record);
}

}  // namespace tb

// DPI MONITOR
extern "C" void tb_source_port(int bank, int core_rst, int done, int hit, int written) {
  if (bench->pins_only) return;
  SourcePortEvent event;
  event.bank = static_cast<unsigned>(bank);
  event.cycle = core_watch->cycles;
  event.in_reset = core_rst != 0;
  event.done = done != 0;
  event.hit = hit != 0;
  event.written = written != 0;
  source_port_events.push_back(event);
  if (source_port_events.size() > 4096) source_port_events.erase(source_port_events.begin(), source_port_events.begin() + 2048);
}
