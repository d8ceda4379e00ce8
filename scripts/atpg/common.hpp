// ------------------------------------------------------------------------------
// common.hpp    Common routines of the ATPG engine
// ------------------------------------------------------------------------------

#pragma once

#include <atomic>
#include <chrono>
#include <cstdint>
#include <functional>
#include <string>
#include <thread>
#include <vector>

namespace atpg {

// Exit 2 with a one-line reason
[[noreturn]] void fail(const std::string &reason);

std::string format(const char *fmt, ...) __attribute__((format(printf, 1, 2)));

// Three-valued word pair: bit i of one set means pattern i is 1, of zero means 0
struct Word {
    uint64_t one = 0;
    uint64_t zero = 0;
};

inline Word word_x() { return Word{0, 0}; }
inline Word word_const(int value) { return value ? Word{~0ull, 0} : Word{0, ~0ull}; }
inline bool same(const Word &a, const Word &b) { return a.one == b.one && a.zero == b.zero; }
inline uint64_t differ(const Word &good, const Word &bad) {
    return (good.one & bad.zero) | (good.zero & bad.one);
}

// Deterministic random numbers
inline uint64_t mix64(uint64_t x) {
    x += 0x9e3779b97f4a7c15ull;
    x = (x ^ (x >> 30)) * 0xbf58476d1ce4e5b9ull;
    x = (x ^ (x >> 27)) * 0x94d049bb133111ebull;
    return x ^ (x >> 31);
}

struct Random {
    uint64_t state;
    explicit Random(uint64_t seed) : state(mix64(seed)) {}
    uint64_t next() {
        state += 0x9e3779b97f4a7c15ull;
        uint64_t z = state;
        z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
        z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
        return z ^ (z >> 31);
    }
};

// Work items 0 .. count-1 over a fixed number of threads; results go by index
void parallel_for(int threads, int64_t count, const std::function<void(int64_t, int)> &work);

class Stopwatch {
  public:
    Stopwatch() : start_(std::chrono::steady_clock::now()) {}
    double seconds() const {
        return std::chrono::duration<double>(std::chrono::steady_clock::now() - start_).count();
    }

  private:
    std::chrono::steady_clock::time_point start_;
};

}  // namespace atpg
