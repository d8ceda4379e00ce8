// ------------------------------------------------------------------------------
// chaintest.hpp    Chain test simulation in the shift frame
// ------------------------------------------------------------------------------

#pragma once

#include "model.hpp"
#include "simulate.hpp"

#include <vector>

namespace atpg {

class ChainTest {
  public:
    ChainTest(const Model &model, const Simulator &sim);

    static const int shift_cycles = 874;
    static const int windows = 3;    // two loads of the sequence, then the unload
    static const int cycles = windows * shift_cycles;
    static int load_bit(int j) { return (j % 4) >= 2; }

    // The sequence goes in twice; the last unload overlaps the first capture pattern's
    // load, whose bits count as unknown here
    static Word scan_in_of(int window, int j) { return window < windows - 1 ? word_const(load_bit(j)) : word_x(); }
    int expected(int chain, int j) const;  // unload bit of the chain test, -1 masked

    // Shift frame with random loads must move every bit one position on
    void check_shift(uint64_t seed) const;

    // Good machine over the whole chain test, kept for the fault runs
    void prepare();

    struct Scratch {
        std::vector<Word> value;
        std::vector<uint32_t> node_mark, net_mark, force_mark, stem_mark, queued, differs, watch_mark;
        std::vector<int> force_index;
        std::vector<std::vector<Word>> chain;
        std::vector<std::vector<char>> chain_differs;
        std::vector<std::vector<int>> buckets;
        uint32_t stamp = 0, cycle_stamp = 0;
    };
    void init_scratch(Scratch &s) const;

    // Faults of the group whose chain test unload differs from the expected one
    uint64_t run(const std::vector<FaultSpec> &group, Scratch &s) const;

  private:
    uint64_t run_once(const std::vector<FaultSpec> &group, Scratch &s, int start, uint64_t &split) const;
    Word good(int cycle, int net) const {
        size_t index = (size_t)cycle * words_ + (net >> 6);
        uint64_t bit = 1ull << (net & 63);
        return Word{(good_one_[index] & bit) ? ~0ull : 0, (good_zero_[index] & bit) ? ~0ull : 0};
    }

    const Model &m;
    const Simulator &sim;
    std::vector<int> role_of_site;   // 0 data only, 1 scan data, 2 control
    std::vector<Word> shift_ports;
    std::vector<uint64_t> good_one_, good_zero_;
    size_t words_ = 0;
};

}  // namespace atpg
