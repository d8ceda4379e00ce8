// ------------------------------------------------------------------------------
// resettest.hpp    Reset pattern: the clears and presets pulsed
// ------------------------------------------------------------------------------

#pragma once

#include "model.hpp"
#include "simulate.hpp"

#include <vector>

namespace atpg {

// Load, then rst_n low and high again with scan_clk held low, then the strobe of the
// scan outputs and an unload whose first edge is a shift edge
class ResetTest {
  public:
    ResetTest(const Model &model, const Simulator &sim);

    // Flops whose clear the pulse asserts load 1, those it presets load 0
    Pattern make_pattern(uint64_t seed) const;
    void prepare(const Pattern &pattern);

    // Expected strobes: outputs of the last procedure cycle, then the unload
    const std::vector<Word> &outputs() const { return good_outputs_; }
    const std::vector<Word> &state() const { return good_state_; }
    int cleared() const { return cleared_; }
    int preset() const { return preset_; }

    // Faults of the group that the pattern detects; per slot the failing
    // observations in the simulator's numbering (strobed outputs, then flops)
    uint64_t run(const std::vector<FaultSpec> &group, std::vector<std::vector<int>> &observed) const;

  private:
    struct FlopReset {
        int program = -1;
        std::vector<int> nets;   // per program input; the last one is the state
        std::vector<int> sites;  // PinSite per input, -1 for the state
    };
    struct Forces;

    void frame(std::vector<Word> &value, bool pulse) const;
    void settle(const Forces &forces, std::vector<Word> &state, std::vector<Word> &value) const;
    void strobe(const Forces &forces, const std::vector<Word> &state, std::vector<Word> &value) const;
    void evaluate(const Forces &forces, std::vector<Word> &value) const;

    const Model &m;
    const Simulator &sim;
    int reset_net_ = -1;
    std::vector<Program> programs_;
    std::vector<FlopReset> flops_;
    std::vector<Word> pulse_values_, strobe_values_;
    std::vector<Word> load_, good_state_, good_outputs_;
    int cleared_ = 0, preset_ = 0;
};

}  // namespace atpg
