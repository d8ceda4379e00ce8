// ------------------------------------------------------------------------------
// satgen.hpp    Dual-rail SAT test generation and untestability proofs
// ------------------------------------------------------------------------------

#pragma once

#include "model.hpp"
#include "simulate.hpp"

#include <vector>

namespace atpg {

// What the solver may set and what it sees
struct SatMode {
    bool holds = true;              // test holds and scan_en = 0, else every port free
    bool scan_enable_free = false;
    bool macro_outputs_free = false;
    bool observe_capture = true;    // strobed outputs and captured flop values
    bool observe_all_pins = false;  // every input of flops, latches, clock gates, macros and pads
    bool observe_macro_inputs = false;
    bool observe_pad_inputs = false;
    int max_observations = 0;       // nearest capture observations only, 0 for all
    bool minimize = true;           // drop care bits that the test does not need
    const std::vector<int8_t> *fixed = nullptr;  // pattern bits already set, -1 where open
};

struct SatResult {
    int status = 0;                          // 10 test found, 20 none exists, 0 aborted
    std::vector<std::pair<int, int>> cube;   // pattern bit, value
};

class SatGenerator {
  public:
    SatGenerator(const Model &model, const Simulator &sim);
    SatResult run(const FaultSpec &fault, const SatMode &mode, int64_t conflict_limit);

  private:
    const Model &m;
    const Simulator &sim;
    std::vector<uint32_t> cone_mark, need_mark, node_mark;
    std::vector<int> good_one, good_zero, bad_one, bad_zero;
    std::vector<Word> good_value, bad_value, scratch_regs = std::vector<Word>(512);
    std::vector<uint32_t> reach_mark;
    uint32_t stamp = 0;
};

}  // namespace atpg
