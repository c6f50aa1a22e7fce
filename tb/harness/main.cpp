#if VM_COVERAGE
#include "verilated_cov.h"
#endif
#include <sys/wait.h>
#include <unistd.h>

#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <algorithm>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "harness.h"

namespace {

int usage() {
  fprintf(stderr,
          "usage: tb [--suite NAME] [--jobs N] [--logs DIR] [--card-mac MAC] [--phy-address P=A] [--rx-settle T] "
          "[--startup-timeout T] [--sram-write-latency 0|2] [--golden BYTES] [--trace FILE.fst] [--trace-from T] "
          "[--trace-to T] [--verbose] [--log-control] [--slot-first-dump] [--ack-next-expected] CASE...\n");
  return 2;
}

void print_result(const tb::CaseSpec& spec, bool passed, const std::vector<std::string>& errors,
                  const std::string& summary, double seconds) {
  printf("  %s\n", summary.c_str());
  size_t shown = 0;
  for (auto& e : errors) {
    if (++shown > 30) {
      printf("  ... %zu more\n", errors.size() - 30);
      break;
    }
    printf("  error: %s\n", e.c_str());
  }

  // kinds of error, with their numbers blanked, most frequent first
  if (errors.size() > 30) {
    std::map<std::string, size_t> kinds;
    for (auto& e : errors) {
      std::string kind;
      for (char c : e.substr(0, 90)) kind += (c >= '0' && c <= '9') ? '#' : c;
      kinds[kind]++;
    }
    std::vector<std::pair<size_t, std::string>> sorted;
    for (auto& k : kinds) sorted.push_back({k.second, k.first});
    std::sort(sorted.rbegin(), sorted.rend());
    printf("  errors by kind:\n");
    for (size_t i = 0; i < sorted.size() && i < 15; i++) printf("  %6zu  %s\n", sorted[i].first, sorted[i].second.c_str());
  }
  printf("%s %s (%.1f s)\n", passed ? "PASS" : "FAIL", spec.name.c_str(), seconds);
}

double elapsed(std::chrono::steady_clock::time_point since) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - since).count();
}

std::string read_file(const std::string& path) {
  std::ifstream in(path);
  std::stringstream text;
  text << in.rdbuf();
  return text.str();
}

// one process per group of cases with the same start-up: it starts the card
// once and forks every case of the group from the ready state
int run_group(const std::vector<tb::CaseSpec>& specs, const std::vector<std::string>& logs, const tb::Options& options,
              int jobs, const std::string& startup_log) {
  auto begin = std::chrono::steady_clock::now();
  if (!freopen(startup_log.c_str(), "w", stdout)) return 2;
  tb::Harness harness(specs.front(), options);
  std::vector<std::string> errors;
  bool started = harness.start(errors);
  double startup_seconds = elapsed(begin);
  printf("  start-up shared by %zu case%s, %.1f s\n", specs.size(), specs.size() == 1 ? "" : "s", startup_seconds);
  fflush(stdout);
  std::string shared = read_file(startup_log);

  std::vector<pid_t> children(specs.size(), 0);
  size_t next = 0, running = 0;
  while (next < specs.size() || running > 0) {
    if (next < specs.size() && static_cast<int>(running) < jobs) {
      size_t index = next++;
      fflush(stdout);
      pid_t pid = fork();
      if (pid == 0) {
        if (!freopen(logs[index].c_str(), "w", stdout)) _exit(2);
        dup2(fileno(stdout), 2);
        printf("%s", shared.c_str());
        auto case_begin = std::chrono::steady_clock::now();
        std::vector<std::string> case_errors;
        std::string summary;
        bool passed = false;
        if (started)
          passed = harness.play(specs[index], case_errors, summary);
        else {
          case_errors = errors;
          summary = "start-up failed";
        }
        print_result(specs[index], passed, case_errors, summary, elapsed(case_begin) + startup_seconds);
        fflush(stdout);
#if VM_COVERAGE
        Verilated::threadContextp()->coveragep()->write((logs[index] + ".cov").c_str());
#endif
        _exit(passed ? 0 : 1);
      }
      children[index] = pid;
      running++;
      continue;
    }
    int status;
    pid_t pid = wait(&status);
    if (pid <= 0) break;
    for (size_t i = 0; i < children.size(); i++)
      if (children[i] == pid) {
        int code = WIFEXITED(status) ? WEXITSTATUS(status) : 128 + (WIFSIGNALED(status) ? WTERMSIG(status) : 0);
        std::ofstream(logs[i] + ".result") << code << "\n";
        running--;
      }
  }
  return 0;
}

}  // namespace

int main(int argc, char** argv) {
  tb::Options options;
  std::string suite;
  std::string logs = "build/tb/logs";
  int jobs = 1;
  std::vector<std::string> cases;
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    auto value = [&]() -> std::string { return i + 1 < argc ? argv[++i] : ""; };
    if (a == "--suite") suite = value();
    else if (a == "--jobs") jobs = atoi(value().c_str());
    else if (a == "--logs") logs = value();
    else if (a == "--verbose") options.verbose = true;
    else if (a == "--log-control") options.log_control = true;
    else if (a == "--slot-first-dump") flatey::use_key_first_dump_layout(false);
    else if (a == "--ack-next-expected") options.ack_inclusive = false;
    else if (a == "--trace") options.trace = value();
    else if (a == "--trace-from") {
      if (!tb::parse_time(value(), options.trace_from)) return usage();
    } else if (a == "--trace-to") {
      if (!tb::parse_time(value(), options.trace_to)) return usage();
    } else if (a == "--sram-write-latency") options.sram_write_latency = atoi(value().c_str());
    else if (a == "--golden") {
      uint64_t bytes;
      if (!tb::parse_number(value(), bytes)) return usage();
      options.golden_bytes = static_cast<uint32_t>(bytes);
    } else if (a == "--rx-settle") {
      if (!tb::parse_time(value(), options.rx_settle)) return usage();
    } else if (a == "--startup-timeout") {
      if (!tb::parse_time(value(), options.startup_timeout)) return usage();
    }
    else if (a == "--card-mac") {
      if (!flatey::parse_mac(value(), options.card_mac)) return usage();
    } else if (a == "--phy-address") {
      int p, address;
      if (sscanf(value().c_str(), "%d=%d", &p, &address) != 2 || p < 0 || p > 4) return usage();
      options.phy_address[p] = address;
    } else if (a.size() > 1 && a[0] == '-') {
      return usage();
    } else {
      cases.push_back(a);
    }
  }
  if (cases.empty()) return usage();
  if (jobs < 1) jobs = 1;
  if (system(("mkdir -p " + logs).c_str()) != 0) return 2;

  // parse every case, then group them by start-up
  std::vector<tb::CaseSpec> specs;
  std::vector<std::string> log_path;
  int passed = 0, failed = 0;
  for (auto& path : cases) {
    tb::CaseSpec spec;
    std::string error = tb::parse_case(path, spec);
    if (!error.empty()) {
      printf("%s\nFAIL %s (case file)\n", error.c_str(), path.c_str());
      failed++;
      continue;
    }
    if (!suite.empty() && suite != "all" && spec.suite != suite) continue;
    if (!spec.rx_settle_set && options.rx_settle) spec.rx_settle = options.rx_settle;
    if (!spec.startup_timeout_set && options.startup_timeout) spec.startup_timeout = options.startup_timeout;
    specs.push_back(spec);
    log_path.push_back(logs + "/" + spec.name + ".log");
  }
  std::map<std::string, std::vector<size_t>> groups;
  for (size_t i = 0; i < specs.size(); i++) groups[tb::startup_signature(specs[i])].push_back(i);

  // each group runs in its own process, so a crash or a stuck model fails its cases alone
  int group_number = 0;
  for (auto& g : groups) {
    std::vector<tb::CaseSpec> members;
    std::vector<std::string> member_logs;
    for (size_t i : g.second) {
      members.push_back(specs[i]);
      member_logs.push_back(log_path[i]);
      std::remove((log_path[i] + ".result").c_str());
    }
    std::string startup_log = logs + "/startup" + std::to_string(group_number++) + ".log";
    fflush(stdout);
    pid_t pid = fork();
    if (pid == 0) _exit(run_group(members, member_logs, options, jobs, startup_log));
    int status;
    waitpid(pid, &status, 0);
    for (size_t k = 0; k < members.size(); k++) {
      std::string result = read_file(member_logs[k] + ".result");
      int code = result.empty() ? -1 : atoi(result.c_str());
      printf("%s", read_file(member_logs[k]).c_str());
      if (code != 0 && code != 1)
        printf("FAIL %s (ended abnormally, code %d, see %s)\n", members[k].name.c_str(), code,
               member_logs[k].c_str());
      (code == 0 ? passed : failed)++;
      fflush(stdout);
    }
  }
  printf("%d passed, %d failed\n", passed, failed);
  return failed || passed == 0 ? 1 : 0;
}
