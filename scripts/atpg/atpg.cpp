// ------------------------------------------------------------------------------
// atpg.cpp    Stuck-at pattern generation for the scan chains
// ------------------------------------------------------------------------------

#include "chaintest.hpp"
#include "faults.hpp"
#include "model.hpp"
#include "resettest.hpp"
#include "satgen.hpp"
#include "simulate.hpp"

#include <algorithm>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <map>
#include <mutex>
#include <sstream>
#include <sys/stat.h>

using namespace atpg;

namespace {

// Two chain tests open the file and one reset pattern closes it
const int chain_tests = 2;
const int fixed_patterns = chain_tests + 1;

struct Options {
    std::string netlist;
    std::vector<std::string> liberty;
    std::string out;
    std::string scan_order;
    uint64_t seed = 0;
    int threads = 0;
    int64_t conflict_limit = 1000;
    int64_t retry_limit = 20000;
    int max_patterns = -1;
    int random_patterns = 16384;
    double time_limit = 0;
    bool seed_given = false;
};

[[noreturn]] void usage(const std::string &problem) {
    fail(problem + " (usage: atpg --netlist FILE.v --liberty LIB [--liberty LIB ...] --out DIR --seed N "
                   "--threads N [--scan-order FILE.csv] [--conflict-limit N] [--retry-limit N] "
                   "[--max-patterns N] [--random-patterns N] [--time-limit S])");
}

Options parse_options(int argc, char **argv) {
    Options o;
    auto number = [&](int &i, const char *name) -> std::string {
        if (i + 1 >= argc) usage(std::string("missing value for ") + name);
        return argv[++i];
    };
    auto integer = [&](const std::string &text, const char *name) -> long long {
        char *end = nullptr;
        long long v = std::strtoll(text.c_str(), &end, 10);
        if (text.empty() || *end) usage(std::string("bad number for ") + name + ": " + text);
        return v;
    };
    for (int i = 1; i < argc; ++i) {
        std::string a = argv[i];
        if (a == "--netlist") o.netlist = number(i, "--netlist");
        else if (a == "--liberty") o.liberty.push_back(number(i, "--liberty"));
        else if (a == "--out") o.out = number(i, "--out");
        else if (a == "--scan-order") o.scan_order = number(i, "--scan-order");
        else if (a == "--seed") {
            o.seed = (uint64_t)integer(number(i, "--seed"), "--seed");
            o.seed_given = true;
        } else if (a == "--threads") o.threads = (int)integer(number(i, "--threads"), "--threads");
        else if (a == "--conflict-limit") o.conflict_limit = integer(number(i, "--conflict-limit"), "--conflict-limit");
        else if (a == "--retry-limit") o.retry_limit = integer(number(i, "--retry-limit"), "--retry-limit");
        else if (a == "--max-patterns") o.max_patterns = (int)integer(number(i, "--max-patterns"), "--max-patterns");
        else if (a == "--random-patterns") o.random_patterns = (int)integer(number(i, "--random-patterns"), "--random-patterns");
        else if (a == "--time-limit") o.time_limit = std::atof(number(i, "--time-limit").c_str());
        else usage("unknown option " + a);
    }
    if (o.netlist.empty() || o.liberty.empty() || o.out.empty() || !o.seed_given || o.threads <= 0)
        usage("--netlist, --liberty, --out, --seed and --threads are required");
    if (o.threads > 64) usage("at most 64 threads");
    if (o.max_patterns >= 0 && o.max_patterns <= fixed_patterns)
        usage("--max-patterns must leave room beside the chain tests and the reset pattern");
    return o;
}

std::string join(const std::vector<std::string> &items, const char *sep) {
    std::string text;
    for (size_t i = 0; i < items.size(); ++i) {
        if (i) text += sep;
        text += items[i];
    }
    return text;
}

struct Phase {
    std::string name;
    double seconds;
};

class Engine {
  public:
    Engine(const Options &options, Model &built, double read_seconds)
        : o(options), model(built), sim(built), faults(built) {
        phases.push_back(Phase{"reading and model", read_seconds});
        phase_start = 0;
    }

    void run();

  private:
    const Options &o;
    Model &model;
    Simulator sim;
    FaultList faults;
    std::vector<Pattern> patterns;
    std::vector<Phase> phases;
    Stopwatch clock;
    double phase_start = 0;
    double read_seconds_ = 0;
    std::vector<std::string> spi_findings;
    int reset_active_flops = 0;
    int sat_calls = 0, sat_patterns = 0, random_kept = 0, random_tried = 0;
    int patterns_before_compaction = 0;
    int shift_candidates = 0;
    int64_t limit_ = 0;
    int retried = 0, retry_settled = 0;
    Pattern reset_pattern;
    std::vector<Word> reset_state, reset_outputs;
    int reset_cleared = 0, reset_preset = 0;
    long reset_detected[2] = {0, 0};
    bool timed_out = false;
    std::vector<char> possible_before;  // DS faults with an X faulty strobe before their first detection

    void phase(const std::string &name) {
        double now = clock.seconds();
        phases.push_back(Phase{name, now - phase_start});
        phase_start = now;
        std::fprintf(stderr, "atpg: %-28s %8.1f s\n", name.c_str(), phases.back().seconds);
    }
    bool over_time() const { return o.time_limit > 0 && clock.seconds() > o.time_limit; }
    bool pattern_room() const { return o.max_patterns < 0 || (int)patterns.size() + fixed_patterns < o.max_patterns; }

    Pattern random_pattern(uint64_t index) const {
        Pattern p = sim.empty_pattern();
        Random random(o.seed * 0x9e3779b97f4a7c15ull + index * 0xd1b54a32d192ed03ull + 1);
        for (auto &w : p.bits) w = random.next();
        int extra = (int)p.bits.size() * 64 - sim.pattern_bits;
        if (extra > 0) p.bits.back() &= ~0ull >> extra;
        return p;
    }

    std::vector<const Pattern *> block_of(size_t first) const {
        std::vector<const Pattern *> block;
        for (size_t k = first; k < patterns.size() && block.size() < 64; ++k) block.push_back(&patterns[k]);
        return block;
    }

    void check_environment();
    void random_phase();
    void chain_test_phase();
    void sat_phase();
    void sat_round(const std::vector<int> &targets, const std::vector<Word> &capture_constants,
                   std::vector<SatGenerator> &generators, std::vector<Simulator::Scratch> &scratch);
    void reset_phase();
    int drop_detected(std::vector<int> &open, size_t first_pattern, std::vector<Simulator::Scratch> &scratch);
    int reset_number() const;
    long long strobe_key(int obs) const;
    void compaction();
    void final_pass();
    void write_patterns();
    void write_faults();
    void write_report();
    std::vector<int> open_targets() const;
    Reason au_cause(SatGenerator &gen, const FaultSpec &spec);
};

std::vector<int> Engine::open_targets() const {
    std::vector<int> targets;
    for (int id : faults.reps)
        if (faults.faults[id].cls == Class::ND && faults.faults[id].domain == Domain::Frame) targets.push_back(id);
    return targets;
}

// ------------------------------------------------------------------------------
// Holds, bidirectional pads and clears
// ------------------------------------------------------------------------------

void Engine::check_environment() {
    std::vector<Word> shift = model.frame_values(true), capture = model.frame_values(false);
    auto zero = [](const Word &w) { return w.zero == ~0ull; };
    for (size_t k = 0; k < model.bidir_enable_nets.size(); ++k) {
        int net = model.bidir_enable_nets[k];
        int port = k < model.bidir_ports.size() ? model.bidir_ports[k] : -1;
        std::string name = port >= 0 ? model.nl.ports[port].name : model.net_name(net);
        if (net >= 0 && zero(shift[net]) && zero(capture[net])) {
            spi_findings.push_back(name + ": output enable net " + model.net_name(net) +
                                   " is constant 0 under the holds in shift and capture");
        } else {
            spi_findings.push_back(name + ": output enable is not provably 0 under the holds, the pin is masked (X)");
            if (port >= 0) model.port_role[port] = PortRole::Unused;
            model.masked.push_back(name + " (output enable not provably 0)");
        }
    }
    for (const auto &flop : model.flops) {
        const LibCell *cell = model.nl.instances[flop.inst].cell;
        if (cell->clear.empty() && cell->preset.empty()) continue;
        bool inactive = true;
        for (const std::string *text : {&cell->clear, &cell->preset}) {
            if (text->empty()) continue;
            Expr e;
            std::string error;
            parse_expr(*text, [&](const std::string &n) { return cell->find_pin(n); }, e, error);
            std::vector<int> vars;
            collect_vars(e, vars);
            Program program = compile(e, (int)cell->pins.size());
            std::vector<Word> reg(program.registers, word_x());
            for (int v : vars) {
                int net = model.pins[model.inst_first_pin[flop.inst] + v].net;
                reg[v] = net >= 0 ? capture[net] : word_x();
            }
            Word r = eval_program(program, reg.data());
            if (r.zero != ~0ull) inactive = false;
        }
        if (!inactive) ++reset_active_flops;
    }
}

// ------------------------------------------------------------------------------
// Random patterns
// ------------------------------------------------------------------------------

void Engine::random_phase() {
    std::vector<int> targets = open_targets();
    std::vector<Simulator::Scratch> scratch(o.threads);
    for (auto &s : scratch) sim.init_scratch(s);
    uint64_t index = 0;
    int total_targets = (int)targets.size();
    while (random_tried < o.random_patterns && !targets.empty() && pattern_room() && !over_time()) {
        std::vector<Pattern> block;
        for (int k = 0; k < 64; ++k) block.push_back(random_pattern(index++));
        std::vector<const Pattern *> pointers;
        for (auto &p : block) pointers.push_back(&p);
        std::vector<Word> good;
        sim.good(pointers, good);
        std::vector<uint64_t> masks(targets.size(), 0);
        parallel_for(o.threads, (int64_t)targets.size(), [&](int64_t t, int thread) {
            masks[t] = sim.detect(faults.spec(targets[t]), good, ~0ull, scratch[thread]);
        });
        random_tried += 64;
        uint64_t useful = 0;
        int found = 0;
        for (size_t t = 0; t < targets.size(); ++t)
            if (masks[t]) {
                useful |= 1ull << __builtin_ctzll(masks[t]);
                ++found;
            }
        std::vector<int> position(64, -1);
        for (int k = 0; k < 64; ++k)
            if (((useful >> k) & 1) && pattern_room()) {
                position[k] = (int)patterns.size();
                patterns.push_back(block[k]);
                ++random_kept;
            }
        std::vector<int> remaining;
        for (size_t t = 0; t < targets.size(); ++t) {
            int first = masks[t] ? __builtin_ctzll(masks[t]) : -1;
            if (first >= 0 && position[first] >= 0) {
                faults.faults[targets[t]].cls = Class::DS;
                faults.faults[targets[t]].pattern = position[first];
            } else {
                remaining.push_back(targets[t]);
            }
        }
        targets.swap(remaining);
        // A block that finds under 0.1 % of the targets ends the random phase
        if (found * 1000 < total_targets && random_tried >= 256) break;
    }
}

// ------------------------------------------------------------------------------
// Chain test
// ------------------------------------------------------------------------------

void Engine::chain_test_phase() {
    ChainTest chain_test(model, sim);
    chain_test.check_shift(o.seed + 17);
    chain_test.prepare();
    std::vector<int> candidates;
    std::vector<char> shift_class(faults.faults.size(), 0);
    for (size_t id = 0; id < faults.faults.size(); ++id)
        if (faults.faults[id].shift) shift_class[faults.faults[id].rep] = 1;
    for (int id : faults.reps) {
        const Fault &f = faults.faults[id];
        if (f.domain == Domain::Frame && shift_class[id] && (f.cls == Class::ND || f.cls == Class::AU)) candidates.push_back(id);
    }
    shift_candidates = (int)candidates.size();

    // Faults with like cones share a group, so that a few wide ones do not slow every group
    std::vector<int> cost(faults.faults.size(), 0);
    {
        std::vector<std::vector<uint32_t>> marks(o.threads, std::vector<uint32_t>(model.nodes.size(), 0));
        std::vector<uint32_t> stamps(o.threads, 0);
        parallel_for(o.threads, (int64_t)candidates.size(), [&](int64_t k, int thread) {
            FaultSpec spec = faults.spec(candidates[k]);
            auto &mark = marks[thread];
            uint32_t stamp = ++stamps[thread];
            std::vector<int> queue;
            auto push_net = [&](int net) {
                const NetInfo &info = model.nets[net];
                for (int q = 0; q < info.fanout_count && queue.size() < 4096; ++q) {
                    int node = model.fanout[info.fanout_begin + q].node;
                    if (mark[node] != stamp) {
                        mark[node] = stamp;
                        queue.push_back(node);
                    }
                }
            };
            if (spec.net >= 0) push_net(spec.net);
            else {
                const PinSite &site = model.pins[spec.site];
                for (int q = 0; q < site.read_count; ++q) {
                    int node = model.pin_reads[site.read_begin + q].node;
                    if (mark[node] != stamp) {
                        mark[node] = stamp;
                        queue.push_back(node);
                    }
                }
            }
            for (size_t q = 0; q < queue.size() && queue.size() < 4096; ++q)
                if (model.nodes[queue[q]].out >= 0) push_net(model.nodes[queue[q]].out);
            cost[candidates[k]] = (int)queue.size();
        });
    }
    std::stable_sort(candidates.begin(), candidates.end(), [&](int a, int b) { return cost[a] < cost[b]; });
    int groups = (int)((candidates.size() + 63) / 64);
    std::vector<uint64_t> detected(groups, 0);
    std::vector<ChainTest::Scratch> scratch(o.threads);
    for (auto &s : scratch) chain_test.init_scratch(s);
    parallel_for(o.threads, groups, [&](int64_t g, int thread) {
        std::vector<FaultSpec> group;
        for (size_t k = g * 64; k < candidates.size() && group.size() < 64; ++k) group.push_back(faults.spec(candidates[k]));
        detected[g] = chain_test.run(group, scratch[thread]);
    });
    for (int g = 0; g < groups; ++g)
        for (int k = 0; k < 64 && g * 64 + k < (int)candidates.size(); ++k)
            if ((detected[g] >> k) & 1) {
                Fault &f = faults.faults[candidates[g * 64 + k]];
                f.cls = Class::DI;
                f.reason = Reason::ScanPath;
            }
}

// ------------------------------------------------------------------------------
// SAT generation
// ------------------------------------------------------------------------------

Reason Engine::au_cause(SatGenerator &gen, const FaultSpec &spec) {
    SatMode mode;
    mode.minimize = false;
    mode.macro_outputs_free = true;
    if (gen.run(spec, mode, limit_).status == 10) return Reason::SramOutput;
    mode = SatMode();
    mode.minimize = false;
    mode.observe_macro_inputs = true;
    if (gen.run(spec, mode, limit_).status == 10) return Reason::SramInput;
    mode = SatMode();
    mode.minimize = false;
    mode.observe_pad_inputs = true;
    if (gen.run(spec, mode, limit_).status == 10) return Reason::UnstrobedOutput;
    mode = SatMode();
    mode.minimize = false;
    mode.scan_enable_free = true;
    if (gen.run(spec, mode, limit_).status == 10) return Reason::ScanEnable;
    mode = SatMode();
    mode.minimize = false;
    mode.holds = false;
    if (gen.run(spec, mode, limit_).status == 10) return Reason::TestHold;
    return Reason::Unknown;
}

void Engine::sat_phase() {
    std::vector<SatGenerator> generators;
    for (int t = 0; t < o.threads; ++t) generators.emplace_back(model, sim);
    std::vector<Simulator::Scratch> scratch(o.threads);
    for (auto &s : scratch) sim.init_scratch(s);

    // Structural untestable classes still get a redundancy proof
    std::vector<int> structural;
    for (int id : faults.reps) {
        const Fault &f = faults.faults[id];
        if (f.domain == Domain::Frame && (f.cls == Class::UT || f.cls == Class::UB)) structural.push_back(id);
    }
    std::vector<int> structural_status(structural.size(), 0);
    parallel_for(o.threads, (int64_t)structural.size(), [&](int64_t k, int thread) {
        SatMode mode;
        mode.minimize = false;
        mode.holds = false;
        mode.observe_capture = true;
        mode.observe_all_pins = true;
        mode.macro_outputs_free = true;
        structural_status[k] = generators[thread].run(faults.spec(structural[k]), mode, o.conflict_limit * 10).status;
    });
    for (size_t k = 0; k < structural.size(); ++k) {
        Fault &f = faults.faults[structural[k]];
        if (structural_status[k] == 10)
            fail("fault " + model.nl.instances[model.pins[f.site].inst].name + " classed " + class_name(f.cls) +
                 " has a test in the redundancy model");
        f.reason = structural_status[k] == 20 ? Reason::Solver : Reason::Structure;
        ++sat_calls;
    }

    std::vector<Word> capture_constants = model.frame_values(false);
    std::vector<int> targets = open_targets();

    // Neighbouring faults want opposite values on the same flops, so the batches take
    // the targets in a fixed shuffled order to let their cubes merge
    {
        Random shuffle(o.seed ^ 0x5bd1e995ull);
        for (size_t k = targets.size(); k > 1; --k) std::swap(targets[k - 1], targets[shuffle.next() % k]);
    }
    limit_ = o.conflict_limit;
    sat_round(targets, capture_constants, generators, scratch);

    // Aborted proofs get one more round at a higher conflict limit
    std::vector<int> retry;
    if (!timed_out && o.retry_limit > o.conflict_limit)
        for (int id : targets)
            if (faults.faults[id].cls == Class::AB && faults.faults[id].reason == Reason::ConflictLimit) {
                faults.faults[id].cls = Class::ND;
                faults.faults[id].reason = Reason::None;
                retry.push_back(id);
            }
    retried = (int)retry.size();

    // Patterns made after a fault was given up on can detect it
    retry_settled += drop_detected(retry, 0, scratch);
    if (!retry.empty()) {
        limit_ = o.retry_limit;
        sat_round(retry, capture_constants, generators, scratch);
        for (int id : retry)
            if (faults.faults[id].cls != Class::AB && faults.faults[id].cls != Class::ND) ++retry_settled;
    }
    if (timed_out)
        for (int id : targets)
            if (faults.faults[id].cls == Class::ND) {
                faults.faults[id].cls = Class::AB;
                faults.faults[id].reason = Reason::TimeLimit;
            }
}

void Engine::sat_round(const std::vector<int> &targets, const std::vector<Word> &capture_constants,
                       std::vector<SatGenerator> &generators, std::vector<Simulator::Scratch> &scratch) {
    const int batch_size = 512;
    size_t next = 0;
    while (next < targets.size()) {
        if (over_time()) {
            timed_out = true;
            break;
        }
        std::vector<int> batch;
        while (next < targets.size() && batch.size() < (size_t)batch_size) {
            int id = targets[next++];
            if (faults.faults[id].cls == Class::ND) batch.push_back(id);
        }
        if (batch.empty()) continue;

        struct Outcome {
            int status = 0;
            Class cls = Class::ND;
            Reason reason = Reason::None;
            int calls = 0;
        };
        struct Built {
            std::vector<std::pair<int, int>> cube;
            std::vector<int> members;  // batch indices of the faults it targets
        };
        std::vector<Outcome> outcomes(batch.size());
        const int group_size = 32;
        int group_count = (int)((batch.size() + group_size - 1) / group_size);
        std::vector<std::vector<Built>> built(group_count);
        bool room = pattern_room();

        // Each group of targets builds its patterns in turn: a primary fault gives the cube,
        // then the other open faults of the group are tried with its care bits fixed
        parallel_for(o.threads, group_count, [&](int64_t g, int thread) {
            SatGenerator &gen = generators[thread];
            size_t first = (size_t)g * group_size, last = std::min(batch.size(), first + group_size);
            std::vector<char> done(batch.size(), 0);
            std::vector<int8_t> fixed(sim.pattern_bits, -1);
            for (size_t k = first; k < last; ++k) {
                if (done[k]) continue;
                done[k] = 1;
                FaultSpec spec = faults.spec(batch[k]);
                Outcome &out = outcomes[k];
                SatResult r;
                const Word &held = capture_constants[model.pins[faults.faults[batch[k]].site].net];
                if (held.one == ~0ull * spec.value && held.zero == ~0ull * (1 - spec.value)) {
                    // The holds give the site its stuck value, so no test exists under them
                    r.status = 20;
                } else {
                    // Nearest observations first: small problems that solve most faults
                    for (int budget : {4, 64, 0}) {
                        SatMode near;
                        near.max_observations = budget;
                        int64_t limit = budget == 4 ? std::min<int64_t>(limit_, 300)
                                      : budget == 64 ? std::min<int64_t>(limit_, 1000) : limit_;
                        r = gen.run(spec, near, limit);
                        out.calls++;
                        if (r.status == 10) break;
                    }
                }
                out.status = r.status;
                if (r.status == 0) {
                    out.cls = Class::AB;
                    out.reason = Reason::ConflictLimit;
                    continue;
                }
                if (r.status == 20) {
                    SatMode redundancy;
                    redundancy.minimize = false;
                    redundancy.holds = false;
                    redundancy.observe_all_pins = true;
                    redundancy.macro_outputs_free = true;
                    SatResult u = gen.run(spec, redundancy, limit_);
                    out.calls++;
                    if (u.status == 20) {
                        out.cls = Class::UR;
                        out.reason = Reason::Solver;
                    } else if (u.status == 0) {
                        out.cls = Class::AU;
                        out.reason = Reason::RedundancyOpen;
                    } else {
                        out.cls = Class::AU;
                        out.reason = au_cause(gen, spec);
                        out.calls += 5;
                    }
                    continue;
                }
                if (!room) continue;
                Built pattern;
                pattern.cube = r.cube;
                pattern.members.push_back((int)k);
                for (const auto &bit : r.cube) fixed[bit.first] = (int8_t)bit.second;
                for (size_t q = k + 1; q < last; ++q) {
                    if (done[q]) continue;
                    FaultSpec other = faults.spec(batch[q]);
                    const Word &h = capture_constants[model.pins[faults.faults[batch[q]].site].net];
                    if (h.one == ~0ull * other.value && h.zero == ~0ull * (1 - other.value)) continue;
                    SatResult extra;
                    for (int budget : {4, 64}) {
                        SatMode near;
                        near.max_observations = budget;
                        near.fixed = &fixed;
                        extra = gen.run(other, near, std::min<int64_t>(limit_, 200));
                        outcomes[q].calls++;
                        if (extra.status == 10) break;
                    }
                    if (extra.status != 10) continue;
                    done[q] = 1;
                    outcomes[q].status = 10;
                    pattern.members.push_back((int)q);
                    for (const auto &bit : extra.cube) {
                        if (fixed[bit.first] < 0) pattern.cube.push_back(bit);
                        fixed[bit.first] = (int8_t)bit.second;
                    }
                }
                for (const auto &bit : pattern.cube) fixed[bit.first] = -1;
                std::sort(pattern.cube.begin(), pattern.cube.end());
                built[g].push_back(std::move(pattern));
            }
        });

        // Merge the group patterns where their cubes agree, in group order
        std::vector<int> pattern_of(batch.size(), -1);
        size_t first_new = patterns.size();
        std::vector<Pattern> care, value;
        for (size_t k = 0; k < batch.size(); ++k) {
            sat_calls += outcomes[k].calls;
            if (outcomes[k].status != 10) {
                faults.faults[batch[k]].cls = outcomes[k].cls;
                faults.faults[batch[k]].reason = outcomes[k].reason;
            }
        }
        for (auto &group : built)
            for (auto &pattern : group) {
                const auto &cube = pattern.cube;
                int placed = -1;
                for (size_t p = 0; p < care.size() && placed < 0; ++p) {
                    bool ok = true;
                    for (const auto &bit : cube)
                        if (care[p].get(bit.first) && value[p].get(bit.first) != (bool)bit.second) {
                            ok = false;
                            break;
                        }
                    if (ok) placed = (int)p;
                }
                if (placed < 0) {
                    if (o.max_patterns >= 0 && (int)(first_new + care.size()) + fixed_patterns >= o.max_patterns) continue;
                    placed = (int)care.size();
                    care.push_back(sim.empty_pattern());
                    value.push_back(sim.empty_pattern());
                }
                for (const auto &bit : cube) {
                    care[placed].set(bit.first, true);
                    value[placed].set(bit.first, bit.second);
                }
                for (int member : pattern.members) pattern_of[member] = placed;
            }
        for (size_t p = 0; p < care.size(); ++p) {
            Pattern filled = random_pattern(1000000007ull + first_new + p);
            for (size_t w = 0; w < filled.bits.size(); ++w)
                filled.bits[w] = (filled.bits[w] & ~care[p].bits[w]) | (value[p].bits[w] & care[p].bits[w]);
            patterns.push_back(filled);
            ++sat_patterns;
        }

        // Fault simulation of the new patterns, with dropping
        std::vector<int> open;
        for (size_t k = next; k < targets.size(); ++k)
            if (faults.faults[targets[k]].cls == Class::ND) open.push_back(targets[k]);
        for (size_t k = 0; k < batch.size(); ++k)
            if (faults.faults[batch[k]].cls == Class::ND) open.push_back(batch[k]);
        std::sort(open.begin(), open.end());
        drop_detected(open, first_new, scratch);
        for (size_t k = 0; k < batch.size(); ++k) {
            if (pattern_of[k] < 0) continue;
            const Fault &f = faults.faults[batch[k]];
            if (f.cls != Class::DS)
                fail("SAT pattern for " + model.nl.instances[model.pins[f.site].inst].name + " " +
                     model.lib_pin(model.pins[f.site]).name + (f.value ? " sa1" : " sa0") +
                     " does not detect it in simulation");
        }
    }
}

// Simulates the patterns from the first given one on, classes the faults that
// they detect as DS at their first pattern and drops them from the list
int Engine::drop_detected(std::vector<int> &open, size_t first_pattern, std::vector<Simulator::Scratch> &scratch) {
    int dropped = 0;
    for (size_t first = first_pattern; first < patterns.size() && !open.empty(); first += 64) {
        auto block = block_of(first);
        std::vector<Word> good;
        sim.good(block, good);
        uint64_t valid = block.size() >= 64 ? ~0ull : ((1ull << block.size()) - 1);
        std::vector<uint64_t> masks(open.size(), 0);
        parallel_for(o.threads, (int64_t)open.size(), [&](int64_t t, int thread) {
            masks[t] = sim.detect(faults.spec(open[t]), good, valid, scratch[thread]);
        });
        std::vector<int> remaining;
        for (size_t t = 0; t < open.size(); ++t) {
            if (masks[t]) {
                faults.faults[open[t]].cls = Class::DS;
                faults.faults[open[t]].pattern = (int)first + __builtin_ctzll(masks[t]);
                ++dropped;
            } else {
                remaining.push_back(open[t]);
            }
        }
        open.swap(remaining);
    }
    return dropped;
}

// ------------------------------------------------------------------------------
// Compaction and the final simulation
// ------------------------------------------------------------------------------

void Engine::compaction() {
    patterns_before_compaction = (int)patterns.size();
    std::vector<int> detected;
    for (int id : faults.reps)
        if (faults.faults[id].cls == Class::DS) detected.push_back(id);
    std::vector<Simulator::Scratch> scratch(o.threads);
    for (auto &s : scratch) sim.init_scratch(s);

    // Reverse order: a pattern stays when it is the last to detect some fault
    for (int pass = 0; pass < 2; ++pass) {
        std::vector<char> keep(patterns.size(), 0);
        std::vector<int> open = detected;
        int count = (int)patterns.size();
        for (int end = count; end > 0 && !open.empty(); end -= 64) {
            int first = std::max(0, end - 64);
            std::vector<const Pattern *> block;
            for (int k = first; k < end; ++k) block.push_back(&patterns[k]);
            std::vector<Word> good;
            sim.good(block, good);
            uint64_t valid = block.size() >= 64 ? ~0ull : ((1ull << block.size()) - 1);
            std::vector<uint64_t> masks(open.size(), 0);
            parallel_for(o.threads, (int64_t)open.size(), [&](int64_t t, int thread) {
                masks[t] = sim.detect(faults.spec(open[t]), good, valid, scratch[thread]);
            });
            std::vector<int> remaining;
            for (size_t t = 0; t < open.size(); ++t) {
                if (masks[t]) keep[first + 63 - __builtin_clzll(masks[t])] = 1;
                else remaining.push_back(open[t]);
            }
            open.swap(remaining);
        }
        if (!open.empty()) fail("compaction lost a detected fault");
        std::vector<Pattern> kept;
        for (size_t k = 0; k < patterns.size(); ++k)
            if (keep[k]) kept.push_back(std::move(patterns[k]));
        patterns.swap(kept);
        std::reverse(patterns.begin(), patterns.end());
    }
}

void Engine::final_pass() {
    std::vector<int> targets;
    for (size_t id = 0; id < faults.faults.size(); ++id) {
        const Fault &f = faults.faults[id];
        if (f.domain == Domain::Frame && faults.faults[f.rep].cls != Class::UU) targets.push_back((int)id);
    }
    std::vector<Simulator::Scratch> scratch(o.threads);
    for (auto &s : scratch) sim.init_scratch(s);
    std::vector<int> first(faults.faults.size(), -1);
    std::vector<std::vector<Observation>> observed(faults.faults.size());
    possible_before.assign(faults.faults.size(), 0);
    std::vector<int> open = targets;
    for (size_t start = 0; start < patterns.size() && !open.empty(); start += 64) {
        auto block = block_of(start);
        std::vector<Word> good;
        sim.good(block, good);
        uint64_t valid = block.size() >= 64 ? ~0ull : ((1ull << block.size()) - 1);
        std::vector<uint64_t> masks(open.size(), 0), maybe(open.size(), 0);
        std::vector<std::vector<Observation>> local(open.size());
        parallel_for(o.threads, (int64_t)open.size(), [&](int64_t t, int thread) {
            masks[t] = sim.detect(faults.spec(open[t]), good, valid, scratch[thread], &local[t], &maybe[t]);
        });
        std::vector<int> remaining;
        for (size_t t = 0; t < open.size(); ++t) {
            if (!masks[t]) {
                if (maybe[t]) possible_before[open[t]] = 1;
                remaining.push_back(open[t]);
                continue;
            }
            int bit = __builtin_ctzll(masks[t]);
            if (maybe[t] & ((1ull << bit) - 1)) possible_before[open[t]] = 1;
            first[open[t]] = (int)start + bit;
            for (const auto &ob : local[t])
                if ((ob.mask >> bit) & 1) observed[open[t]].push_back(Observation{ob.obs, 0});
        }
        open.swap(remaining);
    }

    // Strobes in bench order: capture outputs, then unload bit j, then chain
    auto key = [&](int obs) { return strobe_key(obs); };
    for (int id : targets) {
        Fault &f = faults.faults[id];
        const Fault &rep = faults.faults[f.rep];
        if (first[id] >= 0) {
            if (rep.cls != Class::DS && rep.cls != Class::DI && rep.cls != Class::ND && rep.cls != Class::AB)
                fail(std::string("simulation detects a fault classed ") + class_name(rep.cls) + " at " +
                     model.nl.instances[model.pins[f.site].inst].name + " " + model.lib_pin(model.pins[f.site]).name);
            auto &list = observed[id];
            std::sort(list.begin(), list.end(), [&](const Observation &a, const Observation &b) { return key(a.obs) < key(b.obs); });
            f.pattern = first[id] + chain_tests;
            f.count = (int)list.size();
            f.obs_begin = (int)faults.obs_store.size();
            for (size_t k = 0; k < list.size() && k < 32; ++k) faults.obs_store.push_back(list[k].obs);
            f.obs_count = (int)std::min<size_t>(list.size(), 32);
        }
    }
    for (int id : targets) {
        Fault &f = faults.faults[id];
        const Fault &rep = faults.faults[f.rep];
        bool member_detected = first[id] >= 0, rep_detected = first[f.rep] >= 0;
        if (member_detected != rep_detected || (member_detected && first[id] != first[f.rep]))
            fail("collapsed fault " + model.nl.instances[model.pins[f.site].inst].name + " " +
                 model.lib_pin(model.pins[f.site]).name + " behaves unlike its representative");
        if (rep.cls == Class::DS && !rep_detected) fail("a fault detected before compaction is no longer detected");
    }
    for (int id : targets) {
        Fault &f = faults.faults[id];
        if (first[id] >= 0) {
            f.cls = Class::DS;
            f.reason = Reason::None;
        }
    }
    // Members take the class of their representative
    for (auto &f : faults.faults) {
        if (f.rep == (int)(&f - &faults.faults[0])) continue;
        const Fault &rep = faults.faults[f.rep];
        f.cls = rep.cls;
        f.reason = rep.reason;
    }
}

// ------------------------------------------------------------------------------
// Reset pattern
// ------------------------------------------------------------------------------

int Engine::reset_number() const { return (int)patterns.size() + chain_tests; }

long long Engine::strobe_key(int obs) const {
    int outputs = (int)model.strobed_outputs.size();
    if (obs < outputs) return obs;
    const Flop &flop = model.flops[obs - outputs];
    int length = (int)model.chains[flop.chain].flops.size();
    int j = length - 1 - flop.position;
    return 1000000LL + (long long)j * 64 + flop.chain;
}

void Engine::reset_phase() {
    ResetTest test(model, sim);
    reset_pattern = test.make_pattern(o.seed * 0x2545f4914f6cdd1dull + 77);
    test.prepare(reset_pattern);
    reset_cleared = test.cleared();
    reset_preset = test.preset();
    reset_state = test.state();
    reset_outputs = test.outputs();

    std::vector<int> candidates;
    for (size_t id = 0; id < faults.faults.size(); ++id) {
        const Fault &f = faults.faults[id];
        if (f.domain != Domain::Frame) continue;
        if (f.cls == Class::AU || f.cls == Class::AB || f.cls == Class::ND || f.cls == Class::UR)
            candidates.push_back((int)id);
    }
    int groups = (int)((candidates.size() + 63) / 64);
    std::vector<uint64_t> detected(groups, 0);
    std::vector<std::vector<std::vector<int>>> observed(groups);
    parallel_for(o.threads, groups, [&](int64_t g, int thread) {
        std::vector<FaultSpec> group;
        for (size_t k = g * 64; k < candidates.size() && group.size() < 64; ++k) group.push_back(faults.spec(candidates[k]));
        detected[g] = test.run(group, observed[g]);
    });

    std::vector<char> hit(faults.faults.size(), 0);
    for (int g = 0; g < groups; ++g)
        for (int k = 0; k < 64 && g * 64 + k < (int)candidates.size(); ++k)
            if ((detected[g] >> k) & 1) hit[candidates[g * 64 + k]] = 1;
    for (int id : candidates) {
        const Fault &f = faults.faults[id];
        if (hit[id] != hit[f.rep])
            fail("collapsed fault " + model.nl.instances[model.pins[f.site].inst].name + " " +
                 model.lib_pin(model.pins[f.site]).name + " behaves unlike its representative in the reset pattern");
        if (hit[id] && f.cls == Class::UR)
            fail("the reset pattern detects a fault classed UR at " + model.nl.instances[model.pins[f.site].inst].name +
                 " " + model.lib_pin(model.pins[f.site]).name);
    }
    int number = reset_number();
    for (int g = 0; g < groups; ++g)
        for (int k = 0; k < 64 && g * 64 + k < (int)candidates.size(); ++k) {
            int id = candidates[g * 64 + k];
            if (!hit[id]) continue;
            Fault &f = faults.faults[id];
            auto list = observed[g][k];
            std::sort(list.begin(), list.end(), [&](int a, int b) { return strobe_key(a) < strobe_key(b); });
            f.cls = Class::DS;
            f.reason = Reason::ResetPattern;
            f.pattern = number;
            f.count = (int)list.size();
            f.obs_begin = (int)faults.obs_store.size();
            for (size_t q = 0; q < list.size() && q < 32; ++q) faults.obs_store.push_back(list[q]);
            f.obs_count = (int)std::min<size_t>(list.size(), 32);
            reset_detected[0]++;
            if (faults.is_rep(id)) reset_detected[1]++;
        }
}

// ------------------------------------------------------------------------------
// Writers
// ------------------------------------------------------------------------------

void Engine::write_patterns() {
    std::string path = o.out + "/patterns.txt";
    FILE *out = std::fopen(path.c_str(), "w");
    if (!out) fail("cannot write " + path);
    const int shift = ChainTest::shift_cycles;
    std::fprintf(out, "# generated by scripts/atpg from %s, seed %llu, threads %d, do not edit\n",
                 model.nl.path.c_str(), (unsigned long long)o.seed, o.threads);
    std::fprintf(out, "format kerrville_xpt-patterns 2\n");
    std::fprintf(out, "netlist %s\n", model.nl.path.c_str());
    std::fprintf(out, "shift_cycles %d\n", shift);
    std::fprintf(out, "chains %zu\n", model.chains.size());
    for (const auto &chain : model.chains)
        std::fprintf(out, "chain %d %zu %s %s\n", chain.index, chain.flops.size(),
                     model.nl.ports[chain.in_port].name.c_str(), model.nl.ports[chain.out_port].name.c_str());
    std::fprintf(out, "inputs %zu", model.capture_inputs.size());
    for (int p : model.capture_inputs) std::fprintf(out, " %s", model.nl.ports[p].name.c_str());
    std::fprintf(out, "\noutputs %zu", model.strobed_outputs.size());
    for (int p : model.strobed_outputs) std::fprintf(out, " %s", model.nl.ports[p].name.c_str());
    std::fprintf(out, "\n");
    for (const auto &hold : model.holds) std::fprintf(out, "hold %s %d\n", model.nl.ports[hold.first].name.c_str(), hold.second);
    std::fprintf(out, "patterns %zu\n", patterns.size() + fixed_patterns);

    std::string line(shift, '0');
    ChainTest chain_test(model, sim);
    for (int number = 0; number < chain_tests; ++number) {
        std::fprintf(out, "pattern %d chain_test\n", number);
        for (int j = 0; j < shift; ++j) line[j] = ChainTest::load_bit(j) ? '1' : '0';
        for (const auto &chain : model.chains) std::fprintf(out, "load %d %s\n", chain.index, line.c_str());
        for (const auto &chain : model.chains) {
            for (int j = 0; j < shift; ++j) {
                int e = chain_test.expected(chain.index, j);
                line[j] = e < 0 ? 'X' : e ? '1' : '0';
            }
            std::fprintf(out, "unload %d %s\n", chain.index, line.c_str());
        }
        std::fprintf(out, "end\n");
    }

    auto text = [](const Word &w, int bit) { return ((w.one >> bit) & 1) ? '1' : ((w.zero >> bit) & 1) ? '0' : 'X'; };
    auto write_load = [&](const Pattern &p) {
        for (const auto &chain : model.chains) {
            int length = (int)chain.flops.size();
            for (int j = 0; j < shift; ++j) {
                int position = shift - 1 - j;
                line[j] = position < length && p.get(chain.flops[position]) ? '1' : '0';
            }
            std::fprintf(out, "load %d %s\n", chain.index, line.c_str());
        }
    };
    for (size_t start = 0; start < patterns.size(); start += 64) {
        auto block = block_of(start);
        std::vector<Word> good;
        sim.good(block, good);
        for (size_t b = 0; b < block.size(); ++b) {
            const Pattern &p = *block[b];
            std::fprintf(out, "pattern %zu capture\n", start + b + chain_tests);
            write_load(p);
            std::string in(model.capture_inputs.size(), '0');
            for (size_t k = 0; k < model.capture_inputs.size(); ++k)
                in[k] = p.get((int)(model.flops.size() + k)) ? '1' : '0';
            std::fprintf(out, "capture_in %s\n", in.c_str());
            std::string strobe(model.strobed_outputs.size(), 'X');
            for (size_t k = 0; k < model.strobed_outputs.size(); ++k)
                strobe[k] = text(good[model.nl.ports[model.strobed_outputs[k]].net], (int)b);
            std::fprintf(out, "capture_out %s\n", strobe.c_str());
            for (const auto &chain : model.chains) {
                int length = (int)chain.flops.size();
                for (int j = 0; j < shift; ++j)
                    line[j] = j < length ? text(good[model.flops[chain.flops[length - 1 - j]].capture_net], (int)b) : 'X';
                std::fprintf(out, "unload %d %s\n", chain.index, line.c_str());
            }
            std::fprintf(out, "end\n");
        }
    }

    // The reset pattern's unload starts with a shift edge, so bit j shows position L - 2 - j
    std::fprintf(out, "pattern %d reset\n", reset_number());
    write_load(reset_pattern);
    std::fprintf(out, "capture_in %s\n", std::string(model.capture_inputs.size(), '0').c_str());
    std::string strobe(model.strobed_outputs.size(), 'X');
    for (size_t k = 0; k < model.strobed_outputs.size(); ++k) strobe[k] = text(reset_outputs[k], 0);
    std::fprintf(out, "capture_out %s\n", strobe.c_str());
    for (const auto &chain : model.chains) {
        int length = (int)chain.flops.size();
        for (int j = 0; j < shift; ++j) line[j] = j + 1 < length ? text(reset_state[chain.flops[length - 2 - j]], 0) : 'X';
        std::fprintf(out, "unload %d %s\n", chain.index, line.c_str());
    }
    std::fprintf(out, "end\n");
    if (std::fclose(out) != 0) fail("cannot write " + path);
}

void Engine::write_faults() {
    std::string path = o.out + "/faults.txt";
    FILE *out = std::fopen(path.c_str(), "w");
    if (!out) fail("cannot write " + path);
    std::fprintf(out, "# generated by scripts/atpg from %s, seed %llu, threads %d, do not edit\n",
                 model.nl.path.c_str(), (unsigned long long)o.seed, o.threads);
    std::fprintf(out, "# id class instance pin stuck representative shift pattern count observations\n");
    int outputs = (int)model.strobed_outputs.size();
    for (size_t id = 0; id < faults.faults.size(); ++id) {
        const Fault &f = faults.faults[id];
        const PinSite &site = model.pins[f.site];
        std::string obs = "-";
        if (f.cls == Class::DS && f.pattern >= 0) {
            std::vector<std::string> items;
            for (int k = 0; k < f.obs_count; ++k) {
                int o_ = faults.obs_store[f.obs_begin + k];
                if (o_ < outputs) {
                    items.push_back("out:" + model.nl.ports[model.strobed_outputs[o_]].name);
                } else {
                    const Flop &flop = model.flops[o_ - outputs];
                    int length = (int)model.chains[flop.chain].flops.size();
                    int shifted = f.pattern == reset_number() ? 1 : 0;
                    items.push_back(format("unload:%d:%d", flop.chain, length - 1 - shifted - flop.position));
                }
            }
            obs = join(items, ",");
        }
        bool ds = f.cls == Class::DS && f.pattern >= 0;
        std::fprintf(out, "%zu %s %s %s %s %d %d %s %s %s\n", id + 1, class_name(f.cls),
                     model.nl.instances[site.inst].name.c_str(), model.lib_pin(site).name.c_str(),
                     f.value ? "sa1" : "sa0", f.rep + 1, f.shift, ds ? std::to_string(f.pattern).c_str() : "-",
                     ds ? std::to_string(f.count).c_str() : "-", obs.c_str());
    }
    if (std::fclose(out) != 0) fail("cannot write " + path);
}

// ------------------------------------------------------------------------------
// Report
// ------------------------------------------------------------------------------

void Engine::write_report() {
    std::string path = o.out + "/report.txt";
    std::ostringstream r;
    auto line = [&](const std::string &text) { r << text << "\n"; };
    const Class classes[] = {Class::DS, Class::DI, Class::UU, Class::UT, Class::UB, Class::UR, Class::AU, Class::AB, Class::ND};

    std::map<Class, long> full, collapsed;
    long di_scan[2] = {0, 0}, di_clock[2] = {0, 0};
    for (size_t id = 0; id < faults.faults.size(); ++id) {
        const Fault &f = faults.faults[id];
        full[f.cls]++;
        if (faults.is_rep((int)id)) collapsed[f.cls]++;
        if (f.cls == Class::DI) {
            long *group = f.reason == Reason::ClockPath ? di_clock : di_scan;
            group[0]++;
            if (faults.is_rep((int)id)) group[1]++;
        }
    }
    long all_full = (long)faults.faults.size(), all_collapsed = (long)faults.reps.size();
    auto coverage = [&](std::map<Class, long> &c, long all, bool test) {
        double detected = c[Class::DS] + c[Class::DI];
        double base = all;
        if (test) base -= c[Class::UU] + c[Class::UT] + c[Class::UB] + c[Class::UR];
        return base > 0 ? 100.0 * detected / base : 0.0;
    };

    line("# generated by scripts/atpg, do not edit");
    line("");
    line("Stuck-at ATPG report");
    line("====================");
    line("");
    line(format("Netlist          %s", model.nl.path.c_str()));
    for (const auto &lib : model.lib.files) line(format("Liberty          %s", lib.c_str()));
    line(format("Seed             %llu", (unsigned long long)o.seed));
    line(format("Threads          %d", o.threads));
    line(format("Conflict limit   %lld per proof", (long long)o.conflict_limit));
    if (o.retry_limit > o.conflict_limit)
        line(format("Retry limit      %lld per proof, for %d aborted faults, %d of them settled", (long long)o.retry_limit,
                    retried, retry_settled));
    if (o.max_patterns >= 0) line(format("Pattern cap      %d", o.max_patterns));
    if (o.time_limit > 0) line(format("Time limit       %.0f s%s", o.time_limit, timed_out ? " (reached)" : ""));
    line("");
    line("Run time by phase");
    line("-----------------");
    for (const auto &p : phases) line(format("%-30s %9.1f s", p.name.c_str(), p.seconds));
    double total = 0;
    for (const auto &p : phases) total += p.seconds;
    line(format("%-30s %9.1f s", "total", total + clock.seconds() - phase_start));
    line("");

    line("Fault classes");
    line("-------------");
    line("Faults are single stuck-at 0 and 1 on every pin of every standard cell, except fill,");
    line("decap, tap, antenna, filler, corner and supply cells, pads and SRAM macros.");
    line("Collapsed counts merge equivalent faults: a driver with the single load of its net,");
    line("buffer and inverter input and output, and the controlling input values of");
    line("AND, NAND, OR and NOR type cells (including their inverted-input variants).");
    line("");
    line(format("%-6s %-58s %12s %12s", "Class", "Meaning", "Uncollapsed", "Collapsed"));
    const char *meaning[] = {
        "detected by simulation of a capture or the reset pattern",
        "detected by implication (chain test), both groups",
        "unused: no path to an observed pin",
        "tied: a tie-cell constant equals the stuck value",
        "blocked: every path is blocked by tie-cell constants",
        "redundant: no test even without holds, all pins observed",
        "ATPG-untestable under the test holds, not redundant",
        "aborted: the proof hit its conflict or time limit",
        "not detected and not proved"};
    for (size_t k = 0; k < sizeof classes / sizeof classes[0]; ++k)
        line(format("%-6s %-58s %12ld %12ld", class_name(classes[k]), meaning[k], full[classes[k]], collapsed[classes[k]]));
    line(format("%-6s %-58s %12ld %12ld", "", "  DS by the reset pattern alone", reset_detected[0], reset_detected[1]));
    line(format("%-6s %-58s %12ld %12ld", "", "  DI (a) scan path, by chain test simulation", di_scan[0], di_scan[1]));
    line(format("%-6s %-58s %12ld %12ld", "", "  DI (b) test clock path, structural", di_clock[0], di_clock[1]));
    line(format("%-6s %-58s %12ld %12ld", "all", "", all_full, all_collapsed));
    line("");
    line(format("%-40s %12s %12s", "", "Uncollapsed", "Collapsed"));
    line(format("%-40s %11.2f%% %11.2f%%", "Fault coverage (DS+DI)/all", coverage(full, all_full, false),
                coverage(collapsed, all_collapsed, false)));
    line(format("%-40s %11.2f%% %11.2f%%", "Test coverage (DS+DI)/(all-UU-UT-UB-UR)", coverage(full, all_full, true),
                coverage(collapsed, all_collapsed, true)));
    line("");

    long count = (long)patterns.size() + fixed_patterns;
    double cycles = (double)(count + 1) * ChainTest::shift_cycles + (double)patterns.size() + 3;
    line("Patterns");
    line("--------");
    line(format("%-40s %10ld", "Patterns, chain tests and reset included", count));
    line(format("%-40s %10d", "Chain tests", chain_tests));
    line(format("%-40s %10zu", "Capture patterns", patterns.size()));
    line(format("%-40s %10d", "Reset patterns", 1));
    line(format("%-40s %10d", "Random patterns simulated", random_tried));
    line(format("%-40s %10d", "Random patterns kept before compaction", random_kept));
    line(format("%-40s %10d", "SAT patterns before compaction", sat_patterns));
    line(format("%-40s %10d", "Capture patterns before compaction", patterns_before_compaction));
    line(format("%-40s %10d", "Solver calls", sat_calls));
    line(format("%-40s %10.0f", "Tester cycles of 40 ns", cycles));
    line(format("%-40s %10.3f ms", "Test time at 25 MHz", cycles * 40e-9 * 1e3));
    line("");
    line("The test time counts (patterns + 1) x 874 shift cycles, one capture cycle per capture");
    line("pattern and the three cycles of the reset procedure.");
    line(format("Reset pattern %d: the pulse clears %d flops loaded with 1 and presets %d loaded with 0.",
                reset_number(), reset_cleared, reset_preset));
    long maybe_ds = 0, maybe_ds_capture = 0;
    for (size_t id = 0; id < faults.faults.size(); ++id)
        if (faults.faults[id].cls == Class::DS && id < possible_before.size() && possible_before[id]) {
            ++maybe_ds;
            if (!faults.faults[id].shift) ++maybe_ds_capture;
        }
    line(format("DS faults whose faulty machine shows X at a strobe with a known good value in a pattern"));
    line(format("before the first detecting one: %ld (%ld of them with shift flag 0). A simulator that", maybe_ds,
                maybe_ds_capture));
    line("resolves that X can fail such a fault earlier than the fault list says.");
    line("");

    // Largest AU and AB groups
    for (Class c : {Class::AU, Class::AB}) {
        std::map<std::pair<std::string, std::string>, long> groups;
        for (size_t id = 0; id < faults.faults.size(); ++id) {
            const Fault &f = faults.faults[id];
            if (f.cls != c) continue;
            groups[{faults.module_of((int)id), reason_name(f.reason)}]++;
        }
        std::vector<std::pair<long, std::pair<std::string, std::string>>> sorted;
        for (const auto &g : groups) sorted.emplace_back(g.second, g.first);
        std::sort(sorted.begin(), sorted.end(), [](const auto &a, const auto &b) {
            return a.first != b.first ? a.first > b.first : a.second < b.second;
        });
        std::string title = std::string("Largest ") + class_name(c) + " groups (uncollapsed faults)";
        line(title);
        line(std::string(title.size(), '-'));
        if (sorted.empty()) line("none");
        std::map<std::string, long> by_cause;
        for (const auto &g : groups) by_cause[g.first.second] += g.second;
        for (size_t k = 0; k < sorted.size() && k < 20; ++k)
            line(format("%8ld  %-28s %s", sorted[k].first, sorted[k].second.second.c_str(), sorted[k].second.first.c_str()));
        if (!by_cause.empty()) {
            line("");
            line("By cause:");
            for (const auto &b : by_cause) line(format("%8ld  %s", b.second, b.first.c_str()));
        }
        line("");
    }

    line("Clocks and enables");
    line("------------------");
    line(format("%-44s %6s %6s %6s %6s", "Test clock mux (functional clock)", "flops", "gates", "latch", "SRAM"));
    for (const auto &root : model.clock_roots) {
        if (root.mux_inst < 0 && root.flops + root.clock_gates + root.latches + root.macro_pins == 0) continue;
        std::string name = root.mux_inst < 0 ? std::string("scan_clk directly")
                                             : model.nl.instances[root.mux_inst].name + " (" + root.functional_port + ")";
        line(format("%-44s %6d %6d %6d %6d", name.c_str(), root.flops, root.clock_gates, root.latches, root.macro_pins));
    }
    line("");
    line(format("Every one of the %zu flops is clocked by scan_clk with an even number of inversions.", model.flops.size()));
    line(format("Clock gates: %d (enable in the capture frame = GATE + SCE).", model.clock_gate_count));
    int lockups = 0;
    for (const auto &l : model.latches) lockups += l.lockup;
    line(format("Latches: %zu, of which %d lockup latches on the chains, transparent in the capture frame.",
                model.latches.size(), lockups));
    for (const auto &l : model.latches)
        line(format("  %s: chain %d after position %d%s", model.nl.instances[l.inst].name.c_str(), l.chain,
                    l.after_position, l.transparent ? "" : " (not transparent, output X)"));
    line(format("Flops whose clear or preset is not provably inactive under the holds: %d.", reset_active_flops));
    for (const auto &n : model.notes) line(n);
    line("");
    line("Chains");
    line("------");
    for (const auto &chain : model.chains)
        line(format("chain %2d  %4zu flops  %s -> %s", chain.index, chain.flops.size(),
                    model.nl.ports[chain.in_port].name.c_str(), model.nl.ports[chain.out_port].name.c_str()));
    line(o.scan_order.empty() ? "No scan order file was given." : "The traced order equals " + o.scan_order + ".");
    line("");
    line("Bidirectional pads");
    line("------------------");
    for (const auto &s : spi_findings) line(s);
    line("");
    line("Masked");
    line("------");
    if (model.masked.empty() && model.floating_nets == 0) line("Nothing is masked.");
    for (const auto &m : model.masked) line(m);
    if (model.floating_nets) line(format("%d undriven nets read as X.", model.floating_nets));
    line("SRAM outputs are X in every capture frame, so strobes that depend on them are masked (X).");
    line("");

    line("Class arguments");
    line("---------------");
    line("DS: the fault simulator, in three values, finds a capture pattern with a known good value");
    line("and the opposite known faulty value at a strobed output or a captured flop. For the reset");
    line("pattern the faulty machine is evaluated with rst_n at 0 and scan_clk low until no flop");
    line("changes, then in the shift frame for the strobe before the unload; a fault counts when a");
    line("flop or that strobe shows a known value against the opposite expected one.");
    line("DI (a): the two chain tests are simulated in the shift frame (scan_en = 1, holds applied,");
    line("the other capture inputs 0) over both loads of the sequence and the unload that overlaps");
    line("the next load, from an unknown state, with the next load's bits unknown. The second load");
    line("gives every flop a known state, so a flop that captures its functional input in place of");
    line("the scan data shows in the unload. A fault counts when an unload strobe");
    line("shows a known value against the opposite expected value, or when it holds a flop's");
    line("clock enable at 0 for the whole test, so that the chain shifts a constant.");
    line(format("%d collapsed faults with the shift flag were simulated this way.", shift_candidates));
    line("DI (b): a stuck-at fault on a pin of the active scan_clk distribution (from the scan_clk");
    line("pad through buffers, the test clock muxes' scan_clk inputs and outputs, clock buffers and");
    line("the clock gates' CLK and GCLK pins, to flop CLK pins and the lockup latches' GATE_N held");
    line("closed) stops every flop behind it. A stopped flop shifts a constant into the rest of its");
    line("chain, and the chain test expects both values within every four bits, so the unload fails.");
    line("UU: structural, no path from the site to a strobed output or an input pin of a flop, latch,");
    line("clock gate, SRAM or pad.");
    line("UT, UB: found by constant propagation from tie cells alone, then confirmed by the solver in");
    line("the redundancy model below.");
    line("UR: the solver finds no test with every port free, every flop state and SRAM output free,");
    line("and every input pin of flops, latches, clock gates, SRAMs and pads observed. A lockup latch's");
    line("GATE_N stuck at its open value is redundant by structure, the latch being transparent in");
    line("both frames of the zero-delay model (only its hold-time margin is lost).");
    line("AU: the solver finds no test under the test holds with SRAM outputs X and only strobed");
    line("outputs and captured flops observed, while the redundancy model has one. The cause is the");
    line("first of these relaxations that gives a test: SRAM outputs free (behind SRAM outputs),");
    line("SRAM inputs observed (SRAM inputs only), unstrobed pad inputs observed, scan_en free in");
    line("the capture frame (shift only), the holds released (test hold). Faults on the functional");
    line("clock side of the test clock muxes are AU by structure (functional clock).");
    line("AB: the solver hit the conflict limit or the run its time limit. Counted as not detected.");
    line("");
    line("The SAT encoding is dual rail (is-1, is-0) gate by gate from the same programs as the");
    line("simulator, with SRAM outputs X. Every SAT pattern is fault simulated and must detect its");
    line("target, and every fault of a collapsed class must fail on the same first pattern as its");
    line("representative.");

    std::ofstream out(path);
    out << r.str();
    if (!out) fail("cannot write " + path);
}

// ------------------------------------------------------------------------------
// Flow
// ------------------------------------------------------------------------------

void Engine::run() {
    check_environment();
    faults.build();
    faults.collapse();
    faults.classify_structure();
    faults.classify_clock();
    faults.mark_shift();
    phase("fault list and classes");

    random_phase();
    phase("random patterns");
    chain_test_phase();
    phase("chain test simulation");
    sat_phase();
    phase("SAT generation and proofs");
    compaction();
    phase("compaction");
    final_pass();
    phase("final simulation");
    reset_phase();
    phase("reset pattern");
    write_patterns();
    write_faults();
    phase("writing");
    write_report();
}

}  // namespace

int main(int argc, char **argv) {
    Options options = parse_options(argc, argv);
    mkdir(options.out.c_str(), 0755);
    struct stat st;
    if (stat(options.out.c_str(), &st) != 0 || !S_ISDIR(st.st_mode)) fail("cannot create " + options.out);
    Stopwatch clock;
    Library library;
    for (const auto &lib : options.liberty) library.read(lib);
    Netlist netlist;
    netlist.read(options.netlist, library);
    Model model(library, netlist);
    model.build();
    model.trace_chains();
    if (!options.scan_order.empty()) model.check_scan_order(options.scan_order);
    std::fprintf(stderr, "atpg: %-28s %8.1f s\n", "reading and model", clock.seconds());
    Engine engine(options, model, clock.seconds());
    engine.run();
    return 0;
}
