#pragma once

#include <map>
#include <string>
#include <vector>

#include "checker.h"
#include "key.h"
#include "parse.h"
#include "sim.h"

namespace tb {

struct FlowSpec {
  int port = 0;
  flatey::FrameSpec frame;
};

struct MegaflowSpec {
  int tuple = 0;
  uint32_t action = 0;
  flatey::FlowKey key;  // before the tuple mask is applied
  int handle = -1;      // chosen by the agent unless the case names one
};

struct TupleSpec {
  int tuple = 0;
  bool active = true;
  uint16_t seed = 0;
  flatey::FlowKey mask;
};

struct Step {
  Fs at = 0;
  bool plus_settle = false;  // the time counts from the end of the receive settling time
  std::vector<std::string> words;
  int line = 0;
};

struct Latency {
  std::string flow;
  Fs bound = 0;
};

// bounds on the words of control frames to the agent among all words that
// port 4 sends in a window, in percent
struct ShareBound {
  Fs from = 0;
  Fs to = 0;
  double min = 0;
  double max = 0;
  uint64_t words = 0;
  int line = 0;
};

struct CaseSpec {
  std::string name;
  std::string file;
  std::string suite = "ci";
  Fs duration = 100 * US;
  bool duration_plus_settle = false;
  Fs record_quiet = 40 * US;
  Fs drain = 60 * US;
  Fs startup_timeout = 20 * MS;
  Fs rx_settle = 1500 * US;
  bool rx_settle_set = false;
  bool startup_timeout_set = false;
  unsigned partner_speeds[5] = {7, 7, 7, 7, 7};
  double ppm[5] = {0, 0, 0, 0, 0};
  double reference_ppm = 0;
  bool full_dump = false;
  bool final_dump = true;
  unsigned lose_record = 0;
  unsigned agent_window = 4;
  uint64_t seed = 1;
  flatey::CheckConfig check;
  std::map<std::string, FlowSpec> flows;
  std::map<std::string, MegaflowSpec> megaflows;
  std::map<std::string, flatey::Profile> profiles;
  std::map<std::string, std::vector<std::string>> groups;  // flows and megaflows made by fill
  std::vector<TupleSpec> tuples;
  std::vector<Step> steps;
  std::vector<Latency> latencies;
  std::vector<ShareBound> shares;
  std::vector<std::string> first_cycle;
  // probes that must take a transfer after every release at which they are
  // ready in the first cycle
  std::vector<std::string> first_cycle_every;
  // megaflows that ageing must remove exactly once (true) or never (false)
  std::map<std::string, bool> aged;
  // flows whose front entry must (true) or must not (false) expire idle
  std::map<std::string, bool> idle;
};

// cases with the same signature can share one start-up
std::string startup_signature(const CaseSpec& spec);

// core registers by name, at their addresses in the register map
bool register_address(const std::string& name, uint64_t& address);

// returns an empty string, or the first error with its line
std::string parse_case(const std::string& path, CaseSpec& spec);
bool parse_time(const std::string& text, Fs& value);
bool parse_percent(const std::string& text, double& value);
// a time, or a time followed by "+settle"
bool parse_time_settle(const std::string& text, Fs& value, bool& plus_settle);
bool parse_number(const std::string& text, uint64_t& value);
bool parse_field_value(const std::string& field, const std::string& text, uint64_t& value);
std::string set_flow_field(flatey::FrameSpec& frame, const std::string& name, const std::string& value);
std::vector<std::string> split(const std::string& line);
// rewrite=N in an action: enable and profile index
bool parse_rewrite(const std::string& text, uint32_t& action);
bool key_value(const std::string& word, std::string& key, std::string& value);

}  // namespace tb
