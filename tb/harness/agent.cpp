#include "agent.h"

#include <cstdio>

#include "hash.h"

namespace tb {

using namespace flatey;

uint16_t HandlePool::take() {
  while (!released_.empty()) {
    uint16_t h = released_.front();
    released_.pop_front();
    if (!held_.count(h)) {
      held_.insert(h);
      return h;
    }
  }
  uint16_t h;
  do h = static_cast<uint16_t>(fresh_++ * 0x9e35u + 0x0101u);
  while (held_.count(h) && fresh_ < 0x10000);
  held_.insert(h);
  return h;
}

void HandlePool::release(uint16_t handle) {
  if (held_.erase(handle)) released_.push_back(handle);
}

Agent::Agent(Sim& sim, Phy& host, Checker& checker, uint64_t card_mac, uint64_t agent_mac, uint16_t session)
    : sim_(sim), host_(host), checker_(checker), card_mac_(card_mac), agent_mac_(agent_mac), session_(session) {
  host_.keep_when_down(CONTROL_TAG);
}

void Agent::track(int id, const ControlFrame& q) {
  if (id >= 0) outstanding_[id] = {q, sim_.now(), 0};
}

// a request without an answer is sent again with its own sequence number, and
// removals get longer because they wait for a sweep pass
void Agent::poll(Fs now) {
  for (auto it = outstanding_.begin(); it != outstanding_.end();) {
    if (checker_.answered(it->first) || it->second.retries >= 4) {
      it = outstanding_.erase(it);
      continue;
    }
    uint8_t op = it->second.request.opcode;
    // host control holds every request behind a fence until the fence is
    // answered, up to 9.8 ms, so those requests are not timed meanwhile
    bool behind_fence = false;
    for (auto& other : outstanding_)
      if (other.first < it->first && other.second.request.opcode == OP_PROFILE_FENCE && !checker_.answered(other.first))
        behind_fence = true;
    if (behind_fence) {
      it->second.sent = now;
      ++it;
      continue;
    }
    Fs timeout = op == OP_TUPLE_SET || op == OP_INSTALL || op == OP_REG_READ || op == OP_REG_WRITE ? 1 * MS
                 : op == OP_PROFILE_FENCE                                                             ? 12 * MS
                                                                                                      : 3 * MS;
    if (now - it->second.sent >= timeout) {
      // the repeat may be answered from the replay cache, or dropped while the original is in progress
      checker_.optional(checker_.request(it->second.request, to_ps(now)));
      transmit(it->second.request);
      it->second.sent = now;
      it->second.retries++;
    }
    ++it;
  }
  send_queued();
}

void Agent::transmit(const ControlFrame& q) {
  RxJob job;
  job.wire = encode_control(q);
  append_fcs(job.wire);
  job.not_before = sim_.now();
  job.tag = CONTROL_TAG;
  host_.send(job);
}

// at most a few requests are in flight, as the agent software keeps them;
// a session open goes at once
int Agent::request(uint8_t opcode, std::vector<uint8_t> payload, bool optional) {
  ControlFrame q;
  q.dst = card_mac_;
  q.src = agent_mac_;
  q.opcode = opcode;
  q.session = session_;
  q.sequence = sequence_++;
  q.payload = std::move(payload);
  last_ = q;
  have_last_ = true;
  if (optional || opcode == OP_SESSION_OPEN) {
    int id = checker_.request(q, to_ps(sim_.now()));
    if (optional)
      checker_.optional(id);
    else
      track(id, q);
    transmit(q);
    return id;
  }
  queue_.push_back(q);
  send_queued();
  return -1;
}

size_t Agent::in_flight() const {
  size_t n = 0;
  for (auto& o : outstanding_)
    if (!checker_.answered(o.first)) n++;
  return n;
}

void Agent::send_queued() {
  while (!queue_.empty() && in_flight() < window_) {
    ControlFrame q = queue_.front();
    queue_.pop_front();
    if (q.session != session_) continue;
    int id = checker_.request(q, to_ps(sim_.now()));
    track(id, q);
    transmit(q);
  }
}

void Agent::unsequenced(uint8_t opcode, std::vector<uint8_t> payload) {
  ControlFrame q;
  q.dst = card_mac_;
  q.src = agent_mac_;
  q.opcode = opcode;
  q.session = session_;
  q.payload = std::move(payload);
  checker_.request(q, to_ps(sim_.now()));
  transmit(q);
}

// only the answer to the newest open counts, since an older open executed
// later would set another expected sequence number
void Agent::open_session(bool optional) {
  session_open_ = false;
  last_open_ = sequence_;
  pending_opens_.push_back(request(OP_SESSION_OPEN, {}, optional));
}

void Agent::retry_last() {
  if (!have_last_) return;
  checker_.request(last_, to_ps(sim_.now()));
  transmit(last_);
}

void Agent::retry_remembered() {
  if (!have_saved_) return;
  checker_.request(saved_, to_ps(sim_.now()));
  transmit(saved_);
}

// a request with a sequence number or session that the card must refuse, where
// a session offset of one means the previous session
void Agent::send_with(uint8_t opcode, std::vector<uint8_t> payload, int sequence_offset, int session_offset) {
  ControlFrame q;
  q.dst = card_mac_;
  q.src = agent_mac_;
  q.opcode = opcode;
  q.session = session_offset ? old_session_ : session_;
  q.sequence = static_cast<uint16_t>(sequence_ + sequence_offset);
  q.payload = std::move(payload);
  checker_.request(q, to_ps(sim_.now()));
  transmit(q);
}

void Agent::restart() {
  old_session_ = session_;
  session_ = static_cast<uint16_t>(session_ * 7 + 0x0101);
  if (session_ == 0) session_ = 1;
  sequence_ = static_cast<uint16_t>(sequence_ + 977);
  have_last_ = false;
  open_session(false);
}

size_t Agent::outstanding() const {
  size_t n = queue_.size();
  for (auto& e : checker_.expectations())
    if (!e.answered && !e.may_go_unanswered) n++;
  return n;
}

void Agent::receive(const std::vector<uint8_t>& frame, Fs now) {
  ControlFrame c;
  std::string error;
  if (!decode_control(frame, c, &error)) {
    if (on_violation) on_violation("agent: undecodable control frame: " + error);
    return;
  }
  if (c.src != card_mac_ && on_violation) on_violation("agent: control frame from a source other than the card");
  if (c.version != 1 && on_violation) on_violation("agent: control frame of version " + std::to_string(c.version));
  if (log_) {
    std::string bytes;
    char hex[4];
    for (size_t i = 0; i < c.payload.size() && i < 48; i++) {
      snprintf(hex, sizeof hex, "%02x", c.payload[i]);
      bytes += hex;
    }
    printf("  %s: card sent %s, session %04x, sequence %u, status %u, %zu bytes: %s\n", fmt(now).c_str(),
           opcode_name(c.opcode), c.session, c.sequence, c.status, c.payload.size(), bytes.c_str());
  }
  checker_.card_frame(c, to_ps(now));
  if ((c.opcode & OP_RESPONSE) && on_response) on_response(c, now);
  if (c.opcode & OP_RESPONSE) send_queued();

  // the open's answer names the oldest record held, where acknowledgements start
  if (c.opcode == (OP_SESSION_OPEN | OP_RESPONSE) && c.status == ST_OK && c.session == session_ &&
      c.sequence == last_open_) {
    session_open_ = true;
    if (c.payload.size() >= 2) {
      uint16_t oldest = static_cast<uint16_t>(get_be(c.payload, 0, 2));
      if (!have_base_ || static_cast<uint16_t>(oldest - (contiguous_ + 1)) < 0x8000) {
        have_base_ = true;
        base_ = oldest;
        contiguous_ = static_cast<uint16_t>(oldest - 1);
      }
    }
  }
  // acknowledge only the records received without a gap, so that a lost
  // record frame is sent again
  if (c.opcode == OP_RECORDS && c.payload.size() >= 4) {
    last_record_frame_ = now;
    uint16_t first = static_cast<uint16_t>(get_be(c.payload, 0, 2));
    if (ack_dropped_ && static_cast<uint16_t>(dropped_ack_ - first) < 0x8000) records_repeated_ = true;
    if (!have_base_) {
      have_base_ = true;
      base_ = first;
      contiguous_ = static_cast<uint16_t>(first - 1);
    }
    for (unsigned i = 0; i < c.payload[2] && c.payload.size() >= 4 + (i + 1) * RECORD_BYTES; i++) {
      uint16_t sequence = static_cast<uint16_t>(first + i);
      if (have_lost_ && sequence == lost_) continue;
      if (lose_nth_ && !have_lost_ && ++arrived_ == lose_nth_) {
        have_lost_ = true;
        lost_ = sequence;
        continue;
      }
      bool taken = static_cast<uint16_t>(contiguous_ - sequence) < 0x8000 || records_.count(sequence);
      records_.insert(sequence);
      if (!taken && on_record) on_record(decode_record(c.payload, 4 + i * RECORD_BYTES), now);
    }
    while (records_.count(static_cast<uint16_t>(contiguous_ + 1))) {
      contiguous_++;
      records_.erase(contiguous_);
    }
    if (!silent_ && contiguous_ != static_cast<uint16_t>(base_ - 1)) {
      uint16_t ack = static_cast<uint16_t>(contiguous_ + (ack_inclusive_ ? 0 : 1));
      if (drop_next_ack_) {
        // the card never sees it, so these records must come again
        drop_next_ack_ = false;
        ack_dropped_ = true;
        records_repeated_ = false;
        dropped_ack_ = contiguous_;
      } else {
        unsequenced(OP_RECORD_ACK, payload_ack(ack));
      }
    }
  }
  if (c.opcode == OP_LINK && c.payload.size() >= 3 && on_link_event)
    on_link_event(c.payload[0], c.payload[1] != 0, c.payload[2], now);
  if (c.opcode == OP_RESET_NOTICE) {
    session_open_ = false;
    outstanding_.clear();
    queue_.clear();
    records_.clear();
    have_base_ = false;
    if (c.session != 0 && on_violation) on_violation("agent: reset notice with a session other than zero");
    if (on_reset_notice) on_reset_notice(now);
  }
}

}  // namespace tb
