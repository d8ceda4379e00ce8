// ------------------------------------------------------------------------------
// simulate.hpp    Good-machine and parallel-pattern fault simulation
// ------------------------------------------------------------------------------

#pragma once

#include "model.hpp"

#include <vector>

namespace atpg {

// A stuck-at fault as the simulator and the solver see it
struct FaultSpec {
    int net = -1;   // stem fault on a net
    int site = -1;  // branch fault on the frame inputs of an instance pin
    int value = 0;
};

// Loaded state and capture inputs of one pattern, one bit each
struct Pattern {
    std::vector<uint64_t> bits;
    bool get(int i) const { return (bits[i >> 6] >> (i & 63)) & 1; }
    void set(int i, bool v) {
        if (v) bits[i >> 6] |= 1ull << (i & 63);
        else bits[i >> 6] &= ~(1ull << (i & 63));
    }
};

struct Observation {
    int obs;         // strobed output k, or outputs + flop
    uint64_t mask;   // patterns of the block that fail there
};

class Simulator {
  public:
    explicit Simulator(const Model &model);

    const Model &m;
    int pattern_bits = 0;      // flops then capture inputs
    int observations = 0;      // strobed outputs then flops
    std::vector<int> obs_of_node;
    std::vector<int> obs_net;  // net holding the good value of each observation

    Pattern empty_pattern() const;

    // Good machine of the capture frame for up to 64 patterns
    void good(const std::vector<const Pattern *> &block, std::vector<Word> &value) const;

    // Ternary evaluation of the whole frame with given sources already set
    void evaluate(std::vector<Word> &value) const;

    struct Scratch {
        std::vector<Word> faulty;
        std::vector<uint32_t> stamp;
        std::vector<uint32_t> queued;
        std::vector<std::vector<int>> buckets;
        uint32_t current = 0;
    };
    void init_scratch(Scratch &s) const;

    // Patterns of the block that detect the fault; observations filled when asked
    // possible collects the patterns where a strobe has a known good value and an X faulty one
    uint64_t detect(const FaultSpec &fault, const std::vector<Word> &good, uint64_t valid, Scratch &s,
                    std::vector<Observation> *observed = nullptr, uint64_t *possible = nullptr) const;

    void set_port_values(std::vector<Word> &value, bool shift) const;
};

}  // namespace atpg
