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
#define EVENT_RECORD_ZERO_MASK  0x07000000u   /* word 0 bits 26:24 */
#define RESET_MARK              0x5A5AA5A5u

#define LIST_SLOT_WORDS         3u
#define LIST_SLOT_STRIDE        4u
#define LIST_CHUNK_SLOTS        (DDOS_BURST_WORDS / LIST_SLOT_STRIDE)
#define SOURCE_RESULT_WORDS     6u             /* SOURCE_STATUS to SOURCE_DECAYED */
#define ENTRY_HI_MASK           0xFFu          /* SOURCE_ENTRY_HI holds entry bits 71:64 */
#define ENTRY_RESERVED_MASK     0x3u           /* entry bits 1:0 */

/* rate decay of the engine */
#define DECAY_EPOCH_SHIFT       3u             /* the rate halves every 8 ticks */
#define DECAY_EPOCH_MASK        0x7Fu
#define DECAY_SHIFT_LIMIT       12u            /* a shift of 12 or more gives zero */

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
    case DDOS_DUPLICATE: return "duplicate";
    case DDOS_NOT_FOUND: return "not found";
    case DDOS_FULL: return "full";
    case DDOS_ABORTED: return "aborted";
    case DDOS_CLEARING: return "clearing";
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

/* STATISTICS */
enum ddos_result ddos_exempt_count_read(struct ddos_device *device, uint32_t *count)
{
  return ddos_read(device, DDOS_REG_STAT(DDOS_STAT_EXEMPT), count);
}

/* EVENT LOG */
enum ddos_result ddos_event_record_decode(uint32_t word0, uint32_t word1, struct ddos_event_record *record)
{
  if (record == NULL)
    return DDOS_BAD_ARGUMENT;
  record->event_class = (uint8_t)field(word0, DDOS_EVENTS_RECORD_WORD0_CLASS_MASK,
                                       DDOS_EVENTS_RECORD_WORD0_CLASS_SHIFT);
  record->count = field(word0, DDOS_EVENTS_RECORD_WORD0_COUNT_MASK, DDOS_EVENTS_RECORD_WORD0_COUNT_SHIFT);
  record->wraps = (uint8_t)field(word1, DDOS_EVENTS_RECORD_WORD1_WRAPS_MASK, DDOS_EVENTS_RECORD_WORD1_WRAPS_SHIFT);
  record->tick = (uint16_t)field(word1, DDOS_EVENTS_RECORD_WORD1_TICK_MASK, DDOS_EVENTS_RECORD_WORD1_TICK_SHIFT);
  record->cycles = field(word1, DDOS_EVENTS_RECORD_WORD1_CYCLES_MASK, DDOS_EVENTS_RECORD_WORD1_CYCLES_SHIFT);
  if (record->event_class >= DDOS_EVENTS_CLASSES || (word0 & EVENT_RECORD_ZERO_MASK) != 0 || record->count == 0)
    return DDOS_MISMATCH;
  return DDOS_OK;
}

const char *ddos_event_class_name(unsigned event_class)
{
  switch (event_class) {
    case DDOS_EVENTS_CLASS_RX_CLOCK_LOST: return "RX_CLOCK_LOST";
    case DDOS_EVENTS_CLASS_RX_LOCK_LOST: return "RX_LOCK_LOST";
    case DDOS_EVENTS_CLASS_RX_LOCKED: return "RX_LOCKED";
    case DDOS_EVENTS_CLASS_RX_CRC_ERROR: return "RX_CRC_ERROR";
    case DDOS_EVENTS_CLASS_RX_HEADER_ERROR: return "RX_HEADER_ERROR";
    case DDOS_EVENTS_CLASS_RX_DISCARD: return "RX_DISCARD";
    case DDOS_EVENTS_CLASS_CORE_CRC_ERROR: return "CORE_CRC_ERROR";
    case DDOS_EVENTS_CLASS_POLICY_CORRECTED: return "POLICY_CORRECTED";
    case DDOS_EVENTS_CLASS_POLICY_UNCORRECT: return "POLICY_UNCORRECT";
    case DDOS_EVENTS_CLASS_SHED: return "SHED";
    case DDOS_EVENTS_CLASS_TX_RESET: return "TX_RESET";
    case DDOS_EVENTS_CLASS_SWAP_DONE: return "SWAP_DONE";
    case DDOS_EVENTS_CLASS_CLEAR_DONE: return "CLEAR_DONE";
    case DDOS_EVENTS_CLASS_SRAM_TIMEOUT: return "SRAM_TIMEOUT";
    case DDOS_EVENTS_CLASS_LATE_DROP: return "LATE_DROP";
    case DDOS_EVENTS_CLASS_VERDICT_LOST: return "VERDICT_LOST";
    case DDOS_EVENTS_CLASS_LIST_PARITY: return "LIST_PARITY";
  }
  return NULL;
}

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
  int bad = 0;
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

    for (i = 0; i < chunk; i++)
      if (ddos_event_record_decode(words[2 * i], words[2 * i + 1], &records[done + i]) != DDOS_OK)
        bad = 1;
  }

  window->tail = (window->tail + (uint32_t)total) & EVENT_POINTER_MASK;
  *count = total;
  return bad ? DDOS_MISMATCH : DDOS_OK;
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
   records are read and consumed first and the seal is written again. A record
   that fails its decode is consumed with the others, because leaving it would
   stop every later collect at the same record. */
enum ddos_result ddos_event_collect(struct ddos_device *device, struct ddos_event_record *records,
                                    size_t capacity, size_t *count)
{
  struct ddos_event_window window;
  size_t taken;
  int bad = 0;
  enum ddos_result result;

  if (!device_valid(device) || records == NULL || count == NULL || capacity == 0)
    return DDOS_BAD_ARGUMENT;
  *count = 0;

  /* earlier seal */
  result = ddos_event_seal(device, &window);
  if (result == DDOS_REFUSED) {
    result = ddos_event_read(device, &window, records, capacity, &taken);
    if (result == DDOS_MISMATCH)
      bad = 1;
    else if (result != DDOS_OK)
      return result;
    result = ddos_event_consume(device, &window);
    if (result != DDOS_OK)
      return result;
    *count = taken;
    if (window.tail != window.seal || taken == capacity)
      return bad ? DDOS_MISMATCH : DDOS_OK;
    result = ddos_event_seal(device, &window);
  }
  if (result != DDOS_OK)
    return result;

  /* new seal */
  result = ddos_event_read(device, &window, records + *count, capacity - *count, &taken);
  if (result == DDOS_MISMATCH)
    bad = 1;
  else if (result != DDOS_OK)
    return result;
  result = ddos_event_consume(device, &window);
  if (result != DDOS_OK)
    return result;
  *count += taken;
  return bad ? DDOS_MISMATCH : DDOS_OK;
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

/* OPERATOR COMMANDS */
const char *ddos_command_code_name(unsigned code)
{
  switch (code) {
    case DDOS_COMMAND_IDLE: return "idle";
    case DDOS_COMMAND_DONE: return "done";
    case DDOS_COMMAND_DUPLICATE: return "duplicate";
    case DDOS_COMMAND_NOT_FOUND: return "not found";
    case DDOS_COMMAND_FULL: return "full";
    case DDOS_COMMAND_ABORTED: return "aborted";
    case DDOS_COMMAND_CLEARING: return "clearing";
  }
  return NULL;
}

static int key_valid(const struct ddos_source_key *key)
{
  return key != NULL && key->ipv6 <= 1;
}

static void put_key(uint32_t *words, const struct ddos_source_key *key)
{
  words[0] = (uint32_t)key->source;
  words[1] = (uint32_t)(key->source >> 32);
  words[2] = ((uint32_t)key->vrf << DDOS_OPERATOR_LIST_KEY_VRF_VRF_SHIFT) |
             ((uint32_t)key->ipv6 << DDOS_OPERATOR_LIST_KEY_VRF_IPV6_SHIFT);
}

/* Polls a command register and the status register after it until busy is
   low. The bound counts the waits only, as for STATUS. */
static enum ddos_result command_poll(struct ddos_device *device, uint32_t command_address, uint32_t busy_mask,
                                     uint32_t timeout_us, uint32_t words[2])
{
  uint64_t waited = 0;
  enum ddos_result result;

  for (;;) {
    result = ddos_read_burst(device, command_address, words, 2);
    if (result != DDOS_OK)
      return result;
    if ((words[1] & busy_mask) == 0)
      return DDOS_OK;
    if (waited >= timeout_us)
      return DDOS_TIMEOUT;
    device->wait(device->context, device->poll_interval_us);
    waited += device->poll_interval_us;
  }
}

/* EXEMPTION LIST */
enum ddos_result ddos_list_status_decode(uint32_t word, struct ddos_list_status *status)
{
  if (status == NULL)
    return DDOS_BAD_ARGUMENT;
  status->code = (uint8_t)field(word, DDOS_OPERATOR_LIST_STATUS_CODE_MASK, DDOS_OPERATOR_LIST_STATUS_CODE_SHIFT);
  status->slot = (uint16_t)field(word, DDOS_OPERATOR_LIST_STATUS_SLOT_MASK, DDOS_OPERATOR_LIST_STATUS_SLOT_SHIFT);
  status->moves = (uint8_t)field(word, DDOS_OPERATOR_LIST_STATUS_MOVES_MASK, DDOS_OPERATOR_LIST_STATUS_MOVES_SHIFT);
  status->refused =
      (uint8_t)field(word, DDOS_OPERATOR_LIST_STATUS_REFUSED_MASK, DDOS_OPERATOR_LIST_STATUS_REFUSED_SHIFT);
  status->busy = (uint8_t)field(word, DDOS_OPERATOR_LIST_STATUS_BUSY_MASK, DDOS_OPERATOR_LIST_STATUS_BUSY_SHIFT);
  if (ddos_command_code_name(status->code) == NULL || status->moves > DDOS_OPERATOR_LIST_MAX_MOVES)
    return DDOS_MISMATCH;
  return DDOS_OK;
}

static uint32_t word_parity(uint32_t word)
{
  word ^= word >> 16;
  word ^= word >> 8;
  word ^= word >> 4;
  word ^= word >> 2;
  word ^= word >> 1;
  return word & 1u;
}

/* The error bit must equal the XOR of the slot's 84 bits, which the fields
   give back. A disagreement means that the three words do not belong to one
   slot. */
enum ddos_result ddos_list_slot_decode(const uint32_t words[3], struct ddos_list_slot *slot)
{
  uint32_t stored;

  if (words == NULL || slot == NULL)
    return DDOS_BAD_ARGUMENT;
  slot->key.source = ((uint64_t)words[1] << 32) | words[0];
  slot->key.vrf = (uint16_t)field(words[2], DDOS_OPERATOR_LIST_SLOT_WORD2_VRF_MASK,
                                  DDOS_OPERATOR_LIST_SLOT_WORD2_VRF_SHIFT);
  slot->key.ipv6 = (uint8_t)field(words[2], DDOS_OPERATOR_LIST_SLOT_WORD2_IPV6_MASK,
                                  DDOS_OPERATOR_LIST_SLOT_WORD2_IPV6_SHIFT);
  slot->action = (uint8_t)field(words[2], DDOS_OPERATOR_LIST_SLOT_WORD2_ACTION_MASK,
                                DDOS_OPERATOR_LIST_SLOT_WORD2_ACTION_SHIFT);
  slot->valid = (uint8_t)field(words[2], DDOS_OPERATOR_LIST_SLOT_WORD2_VALID_MASK,
                               DDOS_OPERATOR_LIST_SLOT_WORD2_VALID_SHIFT);
  slot->parity = (uint8_t)field(words[2], DDOS_OPERATOR_LIST_SLOT_WORD2_PARITY_MASK,
                                DDOS_OPERATOR_LIST_SLOT_WORD2_PARITY_SHIFT);
  slot->parity_error = (uint8_t)field(words[2], DDOS_OPERATOR_LIST_SLOT_WORD2_PARITY_ERROR_MASK,
                                      DDOS_OPERATOR_LIST_SLOT_WORD2_PARITY_ERROR_SHIFT);

  stored = words[2] & (DDOS_OPERATOR_LIST_SLOT_WORD2_VRF_MASK | DDOS_OPERATOR_LIST_SLOT_WORD2_IPV6_MASK |
                       DDOS_OPERATOR_LIST_SLOT_WORD2_ACTION_MASK | DDOS_OPERATOR_LIST_SLOT_WORD2_VALID_MASK |
                       DDOS_OPERATOR_LIST_SLOT_WORD2_PARITY_MASK);
  if (word_parity(words[0] ^ words[1] ^ stored) != slot->parity_error)
    return DDOS_MISMATCH;
  return DDOS_OK;
}

static enum ddos_result list_outcome(uint32_t command, const struct ddos_list_status *status)
{
  uint32_t code = field(command, DDOS_OPERATOR_LIST_COMMAND_CODE_MASK, DDOS_OPERATOR_LIST_COMMAND_CODE_SHIFT);

  if (status->refused)
    return DDOS_REFUSED;
  switch (status->code) {
    case DDOS_COMMAND_DONE: return DDOS_OK;
    case DDOS_COMMAND_ABORTED: return DDOS_ABORTED;
    case DDOS_COMMAND_DUPLICATE: return code == DDOS_OPERATOR_LIST_COMMAND_ADD ? DDOS_DUPLICATE : DDOS_MISMATCH;
    case DDOS_COMMAND_FULL: return code == DDOS_OPERATOR_LIST_COMMAND_ADD ? DDOS_FULL : DDOS_MISMATCH;
    case DDOS_COMMAND_NOT_FOUND:
      return code == DDOS_OPERATOR_LIST_COMMAND_REMOVE ? DDOS_NOT_FOUND : DDOS_MISMATCH;
  }
  return DDOS_MISMATCH;
}

static enum ddos_result list_finish(struct ddos_device *device, uint32_t timeout_us, uint32_t *command,
                                    struct ddos_list_status *status)
{
  uint32_t words[2];
  enum ddos_result result;

  result = command_poll(device, DDOS_WINDOW_OPERATOR_BASE + DDOS_OPERATOR_LIST_COMMAND,
                        DDOS_OPERATOR_LIST_STATUS_BUSY_MASK, timeout_us, words);
  if (result != DDOS_OK && result != DDOS_TIMEOUT)
    return result;
  *command = words[0];
  if (ddos_list_status_decode(words[1], status) != DDOS_OK)
    return DDOS_MISMATCH;
  if (result == DDOS_TIMEOUT)
    return result;
  return list_outcome(*command, status);
}

/* The busy check comes first, because a command written while busy is
   ignored and only sets refused. The key and the command go out in one
   burst, key words first, and the command copies the key. */
static enum ddos_result list_command(struct ddos_device *device, const struct ddos_source_key *key,
                                     uint32_t command, uint32_t timeout_us, struct ddos_list_status *status)
{
  uint32_t words[4];
  uint32_t accepted;
  enum ddos_result result;

  if (!device_valid(device) || !key_valid(key) || status == NULL)
    return DDOS_BAD_ARGUMENT;
  memset(status, 0, sizeof *status);

  /* busy check */
  result = ddos_read_burst(device, DDOS_WINDOW_OPERATOR_BASE + DDOS_OPERATOR_LIST_COMMAND, words, 2);
  if (result != DDOS_OK)
    return result;
  if (words[1] & DDOS_OPERATOR_LIST_STATUS_BUSY_MASK)
    return DDOS_BUSY;

  /* key and command */
  put_key(words, key);
  words[3] = command;
  result = ddos_write_burst(device, DDOS_WINDOW_OPERATOR_BASE + DDOS_OPERATOR_LIST_KEY_LO, words, 4);
  if (result != DDOS_OK)
    return result;

  /* A command word other than ours means that the write was not taken and
     the status is an earlier command's. */
  result = list_finish(device, timeout_us, &accepted, status);
  if ((result == DDOS_OK || result == DDOS_DUPLICATE || result == DDOS_NOT_FOUND || result == DDOS_FULL ||
       result == DDOS_ABORTED) && accepted != command)
    return DDOS_MISMATCH;
  return result;
}

enum ddos_result ddos_list_add(struct ddos_device *device, const struct ddos_source_key *key, unsigned action,
                               uint32_t timeout_us, struct ddos_list_status *status)
{
  if (action > DDOS_LIST_COOKIE)
    return DDOS_BAD_ARGUMENT;
  return list_command(device, key,
                      (DDOS_OPERATOR_LIST_COMMAND_ADD << DDOS_OPERATOR_LIST_COMMAND_CODE_SHIFT) |
                          ((uint32_t)action << DDOS_OPERATOR_LIST_COMMAND_ACTION_SHIFT),
                      timeout_us, status);
}

enum ddos_result ddos_list_remove(struct ddos_device *device, const struct ddos_source_key *key,
                                  uint32_t timeout_us, struct ddos_list_status *status)
{
  return list_command(device, key, DDOS_OPERATOR_LIST_COMMAND_REMOVE << DDOS_OPERATOR_LIST_COMMAND_CODE_SHIFT,
                      timeout_us, status);
}

enum ddos_result ddos_list_wait(struct ddos_device *device, uint32_t timeout_us, struct ddos_list_status *status)
{
  uint32_t command;

  if (!device_valid(device) || status == NULL)
    return DDOS_BAD_ARGUMENT;
  memset(status, 0, sizeof *status);
  return list_finish(device, timeout_us, &command, status);
}

enum ddos_result ddos_list_slot_read(struct ddos_device *device, unsigned slot, struct ddos_list_slot *entry)
{
  return ddos_list_slots_read(device, slot, 1, entry);
}

/* Each slot takes four words of the window, the fourth reading zero, so a
   burst of four words per slot covers a run of slots. */
enum ddos_result ddos_list_slots_read(struct ddos_device *device, unsigned first, size_t count,
                                      struct ddos_list_slot *entries)
{
  uint32_t words[LIST_CHUNK_SLOTS * LIST_SLOT_STRIDE];
  size_t chunk;
  size_t i;
  int bad = 0;
  enum ddos_result result;

  if (!device_valid(device) || entries == NULL || count == 0 || first >= DDOS_OPERATOR_LIST_SLOTS ||
      count > DDOS_OPERATOR_LIST_SLOTS - first)
    return DDOS_BAD_ARGUMENT;

  while (count != 0) {
    chunk = count < LIST_CHUNK_SLOTS ? count : LIST_CHUNK_SLOTS;
    result = ddos_read_burst(device, DDOS_WINDOW_OPERATOR_BASE + DDOS_OPERATOR_LIST_SLOT_WORD0(first), words,
                             chunk == 1 ? LIST_SLOT_WORDS : chunk * LIST_SLOT_STRIDE);
    if (result != DDOS_OK)
      return result;
    for (i = 0; i < chunk; i++)
      if (ddos_list_slot_decode(words + LIST_SLOT_STRIDE * i, &entries[i]) != DDOS_OK)
        bad = 1;
    first += (unsigned)chunk;
    entries += chunk;
    count -= chunk;
  }
  return bad ? DDOS_MISMATCH : DDOS_OK;
}

/* A duplicate is left with the action it has. The fill stops at the first
   entry that gives any other outcome than DONE, FULL included, and next
   names that entry. */
enum ddos_result ddos_list_fill(struct ddos_device *device, const struct ddos_list_entry *entries, size_t count,
                                uint32_t timeout_us, struct ddos_list_fill *fill)
{
  enum ddos_result result;
  size_t i;

  if (!device_valid(device) || entries == NULL || fill == NULL)
    return DDOS_BAD_ARGUMENT;
  memset(fill, 0, sizeof *fill);

  for (i = 0; i < count; i++) {
    result = ddos_list_add(device, &entries[i].key, entries[i].action, timeout_us, &fill->status);
    if (result == DDOS_OK) {
      fill->added++;
    } else if (result == DDOS_DUPLICATE) {
      fill->duplicates++;
    } else {
      fill->next = i;
      return result;
    }
  }
  fill->next = count;
  return DDOS_OK;
}

/* SOURCE COMMANDS */
static uint32_t entry_field(const uint32_t words[3], unsigned shift, unsigned width)
{
  uint64_t low = ((uint64_t)words[1] << 32) | words[0];
  uint64_t value;

  if (shift >= 64)
    value = (uint64_t)words[2] >> (shift - 64);
  else if (shift == 0)
    value = low;
  else
    value = (low >> shift) | ((uint64_t)words[2] << (64 - shift));
  return (uint32_t)(value & ((1ull << width) - 1));
}

/* An invalid entry is all zero, so a word with valid low and any other bit
   set, or with a reserved bit set, is not a table entry. */
enum ddos_result ddos_table_entry_decode(const uint32_t words[3], struct ddos_table_entry *entry)
{
  if (words == NULL || entry == NULL)
    return DDOS_BAD_ARGUMENT;
  entry->valid = (uint8_t)entry_field(words, DDOS_TABLE_ENTRY_VALID_SHIFT, DDOS_TABLE_ENTRY_VALID_WIDTH);
  entry->fingerprint = entry_field(words, DDOS_TABLE_ENTRY_FINGERPRINT_SHIFT, DDOS_TABLE_ENTRY_FINGERPRINT_WIDTH);
  entry->half_open = (uint8_t)entry_field(words, DDOS_TABLE_ENTRY_HALF_OPEN_SHIFT, DDOS_TABLE_ENTRY_HALF_OPEN_WIDTH);
  entry->rate = (uint16_t)entry_field(words, DDOS_TABLE_ENTRY_RATE_SHIFT, DDOS_TABLE_ENTRY_RATE_WIDTH);
  entry->stamp = (uint16_t)entry_field(words, DDOS_TABLE_ENTRY_STAMP_SHIFT, DDOS_TABLE_ENTRY_STAMP_WIDTH);
  entry->hs_valid = (uint8_t)entry_field(words, DDOS_TABLE_ENTRY_HS_VALID_SHIFT, DDOS_TABLE_ENTRY_HS_VALID_WIDTH);
  entry->hs_time = (uint16_t)entry_field(words, DDOS_TABLE_ENTRY_HS_TIME_SHIFT, DDOS_TABLE_ENTRY_HS_TIME_WIDTH);

  if ((words[2] & ~ENTRY_HI_MASK) != 0 || (words[0] & ENTRY_RESERVED_MASK) != 0)
    return DDOS_MISMATCH;
  if (!entry->valid && (words[0] | words[1] | words[2]) != 0)
    return DDOS_MISMATCH;
  return DDOS_OK;
}

static uint32_t decayed(uint32_t value, uint16_t stamp, uint16_t now)
{
  uint32_t shift = (uint32_t)((now >> DECAY_EPOCH_SHIFT) - (stamp >> DECAY_EPOCH_SHIFT)) & DECAY_EPOCH_MASK;
  return shift >= DECAY_SHIFT_LIMIT ? 0 : value >> shift;
}

static void source_status_fields(uint32_t status, struct ddos_source_result *result)
{
  result->code = (uint8_t)field(status, DDOS_OPERATOR_SOURCE_STATUS_CODE_MASK, DDOS_OPERATOR_SOURCE_STATUS_CODE_SHIFT);
  result->refused =
      (uint8_t)field(status, DDOS_OPERATOR_SOURCE_STATUS_REFUSED_MASK, DDOS_OPERATOR_SOURCE_STATUS_REFUSED_SHIFT);
  result->busy = (uint8_t)field(status, DDOS_OPERATOR_SOURCE_STATUS_BUSY_MASK, DDOS_OPERATOR_SOURCE_STATUS_BUSY_SHIFT);
  result->hit = (uint8_t)field(status, DDOS_OPERATOR_SOURCE_STATUS_HIT_MASK, DDOS_OPERATOR_SOURCE_STATUS_HIT_SHIFT);
  result->way = (uint8_t)field(status, DDOS_OPERATOR_SOURCE_STATUS_WAY_MASK, DDOS_OPERATOR_SOURCE_STATUS_WAY_SHIFT);
  result->bank = (uint8_t)field(status, DDOS_OPERATOR_SOURCE_STATUS_BANK_MASK, DDOS_OPERATOR_SOURCE_STATUS_BANK_SHIFT);
}

/* words: SOURCE_STATUS to SOURCE_DECAYED, in address order. A finished
   command is checked against the rules of the window: a miss returns zero
   in way, entry and decayed values, and a hit returns a valid entry whose
   rate and half-open count decay to the returned values at the op's tick. */
enum ddos_result ddos_source_result_decode(const uint32_t words[6], struct ddos_source_result *result)
{
  const uint32_t *entry_words;
  uint32_t bucket;
  uint32_t decay;
  enum ddos_result entry_result;

  if (words == NULL || result == NULL)
    return DDOS_BAD_ARGUMENT;
  bucket = words[DDOS_OPERATOR_SOURCE_BUCKET - DDOS_OPERATOR_SOURCE_STATUS];
  entry_words = words + (DDOS_OPERATOR_SOURCE_ENTRY_LO - DDOS_OPERATOR_SOURCE_STATUS);
  decay = words[DDOS_OPERATOR_SOURCE_DECAYED - DDOS_OPERATOR_SOURCE_STATUS];

  source_status_fields(words[0], result);
  result->bucket =
      field(bucket, DDOS_OPERATOR_SOURCE_BUCKET_BUCKET_MASK, DDOS_OPERATOR_SOURCE_BUCKET_BUCKET_SHIFT);
  result->tick = (uint16_t)field(bucket, DDOS_OPERATOR_SOURCE_BUCKET_TICK_MASK, DDOS_OPERATOR_SOURCE_BUCKET_TICK_SHIFT);
  memcpy(result->entry_words, entry_words, sizeof result->entry_words);
  entry_result = ddos_table_entry_decode(entry_words, &result->entry);
  result->decayed_rate =
      (uint16_t)field(decay, DDOS_OPERATOR_SOURCE_DECAYED_RATE_MASK, DDOS_OPERATOR_SOURCE_DECAYED_RATE_SHIFT);
  result->decayed_half_open = (uint8_t)field(decay, DDOS_OPERATOR_SOURCE_DECAYED_HALF_OPEN_MASK,
                                             DDOS_OPERATOR_SOURCE_DECAYED_HALF_OPEN_SHIFT);

  if (ddos_command_code_name(result->code) == NULL || entry_result != DDOS_OK)
    return DDOS_MISMATCH;
  if (result->busy || result->code != DDOS_COMMAND_DONE)
    return DDOS_OK;

  /* finished command */
  if (!result->hit)
    return result->way == 0 && !result->entry.valid && decay == 0 ? DDOS_OK : DDOS_MISMATCH;
  if (!result->entry.valid ||
      result->decayed_rate != decayed(result->entry.rate, result->entry.stamp, result->tick) ||
      result->decayed_half_open != decayed(result->entry.half_open, result->entry.stamp, result->tick))
    return DDOS_MISMATCH;
  return DDOS_OK;
}

static enum ddos_result source_finish(struct ddos_device *device, uint32_t timeout_us, uint32_t *command,
                                      struct ddos_source_result *result)
{
  uint32_t words[SOURCE_RESULT_WORDS];
  enum ddos_result polled;

  polled = command_poll(device, DDOS_WINDOW_OPERATOR_BASE + DDOS_OPERATOR_SOURCE_COMMAND,
                        DDOS_OPERATOR_SOURCE_STATUS_BUSY_MASK, timeout_us, words);
  if (polled != DDOS_OK && polled != DDOS_TIMEOUT)
    return polled;
  *command = words[0];
  if (polled == DDOS_TIMEOUT) {
    source_status_fields(words[1], result);
    return DDOS_TIMEOUT;
  }

  /* result words */
  polled = ddos_read_burst(device, DDOS_WINDOW_OPERATOR_BASE + DDOS_OPERATOR_SOURCE_STATUS, words,
                           SOURCE_RESULT_WORDS);
  if (polled != DDOS_OK)
    return polled;
  if (ddos_source_result_decode(words, result) != DDOS_OK)
    return DDOS_MISMATCH;

  if (result->refused)
    return DDOS_REFUSED;
  switch (result->code) {
    case DDOS_COMMAND_DONE: return DDOS_OK;
    case DDOS_COMMAND_ABORTED: return DDOS_ABORTED;
    case DDOS_COMMAND_CLEARING: return DDOS_CLEARING;
  }
  return DDOS_MISMATCH;
}

static enum ddos_result source_command(struct ddos_device *device, const struct ddos_source_key *key,
                                       uint32_t command, uint32_t timeout_us, struct ddos_source_result *result)
{
  uint32_t words[4];
  uint32_t accepted;
  enum ddos_result outcome;

  if (!device_valid(device) || !key_valid(key) || result == NULL)
    return DDOS_BAD_ARGUMENT;
  memset(result, 0, sizeof *result);

  /* busy check */
  outcome = ddos_read_burst(device, DDOS_WINDOW_OPERATOR_BASE + DDOS_OPERATOR_SOURCE_COMMAND, words, 2);
  if (outcome != DDOS_OK)
    return outcome;
  if (words[1] & DDOS_OPERATOR_SOURCE_STATUS_BUSY_MASK)
    return DDOS_BUSY;

  /* key and command */
  put_key(words, key);
  words[3] = command;
  outcome = ddos_write_burst(device, DDOS_WINDOW_OPERATOR_BASE + DDOS_OPERATOR_SOURCE_KEY_LO, words, 4);
  if (outcome != DDOS_OK)
    return outcome;

  outcome = source_finish(device, timeout_us, &accepted, result);
  if ((outcome == DDOS_OK || outcome == DDOS_ABORTED) && accepted != command)
    return DDOS_MISMATCH;
  return outcome;
}

enum ddos_result ddos_source_probe(struct ddos_device *device, const struct ddos_source_key *key,
                                   uint32_t timeout_us, struct ddos_source_result *result)
{
  return source_command(device, key, DDOS_OPERATOR_SOURCE_COMMAND_PROBE << DDOS_OPERATOR_SOURCE_COMMAND_CODE_SHIFT,
                        timeout_us, result);
}

enum ddos_result ddos_source_forget(struct ddos_device *device, const struct ddos_source_key *key,
                                    uint32_t timeout_us, struct ddos_source_result *result)
{
  return source_command(device, key, DDOS_OPERATOR_SOURCE_COMMAND_FORGET << DDOS_OPERATOR_SOURCE_COMMAND_CODE_SHIFT,
                        timeout_us, result);
}

enum ddos_result ddos_source_wait(struct ddos_device *device, uint32_t timeout_us, struct ddos_source_result *result)
{
  uint32_t command;

  if (!device_valid(device) || result == NULL)
    return DDOS_BAD_ARGUMENT;
  memset(result, 0, sizeof *result);
  return source_finish(device, timeout_us, &command, result);
}
