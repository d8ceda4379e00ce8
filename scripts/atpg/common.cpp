// ------------------------------------------------------------------------------
// common.cpp    Common routines of the ATPG engine
// ------------------------------------------------------------------------------

#include "common.hpp"

#include <cstdarg>
#include <cstdio>
#include <cstdlib>

namespace atpg {

void fail(const std::string &reason) {
    std::fflush(stdout);
    std::fprintf(stderr, "atpg: %s\n", reason.c_str());
    std::exit(2);
}

std::string format(const char *fmt, ...) {
    va_list args;
    va_start(args, fmt);
    char buffer[1024];
    int length = std::vsnprintf(buffer, sizeof buffer, fmt, args);
    va_end(args);
    if (length < (int)sizeof buffer) return std::string(buffer, length > 0 ? length : 0);
    std::string text(length + 1, '\0');
    va_start(args, fmt);
    std::vsnprintf(&text[0], text.size(), fmt, args);
    va_end(args);
    text.resize(length);
    return text;
}

void parallel_for(int threads, int64_t count, const std::function<void(int64_t, int)> &work) {
    if (count <= 0) return;
    if (threads <= 1 || count == 1) {
        for (int64_t i = 0; i < count; ++i) work(i, 0);
        return;
    }
    std::atomic<int64_t> next{0};
    std::vector<std::thread> pool;
    int used = (int)std::min<int64_t>(threads, count);
    for (int t = 0; t < used; ++t) {
        pool.emplace_back([&, t] {
            for (;;) {
                int64_t i = next.fetch_add(1);
                if (i >= count) break;
                work(i, t);
            }
        });
    }
    for (auto &thread : pool) thread.join();
}

}  // namespace atpg
