#include "control.h"

#include "parse.h"

namespace flatey {

bool sequenced(uint8_t opcode) { return opcode != OP_RECORD_ACK && opcode != OP_INJECT; }

const char* opcode_name(uint8_t opcode) {
  switch (opcode & 0x7f) {
    case OP_SESSION_OPEN: return "session_open";
    case OP_REG_READ: return "reg_read";
    case OP_REG_WRITE: return "reg_write";
    case OP_TUPLE_SET: return "tuple_set";
    case OP_INSTALL: return "install";
    case OP_REMOVE: return "remove";
    case OP_DUMP: return "dump";
    case OP_PORT: return "port";
    case OP_MDIO: return "mdio";
    case OP_FLASH_ERASE: return "flash_erase";
    case OP_FLASH_PROGRAM: return "flash_program";
    case OP_FLASH_READ: return "flash_read";
    case OP_REBOOT: return "reboot";
    case OP_RECORD_ACK: return "record_ack";
    case OP_INJECT: return "inject";
    case OP_CORE_RESET: return "core_reset";
    case OP_PROFILE_WRITE: return "profile_write";
    case OP_PROFILE_READ: return "profile_read";
    case OP_PROFILE_FENCE: return "profile_fence";
    case OP_PUNT: return "punt";
    case OP_RECORDS: return "records";
    case OP_LINK: return "link";
    case OP_RESET_NOTICE: return "reset_notice";
    default: return "unknown";
  }
}

void put16(std::vector<uint8_t>& b, uint32_t v) {
  b.push_back(static_cast<uint8_t>(v >> 8));
  b.push_back(static_cast<uint8_t>(v));
}

void put32(std::vector<uint8_t>& b, uint32_t v) {
  put16(b, v >> 16);
  put16(b, v & 0xffff);
}

static void put_n(std::vector<uint8_t>& b, uint64_t v, int bytes) {
  for (int i = bytes - 1; i >= 0; i--) b.push_back(static_cast<uint8_t>(v >> (8 * i)));
}

void put_key(std::vector<uint8_t>& b, const FlowKey& k) {
  auto w = k.to_wire();
  b.insert(b.end(), w.begin(), w.end());
}

uint32_t get_be(const std::vector<uint8_t>& b, size_t at, int bytes) {
  return static_cast<uint32_t>(get_be64(b, at, bytes));
}

uint64_t get_be64(const std::vector<uint8_t>& b, size_t at, int bytes) {
  uint64_t v = 0;
  for (int i = 0; i < bytes; i++) v = (v << 8) | (at + i < b.size() ? b[at + i] : 0);
  return v;
}

std::vector<uint8_t> encode_control(const ControlFrame& c) {
  std::vector<uint8_t> f;
  put_n(f, c.dst, 6);
  put_n(f, c.src, 6);
  put16(f, ETH_CONTROL);
  f.push_back(c.version);
  f.push_back(c.opcode);
  put16(f, c.session);
  put16(f, c.sequence);
  put16(f, c.status);
  put16(f, static_cast<uint32_t>(c.payload.size()));
  put16(f, 0);
  f.insert(f.end(), c.payload.begin(), c.payload.end());
  while (f.size() < 60) f.push_back(0);
  return f;
}

bool is_control(const std::vector<uint8_t>& frame) {
  return frame.size() >= 14 + CONTROL_HEADER_BYTES && get_be(frame, 12, 2) == ETH_CONTROL;
}

bool decode_control(const std::vector<uint8_t>& f, ControlFrame& c, std::string* error) {
  if (!is_control(f)) {
    if (error) *error = "not a control frame";
    return false;
  }
  c.dst = get_be64(f, 0, 6);
  c.src = get_be64(f, 6, 6);
  c.version = f[14];
  c.opcode = f[15];
  c.session = static_cast<uint16_t>(get_be(f, 16, 2));
  c.sequence = static_cast<uint16_t>(get_be(f, 18, 2));
  c.status = static_cast<uint16_t>(get_be(f, 20, 2));
  size_t length = get_be(f, 22, 2);
  size_t start = 14 + CONTROL_HEADER_BYTES;
  if (start + length > f.size()) {
    if (error) *error = "payload length " + std::to_string(length) + " beyond frame of " + std::to_string(f.size());
    return false;
  }
  c.payload.assign(f.begin() + static_cast<long>(start), f.begin() + static_cast<long>(start + length));
  return true;
}

void encode_record(std::vector<uint8_t>& b, const ExpiryRecord& r) {
  put_key(b, r.key);
  b.push_back(r.reason);
  put16(b, r.mf);
  put32(b, r.packets);
  put_n(b, r.bytes, 5);
  put_n(b, 0, 5);
}

ExpiryRecord decode_record(const std::vector<uint8_t>& b, size_t at) {
  ExpiryRecord r;
  r.key = FlowKey::from_wire(&b[at]);
  r.reason = b[at + 31];
  r.mf = static_cast<uint16_t>(get_be(b, at + 32, 2));
  r.packets = get_be(b, at + 34, 4);
  r.bytes = get_be64(b, at + 38, 5);
  return r;
}

// dump entry as in the control-frame document: key, valid, parent, packets, bytes, action, way and slot;
// the slot-first form is kept for reading older captures
static bool key_first_layout = true;

void use_key_first_dump_layout(bool key_first) { key_first_layout = key_first; }

void encode_dump_entry(std::vector<uint8_t>& b, const DumpEntry& e) {
  if (key_first_layout) {
    put_key(b, e.key);
    b.push_back(e.valid ? 1 : 0);
    put16(b, e.mf);
    put32(b, e.packets);
    put_n(b, e.bytes, 5);
    put_n(b, e.action, 3);
    put16(b, static_cast<uint32_t>((e.way << 11) | e.index));
    return;
  }
  put16(b, static_cast<uint32_t>((e.valid ? 0x8000 : 0) | (e.way << 11) | e.index));
  put16(b, e.mf);
  put_n(b, e.action, 3);
  put32(b, e.packets);
  put_n(b, e.bytes, 5);
  put_key(b, e.key);
  b.push_back(0);
}

DumpEntry decode_dump_entry(const std::vector<uint8_t>& b, size_t at) {
  DumpEntry e;
  if (key_first_layout) {
    e.key = FlowKey::from_wire(&b[at]);
    e.valid = b[at + 31] & 1;
    e.mf = static_cast<uint16_t>(get_be(b, at + 32, 2));
    e.packets = get_be(b, at + 34, 4);
    e.bytes = get_be64(b, at + 38, 5);
    e.action = get_be(b, at + 43, 3);
    uint32_t slot = get_be(b, at + 46, 2);
    e.way = (slot >> 11) & 1;
    e.index = slot & 0x7ff;
    return e;
  }
  uint32_t slot = get_be(b, at, 2);
  e.valid = (slot >> 15) & 1;
  e.way = (slot >> 11) & 1;
  e.index = slot & 0x7ff;
  e.mf = static_cast<uint16_t>(get_be(b, at + 2, 2));
  e.action = get_be(b, at + 4, 3);
  e.packets = get_be(b, at + 7, 4);
  e.bytes = get_be64(b, at + 11, 5);
  e.key = FlowKey::from_wire(&b[at + 16]);
  return e;
}

std::vector<uint8_t> payload_tuple_set(int tuple, bool active, uint16_t seed, const FlowKey& mask) {
  std::vector<uint8_t> p;
  p.push_back(static_cast<uint8_t>(tuple));
  p.push_back(active ? 1 : 0);
  put16(p, seed);
  put_key(p, mask);
  return p;
}

// tuple (1), zero (1), handle (2), then the action (3) of an install, then the masked key (31)
std::vector<uint8_t> payload_install(int tuple, uint16_t handle, uint32_t action, const FlowKey& masked_key) {
  std::vector<uint8_t> p = {static_cast<uint8_t>(tuple), 0};
  put16(p, handle);
  put_n(p, action, 3);
  put_key(p, masked_key);
  return p;
}

std::vector<uint8_t> payload_remove(int tuple, uint16_t handle, const FlowKey& masked_key) {
  std::vector<uint8_t> p = {static_cast<uint8_t>(tuple), 0};
  put16(p, handle);
  put_key(p, masked_key);
  return p;
}

static bool decode_megaflow(const std::vector<uint8_t>& p, bool install, MegaflowRequest& m) {
  size_t key_at = install ? 7 : 4;
  if (p.size() < key_at + KEY_WIRE_BYTES) return false;
  m.tuple = p[0];
  m.handle = static_cast<uint16_t>(get_be(p, 2, 2));
  m.action = install ? get_be(p, 4, 3) : 0;
  m.key = FlowKey::from_wire(&p[key_at]);
  return true;
}

bool decode_install(const std::vector<uint8_t>& p, MegaflowRequest& m) { return decode_megaflow(p, true, m); }
bool decode_remove(const std::vector<uint8_t>& p, MegaflowRequest& m) { return decode_megaflow(p, false, m); }

std::vector<uint8_t> payload_dump(int way, int first, int count) {
  std::vector<uint8_t> p;
  put16(p, static_cast<uint32_t>((way << 11) | (first & 0x7ff)));
  p.push_back(static_cast<uint8_t>(count));
  return p;
}

std::vector<uint8_t> payload_port(int port, int operation, int speed) {
  return {static_cast<uint8_t>(port), static_cast<uint8_t>(operation), static_cast<uint8_t>(speed)};
}

std::vector<uint8_t> payload_mdio(int bus, int phy, int reg, bool write, uint16_t value) {
  std::vector<uint8_t> p = {static_cast<uint8_t>(bus), static_cast<uint8_t>(phy), static_cast<uint8_t>(reg),
                            static_cast<uint8_t>(write ? 1 : 0)};
  put16(p, value);
  return p;
}

std::vector<uint8_t> payload_inject(unsigned ports, const std::vector<uint8_t>& frame) {
  std::vector<uint8_t> p = {static_cast<uint8_t>(ports & 0x1f), 0};
  p.insert(p.end(), frame.begin(), frame.end());
  return p;
}

std::vector<uint8_t> payload_profile_write(int index, const uint8_t* profile) {
  std::vector<uint8_t> p = {static_cast<uint8_t>(index), 0};
  p.insert(p.end(), profile, profile + 18);
  return p;
}

std::vector<uint8_t> payload_ack(uint16_t record_sequence) {
  std::vector<uint8_t> p;
  put16(p, record_sequence);
  return p;
}

}  // namespace flatey
