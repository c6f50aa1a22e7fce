#pragma once

#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "agent.h"
#include "casefile.h"
#include "checker.h"
#include "flash.h"
#include "mdio.h"
#include "phy.h"
#include "prims.h"
#include "sim.h"
#include "sram.h"

namespace tb {

struct Options {
  uint64_t card_mac = 0x020000000001ULL;
  uint64_t agent_mac = 0x02f1a70000a0ULL;
  int phy_address[5] = {0, 1, 2, 3, 4};
  uint32_t golden_bytes = 0x400000;
  int pll_lock_cycles = 16;
  Fs mdio_delay = 200 * NS;
  Fs record_recovery = 2 * MS;
  int sram_write_latency = 2;
  Fs rx_settle = 0;
  Fs startup_timeout = 0;
  std::string trace;
  Fs trace_from = 0;
  Fs trace_to = FOREVER;
  bool verbose = false;
  bool log_control = false;
  bool ack_inclusive = true;
};

class Harness {
 public:
  Harness(const CaseSpec& spec, const Options& options);
  bool run(std::vector<std::string>& errors, std::string& summary);

  // the start-up alone, then any case that shares its partners and clocks
  bool start(std::vector<std::string>& errors);
  bool play(const CaseSpec& spec, std::vector<std::string>& errors, std::string& summary);

 private:
  void build();
  bool startup();
  std::string execute(const Step& step);
  std::string execute_words(const std::vector<std::string>& words);
  std::string send(const std::vector<std::string>& w);
  void final_dump();
  void request_dumps(const std::set<std::pair<int, int>>& slots);
  void on_response(const flatey::ControlFrame& c, Fs now);
  void when_answered(const std::function<void(const flatey::ControlFrame&, Fs)>& check);
  Fs first_sent(const flatey::ControlFrame& c) const;
  void check_mdio(const flatey::ControlFrame& c, Fs now);
  void check_port(const flatey::ControlFrame& c, Fs now);
  void check_end();
  void poll_agent();
  const flatey::Expectation* request_of(const flatey::ControlFrame& response) const;
  void install_megaflow(const std::string& name);
  void remove_megaflow(const std::string& name);
  void megaflow_response(const flatey::ControlFrame& response);
  void release_handle(uint16_t handle);
  void check_entry(const flatey::MegaflowRequest& install);
  void wait_for(const std::function<bool()>& done, Fs limit);
  void open_rx(int port);
  void close_rx(int port, Fs at);
  void open_tx(int port);
  void close_tx(int port, Fs at);
  void on_offered(int port, const RxJob& job, Fs start, Fs end, bool truncated);
  void on_transmitted(int port, const std::vector<uint8_t>& frame, Fs start, bool good);
  void on_link(int port, bool up, int speed, Fs now);
  void violation(const std::string& text);
  void check_first_cycle(std::vector<std::string>& errors);
  flatey::FlowKey masked(const MegaflowSpec& m) const;
  void check_port_counts();
  std::string check_shares();

  const CaseSpec* spec_;
  bool started_ = false;
  Options options_;
  Sim sim_;
  flatey::Checker checker_;
  std::unique_ptr<Clock> reference_;
  std::vector<std::unique_ptr<Pll>> plls_;
  std::unique_ptr<Phy> phy_[5];
  std::unique_ptr<MdioBus> mdio_[2];
  std::unique_ptr<Sram> sram_;
  std::unique_ptr<Flash> flash_;
  std::unique_ptr<Agent> agent_;
  std::vector<std::unique_ptr<Monitor>> pin_monitors_;
  Fs ready_ = 0;
  Fs link_up_at_[5] = {FOREVER, FOREVER, FOREVER, FOREVER, FOREVER};
  Fs rx_down_[5] = {FOREVER, FOREVER, FOREVER, FOREVER, FOREVER};
  Fs tx_down_[5] = {FOREVER, FOREVER, FOREVER, FOREVER, FOREVER};
  bool wait_link_[5] = {};
  Fs pressure_since_ = FOREVER;
  std::map<int, TupleSpec> tuples_;
  std::map<std::string, MegaflowSpec> megaflows_;
  std::set<flatey::FlowKey> keys_;
  std::set<std::string> installed_;
  enum HandleState { HANDLE_INSTALLING, HANDLE_LIVE, HANDLE_REMOVING };
  struct HandleUse {
    std::string name;
    HandleState state;
  };
  HandlePool handles_;
  std::set<uint16_t> pinned_;
  std::map<uint16_t, HandleUse> uses_;
  std::map<std::string, uint16_t> handle_of_;
  std::map<std::string, Fs> aged_at_;
  std::map<std::string, int> aged_count_;
  std::vector<std::string> deferred_;
  uint32_t next_tag_ = 1;
  uint64_t frames_offered_ = 0, frames_received_ = 0, violations_ = 0;
  // frames given to each partner, and those it put on the wire, whole or cut
  uint64_t given_[5] = {}, delivered_[5] = {};
  uint64_t sram_reads_at_start_ = 0, sram_writes_at_start_ = 0;
  // frames offered on each port since the last core reset, and the counter
  // reads of a counters step with the counts they must add up to
  uint64_t offered_since_reset_[5] = {};
  struct CountCheck {
    size_t first_expectation;
    uint64_t offered[5];
  };
  std::vector<CountCheck> count_checks_;
  // frames that port 4 sent, in words of eight bytes as egress counts them
  struct HostFrame {
    Fs start;
    uint64_t words;
    bool control;
  };
  std::vector<HostFrame> host_frames_;
  bool reboot_seen_ = false;
  Fs reboot_answered_ = FOREVER;
  std::map<int, std::pair<bool, int>> last_link_event_;
  Fs last_up_event_[5] = {};

  struct MdioEvent {
    int bus, phy, reg;
    bool write;
    uint16_t value;
    Fs at;
  };
  std::vector<MdioEvent> mdio_log_;
  // checks run on the answer to one request, by session and sequence
  std::map<std::pair<uint16_t, uint16_t>, std::function<void(const flatey::ControlFrame&, Fs)>> answer_checks_;
};

}  // namespace tb
