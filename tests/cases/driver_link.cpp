#include <cstdio>

#include "ddos_driver.h"

static int no_transfer(void*, const uint8_t*, uint8_t*, size_t) { return -1; }
static void no_wait(void*, uint32_t) {}

int main() {
  static ddos_device device;
  device.transfer = no_transfer;
  device.wait = no_wait;
  device.poll_interval_us = 1;
  ddos_result result = ddos_init(&device, 10);
  std::printf("%s\n", ddos_result_name(result));
  return result == DDOS_TRANSFER_FAILED ? 0 : 1;
}
