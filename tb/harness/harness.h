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
  std::string send(const std::vector<std::string>& w);
  void final_dump();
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
  flatey::FlowKey masked(const MegaflowSpec& m) const;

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
  std::vector<std::string> deferred_;
  uint32_t next_tag_ = 1;
  uint64_t frames_offered_ = 0, frames_received_ = 0, violations_ = 0;
  bool reboot_seen_ = false;
};

}  // namespace tb
