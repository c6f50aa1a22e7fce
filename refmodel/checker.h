#pragma once

#include <cstdint>
#include <map>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "card.h"
#include "control.h"
#include "hash.h"
#include "key.h"
#include "rewrite.h"

namespace flatey {

using Time = uint64_t;  // picoseconds
constexpr Time NEVER = ~0ULL;
constexpr Time US = 1000000ULL;

struct CheckConfig {
  Time max_latency = 200 * US;
  Time install_settle = 5 * US;
  Time reset_clear = 2000 * US;
  // a counter dump in mid-traffic must hold the count of a frame whose first copy left this long before it
  Time snapshot_margin = 20 * US;
  // megaflow ageing: the shortest ageing period (0 when not known), and the
  // longest time from a removal by the walk to its aged record
  Time age_min = 0;
  Time age_report = 2000 * US;
  // longest time from a fence's completion to its answer at the agent
  Time fence_transit = 20 * US;
  bool punt_may_drop = false;
  bool no_record_may_drop = false;
  bool ingress_may_drop = false;
  unsigned egress_may_drop = 0;
  // punt token bucket: core register addresses, their reset values, and the core clock
  uint32_t punt_rate_address = 0x14;
  uint32_t punt_burst_address = 0x18;
  uint32_t punt_rate_reset = 90;
  uint32_t punt_burst_reset = 64;
  double core_hz = 90e6;
};

struct Copy {
  int port = 0;
  bool punt = false;
  uint8_t reason = 0;
  bool operator<(const Copy& o) const {
    return std::tie(port, punt, reason) < std::tie(o.port, o.punt, o.reason);
  }
  bool operator==(const Copy& o) const { return port == o.port && punt == o.punt && reason == o.reason; }
};

struct Seen {
  Copy copy;
  int punt_in_port = -1;
  Time time = 0;
  Time end = 0;
  std::vector<uint8_t> bytes;  // a forwarded copy as sent, without fcs
  size_t sent_length = 0;      // as the sent byte counter counts it, once judged
};

struct Offered {
  int id = 0;
  int port = 0;
  std::vector<uint8_t> frame;  // without fcs
  Time start = 0;
  Time end = 0;
  MacVerdict mac = MAC_GOOD;
  bool injected = false;
  unsigned inject_ports = 0;
  FlowKey key;
  FrameResult nominal;
  std::vector<Seen> seen;
  // per port: 0 not dropped for length, 1 dropped, 2 either, once judged
  int length_drop[PORTS] = {};
};

// one content of a profile index, from the request that wrote it
struct ProfileVersion {
  Profile profile{};
  Time maybe_from = 0;
  Time sure_from = 0;
};

// one megaflow under one handle, from its install to its removal
struct Lifetime {
  uint16_t mf = 0;
  int tuple = 0;
  FlowKey mask;
  FlowKey key;
  uint32_t action = 0;
  MegaflowHash hash;
  Time maybe_from = 0;
  Time sure_from = NEVER;
  Time maybe_until = NEVER;
  Time sure_until = NEVER;
  // the request or record after which every later install executes
  Time order_end = NEVER;
  Time removed_at = NEVER;    // agent removal answered ok
  Time not_found_at = NEVER;  // agent removal answered not found
  Time aged_at = NEVER;
  bool matches(const FlowKey& k) const { return (k & mask) == key; }
  bool possibly_valid(Time a, Time b) const { return maybe_from <= b && a < sure_until; }
  bool surely_valid(Time a, Time b) const { return sure_from <= a && b < maybe_until; }
};

struct Expectation {
  ControlFrame request;
  Time sent = 0;
  std::set<uint16_t> statuses;
  bool payload_exact = false;
  std::vector<uint8_t> payload;
  int replay_of = -1;
  int lifetime = -1;      // install: the lifetime it opens
  int removes = -1;       // removal: the lifetime it closes
  bool snapshot = false;  // counter dump sent before the final one
  bool answered = false;
  bool may_go_unanswered = false;
  ControlFrame answer;
  Time answered_at = 0;
};

struct FlowTotals {
  uint64_t packets_lo = 0, packets_hi = 0, bytes_lo = 0, bytes_hi = 0;
  uint64_t packets_seen = 0, bytes_seen = 0;
  int ambiguous = 0;
  void add(size_t length, bool sure) {
    packets_hi += 1;
    bytes_hi += length;
    if (sure) {
      packets_lo += 1;
      bytes_lo += length;
    } else {
      ambiguous++;
    }
  }
};

class Checker {
 public:
  Checker(const CheckConfig& check, const CardConfig& card);
  void configure(const CheckConfig& check) { check_ = check; }

  // stimulus, in time order
  int offer(int port, const std::vector<uint8_t>& wire, Time start, Time end, bool truncated, bool line_error = false);
  int request(const ControlFrame& q, Time sent);
  void rx_unstable(int port, Time from, Time to);
  void tx_unstable(int port, Time from, Time to);
  void punt_unstable(Time from, Time to);
  void record_pressure(Time from, Time to);
  void core_reset(Time at);

  // what the card sent
  void egress(int port, const std::vector<uint8_t>& frame, Time at, Time end = 0);
  void card_frame(const ControlFrame& c, Time at);
  void dump_started(Time at);
  // a statistics counter as read by the agent, compared at the end where the checker knows its value
  void statistic(int counter, uint64_t value, Time sent, Time answered = NEVER);
  void truncated_egress(int port, Time at, Time end = 0);
  void latency_bound(const FlowKey& key, Time bound) { latency_[key] = bound; }
  void optional(int expectation);
  // reset notices before this are the card's own power-up notice
  void started() { started_ = true; }

  bool finish(std::vector<std::string>& errors);
  std::string summary() const;

  CardModel& nominal() { return nominal_; }
  const std::vector<Expectation>& expectations() const { return expectations_; }
  const std::vector<std::string>& notes() const { return notes_; }
  bool answered(int expectation) const { return expectations_[static_cast<size_t>(expectation)].answered; }
  const ControlFrame& answer(int expectation) const { return expectations_[static_cast<size_t>(expectation)].answer; }
  size_t dumped_entries() const { return dump_.size(); }
  uint16_t last_record_sequence() const { return last_record_; }
  size_t snapshots() const { return snapshots_.size(); }
  // the flows that left a record with this reason
  std::set<FlowKey> recorded(uint8_t reason) const {
    std::set<FlowKey> keys;
    for (auto& r : records_)
      if (r.second.record.reason == reason) keys.insert(r.second.record.key);
    return keys;
  }
  bool records_seen() const { return record_epoch_seen_; }
  int epoch() const { return epoch_; }
  void error(const std::string& text) { errors_.push_back(text); }

 private:
  struct RecordSeen {
    ExpiryRecord record;
    Time at;
    int epoch;
  };
  struct ResetWindow {
    Time start;
    Time notice;
  };
  struct Window {
    Time from, to;
  };
  struct Snapshot {
    std::vector<DumpEntry> entries;
    Time sent, at;
  };
  struct StatisticRead {
    int counter;
    uint64_t value;
    Time sent;
    Time answered;
  };
  struct ProfileWrite {
    int expectation;
    int index;
    Profile profile;
  };
  struct PuntWrite {
    int expectation;
    bool burst;
    uint32_t value;
  };

  void response(const ControlFrame& c, Time at);
  bool removing(const Lifetime& l) const;
  bool may_be_full(const MegaflowHash& hash, Time at) const;
  void age_out(uint16_t handle, Time at);
  bool exclusive(const Lifetime& a, const Lifetime& b) const {
    return a.order_end <= b.maybe_from || b.order_end <= a.maybe_from;
  }
  std::vector<int> by_tag(const std::vector<uint8_t>& frame) const;
  void identify(const std::vector<uint8_t>& frame, const Copy& copy, int punt_in_port, Time at, Time end);
  bool overlaps(const std::vector<Window>& windows, Time a, Time b) const;
  bool droppable(const Copy& c, const Offered& f, bool* by_rate = nullptr) const;
  bool in_reset(Time a, Time b) const;
  void punt_setting(bool burst, Time a, Time b, std::set<uint32_t>& values) const;
  void collect_grants();
  bool bucket_may_be_empty(Time t) const;
  bool punt_rate_may_drop(const Offered& f) const;
  int epoch_of_frame(const Offered& f) const;
  int epoch_at(Time t) const;
  void check_flow_order();
  void check_dump(Time at);
  void check_snapshots(const std::vector<int>& counted);
  void check_punt_bucket();
  void check_truncated();
  void check_statistics(const std::vector<int>& counted, const std::vector<bool>& rate_only);
  void build_profile_history();
  void check_port_statistic(const StatisticRead& read);
  std::vector<const ProfileVersion*> profile_versions(int index, Time a, Time b) const;
  void build_read_bounds();
  // the profile read of a forwarded copy lies in [from, to]
  void read_window(const Offered& f, const Seen* seen, Time& from, Time& to) const;
  bool copy_allowed(const Offered& f, Seen& s, uint32_t action) const;
  int length_drop(const Offered& f, int port, uint32_t action) const;
  bool sent_bytes_counter(int counter) const { return counter >= 83 && counter < 83 + HOST_PORT; }
  bool length_drop_counter(int counter) const { return counter >= 88 && counter < 88 + HOST_PORT; }

  CheckConfig check_;
  CardModel nominal_;
  std::vector<Offered> offered_;
  std::map<std::vector<uint8_t>, std::vector<int>> by_bytes_;
  std::map<std::vector<uint8_t>, std::vector<int>> by_tag_;
  std::vector<ProfileWrite> profile_writes_;
  std::vector<int> fences_;
  std::vector<std::vector<ProfileVersion>> profile_history_;
  // per frame and port: the earliest instant at which its profile can have been read
  std::map<std::pair<int, int>, Time> read_after_;
  uint64_t rewritten_copies_ = 0, length_drops_ = 0;
  std::vector<Lifetime> lifetimes_;
  std::map<uint16_t, int> live_;  // handle to its latest lifetime
  std::vector<Expectation> expectations_;
  std::vector<Window> rx_windows_[PORTS];
  std::vector<Window> tx_windows_[PORTS];
  std::vector<Window> punt_windows_;
  std::vector<Window> pressure_windows_;
  std::vector<ResetWindow> resets_;
  std::vector<Time> notices_;
  std::vector<PuntWrite> punt_writes_;
  std::vector<Window> grants_;  // decision windows of punts that took a token
  mutable std::map<Time, bool> empty_at_;
  uint64_t rate_drops_ = 0;
  std::map<std::pair<int, uint16_t>, RecordSeen> records_;
  std::vector<std::pair<DumpEntry, Time>> dump_;
  std::vector<Snapshot> snapshots_;
  struct Truncated {
    int port;
    Time start, end;
  };
  std::vector<Truncated> truncated_;
  std::vector<StatisticRead> statistics_;
  Time dump_start_ = NEVER;
  std::vector<std::string> errors_;
  std::vector<std::string> notes_;
  int epoch_ = 0;
  uint16_t last_record_ = 0;
  bool record_epoch_seen_ = false;
  bool started_ = false;
  uint64_t repeated_notices_ = 0;
  uint64_t control_frames_ = 0, punts_ = 0, link_events_ = 0, record_frames_ = 0, unknown_ = 0;
  std::map<int, uint64_t> positions_;
  std::map<FlowKey, Time> latency_;
  Time worst_latency_ = 0;
};

}  // namespace flatey
