#include "flash.h"

#include <cstdio>

namespace tb {

Flash::Flash(Sim& sim, std::unique_ptr<UsrMclk> clock, uint32_t golden_bytes, const FlashTiming& timing)
    : sim_(sim), clock_(std::move(clock)), golden_(golden_bytes), timing_(timing) {}

void Flash::violation(const std::string& text) {
  if (on_violation) on_violation("flash: " + text);
}

uint8_t Flash::read(uint32_t address) const {
  auto it = memory_.find(address & 0xffffff);
  return it == memory_.end() ? 0xff : it->second;
}

void Flash::fill(uint32_t address, const std::vector<uint8_t>& bytes) {
  for (size_t i = 0; i < bytes.size(); i++) memory_[(address + static_cast<uint32_t>(i)) & 0xffffff] = bytes[i];
}

void Flash::sample(Fs now) {
  Vcard& t = sim_.top();
  int cs = t.flash_cs_n & 1;
  int mosi = t.flash_mosi & 1;
  int sck = clock_ ? clock_->value() : 0;
  if (sck < 0) sck = last_sck_;

  if (!cs && last_cs_) {
    selected_ = true;
    bits_ = 0;
    shift_ = 0;
    bytes_.clear();
    out_.clear();
    out_bit_ = 0;
    streaming_ = false;
    status_stream_ = false;
    if (!(t.flash_hold_n & 1)) violation("HOLD# low while selected");
  }
  if (selected_ && sck && !last_sck_) {
    shift_ = static_cast<uint8_t>((shift_ << 1) | last_mosi_);
    if (++bits_ == 8) {
      byte_in(shift_, now);
      bits_ = 0;
      shift_ = 0;
    }
  }
  if (selected_ && !sck && last_sck_) {
    // output shifts on the falling edge, msb first
    if (streaming_ && out_bit_ / 8 >= out_.size()) out_.push_back(read(read_address_++));
    // a status read repeats the live status for as long as the chip stays selected
    if (status_stream_ && out_bit_ / 8 >= out_.size())
      out_.push_back(static_cast<uint8_t>((busy(now) ? 1 : 0) | (wel_ ? 2 : 0)));
    if (out_bit_ / 8 < out_.size()) {
      int b = (out_[out_bit_ / 8] >> (7 - out_bit_ % 8)) & 1;
      t.flash_miso = static_cast<uint8_t>(b);
      out_bit_++;
    }
  }
  if (cs && !last_cs_ && selected_) {
    selected_ = false;
    if (bits_ != 0 && !bytes_.empty()) violation("deselected in the middle of a byte");
    finish(now);
  }
  last_sck_ = sck;
  last_cs_ = cs;
  last_mosi_ = mosi;
}

void Flash::byte_in(uint8_t b, Fs now) {
  bytes_.push_back(b);
  uint8_t command = bytes_[0];
  if (bytes_.size() == 1) {
    commands_++;
    if (busy(now) && command != 0x05) violation("command " + std::to_string(command) + " while busy");
    if (command == 0x05) {
      status_stream_ = true;
      out_.clear();
      out_bit_ = 0;
    } else if (command == 0x9f) {
      out_ = {0xef, 0x40, 0x18};
      out_bit_ = 0;
    }
    return;
  }
  if ((command == 0x03 && bytes_.size() == 4) || (command == 0x0b && bytes_.size() == 5)) {
    read_address_ = (static_cast<uint32_t>(bytes_[1]) << 16) | (static_cast<uint32_t>(bytes_[2]) << 8) | bytes_[3];
    streaming_ = true;
    out_.clear();
    out_bit_ = 0;
  }
}

void Flash::finish(Fs now) {
  if (bytes_.empty()) return;
  uint8_t command = bytes_[0];
  uint32_t address = bytes_.size() >= 4 ? (static_cast<uint32_t>(bytes_[1]) << 16) |
                                              (static_cast<uint32_t>(bytes_[2]) << 8) | bytes_[3]
                                        : 0;
  auto needs_enable = [&](const char* what) {
    if (!wel_) {
      violation(std::string(what) + " without write enable");
      return false;
    }
    return true;
  };
  switch (command) {
    case 0x06:
      wel_ = true;
      break;
    case 0x04:
      wel_ = false;
      break;
    case 0x05:
    case 0x9f:
    case 0x03:
    case 0x0b:
    case 0xab:
    case 0xb9:
    case 0x66:
    case 0x99:
      break;
    case 0x02:
      if (bytes_.size() < 5) {
        violation("page program without data");
        break;
      }
      if (!needs_enable("page program")) break;
      if (address < golden_) violation("page program inside the golden image");
      for (size_t i = 4; i < bytes_.size(); i++) {
        uint32_t at = (address & ~0xffu) | ((address + static_cast<uint32_t>(i - 4)) & 0xffu);
        memory_[at] = static_cast<uint8_t>(read(at) & bytes_[i]);
      }
      busy_until_ = now + timing_.page_program;
      wel_ = false;
      break;
    case 0x20:
    case 0x52:
    case 0xd8: {
      if (bytes_.size() < 4) {
        violation("erase without address");
        break;
      }
      if (!needs_enable("erase")) break;
      uint32_t size = command == 0x20 ? 0x1000 : command == 0x52 ? 0x8000 : 0x10000;
      uint32_t base = address & ~(size - 1);
      if (base < golden_) violation("erase inside the golden image");
      for (uint32_t a = base; a < base + size; a++) memory_.erase(a);
      busy_until_ = now + (command == 0x20 ? timing_.sector_erase : timing_.block_erase);
      wel_ = false;
      break;
    }
    case 0xc7:
    case 0x60:
      violation("chip erase");
      break;
    default:
      violation("unknown command " + std::to_string(command));
  }
}

}  // namespace tb
