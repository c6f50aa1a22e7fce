#pragma once

#include <string>
#include <vector>

namespace tb {

// first-cycle events of the bound probes, per probe scope
// (scope and lane): releases seen, the port ready in the first cycle after
// one, transfers taken in the first ready cycle, and those taken when that
// was the first cycle after the release
struct FirstCycle {
  std::string scope;
  int releases = 0;
  int first = 0;
  int taken = 0;
  int first_taken = 0;
};

void first_cycle_reset();
std::vector<FirstCycle> first_cycle_events();

}  // namespace tb
