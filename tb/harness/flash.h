#pragma once

#include <cstdint>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "prims.h"
#include "sim.h"

namespace tb {

struct FlashTiming {
  Fs page_program = 20 * US;  // shortened from the part's milliseconds
  Fs sector_erase = 60 * US;
  Fs block_erase = 120 * US;
};

// a 128-Mbit SPI NOR flash in mode 0, with the clock taken from USRMCLK
class Flash : public Monitor {
 public:
  Flash(Sim& sim, std::unique_ptr<UsrMclk> clock, uint32_t golden_bytes, const FlashTiming& timing);
  void sample(Fs now) override;
  bool busy(Fs now) const { return now < busy_until_; }
  Fs busy_until() const { return busy_until_; }
  uint8_t read(uint32_t address) const;
  void fill(uint32_t address, const std::vector<uint8_t>& bytes);
  uint64_t commands() const { return commands_; }

  std::function<void(const std::string&)> on_violation;

 private:
  void byte_in(uint8_t b, Fs now);
  void finish(Fs now);
  void violation(const std::string& text);

  Sim& sim_;
  std::unique_ptr<UsrMclk> clock_;
  uint32_t golden_;
  FlashTiming timing_;
  std::map<uint32_t, uint8_t> memory_;
  int last_sck_ = 0;
  int last_cs_ = 1;
  int last_mosi_ = 0;
  bool selected_ = false;
  int bits_ = 0;
  uint8_t shift_ = 0;
  std::vector<uint8_t> bytes_;
  std::vector<uint8_t> out_;
  size_t out_bit_ = 0;
  uint32_t read_address_ = 0;
  bool streaming_ = false;
  bool status_stream_ = false;
  bool wel_ = false;
  Fs busy_until_ = 0;
  uint64_t commands_ = 0;
};

}  // namespace tb
