#pragma once

#include <cstdint>
#include <functional>
#include <deque>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "checker.h"
#include "control.h"
#include "phy.h"
#include "sim.h"

namespace tb {

constexpr int CONTROL_TAG = -2;

// Megaflow handles as the agent hands them out. A released handle is reused
// before a fresh one, so that reuse is exercised, but only once its removal
// has been reported. Fresh handles are spread over all 16 bits.
class HandlePool {
 public:
  uint16_t take();
  void hold(uint16_t handle) { held_.insert(handle); }
  void release(uint16_t handle);
  bool held(uint16_t handle) const { return held_.count(handle) != 0; }

 private:
  std::deque<uint16_t> released_;
  std::set<uint16_t> held_;
  uint32_t fresh_ = 0;
};

// the switch agent on the management processor, as far as the card can see it
class Agent {
 public:
  Agent(Sim& sim, Phy& host, flatey::Checker& checker, uint64_t card_mac, uint64_t agent_mac, uint16_t session);

  int request(uint8_t opcode, std::vector<uint8_t> payload, bool optional = false);
  void unsequenced(uint8_t opcode, std::vector<uint8_t> payload);
  void open_session(bool optional);
  void retry_last();
  void remember() { saved_ = last_; have_saved_ = have_last_; }
  void retry_remembered();
  void send_with(uint8_t opcode, std::vector<uint8_t> payload, int sequence_offset, int session_offset);
  void restart();
  void renew_session() {
    old_session_ = session_;
    session_ = static_cast<uint16_t>(session_ + 1);
    if (session_ == 0) session_ = 1;
  }
  void set_silent(bool silent) { silent_ = silent; }
  // the next acknowledgement is lost on the link
  void drop_next_ack() { drop_next_ack_ = true; }
  bool ack_dropped() const { return ack_dropped_; }
  bool records_repeated() const { return records_repeated_; }
  uint16_t dropped_ack() const { return dropped_ack_; }
  void set_log(bool log) { log_ = log; }
  void set_ack_inclusive(bool inclusive) { ack_inclusive_ = inclusive; }
  // the nth record to arrive (from 1) is lost on the link every time it is sent
  void lose_record(unsigned nth) { lose_nth_ = nth; }
  // requests in flight at most, up to the 16 that the card allows
  void set_window(size_t window) { window_ = window; }
  // records held beyond one that never came, as the first missing sequence;
  // repeats of records already taken stay in the set and do not count
  bool gap_open(uint16_t& missing) const {
    missing = static_cast<uint16_t>(contiguous_ + 1);
    for (uint16_t sequence : records_)
      if (static_cast<uint16_t>(sequence - contiguous_ - 1) < 0x8000) return true;
    return false;
  }
  void receive(const std::vector<uint8_t>& frame, Fs now);
  void poll(Fs now);

  bool session_open() const { return session_open_; }
  bool open_pending() const { return !pending_opens_.empty() && !checker_.answered(pending_opens_.back()); }
  size_t outstanding() const;
  size_t queued() const { return queue_.size(); }
  Fs last_record_frame() const { return last_record_frame_; }
  uint16_t session() const { return session_; }
  // session and sequence of the request made last
  uint16_t last_sequence() const { return last_.sequence; }

  std::function<void(int port, bool up, int speed, Fs now)> on_link_event;
  std::function<void(Fs now)> on_reset_notice;
  std::function<void(const flatey::ControlFrame& response, Fs now)> on_response;
  // each expiry record once, the first time it arrives
  std::function<void(const flatey::ExpiryRecord& record, Fs now)> on_record;
  std::function<void(const std::string&)> on_violation;

 private:
  void transmit(const flatey::ControlFrame& q);
  void track(int id, const flatey::ControlFrame& q);
  void send_queued();
  size_t in_flight() const;

  struct Outstanding {
    flatey::ControlFrame request;
    Fs sent;
    int retries;
  };

  Sim& sim_;
  Phy& host_;
  flatey::Checker& checker_;
  uint64_t card_mac_, agent_mac_;
  uint16_t session_;
  uint16_t sequence_ = 1;
  uint16_t last_open_ = 0;
  bool session_open_ = false;
  bool silent_ = false;
  bool log_ = false;
  bool ack_inclusive_ = true;
  bool drop_next_ack_ = false;
  bool ack_dropped_ = false;
  bool records_repeated_ = false;
  uint16_t dropped_ack_ = 0;
  bool have_last_ = false;
  flatey::ControlFrame last_;
  flatey::ControlFrame saved_;
  bool have_saved_ = false;
  uint16_t old_session_ = 0;
  std::vector<int> pending_opens_;
  Fs last_record_frame_ = 0;
  std::map<int, Outstanding> outstanding_;
  std::deque<flatey::ControlFrame> queue_;
  size_t window_ = 4;
  std::set<uint16_t> records_;
  bool have_base_ = false;
  uint16_t contiguous_ = 0;
  uint16_t base_ = 0;
  unsigned lose_nth_ = 0;
  unsigned arrived_ = 0;
  bool have_lost_ = false;
  uint16_t lost_ = 0;
};

}  // namespace tb
