#include "ddos_driver.h"

#include <string.h>

/* TRANSFER FORMAT */
#define COMMAND_NONE            0x00u
#define COMMAND_WRITE           0x02u
#define COMMAND_READ            0x0Bu
#define HEADER_BYTES            4u
#define READ_DATA_START         5u   /* header and one byte of dummy cycles */
#define STATUS_PATTERN_MASK     0xFEu
#define ADDRESS_LIMIT           0x1000000u

/* FIELDS */
#define EVENT_POINTER_MASK      (DDOS_EVENTS_HEAD_WRAP_MASK | DDOS_EVENTS_HEAD_INDEX_MASK)
#define EVENT_CLASS_MASK        ((1u << DDOS_EVENTS_CLASSES) - 1u)
#define EVENT_CHUNK_RECORDS     16u
#define RESET_MARK              0x5A5AA5A5u

#define POLICY_FIELDS_MASK                                                                     \
  (DDOS_POLICY_ENTRY_ENABLE_MASK | DDOS_POLICY_ENTRY_NEW_ACTION_MASK |                         \
   DDOS_POLICY_ENTRY_RATE_ACTION_MASK | DDOS_POLICY_ENTRY_HALF_OPEN_ACTION_MASK |              \
   DDOS_POLICY_ENTRY_UNTRACKED_ACTION_MASK | DDOS_POLICY_ENTRY_OVERLOAD_ACTION_MASK |          \
   DDOS_POLICY_ENTRY_RATE_LIMIT_MASK | DDOS_POLICY_ENTRY_HALF_OPEN_LIMIT_MASK)

/* HELPERS */
static int device_valid(const struct ddos_device *device)
{
  return device != NULL && device->transfer != NULL && device->wait != NULL && device->poll_interval_us != 0;
}

static int range_valid(uint32_t address, size_t count)
{
  return count != 0 && address < ADDRESS_LIMIT && count <= ADDRESS_LIMIT - address;
}

static void put_header(uint8_t *bytes, uint8_t command, uint32_t address)
{
  bytes[0] = command;
  bytes[1] = (uint8_t)(address >> 16);
  bytes[2] = (uint8_t)(address >> 8);
  bytes[3] = (uint8_t)address;
}

static void put_word(uint8_t *bytes, uint32_t word)
{
  bytes[0] = (uint8_t)(word >> 24);
  bytes[1] = (uint8_t)(word >> 16);
  bytes[2] = (uint8_t)(word >> 8);
  bytes[3] = (uint8_t)word;
}

static uint32_t get_word(const uint8_t *bytes)
{
  return ((uint32_t)bytes[0] << 24) | ((uint32_t)bytes[1] << 16) | ((uint32_t)bytes[2] << 8) | bytes[3];
}

static uint32_t field(uint32_t word, uint32_t mask, uint32_t shift)
{
  return (word & mask) >> shift;
}

/* The status byte leads every transfer. Its busy bit can be set right after
   a write to a slow window, which is normal, so only the fixed pattern is
   checked. A port in power-on reset or a missing device fails here. */
static enum ddos_result run_transfer(struct ddos_device *device, size_t length)
{
  memset(device->in, 0, length);
  if (device->transfer(device->context, device->out, device->in, length) != 0)
    return DDOS_TRANSFER_FAILED;
  if ((device->in[0] & STATUS_PATTERN_MASK) != DDOS_STATUS_READY)
    return DDOS_TRANSFER_FAILED;
  return DDOS_OK;
}

static enum ddos_result read_status_byte(struct ddos_device *device, uint8_t *status)
{
  device->out[0] = COMMAND_NONE;
  device->in[0] = 0;
  if (device->transfer(device->context, device->out, device->in, 1) != 0)
    return DDOS_TRANSFER_FAILED;
  *status = device->in[0];
  return DDOS_OK;
}

static enum ddos_result read_status_word(struct ddos_device *device, uint32_t *status)
{
  return ddos_read(device, DDOS_REG_STATUS, status);
}

/* Polls STATUS until the masked bits equal want. The bound counts the waits
   only, so the real time is longer by the transfers. */
static enum ddos_result wait_status(struct ddos_device *device, uint32_t timeout_us, uint32_t mask, uint32_t want)
{
  uint64_t waited = 0;
  uint32_t status;
  enum ddos_result result;

  for (;;) {
    result = read_status_word(device, &status);
    if (result != DDOS_OK)
      return result;
    if ((status & mask) == want)
      return DDOS_OK;
    if (waited >= timeout_us)
      return DDOS_TIMEOUT;
    device->wait(device->context, device->poll_interval_us);
    waited += device->poll_interval_us;
  }
}

/* SETUP */
const char *ddos_result_name(enum ddos_result result)
{
  switch (result) {
    case DDOS_OK: return "ok";
    case DDOS_TIMEOUT: return "timeout";
    case DDOS_BAD_ARGUMENT: return "bad argument";
    case DDOS_MISMATCH: return "mismatch";
    case DDOS_REFUSED: return "refused";
    case DDOS_BUSY: return "busy";
    case DDOS_UNCORRECTABLE: return "uncorrectable";
    case DDOS_TRANSFER_FAILED: return "transfer failed";
  }
  return "unknown";
}

/* Any status byte other than 0xA0 is polled again, because the pad of an
   unconfigured device can read anything and a port in power-on reset reads
   0xFF. */
enum ddos_result ddos_wait_ready(struct ddos_device *device, uint32_t timeout_us)
{
  uint64_t waited = 0;
  uint8_t status;
  enum ddos_result result;

  if (!device_valid(device))
    return DDOS_BAD_ARGUMENT;

  for (;;) {
    result = read_status_byte(device, &status);
    if (result != DDOS_OK)
      return result;
    if (status == DDOS_STATUS_READY)
      return DDOS_OK;
    if (waited >= timeout_us)
      return DDOS_TIMEOUT;
    device->wait(device->context, device->poll_interval_us);
    waited += device->poll_interval_us;
  }
}

enum ddos_result ddos_init(struct ddos_device *device, uint32_t timeout_us)
{
  uint32_t words[2];
  enum ddos_result result;

  if (!device_valid(device))
    return DDOS_BAD_ARGUMENT;
  device->version = 0;

  /* ready poll */
  result = ddos_wait_ready(device, timeout_us);
  if (result != DDOS_OK)
    return result;

  /* identity */
  result = ddos_read_burst(device, DDOS_REG_ID, words, 2);
  if (result != DDOS_OK)
    return result;
  device->version = words[1];
  if (words[0] != DDOS_ID_VALUE || (words[1] >> 16) != (DDOS_VERSION_VALUE >> 16))
    return DDOS_MISMATCH;
  return DDOS_OK;
}

/* REGISTER ACCESS */
enum ddos_result ddos_read_burst(struct ddos_device *device, uint32_t address, uint32_t *values, size_t count)
{
  enum ddos_result result;
  size_t words;
  size_t i;

  if (!device_valid(device) || values == NULL || !range_valid(address, count))
    return DDOS_BAD_ARGUMENT;

  while (count != 0) {
    words = count < DDOS_BURST_WORDS ? count : DDOS_BURST_WORDS;
    put_header(device->out, COMMAND_READ, address);
    memset(device->out + HEADER_BYTES, 0, 1 + 4 * words);
    result = run_transfer(device, READ_DATA_START + 4 * words);
    if (result != DDOS_OK)
      return result;
    for (i = 0; i < words; i++)
      values[i] = get_word(device->in + READ_DATA_START + 4 * i);
    address += (uint32_t)words;
    values += words;
    count -= words;
  }
  return DDOS_OK;
}

enum ddos_result ddos_write_burst(struct ddos_device *device, uint32_t address, const uint32_t *values,
                                  size_t count)
{
  enum ddos_result result;
  size_t words;
  size_t i;

  if (!device_valid(device) || values == NULL || !range_valid(address, count))
    return DDOS_BAD_ARGUMENT;

  while (count != 0) {
    words = count < DDOS_BURST_WORDS ? count : DDOS_BURST_WORDS;
    put_header(device->out, COMMAND_WRITE, address);
    for (i = 0; i < words; i++)
      put_word(device->out + HEADER_BYTES + 4 * i, values[i]);
    result = run_transfer(device, HEADER_BYTES + 4 * words);
    if (result != DDOS_OK)
      return result;
    address += (uint32_t)words;
    values += words;
    count -= words;
  }
  return DDOS_OK;
}

enum ddos_result ddos_read(struct ddos_device *device, uint32_t address, uint32_t *value)
{
  return ddos_read_burst(device, address, value, 1);
}

enum ddos_result ddos_write(struct ddos_device *device, uint32_t address, uint32_t value)
{
  return ddos_write_burst(device, address, &value, 1);
}

/* STATUS */
enum ddos_result ddos_status_read(struct ddos_device *device, struct ddos_status *status)
{
  uint32_t word;
  enum ddos_result result;

  if (status == NULL)
    return DDOS_BAD_ARGUMENT;
  result = read_status_word(device, &word);
  if (result != DDOS_OK)
    return result;

  status->clearing = (uint8_t)field(word, DDOS_STATUS_CLEARING_MASK, DDOS_STATUS_CLEARING_SHIFT);
  status->swap_pending = (uint8_t)field(word, DDOS_STATUS_SWAP_PENDING_MASK, DDOS_STATUS_SWAP_PENDING_SHIFT);
  status->active_copy = (uint8_t)field(word, DDOS_STATUS_ACTIVE_COPY_MASK, DDOS_STATUS_ACTIVE_COPY_SHIFT);
  status->rx_locked = (uint8_t)field(word, DDOS_STATUS_RX_LOCKED_MASK, DDOS_STATUS_RX_LOCKED_SHIFT);
  status->rx_clock_present =
      (uint8_t)field(word, DDOS_STATUS_RX_CLOCK_PRESENT_MASK, DDOS_STATUS_RX_CLOCK_PRESENT_SHIFT);
  status->tx_pll_locked = (uint8_t)field(word, DDOS_STATUS_TX_PLL_LOCKED_MASK, DDOS_STATUS_TX_PLL_LOCKED_SHIFT);
  status->busy = (uint8_t)field(word, DDOS_STATUS_BUSY_MASK, DDOS_STATUS_BUSY_SHIFT);
  status->bus_timeout = (uint8_t)field(word, DDOS_STATUS_BUS_TIMEOUT_MASK, DDOS_STATUS_BUS_TIMEOUT_SHIFT);
  return DDOS_OK;
}

enum ddos_result ddos_link_status_read(struct ddos_device *device, struct ddos_link_status *link)
{
  struct ddos_status status;
  uint32_t counts[8];
  enum ddos_result result;

  if (link == NULL)
    return DDOS_BAD_ARGUMENT;
  result = ddos_status_read(device, &status);
  if (result != DDOS_OK)
    return result;
  result = ddos_read_burst(device, DDOS_REG_COUNT_GOOD_FRAMES, counts, 8);
  if (result != DDOS_OK)
    return result;

  link->rx_locked = status.rx_locked;
  link->rx_clock_present = status.rx_clock_present;
  link->tx_pll_locked = status.tx_pll_locked;
  link->good_frames = counts[DDOS_REG_COUNT_GOOD_FRAMES - DDOS_REG_COUNT_GOOD_FRAMES];
  link->crc_errors = counts[DDOS_REG_COUNT_CRC_ERRORS - DDOS_REG_COUNT_GOOD_FRAMES];
  link->header_errors = counts[DDOS_REG_COUNT_HEADER_ERRORS - DDOS_REG_COUNT_GOOD_FRAMES];
  link->discarded = counts[DDOS_REG_COUNT_DISCARDED - DDOS_REG_COUNT_GOOD_FRAMES];
  link->lock_losses = counts[DDOS_REG_COUNT_LOCK_LOSSES - DDOS_REG_COUNT_GOOD_FRAMES];
  link->late_drops = counts[DDOS_REG_COUNT_LATE_DROPS - DDOS_REG_COUNT_GOOD_FRAMES];
  link->tx_losses = counts[DDOS_REG_COUNT_TX_LOSSES - DDOS_REG_COUNT_GOOD_FRAMES];
  link->core_losses = counts[DDOS_REG_COUNT_CORE_LOSSES - DDOS_REG_COUNT_GOOD_FRAMES];
  return DDOS_OK;
}

/* POLICY TABLE */
enum ddos_result ddos_policy_encode(const struct ddos_policy *policy, uint64_t *entry)
{
  uint64_t value;

  if (policy == NULL || entry == NULL)
    return DDOS_BAD_ARGUMENT;
  if (policy->enable > 1 || policy->new_action > 3 || policy->rate_action > 3 || policy->half_open_action > 3 ||
      policy->untracked_action > 3 || policy->overload_action > 3 || policy->rate_limit > 0xFFFu)
    return DDOS_BAD_ARGUMENT;

  value = (uint64_t)policy->enable << DDOS_POLICY_ENTRY_ENABLE_SHIFT;
  value |= (uint64_t)policy->new_action << DDOS_POLICY_ENTRY_NEW_ACTION_SHIFT;
  value |= (uint64_t)policy->rate_action << DDOS_POLICY_ENTRY_RATE_ACTION_SHIFT;
  value |= (uint64_t)policy->half_open_action << DDOS_POLICY_ENTRY_HALF_OPEN_ACTION_SHIFT;
  value |= (uint64_t)policy->untracked_action << DDOS_POLICY_ENTRY_UNTRACKED_ACTION_SHIFT;
  value |= (uint64_t)policy->overload_action << DDOS_POLICY_ENTRY_OVERLOAD_ACTION_SHIFT;
  value |= (uint64_t)policy->rate_limit << DDOS_POLICY_ENTRY_RATE_LIMIT_SHIFT;
  value |= (uint64_t)policy->half_open_limit << DDOS_POLICY_ENTRY_HALF_OPEN_LIMIT_SHIFT;
  *entry = value;
  return DDOS_OK;
}

enum ddos_result ddos_policy_decode(uint64_t entry, struct ddos_policy *policy)
{
  if (policy == NULL)
    return DDOS_BAD_ARGUMENT;
  policy->enable = (uint8_t)((entry & DDOS_POLICY_ENTRY_ENABLE_MASK) >> DDOS_POLICY_ENTRY_ENABLE_SHIFT);
  policy->new_action = (uint8_t)((entry & DDOS_POLICY_ENTRY_NEW_ACTION_MASK) >> DDOS_POLICY_ENTRY_NEW_ACTION_SHIFT);
  policy->rate_action =
      (uint8_t)((entry & DDOS_POLICY_ENTRY_RATE_ACTION_MASK) >> DDOS_POLICY_ENTRY_RATE_ACTION_SHIFT);
  policy->half_open_action =
      (uint8_t)((entry & DDOS_POLICY_ENTRY_HALF_OPEN_ACTION_MASK) >> DDOS_POLICY_ENTRY_HALF_OPEN_ACTION_SHIFT);
  policy->untracked_action =
      (uint8_t)((entry & DDOS_POLICY_ENTRY_UNTRACKED_ACTION_MASK) >> DDOS_POLICY_ENTRY_UNTRACKED_ACTION_SHIFT);
  policy->overload_action =
      (uint8_t)((entry & DDOS_POLICY_ENTRY_OVERLOAD_ACTION_MASK) >> DDOS_POLICY_ENTRY_OVERLOAD_ACTION_SHIFT);
  policy->rate_limit =
      (uint16_t)((entry & DDOS_POLICY_ENTRY_RATE_LIMIT_MASK) >> DDOS_POLICY_ENTRY_RATE_LIMIT_SHIFT);
  policy->half_open_limit =
      (uint8_t)((entry & DDOS_POLICY_ENTRY_HALF_OPEN_LIMIT_MASK) >> DDOS_POLICY_ENTRY_HALF_OPEN_LIMIT_SHIFT);
  return DDOS_OK;
}

static uint32_t policy_address(enum ddos_policy_copy copy, unsigned service)
{
  if (copy == DDOS_COPY_ACTIVE)
    return DDOS_WINDOW_POLICY_BASE + DDOS_POLICY_ACTIVE_LOWER(service);
  return DDOS_WINDOW_POLICY_BASE + DDOS_POLICY_SHADOW_LOWER(service);
}

static enum ddos_result policy_status_clear(struct ddos_device *device, uint32_t bits)
{
  return ddos_write(device, DDOS_WINDOW_POLICY_BASE + DDOS_POLICY_STATUS, bits);
}

/* Both words are read in one transfer, lower word first, and POLICY_STATUS
   after them. The port reads one word ahead, so a read that ended on a lower
   word would also fetch the upper word and could set READ_UNCORRECTABLE for
   an entry that was not asked for. */
static enum ddos_result policy_entry_read(struct ddos_device *device, uint32_t address, uint64_t *entry,
                                          uint32_t *policy_status)
{
  uint32_t words[2];
  enum ddos_result result;

  result = ddos_read_burst(device, address, words, 2);
  if (result != DDOS_OK)
    return result;
  *entry = ((uint64_t)words[1] << 32) | words[0];
  return ddos_read(device, DDOS_WINDOW_POLICY_BASE + DDOS_POLICY_STATUS, policy_status);
}

enum ddos_result ddos_policy_write(struct ddos_device *device, unsigned service, uint64_t entry)
{
  uint32_t words[2];
  uint32_t status;
  uint64_t stored;
  enum ddos_result result;

  if (!device_valid(device) || service >= DDOS_POLICY_SERVICES || (entry & ~POLICY_FIELDS_MASK) != 0)
    return DDOS_BAD_ARGUMENT;

  /* busy check */
  result = read_status_word(device, &status);
  if (result != DDOS_OK)
    return result;
  if (status & DDOS_STATUS_BUSY_MASK)
    return DDOS_BUSY;

  /* stale flags */
  result = policy_status_clear(device,
                               DDOS_POLICY_STATUS_WRITE_REFUSED_MASK | DDOS_POLICY_STATUS_READ_UNCORRECTABLE_MASK);
  if (result != DDOS_OK)
    return result;

  /* commit */
  words[0] = (uint32_t)entry;
  words[1] = (uint32_t)(entry >> 32);
  result = ddos_write_burst(device, policy_address(DDOS_COPY_SHADOW, service), words, 2);
  if (result != DDOS_OK)
    return result;

  /* read back */
  result = policy_entry_read(device, policy_address(DDOS_COPY_SHADOW, service), &stored, &status);
  if (result != DDOS_OK)
    return result;
  if (status & DDOS_POLICY_STATUS_WRITE_REFUSED_MASK) {
    result = policy_status_clear(device, DDOS_POLICY_STATUS_WRITE_REFUSED_MASK);
    return result != DDOS_OK ? result : DDOS_REFUSED;
  }
  if (status & DDOS_POLICY_STATUS_READ_UNCORRECTABLE_MASK) {
    result = policy_status_clear(device, DDOS_POLICY_STATUS_READ_UNCORRECTABLE_MASK);
    return result != DDOS_OK ? result : DDOS_UNCORRECTABLE;
  }
  return stored == entry ? DDOS_OK : DDOS_MISMATCH;
}

enum ddos_result ddos_policy_read(struct ddos_device *device, enum ddos_policy_copy copy, unsigned service,
                                  uint64_t *entry)
{
  uint32_t status;
  enum ddos_result result;

  if (!device_valid(device) || entry == NULL || service >= DDOS_POLICY_SERVICES ||
      (copy != DDOS_COPY_SHADOW && copy != DDOS_COPY_ACTIVE))
    return DDOS_BAD_ARGUMENT;

  result = policy_status_clear(device, DDOS_POLICY_STATUS_READ_UNCORRECTABLE_MASK);
  if (result != DDOS_OK)
    return result;
  result = policy_entry_read(device, policy_address(copy, service), entry, &status);
  if (result != DDOS_OK)
    return result;

  if (status & DDOS_POLICY_STATUS_READ_UNCORRECTABLE_MASK) {
    result = policy_status_clear(device, DDOS_POLICY_STATUS_READ_UNCORRECTABLE_MASK);
    return result != DDOS_OK ? result : DDOS_UNCORRECTABLE;
  }
  return DDOS_OK;
}

/* The swap is done once swap_pending is low and active_copy has turned. A
   low swap_pending alone would also be read if the SWAP write were lost. */
enum ddos_result ddos_policy_swap(struct ddos_device *device)
{
  uint32_t status;
  uint32_t want;
  enum ddos_result result;

  if (!device_valid(device))
    return DDOS_BAD_ARGUMENT;

  result = read_status_word(device, &status);
  if (result != DDOS_OK)
    return result;
  if (status & DDOS_STATUS_SWAP_PENDING_MASK)
    return DDOS_BUSY;

  result = ddos_write(device, DDOS_REG_SWAP, 1);
  if (result != DDOS_OK)
    return result;

  want = ~status & DDOS_STATUS_ACTIVE_COPY_MASK;
  return wait_status(device, DDOS_SWAP_TIMEOUT_US, DDOS_STATUS_SWAP_PENDING_MASK | DDOS_STATUS_ACTIVE_COPY_MASK,
                     want);
}

/* HASH KEY AND TABLE CLEAR */
enum ddos_result ddos_key_write(struct ddos_device *device, const uint32_t key[DDOS_HASH_KEY_WORDS])
{
  uint32_t staged[DDOS_HASH_KEY_WORDS];
  enum ddos_result result;
  unsigned i;

  if (!device_valid(device) || key == NULL)
    return DDOS_BAD_ARGUMENT;

  result = ddos_write_burst(device, DDOS_REG_HASH_KEY0, key, DDOS_HASH_KEY_WORDS);
  if (result != DDOS_OK)
    return result;
  result = ddos_read_burst(device, DDOS_REG_HASH_KEY0, staged, DDOS_HASH_KEY_WORDS);
  if (result != DDOS_OK)
    return result;

  for (i = 0; i < DDOS_HASH_KEY_WORDS; i++)
    if (staged[i] != key[i])
      return DDOS_MISMATCH;
  return DDOS_OK;
}

enum ddos_result ddos_clear_wait(struct ddos_device *device, uint32_t timeout_us)
{
  if (!device_valid(device))
    return DDOS_BAD_ARGUMENT;
  return wait_status(device, timeout_us, DDOS_STATUS_CLEARING_MASK, 0);
}

/* The first STATUS read after the commit must show clearing. Every clear of
   the design, the shortened one of the CI build included, outlasts that read
   by far, so a low bit means that the commit was not taken. */
enum ddos_result ddos_key_commit(struct ddos_device *device, uint32_t timeout_us)
{
  uint32_t status;
  enum ddos_result result;

  if (!device_valid(device))
    return DDOS_BAD_ARGUMENT;

  result = read_status_word(device, &status);
  if (result != DDOS_OK)
    return result;
  if (status & DDOS_STATUS_BUSY_MASK)
    return DDOS_BUSY;

  /* commit and clear */
  result = ddos_write(device, DDOS_REG_KEY_COMMIT, 1);
  if (result != DDOS_OK)
    return result;

  result = read_status_word(device, &status);
  if (result != DDOS_OK)
    return result;
  if ((status & DDOS_STATUS_CLEARING_MASK) == 0)
    return DDOS_MISMATCH;

  return wait_status(device, timeout_us, DDOS_STATUS_CLEARING_MASK, 0);
}

/* COUNTERS */
enum ddos_result ddos_counter_read(struct ddos_device *device, unsigned service,
                                   uint32_t counts[DDOS_COUNTER_CODES])
{
  if (service >= DDOS_COUNTERS_SERVICES || counts == NULL)
    return DDOS_BAD_ARGUMENT;
  return ddos_read_burst(device, DDOS_WINDOW_COUNTERS_BASE + DDOS_COUNTERS_SERVICE(service, DDOS_COUNTERS_CODE_PASS),
                         counts, DDOS_COUNTER_CODES);
}

enum ddos_result ddos_port_count_read(struct ddos_device *device, unsigned port, uint32_t *count)
{
  if (port >= DDOS_COUNTERS_PORTS)
    return DDOS_BAD_ARGUMENT;
  return ddos_read(device, DDOS_WINDOW_COUNTERS_BASE + DDOS_COUNTERS_PORT(port), count);
}

enum ddos_result ddos_port_counts_read(struct ddos_device *device, uint32_t counts[DDOS_COUNTERS_PORTS])
{
  return ddos_read_burst(device, DDOS_WINDOW_COUNTERS_BASE + DDOS_COUNTERS_PORT(0), counts, DDOS_COUNTERS_PORTS);
}

enum ddos_result ddos_port_count_write(struct ddos_device *device, unsigned port, uint32_t count)
{
  if (port >= DDOS_COUNTERS_PORTS)
    return DDOS_BAD_ARGUMENT;
  return ddos_write(device, DDOS_WINDOW_COUNTERS_BASE + DDOS_COUNTERS_PORT(port), count);
}

/* EVENT LOG */
static uint32_t event_pending(const struct ddos_event_window *window)
{
  return (window->seal - window->tail) & EVENT_POINTER_MASK;
}

static enum ddos_result event_pointers(struct ddos_device *device, uint32_t *tail, uint32_t *seal)
{
  uint32_t words[3];
  enum ddos_result result;

  result = ddos_read_burst(device, DDOS_WINDOW_EVENTS_BASE + DDOS_EVENTS_TAIL, words, 3);
  if (result != DDOS_OK)
    return result;
  *tail = words[0] & EVENT_POINTER_MASK;
  *seal = words[DDOS_EVENTS_SEAL - DDOS_EVENTS_TAIL] & EVENT_POINTER_MASK;
  return DDOS_OK;
}

enum ddos_result ddos_event_seal(struct ddos_device *device, struct ddos_event_window *window)
{
  uint32_t tail_before;
  uint32_t seal_before;
  enum ddos_result result;

  if (!device_valid(device) || window == NULL)
    return DDOS_BAD_ARGUMENT;

  result = event_pointers(device, &tail_before, &seal_before);
  if (result != DDOS_OK)
    return result;

  result = ddos_write(device, DDOS_WINDOW_EVENTS_BASE + DDOS_EVENTS_SEAL, 1);
  if (result != DDOS_OK)
    return result;

  result = event_pointers(device, &window->tail, &window->seal);
  if (result != DDOS_OK)
    return result;
  if (event_pending(window) > DDOS_EVENTS_RECORDS)
    return DDOS_MISMATCH;

  /* refused seal */
  return tail_before == seal_before ? DDOS_OK : DDOS_REFUSED;
}

enum ddos_result ddos_event_read(struct ddos_device *device, struct ddos_event_window *window,
                                 struct ddos_event_record *records, size_t capacity, size_t *count)
{
  uint32_t words[2 * EVENT_CHUNK_RECORDS];
  uint32_t index;
  size_t total;
  size_t done;
  size_t chunk;
  size_t i;
  enum ddos_result result;

  if (!device_valid(device) || window == NULL || records == NULL || count == NULL)
    return DDOS_BAD_ARGUMENT;
  *count = 0;
  if (event_pending(window) > DDOS_EVENTS_RECORDS)
    return DDOS_BAD_ARGUMENT;

  total = event_pending(window);
  if (total > capacity)
    total = capacity;

  for (done = 0; done < total; done += chunk) {
    index = (window->tail + (uint32_t)done) & DDOS_EVENTS_HEAD_INDEX_MASK;
    chunk = total - done;
    if (chunk > DDOS_EVENTS_RECORDS - index)
      chunk = DDOS_EVENTS_RECORDS - index;
    if (chunk > EVENT_CHUNK_RECORDS)
      chunk = EVENT_CHUNK_RECORDS;

    result = ddos_read_burst(device, DDOS_WINDOW_EVENTS_BASE + DDOS_EVENTS_RECORD_WORD0(index), words, 2 * chunk);
    if (result != DDOS_OK)
      return result;

    for (i = 0; i < chunk; i++) {
      struct ddos_event_record *record = &records[done + i];
      uint32_t first = words[2 * i];
      uint32_t second = words[2 * i + 1];
      record->event_class = (uint8_t)field(first, DDOS_EVENTS_RECORD_WORD0_CLASS_MASK,
                                           DDOS_EVENTS_RECORD_WORD0_CLASS_SHIFT);
      record->count = field(first, DDOS_EVENTS_RECORD_WORD0_COUNT_MASK, DDOS_EVENTS_RECORD_WORD0_COUNT_SHIFT);
      record->wraps = (uint8_t)field(second, DDOS_EVENTS_RECORD_WORD1_WRAPS_MASK,
                                     DDOS_EVENTS_RECORD_WORD1_WRAPS_SHIFT);
      record->tick = (uint16_t)field(second, DDOS_EVENTS_RECORD_WORD1_TICK_MASK,
                                     DDOS_EVENTS_RECORD_WORD1_TICK_SHIFT);
      record->cycles = field(second, DDOS_EVENTS_RECORD_WORD1_CYCLES_MASK, DDOS_EVENTS_RECORD_WORD1_CYCLES_SHIFT);
    }
  }

  window->tail = (window->tail + (uint32_t)total) & EVENT_POINTER_MASK;
  *count = total;
  return DDOS_OK;
}

enum ddos_result ddos_event_consume(struct ddos_device *device, const struct ddos_event_window *window)
{
  uint32_t tail;
  enum ddos_result result;

  if (!device_valid(device) || window == NULL || window->tail > EVENT_POINTER_MASK)
    return DDOS_BAD_ARGUMENT;

  result = ddos_write(device, DDOS_WINDOW_EVENTS_BASE + DDOS_EVENTS_TAIL, window->tail);
  if (result != DDOS_OK)
    return result;
  result = ddos_read(device, DDOS_WINDOW_EVENTS_BASE + DDOS_EVENTS_TAIL, &tail);
  if (result != DDOS_OK)
    return result;
  return (tail & EVENT_POINTER_MASK) == window->tail ? DDOS_OK : DDOS_REFUSED;
}

/* While an earlier seal is unconsumed the seal write is ignored, so those
   records are read and consumed first and the seal is written again. */
enum ddos_result ddos_event_collect(struct ddos_device *device, struct ddos_event_record *records,
                                    size_t capacity, size_t *count)
{
  struct ddos_event_window window;
  size_t taken;
  enum ddos_result result;

  if (!device_valid(device) || records == NULL || count == NULL || capacity == 0)
    return DDOS_BAD_ARGUMENT;
  *count = 0;

  result = ddos_event_seal(device, &window);
  if (result == DDOS_REFUSED) {
    result = ddos_event_read(device, &window, records, capacity, &taken);
    if (result != DDOS_OK)
      return result;
    result = ddos_event_consume(device, &window);
    if (result != DDOS_OK)
      return result;
    *count = taken;
    if (window.tail != window.seal || taken == capacity)
      return DDOS_OK;
    result = ddos_event_seal(device, &window);
  }
  if (result != DDOS_OK)
    return result;

  result = ddos_event_read(device, &window, records + *count, capacity - *count, &taken);
  if (result != DDOS_OK)
    return result;
  result = ddos_event_consume(device, &window);
  if (result != DDOS_OK)
    return result;
  *count += taken;
  return DDOS_OK;
}

/* INTERRUPTS */
enum ddos_result ddos_interrupt_mask(struct ddos_device *device, uint32_t mask)
{
  uint32_t stored;
  enum ddos_result result;

  if (!device_valid(device) || (mask & ~EVENT_CLASS_MASK) != 0)
    return DDOS_BAD_ARGUMENT;

  result = ddos_write(device, DDOS_WINDOW_EVENTS_BASE + DDOS_EVENTS_MASK, mask);
  if (result != DDOS_OK)
    return result;
  result = ddos_read(device, DDOS_WINDOW_EVENTS_BASE + DDOS_EVENTS_MASK, &stored);
  if (result != DDOS_OK)
    return result;
  return (stored & EVENT_CLASS_MASK) == mask ? DDOS_OK : DDOS_MISMATCH;
}

/* The causes are cleared before the log is sealed. An event after the clear
   sets its bit again, so every record that this call leaves open has an
   interrupt pending behind it. Clearing after the seal would leave such a
   record with no interrupt. */
enum ddos_result ddos_interrupt_service(struct ddos_device *device, struct ddos_interrupt *interrupt)
{
  uint32_t words[2];
  uint32_t status;
  enum ddos_result result;

  if (!device_valid(device) || interrupt == NULL)
    return DDOS_BAD_ARGUMENT;
  memset(interrupt, 0, sizeof *interrupt);

  /* causes */
  result = ddos_read_burst(device, DDOS_WINDOW_EVENTS_BASE + DDOS_EVENTS_STATUS, words, 2);
  if (result != DDOS_OK)
    return result;
  interrupt->classes = words[0] & ~words[DDOS_EVENTS_MASK - DDOS_EVENTS_STATUS] & EVENT_CLASS_MASK;
  if (interrupt->classes != 0) {
    result = ddos_write(device, DDOS_WINDOW_EVENTS_BASE + DDOS_EVENTS_STATUS, interrupt->classes);
    if (result != DDOS_OK)
      return result;
  }

  /* bus time-out */
  result = read_status_word(device, &status);
  if (result != DDOS_OK)
    return result;
  if (status & DDOS_STATUS_BUS_TIMEOUT_MASK) {
    interrupt->bus_timeout = 1;
    result = ddos_write(device, DDOS_REG_STATUS, DDOS_STATUS_BUS_TIMEOUT_MASK);
    if (result != DDOS_OK)
      return result;
  }

  /* records */
  return ddos_event_collect(device, interrupt->records, DDOS_EVENTS_UNCONSUMED_MAX, &interrupt->record_count);
}

/* RESET */
/* SCRATCH is cleared by every core reset, so a mark written before the reset
   and read as zero after it shows that the reset was taken. */
enum ddos_result ddos_core_reset(struct ddos_device *device)
{
  uint32_t scratch;
  enum ddos_result result;

  if (!device_valid(device))
    return DDOS_BAD_ARGUMENT;

  result = ddos_write(device, DDOS_REG_SCRATCH, RESET_MARK);
  if (result != DDOS_OK)
    return result;
  result = ddos_write(device, DDOS_REG_CONTROL, DDOS_CONTROL_CORE_SOFT_RESET_MASK);
  if (result != DDOS_OK)
    return result;

  /* ready poll */
  result = ddos_wait_ready(device, DDOS_RESET_TIMEOUT_US);
  if (result != DDOS_OK)
    return result;

  result = ddos_read(device, DDOS_REG_SCRATCH, &scratch);
  if (result != DDOS_OK)
    return result;
  return scratch == 0 ? DDOS_OK : DDOS_MISMATCH;
}
