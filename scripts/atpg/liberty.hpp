// ------------------------------------------------------------------------------
// liberty.hpp    Liberty reader and cell library
// ------------------------------------------------------------------------------

#pragma once

#include "common.hpp"

#include <map>
#include <string>
#include <unordered_map>
#include <vector>

namespace atpg {

enum class Direction { Input, Output, Inout, Internal };

struct LibPin {
    std::string name;
    Direction direction = Direction::Input;
    std::string function;
    std::string three_state;
    std::string state_function;
    bool clock = false;
    bool gate_clock = false;
    bool gate_enable = false;
    bool gate_test = false;
    bool gate_out = false;
    bool pad = false;
};

struct LibBus {
    std::string name;
    int from = 0;
    int to = 0;
};

struct LibCell {
    std::string name;
    std::string library;
    std::vector<LibPin> pins;
    std::vector<LibBus> buses;
    std::unordered_map<std::string, int> pin_index;
    bool pad_cell = false;
    bool filler = false;
    std::string gating_style;  // clock_gating_integrated_cell value

    bool has_ff = false;
    bool has_latch = false;
    std::string state_name, state_name_inverted;
    std::string clear, preset, next_state, clocked_on;
    std::string clear_preset_var1, clear_preset_var2;
    std::string data_in, enable;
    std::string scan_in_pin, scan_enable_pin;  // from the test_cell group

    int find_pin(const std::string &pin) const {
        auto it = pin_index.find(pin);
        return it == pin_index.end() ? -1 : it->second;
    }
    const LibBus *find_bus(const std::string &bus) const {
        for (const auto &b : buses)
            if (b.name == bus) return &b;
        return nullptr;
    }
};

class Library {
  public:
    void read(const std::string &path);
    const LibCell *find(const std::string &cell) const {
        auto it = cells_.find(cell);
        return it == cells_.end() ? nullptr : &it->second;
    }
    size_t size() const { return cells_.size(); }
    std::vector<std::string> files;

  private:
    std::map<std::string, LibCell> cells_;
};

}  // namespace atpg
