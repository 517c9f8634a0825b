#include "tb_spi.h"

#include <algorithm>
#include <cstdio>

namespace tb {

// TRANSFER FORMAT
constexpr uint8_t COMMAND_WRITE = 0x02;
constexpr uint8_t COMMAND_READ = 0x0B;
constexpr int READ_DUMMY_BYTES = 1;
constexpr uint8_t STATUS_READY = 0xA0;

SpiAgent::SpiAgent(uint8_t* sclk, uint8_t* cs_n, uint8_t* mosi, const uint8_t* miso)
    : sclk_(sclk), cs_n_(cs_n), mosi_(mosi), miso_(miso) {
  *sclk_ = 0;
  *cs_n_ = 1;
  *mosi_ = 0;
}

uint64_t SpiAgent::next_ps() const { return phase_ == Phase::Idle ? UINT64_MAX : next_; }

void SpiAgent::start(SpiTransfer* transfer, uint64_t now_ps) {
  transfer_ = transfer;
  transfer_->miso.assign(transfer_->mosi.size(), 0);
  transfer_->done = false;
  bit_ = 0;
  phase_ = Phase::Setup;
  next_ = now_ps + 1;
}

void SpiAgent::drive_bit() { *mosi_ = (transfer_->mosi[bit_ / 8] >> (7 - bit_ % 8)) & 1; }

void SpiAgent::fire(uint64_t now_ps) {
  uint64_t half_ps = static_cast<uint64_t>(0.5e12 / timing.sclk_hz);
  size_t bits = transfer_->mosi.size() * 8;
  switch (phase_) {
    case Phase::Setup:
      *cs_n_ = 0;
      drive_bit();
      phase_ = Phase::High;
      next_ = now_ps + static_cast<uint64_t>(timing.cs_setup_ns * 1000);
      break;

    case Phase::High:
      if (*miso_) transfer_->miso[bit_ / 8] |= static_cast<uint8_t>(0x80 >> (bit_ % 8));
      *sclk_ = 1;
      last_rise_ = now_ps;
      if (bit_ + 1 == bits && timing.cs_hold_ns * 1000 < half_ps) {
        // chip select rises before the last falling edge
        phase_ = Phase::Hold;
        next_ = now_ps + static_cast<uint64_t>(timing.cs_hold_ns * 1000);
      } else {
        phase_ = Phase::Low;
        next_ = now_ps + half_ps;
      }
      break;

    case Phase::Low:
      *sclk_ = 0;
      bit_++;
      if (bit_ < bits) {
        drive_bit();
        phase_ = Phase::High;
        next_ = now_ps + half_ps;
      } else {
        phase_ = Phase::Hold;
        uint64_t hold_end = last_rise_ + static_cast<uint64_t>(timing.cs_hold_ns * 1000);
        next_ = std::max(now_ps + 1, hold_end);
      }
      break;

    case Phase::Hold:
      *cs_n_ = 1;
      *mosi_ = 0;
      if (*sclk_) {
        phase_ = Phase::Fall;
        next_ = last_rise_ + half_ps;
      } else {
        phase_ = Phase::Gap;
        next_ = now_ps + static_cast<uint64_t>(timing.cs_high_ns * 1000);
      }
      break;

    case Phase::Fall:
      *sclk_ = 0;
      phase_ = Phase::Gap;
      next_ = last_rise_ + static_cast<uint64_t>(timing.cs_hold_ns * 1000) +
              static_cast<uint64_t>(timing.cs_high_ns * 1000);
      break;

    case Phase::Gap:
      transfer_->done = true;
      transfer_ = nullptr;
      phase_ = Phase::Idle;
      break;

    case Phase::Idle:
      break;
  }
}

void Cpu::run(SpiTransfer& transfer) {
  spi_.start(&transfer, sim_.now_ps());
  double bits = transfer.mosi.size() * 8.0;
  double timeout_ns = 2000 + bits * 2e9 / spi_.timing.sclk_hz;
  if (!sim_.run_until([&] { return transfer.done; }, timeout_ns)) {
    std::printf("ERROR SPI transfer did not finish\n");
    failed = true;
  }
}

static void put_header(std::vector<uint8_t>& bytes, uint8_t command, uint32_t address) {
  bytes.push_back(command);
  bytes.push_back(static_cast<uint8_t>(address >> 16));
  bytes.push_back(static_cast<uint8_t>(address >> 8));
  bytes.push_back(static_cast<uint8_t>(address));
}

void Cpu::write(uint32_t address, const std::vector<uint32_t>& words) {
  SpiTransfer transfer;
  put_header(transfer.mosi, COMMAND_WRITE, address);
  for (uint32_t word : words)
    for (int shift = 24; shift >= 0; shift -= 8) transfer.mosi.push_back(static_cast<uint8_t>(word >> shift));
  run(transfer);
  if (on_write) on_write(address, words);
}

uint8_t Cpu::status_byte() {
  SpiTransfer transfer;
  transfer.mosi.push_back(0x00);
  run(transfer);
  return transfer.miso[0];
}

bool Cpu::wait_ready(double timeout_ns) {
  uint64_t end = sim_.now_ps() + static_cast<uint64_t>(timeout_ns * 1000);
  while (sim_.now_ps() < end && !failed)
    if (status_byte() == STATUS_READY) return true;
  return false;
}

std::vector<uint32_t> Cpu::read(uint32_t address, size_t count) {
  SpiTransfer transfer;
  put_header(transfer.mosi, COMMAND_READ, address);
  size_t data_start = transfer.mosi.size() + READ_DUMMY_BYTES;
  transfer.mosi.resize(data_start + 4 * count, 0);
  run(transfer);
  std::vector<uint32_t> words(count);
  for (size_t i = 0; i < count; i++)
    for (int k = 0; k < 4; k++) words[i] = (words[i] << 8) | transfer.miso[data_start + 4 * i + k];
  return words;
}

}  // namespace tb
