#ifndef DDOS_DRIVER_H
#define DDOS_DRIVER_H

#include <stddef.h>
#include <stdint.h>

#include "ddos_regs.h"

#ifdef __cplusplus
extern "C" {
#endif

/* RESULTS */
enum ddos_result {
  DDOS_OK = 0,
  DDOS_TIMEOUT,           /* a bounded wait ran out */
  DDOS_BAD_ARGUMENT,
  DDOS_MISMATCH,          /* ID, major version or a read-back differs */
  DDOS_REFUSED,           /* the design refused or ignored a write */
  DDOS_BUSY,              /* STATUS.busy or a pending swap forbids the step */
  DDOS_UNCORRECTABLE,     /* policy entry read with an uncorrectable error */
  DDOS_TRANSFER_FAILED,   /* hook error, or a status byte without its pattern */
  DDOS_DUPLICATE,         /* list ADD: the key is listed already */
  DDOS_NOT_FOUND,         /* list REMOVE: the key is not listed */
  DDOS_FULL,              /* list ADD: no free slot within the move bound */
  DDOS_ABORTED,           /* a core reset cut the command */
  DDOS_CLEARING           /* source command accepted, ended at once: a table clear is pending or running */
};

/* HOOKS */
typedef int (*ddos_transfer_hook)(void *context, const uint8_t *out, uint8_t *in, size_t length);
typedef void (*ddos_wait_hook)(void *context, uint32_t microseconds);

/* DEVICE */
#define DDOS_BURST_WORDS        256u   /* data words per transfer */
#define DDOS_TRANSFER_BYTES     (5u + 4u * DDOS_BURST_WORDS)
#define DDOS_STATUS_READY       0xA0u
#define DDOS_SWAP_TIMEOUT_US    100u
#define DDOS_RESET_TIMEOUT_US   100u

struct ddos_device {
  ddos_transfer_hook transfer;
  ddos_wait_hook wait;
  void *context;
  uint32_t poll_interval_us;           /* wait between two polls, at least 1 */
  uint32_t version;                    /* VERSION as read by ddos_init */
  uint8_t out[DDOS_TRANSFER_BYTES];
  uint8_t in[DDOS_TRANSFER_BYTES];
};

enum ddos_result ddos_init(struct ddos_device *device, uint32_t timeout_us);
enum ddos_result ddos_wait_ready(struct ddos_device *device, uint32_t timeout_us);
const char *ddos_result_name(enum ddos_result result);

/* REGISTER ACCESS */
enum ddos_result ddos_read(struct ddos_device *device, uint32_t address, uint32_t *value);
enum ddos_result ddos_write(struct ddos_device *device, uint32_t address, uint32_t value);
enum ddos_result ddos_read_burst(struct ddos_device *device, uint32_t address, uint32_t *values, size_t count);
enum ddos_result ddos_write_burst(struct ddos_device *device, uint32_t address, const uint32_t *values,
                                  size_t count);

/* STATUS */
struct ddos_status {
  uint8_t clearing;
  uint8_t swap_pending;
  uint8_t active_copy;
  uint8_t rx_locked;
  uint8_t rx_clock_present;
  uint8_t tx_pll_locked;
  uint8_t busy;
  uint8_t bus_timeout;
};

struct ddos_link_status {
  uint8_t rx_locked;
  uint8_t rx_clock_present;
  uint8_t tx_pll_locked;
  uint32_t good_frames;
  uint32_t crc_errors;
  uint32_t header_errors;
  uint32_t discarded;
  uint32_t lock_losses;
  uint32_t late_drops;
  uint32_t tx_losses;
  uint32_t core_losses;
};

enum ddos_result ddos_status_read(struct ddos_device *device, struct ddos_status *status);
enum ddos_result ddos_link_status_read(struct ddos_device *device, struct ddos_link_status *link);

/* POLICY TABLE */
enum ddos_policy_copy {
  DDOS_COPY_SHADOW,
  DDOS_COPY_ACTIVE
};

struct ddos_policy {
  uint8_t enable;
  uint8_t new_action;                  /* 0 pass, 1 cookie, 2 drop, 3 as drop */
  uint8_t rate_action;
  uint8_t half_open_action;
  uint8_t untracked_action;
  uint8_t overload_action;
  uint16_t rate_limit;                 /* 12 bits, SYNs with four fractional bits */
  uint8_t half_open_limit;
};

enum ddos_result ddos_policy_encode(const struct ddos_policy *policy, uint64_t *entry);
enum ddos_result ddos_policy_decode(uint64_t entry, struct ddos_policy *policy);
enum ddos_result ddos_policy_write(struct ddos_device *device, unsigned service, uint64_t entry);
enum ddos_result ddos_policy_read(struct ddos_device *device, enum ddos_policy_copy copy, unsigned service,
                                  uint64_t *entry);
enum ddos_result ddos_policy_swap(struct ddos_device *device);

/* HASH KEY AND TABLE CLEAR */
enum ddos_result ddos_key_write(struct ddos_device *device, const uint32_t key[DDOS_HASH_KEY_WORDS]);
enum ddos_result ddos_key_commit(struct ddos_device *device, uint32_t timeout_us);
enum ddos_result ddos_clear_wait(struct ddos_device *device, uint32_t timeout_us);

/* COUNTERS */
#define DDOS_COUNTER_CODES 3u

enum ddos_result ddos_counter_read(struct ddos_device *device, unsigned service,
                                   uint32_t counts[DDOS_COUNTER_CODES]);
enum ddos_result ddos_port_count_read(struct ddos_device *device, unsigned port, uint32_t *count);
enum ddos_result ddos_port_counts_read(struct ddos_device *device, uint32_t counts[DDOS_COUNTERS_PORTS]);
enum ddos_result ddos_port_count_write(struct ddos_device *device, unsigned port, uint32_t count);

/* STATISTICS */
enum ddos_result ddos_exempt_count_read(struct ddos_device *device, uint32_t *count);

/* EVENT LOG */
#define DDOS_EVENTS_UNCONSUMED_MAX (2u * DDOS_EVENTS_CLASSES)   /* one sealed and one open record per class */

struct ddos_event_record {
  uint8_t event_class;
  uint32_t count;
  uint8_t wraps;
  uint16_t tick;
  uint32_t cycles;
};

struct ddos_event_window {
  uint32_t tail;                       /* 11 bits, ring index and wrap bit */
  uint32_t seal;
};

enum ddos_result ddos_event_record_decode(uint32_t word0, uint32_t word1, struct ddos_event_record *record);
const char *ddos_event_class_name(unsigned event_class);
enum ddos_result ddos_event_seal(struct ddos_device *device, struct ddos_event_window *window);
enum ddos_result ddos_event_read(struct ddos_device *device, struct ddos_event_window *window,
                                 struct ddos_event_record *records, size_t capacity, size_t *count);
enum ddos_result ddos_event_consume(struct ddos_device *device, const struct ddos_event_window *window);
enum ddos_result ddos_event_collect(struct ddos_device *device, struct ddos_event_record *records,
                                    size_t capacity, size_t *count);

/* INTERRUPTS */
struct ddos_interrupt {
  uint32_t classes;                    /* EVENT_STATUS bits that raised irq_n_pin, cleared */
  uint8_t bus_timeout;                 /* STATUS.bus_timeout was set, cleared */
  size_t record_count;
  struct ddos_event_record records[DDOS_EVENTS_UNCONSUMED_MAX];
};

enum ddos_result ddos_interrupt_mask(struct ddos_device *device, uint32_t mask);
enum ddos_result ddos_interrupt_service(struct ddos_device *device, struct ddos_interrupt *interrupt);

/* RESET */
enum ddos_result ddos_core_reset(struct ddos_device *device);

/* OPERATOR COMMANDS */
#define DDOS_LIST_TIMEOUT_US    100u
#define DDOS_SOURCE_TIMEOUT_US  100u

enum ddos_command_code {
  DDOS_COMMAND_IDLE = DDOS_OPERATOR_STATUS_IDLE,
  DDOS_COMMAND_DONE = DDOS_OPERATOR_STATUS_DONE,
  DDOS_COMMAND_DUPLICATE = DDOS_OPERATOR_STATUS_DUPLICATE,
  DDOS_COMMAND_NOT_FOUND = DDOS_OPERATOR_STATUS_NOT_FOUND,
  DDOS_COMMAND_FULL = DDOS_OPERATOR_STATUS_FULL,
  DDOS_COMMAND_ABORTED = DDOS_OPERATOR_STATUS_ABORTED,
  DDOS_COMMAND_CLEARING = DDOS_OPERATOR_STATUS_CLEARING
};

const char *ddos_command_code_name(unsigned code);

struct ddos_source_key {
  uint64_t source;                     /* IPv6 /64 prefix, or IPv4 address in bits 31:0 */
  uint16_t vrf;
  uint8_t ipv6;
};

/* EXEMPTION LIST */
enum ddos_list_action {
  DDOS_LIST_PASS = 0,
  DDOS_LIST_COOKIE = 1
};

struct ddos_list_status {
  uint8_t code;                        /* enum ddos_command_code */
  uint16_t slot;
  uint8_t moves;
  uint8_t refused;
  uint8_t busy;
};

struct ddos_list_slot {
  struct ddos_source_key key;
  uint8_t action;
  uint8_t valid;
  uint8_t parity;                      /* parity bit as stored */
  uint8_t parity_error;
};

struct ddos_list_entry {
  struct ddos_source_key key;
  uint8_t action;
};

struct ddos_list_fill {
  size_t added;
  size_t duplicates;
  size_t next;                         /* entry that stopped the fill, or the count */
  struct ddos_list_status status;      /* of the last command */
};

enum ddos_result ddos_list_status_decode(uint32_t word, struct ddos_list_status *status);
enum ddos_result ddos_list_slot_decode(const uint32_t words[3], struct ddos_list_slot *slot);
enum ddos_result ddos_list_add(struct ddos_device *device, const struct ddos_source_key *key, unsigned action,
                               uint32_t timeout_us, struct ddos_list_status *status);
enum ddos_result ddos_list_remove(struct ddos_device *device, const struct ddos_source_key *key,
                                  uint32_t timeout_us, struct ddos_list_status *status);
enum ddos_result ddos_list_wait(struct ddos_device *device, uint32_t timeout_us, struct ddos_list_status *status);
enum ddos_result ddos_list_slot_read(struct ddos_device *device, unsigned slot, struct ddos_list_slot *entry);
enum ddos_result ddos_list_slots_read(struct ddos_device *device, unsigned first, size_t count,
                                      struct ddos_list_slot *entries);
enum ddos_result ddos_list_fill(struct ddos_device *device, const struct ddos_list_entry *entries, size_t count,
                                uint32_t timeout_us, struct ddos_list_fill *fill);

/* SOURCE COMMANDS */
struct ddos_table_entry {
  uint8_t valid;
  uint32_t fingerprint;
  uint8_t half_open;
  uint16_t rate;                       /* SYNs with four fractional bits */
  uint16_t stamp;
  uint8_t hs_valid;
  uint16_t hs_time;
};

struct ddos_source_result {
  uint8_t code;                        /* enum ddos_command_code */
  uint8_t refused;
  uint8_t busy;
  uint8_t hit;
  uint8_t way;
  uint8_t bank;
  uint32_t bucket;
  uint16_t tick;                       /* the op's now */
  uint32_t entry_words[3];             /* SOURCE_ENTRY_LO, _MID and _HI */
  struct ddos_table_entry entry;       /* as stored before the op */
  uint16_t decayed_rate;
  uint8_t decayed_half_open;
};

enum ddos_result ddos_table_entry_decode(const uint32_t words[3], struct ddos_table_entry *entry);
enum ddos_result ddos_source_result_decode(const uint32_t words[6], struct ddos_source_result *result);
enum ddos_result ddos_source_probe(struct ddos_device *device, const struct ddos_source_key *key,
                                   uint32_t timeout_us, struct ddos_source_result *result);
enum ddos_result ddos_source_forget(struct ddos_device *device, const struct ddos_source_key *key,
                                    uint32_t timeout_us, struct ddos_source_result *result);
enum ddos_result ddos_source_wait(struct ddos_device *device, uint32_t timeout_us, struct ddos_source_result *result);

#ifdef __cplusplus
}
#endif

#endif
