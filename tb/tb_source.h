#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "tb_bench.h"

// OPERATOR WINDOW, SOURCE COMMANDS
namespace reg {
constexpr uint32_t SOURCE_KEY_LO = 0x040008;    // LO, HI, VRF and COMMAND follow each other
constexpr uint32_t SOURCE_COMMAND = 0x04000B;
constexpr uint32_t SOURCE_STATUS = 0x04000C;    // STATUS, BUCKET, ENTRY_LO, ENTRY_MID, ENTRY_HI, DECAYED
constexpr uint32_t SOURCE_PROBE = 1;
constexpr uint32_t SOURCE_FORGET = 2;
}  // namespace reg

struct SourceStatus {
  std::vector<uint32_t> words;   // SOURCE_STATUS to SOURCE_DECAYED as read
  unsigned code = 0;
  bool hit = false;
  unsigned way = 0;
  unsigned bank = 0;
  bool refused = false;
  bool busy = false;
  uint32_t bucket = 0;
  uint16_t tick = 0;
  ddos::Word72 entry;
  uint16_t rate = 0;
  uint8_t half_open = 0;
};

SourceStatus decode_source_status(const std::vector<uint32_t>& words);
std::string describe(const SourceStatus& status);
const char* status_name(unsigned code);

// Stages the source and writes the command word. The scoreboard then takes
// exactly one source op of that kind for that source.
void source_stage(const Source& source);
void source_write(const Source& source, uint32_t command);

// The same with the command transfer started and left running, for tests
// that place other stimulus against it. Returns the transfer's start time.
uint64_t source_write_start(const Source& source, uint32_t command, tb::SpiTransfer* transfer);
bool source_write_end(tb::SpiTransfer* transfer);

// After another writer (the reference driver) has staged a source.
void source_staging_unknown();

// Polls SOURCE_STATUS until busy falls, then reads the six result registers.
bool source_wait(SourceStatus* status, double timeout_ns = 50e3);

// Both of the above, and the result checked against the model.
SourceStatus source_command(const Source& source, uint32_t command, const std::string& label);

// The result registers against the scoreboard's source op. DONE needs exactly
// one op and the model's effect, CLEARING needs none and zeros. Returns the
// errors raised, and ends the command in the scoreboard.
int check_source_result(const std::string& label, const SourceStatus& status, unsigned expected_code);

// ENGINE SOURCE PORTS
// Source results and FORGET written pulses at the engine ports, in core cycles
// of the core watch.
struct SourcePortEvent {
  unsigned bank = 0;
  uint64_t cycle = 0;
  bool in_reset = false;
  bool done = false;
  bool hit = false;
  bool written = false;
};

extern std::vector<SourcePortEvent> source_port_events;

// The reference driver's source calls, run at the end of the driver test.
void test_driver_source();
