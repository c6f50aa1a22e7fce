#pragma once

#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <vector>

#include "control.h"
#include "hash.h"
#include "key.h"
#include "rewrite.h"

namespace flatey {

// longest frames without fcs: every port, and requests on the agent link
constexpr size_t FRAME_MAX_LEN = 1518;
constexpr size_t AGENT_MAX_LEN = 1548;

enum MacVerdict { MAC_GOOD, MAC_FCS, MAC_LENGTH, MAC_TRUNCATED };
const char* mac_verdict_name(MacVerdict v);
// frame as on the wire after the sfd, fcs included
// a line error is RX_ER with RX_DV on any byte from the preamble on
MacVerdict mac_verdict(const std::vector<uint8_t>& wire, bool truncated, size_t max_len = FRAME_MAX_LEN,
                       bool line_error = false);

enum ResultKind { RES_FORWARD = 0, RES_PUNT = 1, RES_DROP = 2, RES_PENDING = 3 };

// a megaflow by its handle; the model keeps no slots, only (tuple, masked key) to handle
struct Megaflow {
  bool valid = false;
  bool quarantined = false;
  bool used = false;
  int tuple = 0;
  FlowKey key;
  uint32_t action = 0;
  MegaflowHash hash;
};

struct Tuple {
  bool active = false;
  uint16_t seed = 0;
  FlowKey mask;
  uint64_t hits = 0;
};

struct FrontEntry {
  bool valid = false;
  bool used = false;
  FlowKey key;
  uint16_t mf = 0;
  uint32_t action = 0;
  uint32_t packets = 0;
  uint64_t bytes = 0;
};

struct Egress {
  int port = 0;
  bool punt = false;
  uint8_t reason = 0;
  std::vector<uint8_t> frame;  // the frame as sent, without fcs
  bool rewritten = false;
  size_t sent_length = 0;  // without fcs and padding
};

struct FrameResult {
  MacVerdict mac = MAC_GOOD;
  bool control = false;
  FlowKey key;
  bool front_hit = false;
  bool stale_front = false;
  bool megaflow_hit = false;
  int probes = 0;     // sram entry reads at most: the match and every fingerprint twin in its buckets
  int position = 0;   // place of the matching tuple in the probe order, from 1
  int tuple = -1;
  int mf = -1;
  uint32_t action = 0;
  ResultKind kind = RES_DROP;
  uint8_t reason = REASON_NONE;
  bool counted = false;
  std::vector<Egress> egress;
  std::vector<int> length_drops;  // ports that dropped a pushed copy for its length
};

struct CardConfig {
  uint64_t card_mac = 0x02f1a7000000ULL;
  uint64_t agent_mac = 0x02f1a70000a0ULL;
  uint32_t golden_bytes = 0x200000;
  unsigned record_credits = 0;  // 0: unlimited
  bool ack_inclusive = true;    // an acknowledgement names the last record taken, not the next expected
};

struct RecordEntry {
  uint16_t sequence;
  ExpiryRecord record;
};

class CardModel {
 public:
  explicit CardModel(const CardConfig& config = CardConfig());

  FrameResult receive(int port, const std::vector<uint8_t>& wire, bool truncated = false, bool line_error = false);
  // a decoded control frame from the agent; returns the response frames
  std::vector<std::vector<uint8_t>> execute(const ControlFrame& request);
  void sweep(bool age);
  void core_reset();

  std::vector<std::vector<uint8_t>> record_frames() const;
  // frees every record before the next one the agent expects
  void acknowledge(uint16_t next_expected);
  uint16_t oldest_record() const { return pending_.empty() ? next_record_ : pending_.front().sequence; }
  const std::deque<RecordEntry>& pending_records() const { return pending_; }
  const std::vector<ExpiryRecord>& all_records() const { return history_; }

  std::vector<int> tuple_order() const;
  const Megaflow& megaflow(int handle) const { return megaflows_[static_cast<size_t>(handle)]; }
  // the handle that holds (tuple, masked key), or -1
  int installed(int tuple, const FlowKey& masked_key) const;
  const Tuple& tuple(int index) const { return tuples_[static_cast<size_t>(index)]; }
  const FrontEntry& front(int way, int index) const { return front_[way][index]; }
  // flash bytes written by the agent's program requests, erased bytes absent
  const std::map<uint32_t, uint8_t>& flash() const { return flash_; }
  uint16_t session() const { return session_; }
  uint16_t next_sequence() const { return next_sequence_; }
  const CardConfig& config() const { return config_; }
  const Profile& profile(int index) const { return profiles_[static_cast<size_t>(index)]; }

  // the lookup alone, with no change of state
  int find_megaflow(const FlowKey& key, int* probes = nullptr, int* position = nullptr) const;
  // the card refused an install the model accepted, or ageing removed a megaflow
  void refuse_install(uint16_t handle);
  void age_out(uint16_t handle);
  void patch_replay(uint16_t sequence, const std::vector<uint8_t>& response);
  // planted fault for the checker's own tests: one packet vanishes from an entry
  bool lose_count(const FlowKey& key, uint32_t length);

  std::vector<uint8_t> encapsulate_punt(int in_port, uint8_t reason, const std::vector<uint8_t>& frame) const;
  std::vector<uint8_t> reset_notice() const;
  std::vector<uint8_t> link_event(int port, bool up, int speed) const;

  uint64_t front_hits = 0;
  uint64_t front_misses = 0;
  uint64_t megaflow_hits = 0;
  uint64_t full_misses = 0;
  uint64_t installs = 0;
  uint64_t evictions = 0;
  uint64_t no_record_drops = 0;

 private:
  void install(const FlowKey& key, uint16_t mf, uint32_t action, uint32_t length);
  void place(uint16_t handle, int tuple, const FlowKey& masked_key, uint32_t action);
  void unplace(uint16_t handle);
  int twins(const MegaflowHash& hash, int tuple, const FlowKey& masked_key) const;
  void add_record(const FlowKey& key, uint8_t reason, uint16_t mf, uint32_t packets, uint64_t bytes);
  void count(FrontEntry& e, uint32_t length);
  bool credit_free() const;
  std::vector<uint8_t> respond(const ControlFrame& request, uint16_t status, const std::vector<uint8_t>& payload);
  std::vector<uint8_t> run(const ControlFrame& request);

  CardConfig config_;
  std::vector<Megaflow> megaflows_;
  std::vector<Tuple> tuples_;
  FrontEntry front_[2][2048];
  uint16_t session_ = 0;
  uint16_t closed_session_ = 0;
  uint16_t next_sequence_ = 0;
  std::deque<std::pair<uint16_t, std::vector<uint8_t>>> replay_;
  std::deque<RecordEntry> pending_;
  std::vector<ExpiryRecord> history_;
  uint16_t next_record_ = 0;
  std::map<uint32_t, uint32_t> registers_;
  std::map<uint32_t, uint8_t> flash_;
  int tuple_megaflows_[TUPLES] = {};
  std::map<std::pair<int, FlowKey>, uint16_t> placed_;
  std::multimap<uint16_t, uint16_t> by_bucket_;
  std::vector<Profile> profiles_ = std::vector<Profile>(PROFILES, Profile{});
};

}  // namespace flatey
