#include "probes.h"

#include <map>

namespace {
std::map<std::string, tb::FirstCycle> events;
}

extern "C" void tb_first_cycle(const char* scope, int lane, unsigned char first, unsigned char taken) {
  std::string name = scope;
  size_t block = name.find(".unnamedblk");
  if (block != std::string::npos) name.resize(block);
  if (lane != 0) name += "[" + std::to_string(lane) + "]";
  tb::FirstCycle& e = events[name];
  e.scope = name;
  e.releases++;
  e.first += first ? 1 : 0;
  e.taken += taken ? 1 : 0;
  e.first_taken += first && taken ? 1 : 0;
}

namespace tb {

void first_cycle_reset() { events.clear(); }

std::vector<FirstCycle> first_cycle_events() {
  std::vector<FirstCycle> list;
  for (auto& e : events) list.push_back(e.second);
  return list;
}

}  // namespace tb
