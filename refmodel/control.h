#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "key.h"

namespace flatey {

enum Opcode : uint8_t {
  OP_SESSION_OPEN = 0x01,
  OP_REG_READ = 0x02,
  OP_REG_WRITE = 0x03,
  OP_TUPLE_SET = 0x04,
  OP_INSTALL = 0x05,
  OP_REMOVE = 0x06,
  OP_DUMP = 0x07,
  OP_PORT = 0x08,
  OP_MDIO = 0x09,
  OP_FLASH_ERASE = 0x0a,
  OP_FLASH_PROGRAM = 0x0b,
  OP_FLASH_READ = 0x0c,
  OP_REBOOT = 0x0d,
  OP_RECORD_ACK = 0x0e,
  OP_INJECT = 0x0f,
  OP_CORE_RESET = 0x10,
  OP_PROFILE_WRITE = 0x11,
  OP_PROFILE_READ = 0x12,
  OP_PROFILE_FENCE = 0x13,
  OP_PUNT = 0x40,
  OP_RECORDS = 0x41,
  OP_LINK = 0x42,
  OP_RESET_NOTICE = 0x43,
  OP_RESPONSE = 0x80,
};

enum Status : uint16_t {
  ST_OK = 0,
  ST_BAD_SEQUENCE = 1,
  ST_BAD_SESSION = 2,
  ST_EXISTS = 3,
  ST_BUSY = 4,
  ST_BAD_ARGUMENT = 5,
  ST_PROTECTED = 6,
  ST_NOT_FOUND = 7,
  ST_BAD_OPCODE = 8,
  ST_NO_SESSION = 9,
  ST_FULL = 10,
  ST_HANDLE_IN_USE = 11,
  ST_LAST = ST_HANDLE_IN_USE,
};

enum Reason : uint8_t {
  REASON_NONE = 0,
  REASON_NO_MATCH = 1,
  REASON_ACTION = 2,
  REASON_PUNT_RATE = 3,
  REASON_NO_RECORD = 4,
  REASON_CORE_BUSY = 5,
};

enum ExpiryReason : uint8_t {
  EXP_IDLE = 0,
  EXP_EVICT = 1,
  EXP_STALE = 2,
  EXP_HALF_RANGE = 3,
  EXP_DROPPED = 4,
  EXP_REPLACED = 5,
  EXP_AGED = 6,
};

constexpr int CONTROL_HEADER_BYTES = 12;
constexpr int RECORD_BYTES = 48;
constexpr int DUMP_ENTRY_BYTES = 48;
constexpr int RECORDS_PER_FRAME = 30;

bool sequenced(uint8_t opcode);
const char* opcode_name(uint8_t opcode);

struct ControlFrame {
  uint64_t dst = 0;
  uint64_t src = 0;
  uint8_t version = 1;
  uint8_t opcode = 0;
  uint16_t session = 0;
  uint16_t sequence = 0;
  uint16_t status = 0;
  std::vector<uint8_t> payload;
};

// ethernet frame without fcs, padded to 60 bytes
std::vector<uint8_t> encode_control(const ControlFrame& c);
bool is_control(const std::vector<uint8_t>& frame);
bool decode_control(const std::vector<uint8_t>& frame, ControlFrame& c, std::string* error = nullptr);

struct ExpiryRecord {
  FlowKey key;
  uint8_t reason = 0;
  uint16_t mf = 0;
  uint32_t packets = 0;
  uint64_t bytes = 0;
};

struct DumpEntry {
  int way = 0;
  int index = 0;
  bool valid = false;
  FlowKey key;
  uint16_t mf = 0;
  uint32_t action = 0;
  uint32_t packets = 0;
  uint64_t bytes = 0;
};

void put16(std::vector<uint8_t>& b, uint32_t v);
void put32(std::vector<uint8_t>& b, uint32_t v);
void put_key(std::vector<uint8_t>& b, const FlowKey& k);
uint32_t get_be(const std::vector<uint8_t>& b, size_t at, int bytes);
uint64_t get_be64(const std::vector<uint8_t>& b, size_t at, int bytes);

void encode_record(std::vector<uint8_t>& b, const ExpiryRecord& r);
ExpiryRecord decode_record(const std::vector<uint8_t>& b, size_t at);
// the layout of the control-frame specification, or, for diagnosis, the older
// one with the key first (key, valid, megaflow, packets, bytes, action, slot)
void use_key_first_dump_layout(bool key_first);
void encode_dump_entry(std::vector<uint8_t>& b, const DumpEntry& e);
DumpEntry decode_dump_entry(const std::vector<uint8_t>& b, size_t at);

// request payloads
std::vector<uint8_t> payload_tuple_set(int tuple, bool active, uint16_t seed, const FlowKey& mask);
std::vector<uint8_t> payload_install(int tuple, uint16_t handle, uint32_t action, const FlowKey& masked_key);
std::vector<uint8_t> payload_remove(int tuple, uint16_t handle, const FlowKey& masked_key);
std::vector<uint8_t> payload_dump(int way, int first, int count);
std::vector<uint8_t> payload_port(int port, int operation, int speed);
std::vector<uint8_t> payload_mdio(int bus, int phy, int reg, bool write, uint16_t value);
std::vector<uint8_t> payload_inject(unsigned ports, const std::vector<uint8_t>& frame);
std::vector<uint8_t> payload_ack(uint16_t record_sequence);
std::vector<uint8_t> payload_profile_write(int index, const uint8_t* profile);

// megaflow install and removal payloads read back; false when too short
struct MegaflowRequest {
  int tuple = 0;
  uint16_t handle = 0;
  uint32_t action = 0;
  FlowKey key;
};
bool decode_install(const std::vector<uint8_t>& payload, MegaflowRequest& m);
bool decode_remove(const std::vector<uint8_t>& payload, MegaflowRequest& m);

}  // namespace flatey
