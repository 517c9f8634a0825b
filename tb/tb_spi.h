#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <vector>

#include "tb_sim.h"

namespace tb {

// defaults at the port's limits
struct SpiTiming {
  double sclk_hz = 20e6;
  double cs_setup_ns = 20;    // chip select low to first SCLK rise
  double cs_hold_ns = 10;     // last SCLK rise to chip select high
  double cs_high_ns = 50;     // chip select high between transfers
};

struct SpiTransfer {
  std::vector<uint8_t> mosi;      // shifted out MSB first
  std::vector<uint8_t> miso;      // filled as the transfer runs
  bool done = false;
};

class SpiAgent : public Agent {
 public:
  SpiAgent(uint8_t* sclk, uint8_t* cs_n, uint8_t* mosi, const uint8_t* miso);
  uint64_t next_ps() const override;
  void fire(uint64_t now_ps) override;
  void start(SpiTransfer* transfer, uint64_t now_ps);
  bool idle() const { return transfer_ == nullptr; }
  SpiTiming timing;

 private:
  enum class Phase { Idle, Setup, High, Low, Hold, Fall, Gap };
  uint8_t *sclk_, *cs_n_, *mosi_;
  const uint8_t* miso_;
  SpiTransfer* transfer_ = nullptr;
  Phase phase_ = Phase::Idle;
  size_t bit_ = 0;
  uint64_t next_ = UINT64_MAX;
  uint64_t last_rise_ = 0;
  void drive_bit();
};

// Register accesses built on the SPI transfer format.
class Cpu {
 public:
  Cpu(Sim& sim, SpiAgent& spi) : sim_(sim), spi_(spi) {}
  void write(uint32_t address, const std::vector<uint32_t>& words);
  void write(uint32_t address, uint32_t word) { write(address, std::vector<uint32_t>{word}); }
  std::vector<uint32_t> read(uint32_t address, size_t count);
  uint32_t read(uint32_t address) { return read(address, 1)[0]; }
  uint8_t status_byte();                           // a transfer of one ignored command byte
  bool wait_ready(double timeout_ns);              // polls until the status byte reads 0xA0
  bool failed = false;
  std::function<void(uint32_t, const std::vector<uint32_t>&)> on_write;   // after every write transfer

 private:
  void run(SpiTransfer& transfer);
  Sim& sim_;
  SpiAgent& spi_;
};

}  // namespace tb
