#include "checker.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <functional>
#include <sstream>

#include "hash.h"
#include "parse.h"

namespace flatey {

static std::string fmt_time(Time t) {
  if (t == NEVER) return "never";
  char buf[32];
  snprintf(buf, sizeof buf, "%.3f us", static_cast<double>(t) / 1e6);
  return buf;
}

static std::string copy_name(const Copy& c) {
  char buf[48];
  if (c.punt)
    snprintf(buf, sizeof buf, "punt(reason %d)", c.reason);
  else
    snprintf(buf, sizeof buf, "port %d", c.port);
  return buf;
}

static std::string copies_name(const std::set<Copy>& s) {
  if (s.empty()) return "nothing";
  std::string out;
  for (auto& c : s) out += (out.empty() ? "" : " + ") + copy_name(c);
  return out;
}

Checker::Checker(const CheckConfig& check, const CardConfig& card) : check_(check), nominal_(card) {}

int Checker::offer(int port, const std::vector<uint8_t>& wire, Time start, Time end, bool truncated, bool line_error) {
  Offered f;
  f.id = static_cast<int>(offered_.size());
  f.port = port;
  f.frame.assign(wire.begin(), wire.size() >= 4 ? wire.end() - 4 : wire.end());
  f.start = start;
  f.end = end;
  f.nominal = nominal_.receive(port, wire, truncated, line_error);
  f.mac = f.nominal.mac;
  if (f.mac == MAC_GOOD) f.key = parse_key(f.frame, port);
  if (f.nominal.megaflow_hit) positions_[f.nominal.position]++;
  by_bytes_[f.frame].push_back(f.id);
  if (f.frame.size() >= 6) by_tag_[std::vector<uint8_t>(f.frame.end() - 6, f.frame.end())].push_back(f.id);
  offered_.push_back(f);
  return f.id;
}

int Checker::request(const ControlFrame& q, Time sent) {
  if (q.opcode == OP_INJECT) {
    Offered f;
    f.id = static_cast<int>(offered_.size());
    f.port = HOST_PORT;
    f.injected = true;
    if (q.payload.size() > 2) f.frame.assign(q.payload.begin() + 2, q.payload.end());
    // an inject that breaks its rules or names no open session is dropped
    bool valid = f.frame.size() >= 14 && f.frame.size() <= 1518 && nominal_.session() != 0 &&
                 q.session == nominal_.session();
    f.inject_ports = valid && !q.payload.empty() ? q.payload[0] & 0x1f : 0;
    f.start = f.end = sent;
    by_bytes_[f.frame].push_back(f.id);
    offered_.push_back(f);
    nominal_.execute(q);
    return -1;
  }
  if (!sequenced(q.opcode)) {
    nominal_.execute(q);
    return -1;
  }

  Expectation e;
  e.request = q;
  e.sent = sent;

  // a repeat of an executed request is answered from the replay cache
  bool replay = false;
  if (q.opcode != OP_SESSION_OPEN && nominal_.session() != 0 && q.session == nominal_.session() &&
      q.sequence != nominal_.next_sequence()) {
    for (int i = static_cast<int>(expectations_.size()) - 1; i >= 0; i--) {
      const Expectation& o = expectations_[static_cast<size_t>(i)];
      if (o.request.opcode == OP_SESSION_OPEN && o.request.session == q.session) break;
      if (o.request.session == q.session && o.request.sequence == q.sequence && o.replay_of < 0 &&
          static_cast<uint16_t>(nominal_.next_sequence() - q.sequence) <= 16) {
        e.replay_of = i;
        replay = true;
        break;
      }
    }
  }

  auto out = nominal_.execute(q);
  ControlFrame r;
  if (out.empty() || !decode_control(out[0], r)) {
    errors_.push_back("internal: the reference model gave no response to " + std::string(opcode_name(q.opcode)));
    return -1;
  }
  e.statuses.insert(r.status);
  e.payload = r.payload;
  e.payload_exact = r.status == ST_BAD_SEQUENCE ||
                    ((q.opcode == OP_INSTALL || q.opcode == OP_REMOVE) && r.status != ST_BAD_ARGUMENT) ||
                    (q.opcode == OP_FLASH_READ && r.status == ST_OK);
  e.snapshot = q.opcode == OP_DUMP && dump_start_ == NEVER;
  if ((q.opcode == OP_FLASH_ERASE || q.opcode == OP_FLASH_PROGRAM || q.opcode == OP_FLASH_READ) && r.status == ST_OK)
    e.statuses.insert(ST_BUSY);

  bool resetting = !resets_.empty() && resets_.back().notice == NEVER;
  bool clearing = !notices_.empty() && sent < notices_.back() + check_.reset_clear;
  if (resetting) {
    e.may_go_unanswered = true;
    for (uint16_t s = 0; s <= ST_LAST; s++) e.statuses.insert(s);
    e.payload_exact = false;
  }

  MegaflowRequest m;
  bool install = q.opcode == OP_INSTALL && decode_install(q.payload, m) && m.tuple < TUPLES;
  bool removal = q.opcode == OP_REMOVE && decode_remove(q.payload, m) && m.tuple < TUPLES;
  if (replay) {
    const Expectation& o = expectations_[static_cast<size_t>(e.replay_of)];
    e.statuses.insert(o.statuses.begin(), o.statuses.end());
  }
  if (!replay && (q.opcode == OP_INSTALL || q.opcode == OP_TUPLE_SET) && clearing) e.statuses.insert(ST_BUSY);
  if (!replay && install) {
    // a handle is quarantined from its removal until the removal is answered
    auto it = live_.find(m.handle);
    if (it != live_.end() && removing(lifetimes_[static_cast<size_t>(it->second)])) e.statuses.insert(ST_BUSY);
  }
  if (!replay && q.opcode == OP_TUPLE_SET && !q.payload.empty())
    for (auto& l : lifetimes_)
      if (l.tuple == q.payload[0] && removing(l)) e.statuses.insert(ST_BUSY);
  if (!replay && install && r.status == ST_OK) {
    Lifetime l;
    l.mf = m.handle;
    l.tuple = m.tuple;
    l.mask = nominal_.tuple(l.tuple).mask;
    l.key = m.key;
    l.action = m.action;
    l.hash = megaflow_hash(m.key, m.tuple, nominal_.tuple(l.tuple).seed);
    l.maybe_from = sent;
    if (may_be_full(l.hash, sent)) e.statuses.insert(ST_FULL);
    e.lifetime = static_cast<int>(lifetimes_.size());
    live_[m.handle] = e.lifetime;
    lifetimes_.push_back(l);
  }
  if (!replay && removal && r.status == ST_OK) {
    auto it = live_.find(m.handle);
    if (it != live_.end()) {
      Lifetime& l = lifetimes_[static_cast<size_t>(it->second)];
      l.maybe_until = std::min(l.maybe_until, sent);
      l.order_end = std::min(l.order_end, sent);
      e.removes = it->second;
      // ageing may have removed it first, which an aged record must then show
      e.statuses.insert(ST_NOT_FOUND);
    }
  }
  if (q.opcode == OP_PROFILE_WRITE && r.status == ST_OK)
    profile_writes_.push_back({static_cast<int>(expectations_.size()), q.payload[0], stored_profile(&q.payload[2])});
  if (q.opcode == OP_PROFILE_READ && r.status == ST_OK) e.payload_exact = !resetting;
  if (q.opcode == OP_PROFILE_FENCE && r.status == ST_OK) fences_.push_back(static_cast<int>(expectations_.size()));
  if (q.opcode == OP_REG_WRITE && q.payload.size() >= 8) {
    uint32_t address = get_be(q.payload, 0, 4);
    if (address == check_.punt_rate_address || address == check_.punt_burst_address)
      punt_writes_.push_back({static_cast<int>(expectations_.size()), address == check_.punt_burst_address,
                              get_be(q.payload, 4, 4) & 0xffff});
  }
  if (q.opcode == OP_CORE_RESET && r.status == ST_OK) {
    e.may_go_unanswered = true;
    expectations_.push_back(e);
    core_reset(sent);
    return static_cast<int>(expectations_.size()) - 1;
  }
  expectations_.push_back(e);
  return static_cast<int>(expectations_.size()) - 1;
}

void Checker::rx_unstable(int port, Time from, Time to) { rx_windows_[port].push_back({from, to}); }
void Checker::tx_unstable(int port, Time from, Time to) { tx_windows_[port].push_back({from, to}); }
void Checker::punt_unstable(Time from, Time to) { punt_windows_.push_back({from, to}); }
void Checker::record_pressure(Time from, Time to) { pressure_windows_.push_back({from, to}); }

void Checker::core_reset(Time at) {
  resets_.push_back({at, NEVER});
  for (auto& l : lifetimes_) {
    l.maybe_until = std::min(l.maybe_until, at);
    l.order_end = std::min(l.order_end, at);
  }
  live_.clear();
  // a request in flight may be lost, answered, or refused when it is repeated
  for (auto& e : expectations_)
    if (!e.answered) {
      e.may_go_unanswered = true;
      for (uint16_t status = 0; status <= ST_LAST; status++) e.statuses.insert(status);
      e.payload_exact = false;
    }
  nominal_.core_reset();
}

void Checker::statistic(int counter, uint64_t value, Time sent, Time answered) {
  statistics_.push_back({counter, value, sent, answered});
}

void Checker::dump_started(Time at) {
  if (dump_start_ == NEVER) dump_start_ = at;
}

// judged at the end, since the window of a link change still in progress is
// only known once it closes
// a frame on a slow port can be cut by a reset well after its first byte
void Checker::truncated_egress(int port, Time at, Time end) { truncated_.push_back({port, at, std::max(at, end)}); }

void Checker::check_truncated() {
  for (auto& t : truncated_) {
    Time from = t.start > check_.max_latency ? t.start - check_.max_latency : 0;
    if (!overlaps(tx_windows_[t.port], from, t.end) && !in_reset(from, t.end))
      errors_.push_back("at " + fmt_time(t.start) + " port " + std::to_string(t.port) +
                        " sent a frame with a bad FCS outside any reset or link change");
  }
}

void Checker::optional(int expectation) {
  if (expectation >= 0) expectations_[static_cast<size_t>(expectation)].may_go_unanswered = true;
}

void Checker::egress(int port, const std::vector<uint8_t>& frame, Time at, Time end) {
  identify(frame, Copy{port, false, 0}, -1, at, std::max(at, end));
}

// A rewritten copy is found by the tag in the last six bytes of its frame,
// ahead of the padding that a pop can add, and its bytes are judged at the end.
std::vector<int> Checker::by_tag(const std::vector<uint8_t>& frame) const {
  for (size_t pad = 0; pad <= 4 && pad + 6 <= frame.size(); pad++) {
    if (pad && (frame.size() != 60 || frame[frame.size() - pad] != 0)) break;
    size_t end = frame.size() - pad;
    if (frame[end - 6] != 0xf1 || frame[end - 5] != 0xa7) continue;
    auto it = by_tag_.find(std::vector<uint8_t>(frame.begin() + static_cast<long>(end - 6), frame.begin() + static_cast<long>(end)));
    if (it != by_tag_.end()) return it->second;
  }
  return {};
}

void Checker::identify(const std::vector<uint8_t>& frame, const Copy& copy, int punt_in_port, Time at, Time end) {
  auto it = by_bytes_.find(frame);
  // an injected frame shorter than 60 bytes leaves padded with zeros
  for (size_t length = frame.size(); it == by_bytes_.end() && frame.size() == 60 && length-- > 14;) {
    if (frame[length] != 0) break;
    it = by_bytes_.find(std::vector<uint8_t>(frame.begin(), frame.begin() + static_cast<long>(length)));
    if (it != by_bytes_.end() && !offered_[static_cast<size_t>(it->second.front())].injected) it = by_bytes_.end();
  }
  std::vector<int> ids;
  if (it != by_bytes_.end()) {
    ids = it->second;
  } else if (!copy.punt) {
    for (int id : by_tag(frame))
      if (!offered_[static_cast<size_t>(id)].injected) ids.push_back(id);
  }
  if (ids.empty()) {
    char head[64];
    snprintf(head, sizeof head, " (%zu bytes, starting %02x%02x%02x%02x%02x%02x)", frame.size(),
             frame.size() > 0 ? frame[0] : 0, frame.size() > 1 ? frame[1] : 0, frame.size() > 2 ? frame[2] : 0,
             frame.size() > 3 ? frame[3] : 0, frame.size() > 4 ? frame[4] : 0, frame.size() > 5 ? frame[5] : 0);
    errors_.push_back("at " + fmt_time(at) + " " + copy_name(copy) + " sent a frame that was never offered" + head);
    return;
  }
  for (int id : ids) {
    Offered& f = offered_[static_cast<size_t>(id)];
    bool have = false;
    for (auto& s : f.seen)
      if (s.copy == copy || (copy.punt && s.copy.punt)) have = true;
    if (have) continue;
    Seen s;
    s.copy = copy;
    s.punt_in_port = punt_in_port;
    s.time = at;
    s.end = std::max(at, end);
    if (!copy.punt) s.bytes = frame;
    s.sent_length = copy.punt ? frame.size() + 30 : frame.size();
    f.seen.push_back(s);
    return;
  }
  errors_.push_back("at " + fmt_time(at) + " " + copy_name(copy) + " repeated frame " +
                    std::to_string(ids.front()) + " (duplicate copy)");
}

void Checker::response(const ControlFrame& c, Time at) {
  uint8_t opcode = c.opcode & 0x7f;
  Expectation* e = nullptr;
  int index = -1;
  // a refusal of a late repeat belongs to the repeat, whose original answer may have been lost
  for (int pass = 0; pass < 2 && !e; pass++)
    for (size_t i = 0; i < expectations_.size(); i++) {
      Expectation& x = expectations_[i];
      if (!x.answered && x.request.opcode == opcode && x.request.sequence == c.sequence &&
          x.request.session == c.session && (pass == 1 || x.statuses.count(c.status))) {
        e = &x;
        index = static_cast<int>(i);
        break;
      }
    }
  if (!e) {
    char buf[200];
    snprintf(buf, sizeof buf, "at %s a response (%s, session %04x, sequence %u, status %u) answers no request",
             fmt_time(at).c_str(), opcode_name(opcode), c.session, c.sequence, c.status);
    std::string text = buf;
    for (auto& x : expectations_)
      if (x.request.sequence == c.sequence && x.request.session == c.session) {
        text += std::string(x.answered ? "; it repeats the answer to " : "; the request with that sequence is ") +
                opcode_name(x.request.opcode);
        break;
      }
    errors_.push_back(text);
    return;
  }
  e->answered = true;
  e->answer = c;
  e->answered_at = at;
  // repeats of the same request may be answered from the replay cache, or not at all
  for (auto& x : expectations_)
    if (!x.answered && x.request.opcode == opcode && x.request.sequence == c.sequence &&
        x.request.session == c.session)
      x.may_go_unanswered = true;

  char head[96];
  snprintf(head, sizeof head, "%s (sequence %u, sent %s)", opcode_name(opcode), c.sequence, fmt_time(e->sent).c_str());
  if (!e->statuses.count(c.status)) {
    std::string allowed;
    for (auto s : e->statuses) allowed += (allowed.empty() ? "" : ",") + std::to_string(s);
    errors_.push_back(std::string(head) + ": status " + std::to_string(c.status) + ", expected " + allowed);
  } else if (e->payload_exact && c.status != ST_BAD_SEQUENCE && c.payload != e->payload &&
             !(c.status == ST_BUSY && e->request.opcode == OP_FLASH_READ)) {
    errors_.push_back(std::string(head) + ": response payload differs from the reference model");
  } else if (e->payload_exact && c.status == ST_BAD_SEQUENCE && c.payload != e->payload) {
    errors_.push_back(std::string(head) + ": refused with the wrong expected sequence");
  }
  // dumps and flash reads are read again, so only their status must repeat
  if (e->replay_of >= 0) {
    const Expectation& o = expectations_[static_cast<size_t>(e->replay_of)];
    bool reread = opcode == OP_DUMP || opcode == OP_FLASH_READ;
    if (o.answered && (o.answer.status != c.status || (!reread && o.answer.payload != c.payload)))
      errors_.push_back(std::string(head) + ": the replayed response differs from the first one");
  }

  // every entry names its own slot, in the order the request asked for them
  if (opcode == OP_DUMP && c.status == ST_OK) {
    uint32_t slot = e->request.payload.size() >= 3 ? get_be(e->request.payload, 0, 2) & 0xfff : 0;
    size_t count = e->request.payload.size() >= 3 ? e->request.payload[2] : 0;
    if (c.payload.size() != count * DUMP_ENTRY_BYTES)
      errors_.push_back(std::string(head) + ": " + std::to_string(c.payload.size()) + " bytes for " +
                        std::to_string(count) + " entries");
    bool named = true;
    if (e->snapshot) snapshots_.push_back({{}, e->sent, at});
    for (size_t at_entry = 0; at_entry + DUMP_ENTRY_BYTES <= c.payload.size(); at_entry += DUMP_ENTRY_BYTES) {
      DumpEntry d = decode_dump_entry(c.payload, at_entry);
      if (static_cast<uint32_t>((d.way << 11) | d.index) != slot && named) {
        char buf[120];
        snprintf(buf, sizeof buf, ": entry %zu names slot %03x, expected %03x (entry layout?)",
                 at_entry / DUMP_ENTRY_BYTES, (d.way << 11) | d.index, slot);
        errors_.push_back(std::string(head) + buf);
        named = false;
      }
      if (e->snapshot)
        snapshots_.back().entries.push_back(d);
      else
        dump_.push_back({d, at});
      slot = (slot + 1) & 0xfff;
    }
  }

  if (e->lifetime >= 0) {
    Lifetime& l = lifetimes_[static_cast<size_t>(e->lifetime)];
    if (c.status == ST_OK) {
      l.sure_from = std::max(l.maybe_from, at + check_.install_settle);
      if (l.sure_from > l.maybe_until) l.sure_from = NEVER;
    } else {
      l.maybe_from = NEVER;
      l.sure_from = NEVER;
      nominal_.refuse_install(l.mf);
      auto frame = encode_control(c);
      nominal_.patch_replay(c.sequence, frame);
      auto it = live_.find(l.mf);
      if (it != live_.end() && it->second == e->lifetime) live_.erase(it);
    }
  }
  if (e->removes >= 0 && e->replay_of < 0) {
    Lifetime& l = lifetimes_[static_cast<size_t>(e->removes)];
    if (c.status == ST_OK) {
      l.sure_until = std::min(l.sure_until, at);
      l.removed_at = at;
      if (l.aged_at != NEVER)
        errors_.push_back(std::string(head) + ": megaflow " + std::to_string(l.mf) +
                          " was removed by the agent and also reported aged at " + fmt_time(l.aged_at));
    } else if (c.status == ST_NOT_FOUND) {
      l.not_found_at = at;
      nominal_.patch_replay(c.sequence, encode_control(c));
    }
  }
  (void)index;
}

bool Checker::removing(const Lifetime& l) const { return l.maybe_until != NEVER && l.sure_until == NEVER; }

// Status full is the one outcome the model cannot decide, since it does not
// place entries. Both buckets can be full only if 16 megaflows that may be
// valid have one of them as a candidate.
bool Checker::may_be_full(const MegaflowHash& hash, Time at) const {
  int sharing = 0;
  for (auto& l : lifetimes_)
    if (l.maybe_from != NEVER && l.maybe_from <= at && l.sure_until > at && l.hash.shares_bucket(hash)) sharing++;
  return sharing >= 2 * BUCKET_SLOTS;
}

// An aged megaflow was removed by the walk somewhere before its record, and
// never within one ageing period of its install.
void Checker::age_out(uint16_t handle, Time at) {
  auto it = live_.find(handle);
  if (it == live_.end()) {
    errors_.push_back("at " + fmt_time(at) + " an aged record names handle " + std::to_string(handle) +
                      ", which holds no megaflow");
    return;
  }
  Lifetime& l = lifetimes_[static_cast<size_t>(it->second)];
  if (l.removed_at != NEVER)
    errors_.push_back("at " + fmt_time(at) + " an aged record names handle " + std::to_string(handle) +
                      ", whose removal by the agent was answered ok at " + fmt_time(l.removed_at));
  if (check_.age_min != 0 && l.maybe_from != NEVER && at < l.maybe_from + check_.age_min)
    errors_.push_back("at " + fmt_time(at) + " megaflow " + std::to_string(handle) + " installed at " +
                      fmt_time(l.maybe_from) + " was aged within one ageing period (" + fmt_time(check_.age_min) +
                      ")");
  Time since = at > check_.age_report ? at - check_.age_report : 0;
  if (l.maybe_from != NEVER && check_.age_min != 0) since = std::max(since, l.maybe_from + check_.age_min);
  l.maybe_until = std::min(l.maybe_until, std::min(since, at));
  l.sure_until = std::min(l.sure_until, at);
  l.order_end = std::min(l.order_end, at);
  l.aged_at = at;
  live_.erase(it);
  nominal_.age_out(handle);
}

void Checker::card_frame(const ControlFrame& c, Time at) {
  control_frames_++;
  if (c.opcode & OP_RESPONSE) {
    response(c, at);
    return;
  }
  switch (c.opcode) {
    case OP_PUNT: {
      punts_++;
      if (c.payload.size() < 4) {
        errors_.push_back("at " + fmt_time(at) + " punt frame too short");
        return;
      }
      uint32_t length = get_be(c.payload, 2, 2);
      std::vector<uint8_t> inner(c.payload.begin() + 4, c.payload.end());
      if (length != inner.size())
        errors_.push_back("at " + fmt_time(at) + " punt length field " + std::to_string(length) + " but " +
                          std::to_string(inner.size()) + " bytes follow");
      identify(inner, Copy{HOST_PORT, true, c.payload[1]}, c.payload[0], at, at);
      return;
    }
    case OP_RECORDS: {
      record_frames_++;
      if (c.payload.size() < 4) {
        errors_.push_back("at " + fmt_time(at) + " record frame too short");
        return;
      }
      uint16_t first = static_cast<uint16_t>(get_be(c.payload, 0, 2));
      size_t count = c.payload[2];
      if (c.payload.size() < 4 + count * RECORD_BYTES) {
        errors_.push_back("at " + fmt_time(at) + " record frame holds fewer records than its count");
        return;
      }
      for (size_t i = 0; i < count; i++) {
        ExpiryRecord r = decode_record(c.payload, 4 + i * RECORD_BYTES);
        uint16_t sequence = static_cast<uint16_t>(first + i);
        auto key = std::make_pair(epoch_, sequence);
        auto it = records_.find(key);
        if (it != records_.end()) {
          const ExpiryRecord& o = it->second.record;
          if (o.key != r.key || o.packets != r.packets || o.bytes != r.bytes || o.mf != r.mf)
            errors_.push_back("at " + fmt_time(at) + " record " + std::to_string(sequence) +
                              " sent again with different contents");
          continue;
        }
        records_[key] = {r, at, epoch_};
        if (r.reason == EXP_AGED) {
          age_out(r.mf, at);
          notes_.push_back("megaflow " + std::to_string(r.mf) + " aged out at " + fmt_time(at));
        }
        if (!record_epoch_seen_ || static_cast<uint16_t>(sequence - last_record_) < 0x8000) last_record_ = sequence;
        record_epoch_seen_ = true;
      }
      return;
    }
    case OP_LINK:
      link_events_++;
      return;
    case OP_RESET_NOTICE: {
      // the notice repeats until a session is opened
      if (!notices_.empty() && nominal_.session() == 0 &&
          (resets_.empty() || resets_.back().notice != NEVER)) {
        repeated_notices_++;
        return;
      }
      notices_.push_back(at);
      record_epoch_seen_ = false;
      if (!resets_.empty() && resets_.back().notice == NEVER) {
        resets_.back().notice = at;
      } else if (!started_) {
        nominal_.core_reset();
        live_.clear();
      } else {
        errors_.push_back("at " + fmt_time(at) + " reset notice with no reset");
        resets_.push_back({at, at});
        for (auto& l : lifetimes_) l.maybe_until = std::min(l.maybe_until, at);
        nominal_.core_reset();
        live_.clear();
      }
      for (auto& l : lifetimes_) l.sure_until = std::min(l.sure_until, at);
      epoch_++;
      return;
    }
    default:
      unknown_++;
      errors_.push_back("at " + fmt_time(at) + " control frame with unknown opcode " + std::to_string(c.opcode));
  }
}

bool Checker::overlaps(const std::vector<Window>& windows, Time a, Time b) const {
  for (auto& w : windows)
    if (w.from <= b && a <= w.to) return true;
  return false;
}

bool Checker::in_reset(Time a, Time b) const {
  for (auto& r : resets_)
    if (r.start <= b && a <= r.notice) return true;
  return false;
}

bool Checker::droppable(const Copy& c, const Offered& f, bool* by_rate) const {
  Time a = f.end;
  Time b = f.end + check_.max_latency;
  if (in_reset(a, b)) return true;
  if (c.punt) {
    if (check_.punt_may_drop || overlaps(punt_windows_, a, b) || overlaps(tx_windows_[HOST_PORT], a, b)) return true;
    bool rate = punt_rate_may_drop(f);
    if (rate && by_rate) *by_rate = true;
    return rate;
  }
  return ((check_.egress_may_drop >> c.port) & 1) || overlaps(tx_windows_[c.port], a, b);
}

// Values a punt bucket register may hold somewhere in [a, b]. A write takes
// effect between its request and its response, and a core reset restores the
// reset value somewhere between the reset and its notice.
void Checker::punt_setting(bool burst, Time a, Time b, std::set<uint32_t>& values) const {
  uint32_t reset_value = burst ? check_.punt_burst_reset : check_.punt_rate_reset;
  for (int late = 0; late < 2; late++) {
    std::vector<std::pair<Time, uint32_t>> events;
    for (auto& r : resets_) events.push_back({late ? r.notice : r.start, reset_value});
    for (auto& w : punt_writes_) {
      if (w.burst != burst) continue;
      const Expectation& e = expectations_[static_cast<size_t>(w.expectation)];
      Time at = e.sent;
      if (late) at = e.answered && e.answer.status == ST_OK ? e.answered_at : NEVER;
      events.push_back({at, w.value});
    }
    std::stable_sort(events.begin(), events.end(),
                     [](const std::pair<Time, uint32_t>& x, const std::pair<Time, uint32_t>& y) {
                       return x.first < y.first;
                     });
    uint32_t value = reset_value;
    for (auto& ev : events) {
      if (ev.first == NEVER || ev.first > b) break;
      if (ev.first > a) values.insert(value);
      value = ev.second;
    }
    values.insert(value);
  }
}

// Punts that took a token. A punt copy that left the card was granted
// between the frame's last byte and its first copy. A punt copy that may have
// been granted and then lost on the agent's link counts too.
void Checker::collect_grants() {
  grants_.clear();
  empty_at_.clear();
  for (auto& f : offered_) {
    if (f.injected || f.mac != MAC_GOOD) continue;
    bool punted = false;
    Time first = NEVER;
    for (auto& s : f.seen) {
      punted = punted || s.copy.punt;
      first = std::min(first, s.time);
    }
    Time a = f.end;
    Time b = a + check_.max_latency;
    if (punted)
      grants_.push_back({a, std::max(a, first)});
    else if (overlaps(punt_windows_, a, b) || overlaps(tx_windows_[HOST_PORT], a, b))
      grants_.push_back({a, b});
  }
}

// The bucket can be empty at t only if, from some instant s at which it held
// at most C tokens, the punts granted in (s, t] cover C plus the fewest
// tokens that can have been added. C is zero from a core reset to its notice
// (the release lies somewhere in between) and the smallest burst otherwise.
// Grants are counted from their windows, so the test errs toward allowing.
bool Checker::bucket_may_be_empty(Time t) const {
  auto cached = empty_at_.find(t);
  if (cached != empty_at_.end()) return cached->second;

  bool result = false;
  std::set<uint32_t> rates;
  punt_setting(false, t, t, rates);
  bool limited = false;
  for (uint32_t r : rates) limited = limited || r != 0;

  if (limited) {
    Time lower = 0, reset_end = 0;
    bool after_reset = false;
    for (auto& r : resets_)
      if (r.start <= t) {
        lower = r.start;
        reset_end = r.notice;
        after_reset = true;
      }

    std::vector<Time> ends;
    for (auto& g : grants_)
      if (g.from <= t && g.to > lower) ends.push_back(g.to);
    std::sort(ends.begin(), ends.end(), std::greater<Time>());

    std::vector<Time> starts = {t, lower};
    if (after_reset && reset_end != NEVER && reset_end < t) starts.push_back(reset_end);
    for (Time e : ends)
      if (e > lower && e - 1 < t) starts.push_back(e - 1);
    for (auto& w : punt_writes_) {
      const Expectation& e = expectations_[static_cast<size_t>(w.expectation)];
      if (e.sent > lower && e.sent < t) starts.push_back(e.sent);
      if (e.answered && e.answered_at > lower && e.answered_at < t) starts.push_back(e.answered_at);
    }
    std::sort(starts.begin(), starts.end(), std::greater<Time>());
    starts.erase(std::unique(starts.begin(), starts.end()), starts.end());

    size_t granted = 0;
    size_t next = 0;
    for (Time s : starts) {
      while (next < ends.size() && ends[next] > s) {
        granted++;
        next++;
      }
      uint64_t held = 0;
      if (!(after_reset && s >= lower && s <= reset_end)) {
        std::set<uint32_t> bursts;
        punt_setting(true, s, s, bursts);
        held = *bursts.begin();
      }
      std::set<uint32_t> periods;
      punt_setting(false, s, t, periods);
      uint32_t slowest = *periods.rbegin();
      uint64_t added = 0;
      if (slowest == 0) {
        added = NEVER;
      } else {
        double period = slowest / check_.core_hz * 1.001 * 1e12;
        double count = std::floor(static_cast<double>(t - s) / period) - 1;
        added = count > 0 ? static_cast<uint64_t>(count) : 0;
      }
      if (added != NEVER && held + added <= granted) {
        result = true;
        break;
      }
    }
  }
  empty_at_[t] = result;
  return result;
}

// A punt copy may be missing for the punt rate if the bucket may have been
// empty at some instant the frame can have been decided.
bool Checker::punt_rate_may_drop(const Offered& f) const {
  Time a = f.end;
  Time b = a + check_.max_latency;
  for (auto& s : f.seen) b = std::min(b, s.time);
  std::vector<Time> instants = {a};
  for (auto& g : grants_)
    if (g.from > a && g.from <= b) instants.push_back(g.from);
  for (auto& w : punt_writes_) {
    const Expectation& e = expectations_[static_cast<size_t>(w.expectation)];
    if (e.sent > a && e.sent <= b) instants.push_back(e.sent);
    if (e.answered && e.answered_at > a && e.answered_at <= b) instants.push_back(e.answered_at);
  }
  for (Time t : instants)
    if (bucket_may_be_empty(t)) return true;
  return false;
}

int Checker::epoch_at(Time t) const {
  int e = 0;
  for (Time n : notices_)
    if (n <= t) e++;
  return e;
}

int Checker::epoch_of_frame(const Offered& f) const { return epoch_at(f.end); }

void Checker::check_flow_order() {
  std::map<std::pair<FlowKey, Copy>, std::vector<std::pair<Time, int>>> lists;
  for (auto& f : offered_) {
    if (f.injected || f.mac != MAC_GOOD) continue;
    for (auto& s : f.seen) lists[{f.key, s.copy}].push_back({s.time, f.id});
  }
  for (auto& item : lists) {
    auto v = item.second;
    std::sort(v.begin(), v.end());
    for (size_t i = 1; i < v.size(); i++)
      if (v[i].second < v[i - 1].second) {
        errors_.push_back("flow " + item.first.first.str() + ": frame " + std::to_string(v[i].second) +
                          " left " + copy_name(item.first.second) + " after frame " +
                          std::to_string(v[i - 1].second) + " which was offered later");
        break;
      }
  }
}

void Checker::check_dump(Time at) {
  std::map<FlowKey, int> keys;
  for (auto& item : dump_) {
    const DumpEntry& d = item.first;
    if (!d.valid) continue;
    std::string where = "dump way " + std::to_string(d.way) + " slot " + std::to_string(d.index);
    if (keys.count(d.key)) {
      errors_.push_back(where + ": duplicate entry for flow " + d.key.str());
      continue;
    }
    keys[d.key] = 1;
    if (front_index(d.key, d.way) != d.index) errors_.push_back(where + ": entry is not at its hash index");
    // a parent whose install answer was lost may be valid without being sure
    const Lifetime* parent = nullptr;
    for (auto& l : lifetimes_)
      if (l.mf == d.mf && l.possibly_valid(at, at) && (!parent || l.surely_valid(at, at))) parent = &l;
    if (!parent) {
      errors_.push_back(where + ": parent megaflow " + std::to_string(d.mf) + " is not installed");
      continue;
    }
    if (!parent->matches(d.key)) errors_.push_back(where + ": flow does not match its parent megaflow");
    if (parent->action != d.action) errors_.push_back(where + ": action differs from its parent megaflow");
  }
}

// A dump in mid-traffic reads each slot at some instant between its request
// and its response. An entry there must sit at its hash index under a megaflow
// that matched its key, and hold no more than the frames of its flow offered
// before the response. Together with every record of the flow it must hold
// each counted frame whose copies had left well before the request.
void Checker::check_snapshots(const std::vector<int>& counted) {
  std::map<FlowKey, std::vector<const Offered*>> frames;
  for (auto& f : offered_)
    if (!f.injected && f.mac == MAC_GOOD) frames[f.key].push_back(&f);
  size_t entries = 0;
  for (auto& s : snapshots_) {
    int epoch = epoch_at(s.sent);
    if (epoch != epoch_at(s.at) || in_reset(s.sent, s.at)) continue;
    std::set<FlowKey> keys;
    for (auto& d : s.entries) {
      if (!d.valid) continue;
      entries++;
      std::string where = "dump at " + fmt_time(s.at) + " way " + std::to_string(d.way) + " slot " +
                          std::to_string(d.index);
      if (front_index(d.key, d.way) != d.index) errors_.push_back(where + ": entry is not at its hash index");
      if (!keys.insert(d.key).second) errors_.push_back(where + ": flow held twice in one response");
      bool parent = false, action = false;
      for (auto& l : lifetimes_)
        if (l.mf == d.mf && l.matches(d.key) && l.maybe_from <= s.at) {
          parent = true;
          action = action || l.action == d.action;
        }
      if (!parent) {
        errors_.push_back(where + ": parent megaflow " + std::to_string(d.mf) + " never matched flow " + d.key.str());
        continue;
      }
      if (!action) errors_.push_back(where + ": action differs from its parent megaflow");

      uint64_t most = 0, most_bytes = 0, least = 0, shortest = ~0ULL;
      for (auto* f : frames[d.key]) {
        if (epoch_of_frame(*f) != epoch) continue;
        int c = counted[static_cast<size_t>(f->id)];
        if (c != 0 && f->end < s.at) {
          most++;
          most_bytes += f->frame.size();
          shortest = std::min<uint64_t>(shortest, f->frame.size());
        }
        Time left = f->end + check_.max_latency;
        for (auto& seen : f->seen) left = std::min(left, seen.time);
        if (c == 1 && left + check_.snapshot_margin < s.sent) least++;
      }
      uint64_t recorded = 0;
      for (auto& r : records_)
        if (r.second.epoch == epoch && r.second.record.reason != EXP_AGED && r.second.record.key == d.key)
          recorded += r.second.record.packets;
      char buf[200];
      if (d.packets > most || d.bytes > most_bytes || (d.packets && d.bytes < d.packets * shortest)) {
        snprintf(buf, sizeof buf, ": %u packets %llu bytes, but only %llu packets %llu bytes of the flow came before",
                 d.packets, (unsigned long long)d.bytes, (unsigned long long)most, (unsigned long long)most_bytes);
        errors_.push_back(where + buf + "; flow " + d.key.str());
      } else if (d.packets + recorded < least) {
        snprintf(buf, sizeof buf, ": %u packets with %llu in all records, but %llu frames were counted before",
                 d.packets, (unsigned long long)recorded, (unsigned long long)least);
        errors_.push_back(where + buf + "; flow " + d.key.str());
      }
    }
  }
  if (!snapshots_.empty())
    notes_.push_back(std::to_string(snapshots_.size()) + " dump responses in mid-traffic, " +
                     std::to_string(entries) + " valid entries compared");
}

// No more punts can be granted in an interval than the largest burst in force
// plus the tokens that the fastest rate adds, with one for the phase. A punt
// that left the card was granted between its frame's last byte and its copy.
void Checker::check_punt_bucket() {
  std::vector<Window> grants;
  for (auto& f : offered_)
    for (auto& s : f.seen)
      if (!f.injected && s.copy.punt) grants.push_back({f.end, s.time});
  std::sort(grants.begin(), grants.end(), [](const Window& x, const Window& y) { return x.from < y.from; });
  for (size_t i = 0; i < grants.size(); i++) {
    Time a = grants[i].from;
    std::vector<Time> ends;
    for (size_t j = i; j < grants.size(); j++) ends.push_back(grants[j].to);
    std::sort(ends.begin(), ends.end());
    // the settings in force up to the last grant, which can only widen the bound
    std::set<uint32_t> periods, bursts;
    punt_setting(false, a, std::max(a, ends.back()), periods);
    punt_setting(true, a, std::max(a, ends.back()), bursts);
    if (periods.count(0)) continue;
    double period = *periods.begin() / check_.core_hz * 0.999 * 1e12;
    for (size_t k = 0; k < ends.size(); k++) {
      Time b = std::max(a, ends[k]);
      if (in_reset(a, b)) break;
      uint64_t most = *bursts.rbegin() + static_cast<uint64_t>(static_cast<double>(b - a) / period) + 1;
      if (k + 1 > most) {
        char buf[200];
        snprintf(buf, sizeof buf, "%zu punts granted between %s and %s, the token bucket allows at most %llu",
                 k + 1, fmt_time(a).c_str(), fmt_time(b).c_str(), (unsigned long long)most);
        errors_.push_back(buf);
        return;
      }
    }
  }
}

// Counters whose value follows from what left the card, compared only where
// no punt copy can have been lost between the card and the agent.
void Checker::check_statistics(const std::vector<int>& counted, const std::vector<bool>& rate_only) {
  (void)counted;
  Time first = NEVER;
  for (auto& f : offered_) first = std::min(first, f.end);
  for (auto& read : statistics_) {
    if (sent_bytes_counter(read.counter) || length_drop_counter(read.counter)) {
      check_port_statistic(read);
      continue;
    }
    uint64_t want = 0;
    bool known = read.counter == 68 || read.counter == 69 || read.counter == 71 || read.counter == 76;
    for (auto& f : offered_) {
      if (f.end >= read.sent) continue;
      bool punted = false;
      for (auto& s : f.seen) punted = punted || s.copy.punt;
      if (read.counter == 68) want += !f.injected && punted;
      else if (read.counter == 69) want += rate_only[static_cast<size_t>(f.id)];
      else if (read.counter == 76) want += f.injected && f.inject_ports;
      else if (read.counter == 71) want += f.injected && !f.inject_ports;
    }
    std::string name = "statistics counter " + std::to_string(read.counter);
    if (!known) {
      errors_.push_back(name + " has no expected value in the checker");
      continue;
    }
    Time from = std::min(first, read.sent);
    bool lossy = !resets_.empty() || overlaps(punt_windows_, from, read.sent) ||
                 overlaps(tx_windows_[HOST_PORT], from, read.sent) || check_.punt_may_drop;
    if ((read.counter == 68 || read.counter == 69) && lossy) {
      notes_.push_back(name + " not compared: punt copies may have been lost");
      continue;
    }
    if (read.value != want)
      errors_.push_back(name + " read " + std::to_string(read.value) + " at " + fmt_time(read.sent) + ", expected " +
                        std::to_string(want));
  }
}

// Every index starts as zeros. A write may be in force from its request and
// surely is from its response. A core reset zeroes every index somewhere
// between the reset and its notice.
void Checker::build_profile_history() {
  struct Event {
    Time maybe_from, sure_from;
    int index;  // -1 for every index
    Profile profile;
  };
  std::vector<Event> events;
  for (auto& w : profile_writes_) {
    const Expectation& e = expectations_[static_cast<size_t>(w.expectation)];
    if (e.answered && e.answer.status != ST_OK) continue;
    Time sure = e.answered ? e.answered_at : NEVER;
    // host control runs no request behind a fence until the fence is done
    Time from = e.sent;
    for (int x : fences_) {
      const Expectation& fence = expectations_[static_cast<size_t>(x)];
      if (x < w.expectation && fence.answered && fence.answer.status == ST_OK && !in_reset(fence.sent, e.sent) &&
          fence.answered_at > check_.fence_transit)
        from = std::max(from, fence.answered_at - check_.fence_transit);
    }
    events.push_back({from, sure, w.index, w.profile});
  }
  for (auto& r : resets_) events.push_back({r.start, r.notice, -1, Profile{}});
  std::stable_sort(events.begin(), events.end(),
                   [](const Event& x, const Event& y) { return x.maybe_from < y.maybe_from; });
  profile_history_.assign(PROFILES, std::vector<ProfileVersion>(1));
  for (auto& ev : events)
    for (int i = 0; i < PROFILES; i++)
      if (ev.index < 0 || ev.index == i) profile_history_[static_cast<size_t>(i)].push_back({ev.profile, ev.maybe_from, ev.sure_from});
}

// versions of an index that may be in force at some instant of [a, b]; a
// version is surely replaced once any later one is surely in force
std::vector<const ProfileVersion*> Checker::profile_versions(int index, Time a, Time b) const {
  std::vector<const ProfileVersion*> out;
  const auto& history = profile_history_[static_cast<size_t>(index)];
  for (size_t k = 0; k < history.size(); k++) {
    Time gone = NEVER;
    for (size_t j = k + 1; j < history.size(); j++) gone = std::min(gone, history[j].sure_from);
    if (history[k].maybe_from <= b && a < gone) out.push_back(&history[k]);
  }
  return out;
}

// Egress reads a frame's header only after every word of the frames ahead of
// it in the queue has left toward the TX FIFO of 512 words. Once the frames
// seen on a port ahead of a copy hold more words than the FIFO and the
// registers around it, the first of them had started on the line before the
// copy's profile was read.
void Checker::build_read_bounds() {
  constexpr uint64_t HELD_WORDS = 512 + 16;
  read_after_.clear();
  for (int port = 0; port < PORTS; port++) {
    std::vector<std::tuple<Time, int, uint64_t>> copies;
    for (auto& f : offered_)
      for (auto& s : f.seen)
        if (s.copy.port == port) copies.push_back({s.time, f.id, (f.frame.size() + 3) / 4});
    std::sort(copies.begin(), copies.end());
    for (size_t k = 0; k < copies.size(); k++) {
      uint64_t words = 0;
      for (size_t m = k; m-- > 0;) {
        words += std::get<2>(copies[m]);
        if (words >= HELD_WORDS) {
          read_after_[{std::get<1>(copies[k]), port}] = std::get<0>(copies[m]);
          break;
        }
      }
    }
  }
}

// A fence answered after a frame's lookup had surely queued it bounds the
// frame's read from above. The lookup of a frame ends within 10 us of its
// last byte, and the fence waits the time from a result to the queue.
void Checker::read_window(const Offered& f, const Seen* seen, Time& from, Time& to) const {
  from = f.end;
  to = seen ? seen->time : f.end + check_.max_latency;
  int port = seen ? seen->copy.port : -1;
  if (seen) {
    auto it = read_after_.find({f.id, port});
    if (it != read_after_.end()) from = std::max(from, it->second);
  }
  for (int x : fences_) {
    const Expectation& e = expectations_[static_cast<size_t>(x)];
    if (e.answered && e.answer.status == ST_OK && f.end + 10 * US < e.sent) to = std::min(to, e.answered_at);
  }
  if (to < from) to = from;
}

// a forwarded copy carries the frame as received, or rewritten by a version
// of its profile that can have been read
bool Checker::copy_allowed(const Offered& f, Seen& s, uint32_t action) const {
  if (!action_rewrite(action)) {
    if (s.bytes != f.frame) return false;
    s.sent_length = f.frame.size();
    return true;
  }
  Time from, to;
  read_window(f, &s, from, to);
  for (auto* v : profile_versions(static_cast<int>(action_profile(action)), from, to)) {
    Rewritten w = rewrite_frame(f.frame, v->profile);
    if (!w.dropped && w.frame == s.bytes) {
      s.sent_length = w.sent_length;
      return true;
    }
  }
  return false;
}

// 0: the copy is not dropped for length, 1: it is, 2: either
int Checker::length_drop(const Offered& f, int port, uint32_t action) const {
  (void)port;
  if (!action_rewrite(action) || f.frame.size() <= PUSH_MAX_LEN) return 0;
  Time from, to;
  read_window(f, nullptr, from, to);
  bool push = false, other = false;
  for (auto* v : profile_versions(static_cast<int>(action_profile(action)), from, to))
    (profile_operation(v->profile) == VLAN_PUSH ? push : other) = true;
  return push && other ? 2 : push ? 1 : 0;
}

// The sent byte and length drop counters of ports 0 to 3, as a range: a
// copy whose last byte left before the read was sent is counted, and one
// whose frame came in after the answer is not. A copy is counted when its
// last word enters the TX FIFO, which at 10 Mb/s can be long before its
// first byte leaves. Only what follows the last core reset before the read
// counts, and frames in that reset may or may not.
void Checker::check_port_statistic(const StatisticRead& read) {
  bool bytes = sent_bytes_counter(read.counter);
  int port = read.counter - (bytes ? 83 : 88);
  Time since = 0, sure_since = 0;
  for (auto& r : resets_)
    if (r.start < read.sent) {
      since = r.start;
      sure_since = r.notice;
    }
  uint64_t least = 0, most = 0;
  for (auto& f : offered_) {
    if (f.injected || f.mac != MAC_GOOD) continue;
    if (bytes) {
      for (auto& s : f.seen) {
        if (s.copy.port != port || s.copy.punt || s.time < since) continue;
        if (s.end < read.sent && s.time > sure_since) least += s.sent_length;
        if (f.end < read.answered) most += s.sent_length;
      }
    } else if (f.length_drop[port] && f.end >= since) {
      if (f.length_drop[port] == 1 && f.end + check_.max_latency < read.sent && f.end > sure_since) least++;
      if (f.end < read.answered) most++;
    }
  }
  if (read.value < least || read.value > most)
    errors_.push_back("statistics counter " + std::to_string(read.counter) + " read " + std::to_string(read.value) +
                      " at " + fmt_time(read.sent) + ", expected " + std::to_string(least) +
                      (most != least ? " to " + std::to_string(most) : ""));
  else
    notes_.push_back("statistics counter " + std::to_string(read.counter) + " read " + std::to_string(read.value) +
                     (most != least ? ", within " + std::to_string(least) + " to " + std::to_string(most) : ""));
}

bool Checker::finish(std::vector<std::string>& errors) {
  std::map<int, std::map<FlowKey, FlowTotals>> totals;
  std::map<std::tuple<int, FlowKey, int>, FlowTotals> by_handle;
  std::set<FlowKey> handle_unknown;
  int last_epoch = epoch_;
  collect_grants();
  // per frame: 0 not counted, 1 counted, 2 either
  std::vector<int> counted_as(offered_.size(), 0);
  std::vector<bool> rate_dropped(offered_.size(), false);
  build_profile_history();
  build_read_bounds();

  for (auto& f : offered_) {
    std::set<Copy> seen;
    for (auto& s : f.seen) {
      if (seen.count(s.copy))
        errors_.push_back("frame " + std::to_string(f.id) + " left " + copy_name(s.copy) + " twice");
      seen.insert(s.copy);
      if (s.copy.punt && s.punt_in_port != f.port)
        errors_.push_back("frame " + std::to_string(f.id) + " punted naming port " + std::to_string(s.punt_in_port) +
                          ", offered on port " + std::to_string(f.port));
    }

    auto bound = latency_.find(f.key);
    if (bound != latency_.end() && f.mac == MAC_GOOD)
      for (auto& sn : f.seen) {
        if (sn.copy.punt) continue;
        Time latency = sn.time > f.end ? sn.time - f.end : 0;
        worst_latency_ = std::max(worst_latency_, latency);
        if (latency > bound->second)
          errors_.push_back("frame " + std::to_string(f.id) + " left port " + std::to_string(sn.copy.port) + " " +
                            fmt_time(latency) + " after its last byte, bound " + fmt_time(bound->second));
      }

    if (f.injected) {
      for (int p = 0; p < PORTS; p++) {
        Copy c{p, false, 0};
        bool want = (f.inject_ports >> p) & 1;
        if (want && !seen.count(c) && !droppable(c, f))
          errors_.push_back("injected frame " + std::to_string(f.id) + " never left port " + std::to_string(p));
        if (!want && seen.count(c))
          errors_.push_back("injected frame " + std::to_string(f.id) + " left port " + std::to_string(p) +
                            " outside its bitmap");
      }
      continue;
    }

    if (f.mac != MAC_GOOD) {
      if (!seen.empty())
        errors_.push_back("frame " + std::to_string(f.id) + " (" + mac_verdict_name(f.mac) + ") left the card at " +
                          copies_name(seen));
      continue;
    }

    Time a = f.end;
    Time b = a + check_.max_latency;
    for (auto& s : f.seen) b = std::min(b, s.time);

    // each outcome names the handle whose entry counts the frame, or -1
    struct Outcome {
      bool counted;
      std::set<Copy> copies;
      int handle;
      uint32_t action;
    };
    std::vector<Outcome> outcomes;
    bool certain = false;
    for (auto& l : lifetimes_) {
      if (!l.matches(f.key) || !l.possibly_valid(a, b)) continue;
      if (l.surely_valid(a, b)) certain = true;
      Outcome o{true, {}, l.mf, l.action};
      for (int p = 0; p < PORTS; p++)
        if (p != f.port && (action_ports(l.action) & (1u << p))) o.copies.insert(Copy{p, false, 0});
      if (action_punt(l.action)) o.copies.insert(Copy{HOST_PORT, true, REASON_ACTION});
      outcomes.push_back(o);
      if (check_.no_record_may_drop || overlaps(pressure_windows_, a, b)) outcomes.push_back({false, {}, -1, 0});
    }
    if (!certain) outcomes.push_back({false, {Copy{HOST_PORT, true, REASON_NO_MATCH}}, -1, 0});
    bool lossy = check_.ingress_may_drop || overlaps(rx_windows_[f.port], f.start, f.end) ||
                 in_reset(f.end, f.end + check_.max_latency);
    if (lossy) {
      outcomes.push_back({false, {}, -1, 0});
      if (in_reset(f.end, f.end + check_.max_latency)) outcomes.push_back({true, {}, -2, 0});
    }

    std::set<bool> counted;
    std::set<int> handles;
    bool rate_only = true;
    std::set<int> drops[PORTS];
    bool bytes_wrong = false;
    for (auto& o : outcomes) {
      bool ok = true;
      bool by_rate = false;
      for (auto& c : seen)
        if (!o.copies.count(c)) ok = false;
      for (auto& sn : f.seen)
        if (ok && !sn.copy.punt && !copy_allowed(f, sn, o.action)) {
          ok = false;
          bytes_wrong = true;
        }
      int drop[PORTS] = {};
      for (auto& c : o.copies) {
        if (!c.punt) drop[c.port] = length_drop(f, c.port, o.action);
        if (ok && seen.count(c) && drop[c.port] == 1) ok = false;
        if (ok && !seen.count(c) && !drop[c.port] && !droppable(c, f, &by_rate)) ok = false;
      }
      if (ok)
        for (int p = 0; p < PORTS; p++) drops[p].insert(seen.count(Copy{p, false, 0}) ? 0 : drop[p]);
      if (ok) counted.insert(o.counted);
      if (ok && o.counted) handles.insert(o.handle);
      if (ok && !by_rate) rate_only = false;
    }
    if (!counted.empty() && rate_only) {
      rate_drops_++;
      rate_dropped[static_cast<size_t>(f.id)] = true;
    }
    for (int p = 0; p < PORTS; p++)
      f.length_drop[p] = drops[p].count(2) || drops[p].size() > 1 ? 2 : drops[p].count(1) ? 1 : 0;
    if (counted.empty()) {
      std::string expected;
      for (auto& o : outcomes) expected += (expected.empty() ? "" : " or ") + copies_name(o.copies);
      if (bytes_wrong) {
        for (auto& sn : f.seen) {
          bool allowed = false;
          for (auto& o : outcomes) allowed = allowed || (o.copies.count(sn.copy) && copy_allowed(f, sn, o.action));
          if (sn.copy.punt || allowed) continue;
          std::string got;
          char hex[4];
          for (size_t i = 0; i < std::min<size_t>(sn.bytes.size(), 20); i++) {
            snprintf(hex, sizeof hex, "%02x", sn.bytes[i]);
            got += hex;
          }
          errors_.push_back("frame " + std::to_string(f.id) + " left port " + std::to_string(sn.copy.port) + " at " +
                            fmt_time(sn.time) + " as " + std::to_string(sn.bytes.size()) + " bytes starting " + got +
                            ", which no action and profile in force allow");
        }
      }
      if (!bytes_wrong)
        errors_.push_back("frame " + std::to_string(f.id) + " from port " + std::to_string(f.port) + " at " +
                          fmt_time(f.end) + " went to " + copies_name(seen) + ", expected " + expected + "; flow " +
                          f.key.str());
      continue;
    }

    int epoch = epoch_of_frame(f);
    bool boundary = in_reset(f.end, f.end + check_.max_latency);
    counted_as[static_cast<size_t>(f.id)] = counted.size() > 1 || boundary ? 2 : *counted.begin() ? 1 : 0;
    FlowTotals& t = totals[epoch][f.key];
    bool exact = counted.size() == 1 && !boundary;
    if (exact && *counted.begin()) t.add(f.frame.size(), true);
    if (!exact) t.add(f.frame.size(), false);
    if (boundary && epoch + 1 <= last_epoch) totals[epoch + 1][f.key].add(f.frame.size(), false);
    for (int h : handles)
      if (h >= 0) by_handle[{epoch, f.key, h}].add(f.frame.size(), exact && handles.size() == 1);
    if (handles.count(-2)) handle_unknown.insert(f.key);
    for (auto& sn : f.seen)
      if (!sn.copy.punt && sn.bytes != f.frame) rewritten_copies_++;
    for (int p = 0; p < PORTS; p++) length_drops_ += f.length_drop[p] == 1;
  }

  check_flow_order();

  for (auto& e : expectations_)
    if (!e.answered && !e.may_go_unanswered)
      errors_.push_back(std::string(opcode_name(e.request.opcode)) + " (sequence " +
                        std::to_string(e.request.sequence) + ", sent " + fmt_time(e.sent) + ") was never answered");

  // counters: records, then what the final dump still holds
  std::set<FlowKey> offered_keys;
  for (auto& f : offered_)
    if (!f.injected && f.mac == MAC_GOOD) offered_keys.insert(f.key);
  std::vector<bool> dump_used(dump_.size(), true);
  for (auto& item : records_) {
    const RecordSeen& r = item.second;
    if (r.record.reason == EXP_AGED) continue;
    if (!offered_keys.count(r.record.key)) {
      errors_.push_back("record " + std::to_string(item.first.second) + " names a flow that was never offered: " +
                        r.record.key.str());
      continue;
    }
    bool parent_known = false;
    for (auto& l : lifetimes_)
      if (l.mf == r.record.mf && l.matches(r.record.key) && l.maybe_from != NEVER) parent_known = true;
    if (!parent_known)
      errors_.push_back("record " + std::to_string(item.first.second) + " names megaflow " +
                        std::to_string(r.record.mf) + " which never matched its flow");
    if (r.at >= dump_start_) {
      for (size_t i = 0; i < dump_.size(); i++) {
        const DumpEntry& d = dump_[i].first;
        if (dump_used[i] && d.valid && d.key == r.record.key && d.packets == r.record.packets &&
            d.bytes == r.record.bytes) {
          dump_used[i] = false;
          break;
        }
      }
    }
    for (FlowTotals* t : {&totals[r.epoch][r.record.key], &by_handle[{r.epoch, r.record.key, r.record.mf}]}) {
      t->packets_seen += r.record.packets;
      t->bytes_seen += r.record.bytes;
    }
  }
  for (size_t i = 0; i < dump_.size(); i++) {
    const DumpEntry& d = dump_[i].first;
    if (!d.valid || !dump_used[i]) continue;
    if (!offered_keys.count(d.key)) {
      errors_.push_back("dump holds a flow that was never offered: " + d.key.str());
      continue;
    }
    for (FlowTotals* t : {&totals[last_epoch][d.key], &by_handle[{last_epoch, d.key, d.mf}]}) {
      t->packets_seen += d.packets;
      t->bytes_seen += d.bytes;
    }
  }
  if (dump_start_ != NEVER) check_dump(dump_start_);
  check_truncated();
  check_snapshots(counted_as);
  check_punt_bucket();
  check_statistics(counted_as, rate_dropped);

  auto check_totals = [&](int epoch, const FlowTotals& t, const std::string& what, const FlowKey& key) {
    bool bad = t.packets_seen > t.packets_hi || t.bytes_seen > t.bytes_hi;
    if (epoch == last_epoch && dump_start_ != NEVER)
      bad = bad || t.packets_seen < t.packets_lo || t.bytes_seen < t.bytes_lo;
    if (!bad) return;
    char buf[200];
    snprintf(buf, sizeof buf,
             "epoch %d %s counters: %llu packets %llu bytes in records and dump, expected %llu..%llu packets "
             "%llu..%llu bytes; flow ",
             epoch, what.c_str(), (unsigned long long)t.packets_seen, (unsigned long long)t.bytes_seen,
             (unsigned long long)t.packets_lo, (unsigned long long)t.packets_hi, (unsigned long long)t.bytes_lo,
             (unsigned long long)t.bytes_hi);
    errors_.push_back(buf + key.str());
  };
  for (auto& epoch : totals)
    for (auto& item : epoch.second) check_totals(epoch.first, item.second, "flow", item.first);

  // Counts per handle are exact only where no two megaflows of the flow can
  // be valid at once, because an install that meets an entry with another
  // valid parent counts into that entry.
  std::map<FlowKey, bool> per_handle;
  for (auto& item : by_handle) {
    const FlowKey& key = std::get<1>(item.first);
    if (per_handle.count(key)) continue;
    bool exclusive_all = !handle_unknown.count(key);
    for (size_t i = 0; i < lifetimes_.size() && exclusive_all; i++)
      for (size_t j = i + 1; j < lifetimes_.size() && exclusive_all; j++) {
        const Lifetime& x = lifetimes_[i];
        const Lifetime& y = lifetimes_[j];
        if (x.maybe_from == NEVER || y.maybe_from == NEVER || x.mf == y.mf) continue;
        if (x.matches(key) && y.matches(key) && !exclusive(x, y)) exclusive_all = false;
      }
    per_handle[key] = exclusive_all;
  }
  for (auto& item : by_handle)
    if (per_handle[std::get<1>(item.first)])
      check_totals(std::get<0>(item.first), item.second, "handle " + std::to_string(std::get<2>(item.first)),
                   std::get<1>(item.first));
  size_t handle_checked = 0;
  for (auto& item : per_handle) handle_checked += item.second;
  notes_.push_back("counts checked per handle for " + std::to_string(handle_checked) + " of " +
                   std::to_string(per_handle.size()) + " flows");

  for (auto& l : lifetimes_)
    if (l.not_found_at != NEVER && l.aged_at == NEVER)
      errors_.push_back("removal of megaflow " + std::to_string(l.mf) + " was answered not found at " +
                        fmt_time(l.not_found_at) + ", and no aged record names it");
  if (dump_start_ == NEVER) notes_.push_back("no final counter dump: lower bounds of the flow counters not checked");
  if (rate_drops_ != 0)
    notes_.push_back(std::to_string(rate_drops_) + " frames accepted without their punt copy, which the punt rate " +
                     "may have dropped");

  errors.insert(errors.end(), errors_.begin(), errors_.end());
  return errors_.empty();
}

std::string Checker::summary() const {
  uint64_t good = 0, bad = 0, injected = 0, forwarded = 0, punted = 0, lost = 0;
  for (auto& f : offered_) {
    if (f.injected) {
      injected++;
      continue;
    }
    if (f.mac != MAC_GOOD) {
      bad++;
      continue;
    }
    good++;
    bool fw = false, pu = false;
    for (auto& s : f.seen) (s.copy.punt ? pu : fw) = true;
    forwarded += fw;
    punted += pu;
    lost += f.seen.empty();
  }
  std::ostringstream o;
  o << "frames " << good << " good, " << bad << " bad, " << injected << " injected; " << forwarded << " forwarded, "
    << punted << " punted, " << lost << " without copy; requests " << expectations_.size() << ", records "
    << records_.size() << ", dump entries " << dump_.size() << "; model front hits " << nominal_.front_hits
    << ", megaflow hits " << nominal_.megaflow_hits << ", full misses " << nominal_.full_misses;
  if (!profile_writes_.empty())
    o << ", profile writes " << profile_writes_.size() << ", copies rewritten " << rewritten_copies_
      << ", dropped for length " << length_drops_;
  if (!latency_.empty()) o << ", worst bounded latency " << fmt_time(worst_latency_);
  if (!positions_.empty()) {
    o << ", hit tuple positions";
    for (auto& p : positions_) o << " " << p.first << ":" << p.second;
  }
  return o.str();
}

}  // namespace flatey
