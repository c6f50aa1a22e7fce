#include "card.h"

#include <algorithm>
#include <set>

#include "hash.h"
#include "parse.h"

namespace flatey {

const char* mac_verdict_name(MacVerdict v) {
  switch (v) {
    case MAC_GOOD: return "good";
    case MAC_FCS: return "fcs error";
    case MAC_LENGTH: return "length error";
    case MAC_TRUNCATED: return "truncated";
  }
  return "?";
}

MacVerdict mac_verdict(const std::vector<uint8_t>& wire, bool truncated, size_t max_len, bool line_error) {
  if (truncated) return MAC_TRUNCATED;
  if (line_error || !fcs_ok(wire)) return MAC_FCS;
  if (wire.size() < 64 || wire.size() > max_len + 4) return MAC_LENGTH;
  return MAC_GOOD;
}

CardModel::CardModel(const CardConfig& config) : config_(config), megaflows_(MF_ENTRIES), tuples_(TUPLES) {}

std::vector<int> CardModel::tuple_order() const {
  std::vector<int> order;
  for (int t = 0; t < TUPLES; t++)
    if (tuples_[static_cast<size_t>(t)].active) order.push_back(t);
  std::stable_sort(order.begin(), order.end(), [this](int a, int b) {
    return tuples_[static_cast<size_t>(a)].hits > tuples_[static_cast<size_t>(b)].hits;
  });
  return order;
}

int CardModel::installed(int tuple, const FlowKey& masked_key) const {
  auto it = placed_.find({tuple, masked_key});
  return it == placed_.end() ? -1 : it->second;
}

// other megaflows whose fingerprint equals and which may sit in one of the
// two buckets; placement is not modelled, so this bounds the false reads
int CardModel::twins(const MegaflowHash& hash, int tuple, const FlowKey& masked_key) const {
  std::set<uint16_t> found;
  for (uint16_t bucket : {hash.bucket1, hash.bucket2}) {
    auto range = by_bucket_.equal_range(bucket);
    for (auto it = range.first; it != range.second; ++it) {
      const Megaflow& m = megaflows_[it->second];
      if (m.hash.fingerprint == hash.fingerprint && !(m.tuple == tuple && m.key == masked_key)) found.insert(it->second);
    }
  }
  return static_cast<int>(found.size());
}

void CardModel::place(uint16_t handle, int tuple, const FlowKey& masked_key, uint32_t action) {
  Megaflow& m = megaflows_[handle];
  m.valid = true;
  m.used = true;
  m.tuple = tuple;
  m.key = masked_key;
  m.action = action;
  m.hash = megaflow_hash(masked_key, tuple, tuples_[static_cast<size_t>(tuple)].seed);
  placed_[{tuple, masked_key}] = handle;
  by_bucket_.insert({m.hash.bucket1, handle});
  by_bucket_.insert({m.hash.bucket2, handle});
  tuple_megaflows_[tuple]++;
}

void CardModel::unplace(uint16_t handle) {
  Megaflow& m = megaflows_[handle];
  if (!m.valid) return;
  m.valid = false;
  placed_.erase({m.tuple, m.key});
  for (auto it = by_bucket_.begin(); it != by_bucket_.end();)
    it = it->second == handle ? by_bucket_.erase(it) : std::next(it);
  tuple_megaflows_[m.tuple]--;
}

int CardModel::find_megaflow(const FlowKey& key, int* probes, int* position) const {
  int reads = 0;
  int place = 0;
  for (int t : tuple_order()) {
    const Tuple& tu = tuples_[static_cast<size_t>(t)];
    place++;
    FlowKey masked = key & tu.mask;
    reads += twins(megaflow_hash(masked, t, tu.seed), t, masked);
    int handle = installed(t, masked);
    if (handle >= 0) {
      if (probes) *probes = reads + 1;
      if (position) *position = place;
      return handle;
    }
  }
  if (probes) *probes = reads;
  if (position) *position = 0;
  return -1;
}

bool CardModel::credit_free() const {
  return config_.record_credits == 0 || pending_.size() + 2 <= config_.record_credits;
}

void CardModel::add_record(const FlowKey& key, uint8_t reason, uint16_t mf, uint32_t packets, uint64_t bytes) {
  ExpiryRecord r;
  r.key = key;
  r.reason = reason;
  r.mf = mf;
  r.packets = packets;
  r.bytes = bytes;
  pending_.push_back({next_record_++, r});
  history_.push_back(r);
}

// half-range export keeps the agent ahead of a counter wrap
void CardModel::count(FrontEntry& e, uint32_t length) {
  e.packets += 1;
  e.bytes += length;
  e.used = true;
  if ((e.packets >> 31) || (e.bytes >> 38)) {
    if (credit_free()) {
      add_record(e.key, EXP_HALF_RANGE, e.mf, e.packets, e.bytes);
      e.packets = 0;
      e.bytes = 0;
    }
  }
}

void CardModel::install(const FlowKey& key, uint16_t mf, uint32_t action, uint32_t length) {
  installs++;
  if (!megaflows_[mf].valid) {
    add_record(key, EXP_DROPPED, mf, 1, length);
    return;
  }
  for (int way = 0; way < 2; way++) {
    FrontEntry& e = front_[way][front_index(key, way)];
    if (e.valid && e.key == key) {
      if (megaflows_[e.mf].valid) {
        count(e, length);
      } else {
        add_record(e.key, EXP_REPLACED, e.mf, e.packets, e.bytes);
        e.mf = mf;
        e.action = action;
        e.packets = 1;
        e.bytes = length;
        e.used = true;
      }
      return;
    }
  }
  FrontEntry* way0 = &front_[0][front_index(key, 0)];
  FrontEntry* way1 = &front_[1][front_index(key, 1)];
  FrontEntry* victim = way1;
  if (!way0->valid)
    victim = way0;
  else if (!way1->valid)
    victim = way1;
  else if (!way0->used)
    victim = way0;
  else if (!way1->used)
    victim = way1;
  if (victim->valid) {
    evictions++;
    add_record(victim->key, megaflows_[victim->mf].valid ? EXP_EVICT : EXP_STALE, victim->mf, victim->packets,
               victim->bytes);
  }
  victim->valid = true;
  victim->used = true;
  victim->key = key;
  victim->mf = mf;
  victim->action = action;
  victim->packets = 1;
  victim->bytes = length;
}

FrameResult CardModel::receive(int port, const std::vector<uint8_t>& wire, bool truncated, bool line_error) {
  FrameResult r;
  r.mac = mac_verdict(wire, truncated, port == HOST_PORT ? AGENT_MAX_LEN : FRAME_MAX_LEN, line_error);
  if (r.mac != MAC_GOOD) return r;
  std::vector<uint8_t> frame(wire.begin(), wire.end() - 4);
  uint32_t length = static_cast<uint32_t>(frame.size());
  bool request = port == HOST_PORT && get_be(frame, 12, 2) == ETH_CONTROL && get_be64(frame, 0, 6) == config_.card_mac;

  // the agent link takes its longer frames for requests only
  if (!request && frame.size() > FRAME_MAX_LEN) {
    r.mac = MAC_LENGTH;
    return r;
  }

  if (request) {
    r.control = true;
    ControlFrame request;
    if (!decode_control(frame, request)) return r;
    if (request.opcode == OP_INJECT && session_ != 0 && request.session == session_ && request.payload.size() >= 16 &&
        request.payload.size() <= 1520 && (request.payload[0] & 0x1f)) {
      std::vector<uint8_t> inner(request.payload.begin() + 2, request.payload.end());
      for (int p = 0; p < PORTS; p++)
        if (request.payload[0] & (1u << p)) r.egress.push_back({p, false, 0, inner, false, inner.size()});
    }
    for (auto& out : execute(request)) r.egress.push_back({HOST_PORT, false, 0, out, false, out.size()});
    return r;
  }

  r.key = parse_key(frame, port);

  // front table
  for (int way = 0; way < 2 && !r.front_hit; way++) {
    FrontEntry& e = front_[way][front_index(r.key, way)];
    if (!e.valid || e.key != r.key) continue;
    if (!megaflows_[e.mf].valid) {
      r.stale_front = true;
      continue;
    }
    r.front_hit = true;
    r.mf = e.mf;
    r.action = e.action;
    r.tuple = megaflows_[e.mf].tuple;
    count(e, length);
    megaflows_[e.mf].used = true;
  }

  if (r.front_hit) {
    front_hits++;
  } else {
    front_misses++;
    r.mf = find_megaflow(r.key, &r.probes, &r.position);
    if (r.mf >= 0) {
      Megaflow& m = megaflows_[static_cast<size_t>(r.mf)];
      if (!credit_free()) {
        no_record_drops++;
        r.kind = RES_DROP;
        r.reason = REASON_NO_RECORD;
        r.mf = -1;
        return r;
      }
      r.megaflow_hit = true;
      r.tuple = m.tuple;
      r.action = m.action;
      m.used = true;
      tuples_[static_cast<size_t>(m.tuple)].hits++;
      megaflow_hits++;
      install(r.key, static_cast<uint16_t>(r.mf), m.action, length);
    } else {
      full_misses++;
    }
  }

  if (r.front_hit || r.megaflow_hit) {
    r.counted = true;
    // OpenFlow 1.0 sends a frame back out of its ingress port only with IN_PORT,
    // which the action word cannot express
    unsigned ports = action_ports(r.action) & ~(1u << port);
    bool rewrite = action_rewrite(r.action);
    for (int p = 0; p < PORTS; p++) {
      if (!(ports & (1u << p))) continue;
      Egress out{p, false, 0, frame, false, frame.size()};
      if (rewrite) {
        Rewritten w = rewrite_frame(frame, profiles_[action_profile(r.action)]);
        if (w.dropped) {
          r.length_drops.push_back(p);
          continue;
        }
        out.frame = w.frame;
        out.sent_length = w.sent_length;
        out.rewritten = true;
      }
      r.egress.push_back(out);
    }
    if (action_punt(r.action))
      r.egress.push_back({HOST_PORT, true, REASON_ACTION, encapsulate_punt(port, REASON_ACTION, frame), false,
                          frame.size() + 30});
    if (ports)
      r.kind = RES_FORWARD;
    else if (action_punt(r.action))
      r.kind = RES_PUNT;
    else
      r.kind = RES_DROP;
    r.reason = ports ? REASON_NONE : REASON_ACTION;
  } else {
    r.kind = RES_PUNT;
    r.reason = REASON_NO_MATCH;
    r.egress.push_back({HOST_PORT, true, REASON_NO_MATCH, encapsulate_punt(port, REASON_NO_MATCH, frame), false,
                        frame.size() + 30});
  }
  return r;
}

std::vector<uint8_t> CardModel::encapsulate_punt(int in_port, uint8_t reason, const std::vector<uint8_t>& frame) const {
  ControlFrame c;
  c.dst = config_.agent_mac;
  c.src = config_.card_mac;
  c.opcode = OP_PUNT;
  c.session = session_;
  c.payload.push_back(static_cast<uint8_t>(in_port));
  c.payload.push_back(reason);
  put16(c.payload, static_cast<uint32_t>(frame.size()));
  c.payload.insert(c.payload.end(), frame.begin(), frame.end());
  return encode_control(c);
}

std::vector<uint8_t> CardModel::reset_notice() const {
  ControlFrame c;
  c.dst = config_.agent_mac;
  c.src = config_.card_mac;
  c.opcode = OP_RESET_NOTICE;
  return encode_control(c);
}

std::vector<uint8_t> CardModel::link_event(int port, bool up, int speed) const {
  ControlFrame c;
  c.dst = config_.agent_mac;
  c.src = config_.card_mac;
  c.opcode = OP_LINK;
  c.session = session_;
  c.payload = {static_cast<uint8_t>(port), static_cast<uint8_t>(up ? 1 : 0), static_cast<uint8_t>(speed)};
  return encode_control(c);
}

std::vector<uint8_t> CardModel::respond(const ControlFrame& request, uint16_t status,
                                        const std::vector<uint8_t>& payload) {
  ControlFrame c;
  c.dst = config_.agent_mac;
  c.src = config_.card_mac;
  c.opcode = static_cast<uint8_t>(request.opcode | OP_RESPONSE);
  c.session = request.session;
  c.sequence = request.sequence;
  c.status = status;
  c.payload = payload;
  return encode_control(c);
}

std::vector<std::vector<uint8_t>> CardModel::execute(const ControlFrame& q) {
  std::vector<std::vector<uint8_t>> out;

  // unsequenced requests carry no response
  if (!sequenced(q.opcode)) {
    if (session_ == 0 || q.session != session_) return out;
    if (q.opcode == OP_RECORD_ACK && q.payload.size() >= 2)
      acknowledge(static_cast<uint16_t>(get_be(q.payload, 0, 2)));
    return out;
  }

  // an open of another session takes over; an open of the open session is an ordinary request
  if (q.opcode == OP_SESSION_OPEN && (session_ == 0 || q.session != session_)) {
    if (q.session == 0) {
      out.push_back(respond(q, ST_BAD_ARGUMENT, {}));
      return out;
    }
    if (session_ == 0 && q.session == closed_session_) {
      out.push_back(respond(q, ST_BAD_SESSION, {}));
      return out;
    }
    session_ = q.session;
    replay_.clear();
    next_sequence_ = static_cast<uint16_t>(q.sequence + 1);
    std::vector<uint8_t> payload;
    put16(payload, oldest_record());
    out.push_back(respond(q, ST_OK, payload));
    replay_.push_back({q.sequence, out.back()});
    return out;
  }
  if (session_ == 0) {
    out.push_back(respond(q, ST_NO_SESSION, {}));
    return out;
  }
  if (q.session != session_) {
    out.push_back(respond(q, ST_BAD_SESSION, {}));
    return out;
  }
  if (q.sequence != next_sequence_) {
    for (auto& cached : replay_)
      if (cached.first == q.sequence) {
        // dumps and flash reads are read again rather than kept
        out.push_back(q.opcode == OP_DUMP || q.opcode == OP_FLASH_READ ? run(q) : cached.second);
        return out;
      }
    std::vector<uint8_t> expected;
    put16(expected, next_sequence_);
    out.push_back(respond(q, ST_BAD_SEQUENCE, expected));
    return out;
  }

  next_sequence_++;
  out.push_back(run(q));
  replay_.push_back({q.sequence, out.back()});
  while (replay_.size() > 16) replay_.pop_front();
  return out;
}

std::vector<uint8_t> CardModel::run(const ControlFrame& q) {
  const std::vector<uint8_t>& p = q.payload;
  std::vector<uint8_t> payload;
  switch (q.opcode) {
    case OP_SESSION_OPEN:
      put16(payload, oldest_record());
      return respond(q, ST_OK, payload);
    case OP_REG_READ: {
      if (p.size() < 4 || (get_be(p, 0, 4) & 0xffff0003u)) return respond(q, ST_BAD_ARGUMENT, {});
      put32(payload, registers_[get_be(p, 0, 4)]);
      return respond(q, ST_OK, payload);
    }
    case OP_REG_WRITE: {
      if (p.size() < 8 || (get_be(p, 0, 4) & 0xffff0003u)) return respond(q, ST_BAD_ARGUMENT, {});
      registers_[get_be(p, 0, 4)] = get_be(p, 4, 4);
      return respond(q, ST_OK, {});
    }
    case OP_TUPLE_SET: {
      if (p.size() < 4 + KEY_WIRE_BYTES || p[0] >= TUPLES || p[1] > 1) return respond(q, ST_BAD_ARGUMENT, {});
      if (tuple_megaflows_[p[0]] > 0) return respond(q, ST_BUSY, {});
      Tuple& t = tuples_[p[0]];
      t.active = p[1] & 1;
      t.seed = static_cast<uint16_t>(get_be(p, 2, 2));
      t.mask = FlowKey::from_wire(&p[4]);
      t.hits = 0;
      return respond(q, ST_OK, {});
    }
    case OP_INSTALL: {
      MegaflowRequest m;
      if (!decode_install(p, m)) return respond(q, ST_BAD_ARGUMENT, {});
      put16(payload, m.handle);
      if (m.tuple >= TUPLES) return respond(q, ST_BAD_ARGUMENT, payload);
      const Tuple& t = tuples_[static_cast<size_t>(m.tuple)];
      if (!t.active || !(m.key & ~t.mask).zero()) return respond(q, ST_BAD_ARGUMENT, payload);
      if (megaflows_[m.handle].quarantined) return respond(q, ST_BUSY, payload);
      if (megaflows_[m.handle].valid) return respond(q, ST_HANDLE_IN_USE, payload);
      int present = installed(m.tuple, m.key);
      if (present >= 0) {
        payload.clear();
        put16(payload, static_cast<uint32_t>(present));
        return respond(q, ST_EXISTS, payload);
      }
      place(m.handle, m.tuple, m.key, m.action & 0x7fff);
      return respond(q, ST_OK, payload);
    }
    case OP_REMOVE: {
      MegaflowRequest m;
      if (!decode_remove(p, m)) return respond(q, ST_BAD_ARGUMENT, {});
      put16(payload, m.handle);
      if (m.tuple >= TUPLES) return respond(q, ST_BAD_ARGUMENT, payload);
      if (!megaflows_[m.handle].valid || installed(m.tuple, m.key) != m.handle)
        return respond(q, ST_NOT_FOUND, payload);
      unplace(m.handle);
      sweep(false);
      return respond(q, ST_OK, payload);
    }
    case OP_DUMP: {
      if (p.size() < 3) return respond(q, ST_BAD_ARGUMENT, {});
      uint32_t first = get_be(p, 0, 2);
      int n = p[2];
      if ((first & 0xf000) || n < 1 || n > RECORDS_PER_FRAME || (first & 0x7ff) + n > FRONT_SLOTS)
        return respond(q, ST_BAD_ARGUMENT, {});
      uint32_t slot = first;
      for (int i = 0; i < n; i++, slot = (slot + 1) & 0xfff) {
        int way = (slot >> 11) & 1;
        int index = slot & 0x7ff;
        const FrontEntry& e = front_[way][index];
        DumpEntry d;
        d.way = way;
        d.index = index;
        d.valid = e.valid;
        d.key = e.key;
        d.mf = e.mf;
        d.action = e.action;
        d.packets = e.packets;
        d.bytes = e.bytes;
        encode_dump_entry(payload, d);
      }
      return respond(q, ST_OK, payload);
    }
    case OP_PORT: {
      if (p.size() < 3 || p[0] >= PORTS || p[1] > 2 || p[2] > 2) return respond(q, ST_BAD_ARGUMENT, {});
      return respond(q, ST_OK, {});
    }
    case OP_MDIO: {
      if (p.size() < 6 || p[0] > 1 || p[1] > 31 || p[2] > 31 || p[3] > 1) return respond(q, ST_BAD_ARGUMENT, {});
      put16(payload, p[3] ? get_be(p, 4, 2) : 0);
      return respond(q, ST_OK, payload);
    }
    case OP_FLASH_ERASE: {
      if (p.size() < 4 || get_be(p, 0, 4) >= (1u << 24)) return respond(q, ST_BAD_ARGUMENT, {});
      uint32_t block = get_be(p, 0, 4) & ~0xffffu;
      if (get_be(p, 0, 4) < config_.golden_bytes) return respond(q, ST_PROTECTED, {});
      flash_.erase(flash_.lower_bound(block), flash_.lower_bound(block + 0x10000));
      return respond(q, ST_OK, {});
    }
    case OP_FLASH_PROGRAM: {
      if (p.size() < 5 || p.size() > 260) return respond(q, ST_BAD_ARGUMENT, {});
      uint32_t address = get_be(p, 0, 4);
      uint32_t length = static_cast<uint32_t>(p.size() - 4);
      if (address >= (1u << 24) || (address & 0xff) + length > 256) return respond(q, ST_BAD_ARGUMENT, {});
      if (address < config_.golden_bytes) return respond(q, ST_PROTECTED, {});
      // programming clears bits only
      for (uint32_t i = 0; i < length; i++) {
        auto it = flash_.find(address + i);
        flash_[address + i] = static_cast<uint8_t>((it == flash_.end() ? 0xff : it->second) & p[4 + i]);
      }
      return respond(q, ST_OK, {});
    }
    case OP_FLASH_READ: {
      if (p.size() < 6) return respond(q, ST_BAD_ARGUMENT, {});
      uint32_t address = get_be(p, 0, 4);
      uint32_t length = get_be(p, 4, 2);
      if (address >= (1u << 24) || length < 1 || length > 256 || address + length > (1u << 24))
        return respond(q, ST_BAD_ARGUMENT, {});
      for (uint32_t i = 0; i < length; i++) {
        auto it = flash_.find(address + i);
        payload.push_back(it == flash_.end() ? 0xff : it->second);
      }
      return respond(q, ST_OK, payload);
    }
    case OP_PROFILE_WRITE: {
      if (p.size() < 2 + PROFILE_BYTES) return respond(q, ST_BAD_ARGUMENT, {});
      profiles_[p[0]] = stored_profile(&p[2]);
      return respond(q, ST_OK, {});
    }
    case OP_PROFILE_READ: {
      if (p.empty()) return respond(q, ST_BAD_ARGUMENT, {});
      const Profile& stored = profiles_[p[0]];
      payload.assign(stored.begin(), stored.end());
      return respond(q, ST_OK, payload);
    }
    case OP_PROFILE_FENCE:
    case OP_REBOOT:
    case OP_CORE_RESET:
      return respond(q, ST_OK, {});
    default:
      return respond(q, ST_BAD_OPCODE, {});
  }
}

void CardModel::refuse_install(uint16_t handle) { unplace(handle); }

void CardModel::age_out(uint16_t handle) {
  if (!megaflows_[handle].valid) return;
  unplace(handle);
  sweep(false);
}

bool CardModel::lose_count(const FlowKey& key, uint32_t length) {
  for (auto& way : front_)
    for (auto& e : way)
      if (e.valid && e.key == key && e.packets > 0) {
        e.packets--;
        e.bytes -= length;
        return true;
      }
  return false;
}

void CardModel::patch_replay(uint16_t sequence, const std::vector<uint8_t>& response) {
  for (auto& cached : replay_)
    if (cached.first == sequence) cached.second = response;
}

void CardModel::sweep(bool age) {
  for (int way = 0; way < 2; way++)
    for (int i = 0; i < FRONT_SLOTS; i++) {
      FrontEntry& e = front_[way][i];
      if (!e.valid) continue;
      if (!megaflows_[e.mf].valid) {
        add_record(e.key, EXP_STALE, e.mf, e.packets, e.bytes);
        e.valid = false;
      } else if (age) {
        if (!e.used) {
          add_record(e.key, EXP_IDLE, e.mf, e.packets, e.bytes);
          e.valid = false;
        } else {
          e.used = false;
        }
      }
    }
}

void CardModel::core_reset() {
  if (session_ != 0) closed_session_ = session_;
  for (auto& count : tuple_megaflows_) count = 0;
  for (auto& m : megaflows_) m = Megaflow();
  placed_.clear();
  by_bucket_.clear();
  for (auto& t : tuples_) t = Tuple();
  for (auto& way : front_)
    for (auto& e : way) e = FrontEntry();
  session_ = 0;
  next_sequence_ = 0;
  replay_.clear();
  pending_.clear();
  next_record_ = 0;
  for (auto& p : profiles_) p = Profile{};
}

std::vector<std::vector<uint8_t>> CardModel::record_frames() const {
  std::vector<std::vector<uint8_t>> frames;
  for (size_t i = 0; i < pending_.size(); i += RECORDS_PER_FRAME) {
    ControlFrame c;
    c.dst = config_.agent_mac;
    c.src = config_.card_mac;
    c.opcode = OP_RECORDS;
    c.session = session_;
    size_t n = std::min<size_t>(RECORDS_PER_FRAME, pending_.size() - i);
    put16(c.payload, pending_[i].sequence);
    c.payload.push_back(static_cast<uint8_t>(n));
    c.payload.push_back(0);
    for (size_t j = 0; j < n; j++) encode_record(c.payload, pending_[i + j].record);
    frames.push_back(encode_control(c));
  }
  return frames;
}

void CardModel::acknowledge(uint16_t next_expected) {
  if (config_.ack_inclusive) next_expected++;
  if (pending_.empty()) return;
  uint16_t span = static_cast<uint16_t>(next_expected - pending_.front().sequence);
  uint16_t held = static_cast<uint16_t>(next_record_ - pending_.front().sequence);
  if (span == 0 || span > held) return;
  while (!pending_.empty() && static_cast<uint16_t>(next_expected - pending_.front().sequence) - 1u < span)
    pending_.pop_front();
}

}  // namespace flatey
