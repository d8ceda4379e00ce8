// ------------------------------------------------------------------------------
// satgen.cpp    Dual-rail SAT test generation and untestability proofs
// ------------------------------------------------------------------------------

#include "satgen.hpp"

#include <cadical.hpp>

#include <algorithm>

namespace atpg {

namespace {

// Clause writer with constant folding on literals
class Cnf {
  public:
    explicit Cnf(CaDiCaL::Solver &solver) : s_(solver) {
        truth_ = fresh();
        clause({truth_});
    }
    int fresh() { return ++vars_; }
    int truth() const { return truth_; }
    int falsity() const { return -truth_; }
    void clause(std::initializer_list<int> lits) {
        for (int l : lits) s_.add(l);
        s_.add(0);
    }
    bool is_true(int l) const { return l == truth_; }
    bool is_false(int l) const { return l == -truth_; }

    int and2(int a, int b) {
        if (is_false(a) || is_false(b)) return falsity();
        if (is_true(a)) return b;
        if (is_true(b)) return a;
        if (a == b) return a;
        if (a == -b) return falsity();
        int r = fresh();
        clause({-r, a});
        clause({-r, b});
        clause({r, -a, -b});
        return r;
    }
    int or2(int a, int b) { return -and2(-a, -b); }

  private:
    CaDiCaL::Solver &s_;
    int vars_ = 0;
    int truth_ = 0;
};

struct Rail {
    int one, zero;
};

Rail encode_program(Cnf &cnf, const Program &program, std::vector<Rail> &reg) {
    reg.resize(program.registers);
    for (const Op &op : program.ops) {
        Rail &d = reg[op.dst];
        Rail a = reg[op.a];
        switch (op.code) {
        case OpZero: d = Rail{cnf.falsity(), cnf.truth()}; break;
        case OpOne: d = Rail{cnf.truth(), cnf.falsity()}; break;
        case OpNot: d = Rail{a.zero, a.one}; break;
        case OpCopy: d = a; break;
        case OpAnd: {
            Rail b = reg[op.b];
            d = Rail{cnf.and2(a.one, b.one), cnf.or2(a.zero, b.zero)};
            break;
        }
        case OpOr: {
            Rail b = reg[op.b];
            d = Rail{cnf.or2(a.one, b.one), cnf.and2(a.zero, b.zero)};
            break;
        }
        case OpXor: {
            Rail b = reg[op.b];
            d = Rail{cnf.or2(cnf.and2(a.one, b.zero), cnf.and2(a.zero, b.one)),
                     cnf.or2(cnf.and2(a.one, b.one), cnf.and2(a.zero, b.zero))};
            break;
        }
        case OpMux: {
            Rail b = reg[op.b];
            Rail c = reg[op.c];
            d = Rail{cnf.or2(cnf.and2(a.one, b.one), cnf.and2(a.zero, c.one)),
                     cnf.or2(cnf.and2(a.one, b.zero), cnf.and2(a.zero, c.zero))};
            break;
        }
        }
    }
    return reg[program.result];
}

}  // namespace

SatGenerator::SatGenerator(const Model &model, const Simulator &simulator) : m(model), sim(simulator) {
    cone_mark.assign(m.nodes.size(), 0);
    node_mark.assign(m.nodes.size(), 0);
    need_mark.assign(m.nets.size(), 0);
    good_one.assign(m.nets.size(), 0);
    good_zero.assign(m.nets.size(), 0);
    bad_one.assign(m.nets.size(), 0);
    bad_zero.assign(m.nets.size(), 0);
    good_value.assign(m.nets.size(), word_x());
    bad_value.assign(m.nets.size(), word_x());
    reach_mark.assign(m.nodes.size(), 0);
}

SatResult SatGenerator::run(const FaultSpec &fault, const SatMode &mode, int64_t conflict_limit) {
    ++stamp;
    SatResult result;

    // Fanout cone of the fault site
    std::vector<int> cone;
    auto add_cone = [&](int node) {
        if (cone_mark[node] == stamp) return;
        cone_mark[node] = stamp;
        cone.push_back(node);
    };
    std::vector<PinRead> forced;
    if (fault.net >= 0) {
        const NetInfo &info = m.nets[fault.net];
        for (int k = 0; k < info.fanout_count; ++k) add_cone(m.fanout[info.fanout_begin + k].node);
    } else {
        const PinSite &site = m.pins[fault.site];
        for (int k = 0; k < site.read_count; ++k) {
            forced.push_back(m.pin_reads[site.read_begin + k]);
            add_cone(forced.back().node);
        }
    }
    for (size_t q = 0; q < cone.size(); ++q) {
        const Node &node = m.nodes[cone[q]];
        if (node.out < 0) continue;
        const NetInfo &info = m.nets[node.out];
        for (int k = 0; k < info.fanout_count; ++k) add_cone(m.fanout[info.fanout_begin + k].node);
    }

    // Which cone nodes observe, and how
    auto macro_sink = [&](const Node &n) { return n.kind == NodeKind::Sink && m.inst_kind[n.inst] == InstKind::BlackBox; };
    auto pad_sink = [&](const Node &n) {
        return (n.kind == NodeKind::Sink && m.inst_kind[n.inst] == InstKind::Pad) ||
               (n.kind == NodeKind::Pad && m.observed_pins[&n - &m.nodes[0]] && sim.obs_of_node[&n - &m.nodes[0]] < 0);
    };
    std::vector<int> capture_obs, pin_obs;
    for (int i : cone) {
        const Node &n = m.nodes[i];
        if (mode.observe_capture && sim.obs_of_node[i] >= 0) capture_obs.push_back(i);
        bool pins = (mode.observe_all_pins && m.observed_pins[i]) || (mode.observe_macro_inputs && macro_sink(n)) ||
                    (mode.observe_pad_inputs && pad_sink(n));
        if (pins) pin_obs.push_back(i);
    }
    if (capture_obs.empty() && pin_obs.empty()) {
        result.status = 20;
        return result;
    }

    // With a budget, keep the nearest observations and the part of the cone that feeds them
    if (mode.max_observations > 0 && (int)(capture_obs.size() + pin_obs.size()) > mode.max_observations) {
        if ((int)capture_obs.size() > mode.max_observations) capture_obs.resize(mode.max_observations);
        int room = mode.max_observations - (int)capture_obs.size();
        if ((int)pin_obs.size() > room) pin_obs.resize(std::max(room, 0));
        std::vector<int> work(capture_obs);
        work.insert(work.end(), pin_obs.begin(), pin_obs.end());
        for (int i : work) reach_mark[i] = stamp;
        for (size_t q = 0; q < work.size(); ++q) {
            const Node &n = m.nodes[work[q]];
            for (int k = 0; k < n.in_count; ++k) {
                int net = m.node_inputs[n.in_begin + k];
                if (m.nets[net].source != Source::Node) continue;
                int d = m.nets[net].driver;
                if (cone_mark[d] == stamp && reach_mark[d] != stamp) {
                    reach_mark[d] = stamp;
                    work.push_back(d);
                }
            }
        }
        std::vector<int> kept;
        for (int i : cone)
            if (reach_mark[i] == stamp) kept.push_back(i);
            else cone_mark[i] = 0;
        cone.swap(kept);
    }

    // Good values needed: inputs of cone nodes, closed over their drivers
    std::vector<int> needed_nodes;
    std::vector<int> stack;
    auto need_net = [&](int net) {
        if (need_mark[net] == stamp) return;
        need_mark[net] = stamp;
        stack.push_back(net);
    };
    for (int i : cone) {
        const Node &n = m.nodes[i];
        for (int k = 0; k < n.in_count; ++k) need_net(m.node_inputs[n.in_begin + k]);
        if (n.out >= 0) need_net(n.out);
    }
    if (fault.net >= 0) need_net(fault.net);
    while (!stack.empty()) {
        int net = stack.back();
        stack.pop_back();
        if (m.nets[net].source != Source::Node) continue;
        int d = m.nets[net].driver;
        if (node_mark[d] == stamp) continue;
        node_mark[d] = stamp;
        needed_nodes.push_back(d);
        const Node &n = m.nodes[d];
        for (int k = 0; k < n.in_count; ++k) need_net(m.node_inputs[n.in_begin + k]);
    }
    std::sort(needed_nodes.begin(), needed_nodes.end(),
              [&](int a, int b) { return m.nodes[a].level != m.nodes[b].level ? m.nodes[a].level < m.nodes[b].level : a < b; });

    CaDiCaL::Solver solver;
    solver.set("quiet", 1);
    Cnf cnf(solver);
    std::vector<std::pair<int, int>> free_sources;  // net, pattern bit or -1

    // Sources of the good machine
    auto source_rail = [&](int net) {
        const NetInfo &info = m.nets[net];
        int bit = -1;
        enum { Free, Zero, One, Unknown } kind = Unknown;
        switch (info.source) {
        case Source::ConstZero: kind = Zero; break;
        case Source::ConstOne: kind = One; break;
        case Source::State: kind = Free; bit = info.state; break;
        case Source::Macro: kind = mode.macro_outputs_free ? Free : Unknown; break;
        case Source::Port: {
            PortRole role = m.port_role[info.port];
            if (!mode.holds) {
                kind = Free;
            } else {
                switch (role) {
                case PortRole::Hold0: kind = Zero; break;
                case PortRole::Hold1: kind = One; break;
                case PortRole::ScanClock: kind = Zero; break;
                case PortRole::ScanEnable: kind = mode.scan_enable_free ? Free : Zero; break;
                case PortRole::CaptureInput: kind = Free; break;
                case PortRole::Unused: kind = Unknown; break;
                }
            }
            if (role == PortRole::CaptureInput) {
                for (size_t k = 0; k < m.capture_inputs.size(); ++k)
                    if (m.capture_inputs[k] == info.port) bit = (int)(m.flops.size() + k);
            }
            break;
        }
        default: kind = Unknown; break;
        }
        if (kind == Free && bit >= 0 && mode.fixed && (*mode.fixed)[bit] >= 0) kind = (*mode.fixed)[bit] ? One : Zero;
        if (kind == Zero) {
            good_value[net] = word_const(0);
            return Rail{cnf.falsity(), cnf.truth()};
        }
        if (kind == One) {
            good_value[net] = word_const(1);
            return Rail{cnf.truth(), cnf.falsity()};
        }
        if (kind == Unknown) {
            good_value[net] = word_x();
            return Rail{cnf.falsity(), cnf.falsity()};
        }
        // Free sources take known values; the care bits are trimmed by simulation afterwards
        int v = cnf.fresh();
        Rail r{v, -v};
        free_sources.emplace_back(net, bit);
        return r;
    };
    std::vector<int> source_nets;
    {
        // Collect needed source nets in a fixed order
        std::vector<int> all;
        for (int i : needed_nodes) {
            const Node &n = m.nodes[i];
            for (int k = 0; k < n.in_count; ++k) all.push_back(m.node_inputs[n.in_begin + k]);
        }
        for (int i : cone) {
            const Node &n = m.nodes[i];
            for (int k = 0; k < n.in_count; ++k) all.push_back(m.node_inputs[n.in_begin + k]);
        }
        if (fault.net >= 0) all.push_back(fault.net);
        std::sort(all.begin(), all.end());
        all.erase(std::unique(all.begin(), all.end()), all.end());
        for (int net : all)
            if (m.nets[net].source != Source::Node) source_nets.push_back(net);
    }
    for (int net : source_nets) {
        Rail r = source_rail(net);
        good_one[net] = r.one;
        good_zero[net] = r.zero;
    }

    std::vector<Rail> reg;
    for (int i : needed_nodes) {
        const Node &n = m.nodes[i];
        reg.resize(std::max<size_t>(reg.size(), m.programs[n.program].registers));
        for (int k = 0; k < n.in_count; ++k) {
            int net = m.node_inputs[n.in_begin + k];
            reg[k] = Rail{good_one[net], good_zero[net]};
        }
        Rail out = encode_program(cnf, m.programs[n.program], reg);
        good_one[n.out] = out.one;
        good_zero[n.out] = out.zero;
    }

    // Faulty machine over the cone, in level order
    std::vector<int> cone_sorted = cone;
    std::sort(cone_sorted.begin(), cone_sorted.end(),
              [&](int a, int b) { return m.nodes[a].level != m.nodes[b].level ? m.nodes[a].level < m.nodes[b].level : a < b; });
    auto bad_rail = [&](int net) {
        if (net == fault.net) return fault.value ? Rail{cnf.truth(), cnf.falsity()} : Rail{cnf.falsity(), cnf.truth()};
        if (m.nets[net].source == Source::Node && cone_mark[m.nets[net].driver] == stamp)
            return Rail{bad_one[net], bad_zero[net]};
        return Rail{good_one[net], good_zero[net]};
    };
    Rail stuck = fault.value ? Rail{cnf.truth(), cnf.falsity()} : Rail{cnf.falsity(), cnf.truth()};
    std::vector<int> detect;
    auto differ_lit = [&](Rail g, Rail b) {
        return cnf.or2(cnf.and2(g.one, b.zero), cnf.and2(g.zero, b.one));
    };
    for (int i : cone_sorted) {
        const Node &n = m.nodes[i];
        std::vector<Rail> inputs(n.in_count);
        for (int k = 0; k < n.in_count; ++k) inputs[k] = bad_rail(m.node_inputs[n.in_begin + k]);
        for (const auto &f : forced)
            if (f.node == i) inputs[f.index] = stuck;
        bool pins = std::find(pin_obs.begin(), pin_obs.end(), i) != pin_obs.end();
        if (pins) {
            for (int k = 0; k < n.in_count; ++k) {
                int net = m.node_inputs[n.in_begin + k];
                if (inputs[k].one == good_one[net] && inputs[k].zero == good_zero[net]) continue;
                int d = differ_lit(Rail{good_one[net], good_zero[net]}, inputs[k]);
                if (!cnf.is_false(d)) detect.push_back(d);
            }
        }
        if (n.out < 0) continue;
        bool unchanged = true;
        for (int k = 0; k < n.in_count && unchanged; ++k) {
            int net = m.node_inputs[n.in_begin + k];
            unchanged = inputs[k].one == good_one[net] && inputs[k].zero == good_zero[net];
        }
        Rail out;
        if (unchanged) {
            // The fault does not reach this gate in any assignment, so the copies share literals
            out = Rail{good_one[n.out], good_zero[n.out]};
        } else {
            reg.resize(std::max<size_t>(reg.size(), m.programs[n.program].registers));
            for (int k = 0; k < n.in_count; ++k) reg[k] = inputs[k];
            out = encode_program(cnf, m.programs[n.program], reg);
        }
        if (n.out == fault.net) out = stuck;
        bad_one[n.out] = out.one;
        bad_zero[n.out] = out.zero;
        if (mode.observe_capture && sim.obs_of_node[i] >= 0 && !unchanged) {
            int d = differ_lit(Rail{good_one[n.out], good_zero[n.out]}, out);
            if (!cnf.is_false(d)) detect.push_back(d);
        }
    }
    if (detect.empty()) {
        result.status = 20;
        return result;
    }
    for (int d : detect) solver.add(d);
    solver.add(0);

    // Activation: the site carries the opposite known value in the good machine
    {
        int site_net = fault.net >= 0 ? fault.net : m.pins[fault.site].net;
        int active = fault.value ? good_zero[site_net] : good_one[site_net];
        if (site_net >= 0 && need_mark[site_net] == stamp) cnf.clause({active});
    }

    if (conflict_limit > 0) solver.limit("conflicts", (int)std::min<int64_t>(conflict_limit, 2000000000));
    int status = solver.solve();
    result.status = status;
    if (status == 10 && mode.minimize) {
        // Model values of the free sources; X for those the solver left open
        std::vector<Word> model_value(free_sources.size(), word_x());
        for (size_t k = 0; k < free_sources.size(); ++k) {
            int net = free_sources[k].first;
            if (solver.val(good_one[net]) > 0) model_value[k] = word_const(1);
            else if (solver.val(good_zero[net]) > 0) model_value[k] = word_const(0);
        }

        // Three-valued check of up to 64 variants over the encoded region, same programs
        auto simulate = [&](const std::vector<uint64_t> &drop, const std::vector<int> &care) -> uint64_t {
            for (size_t k = 0; k < free_sources.size(); ++k) good_value[free_sources[k].first] = model_value[k];
            for (size_t c = 0; c < care.size(); ++c) {
                Word &w = good_value[free_sources[care[c]].first];
                w.one &= ~drop[c];
                w.zero &= ~drop[c];
            }
            std::vector<Word> &regs = scratch_regs;
            for (int i : needed_nodes) {
                const Node &n = m.nodes[i];
                for (int k = 0; k < n.in_count; ++k) regs[k] = good_value[m.node_inputs[n.in_begin + k]];
                good_value[n.out] = eval_program(m.programs[n.program], regs.data());
            }
            Word stuck_word = word_const(fault.value);
            uint64_t found = 0;
            for (int i : cone_sorted) {
                const Node &n = m.nodes[i];
                bool pins = std::find(pin_obs.begin(), pin_obs.end(), i) != pin_obs.end();
                if (n.out < 0 && !pins) continue;
                if ((int)regs.size() < n.in_count + 256) regs.resize(n.in_count + 256);
                for (int k = 0; k < n.in_count; ++k) {
                    int net = m.node_inputs[n.in_begin + k];
                    if (net == fault.net) regs[k] = stuck_word;
                    else if (m.nets[net].source == Source::Node && cone_mark[m.nets[net].driver] == stamp) regs[k] = bad_value[net];
                    else regs[k] = good_value[net];
                }
                for (const auto &f : forced)
                    if (f.node == i) regs[f.index] = stuck_word;
                if (pins)
                    for (int k = 0; k < n.in_count; ++k) found |= differ(good_value[m.node_inputs[n.in_begin + k]], regs[k]);
                if (n.out < 0) continue;
                Word out = eval_program(m.programs[n.program], regs.data());
                bad_value[n.out] = out;
                if (mode.observe_capture && sim.obs_of_node[i] >= 0) found |= differ(good_value[n.out], out);
            }
            return found;
        };

        std::vector<int> care;
        for (size_t k = 0; k < free_sources.size(); ++k)
            if (free_sources[k].second >= 0 && (model_value[k].one | model_value[k].zero)) care.push_back((int)k);
        std::vector<uint64_t> drop(care.size(), 0);
        if (!(simulate(drop, care) & 1)) fail("SAT model does not detect its fault in three-valued simulation");

        // Drop care bits in runs: variant v leaves out the next v candidates
        if (mode.minimize) {
            size_t next = 0;
            while (next < care.size()) {
                size_t count = std::min<size_t>(63, care.size() - next);
                for (size_t c = 0; c < count; ++c) drop[next + c] = ~0ull << (c + 1);
                uint64_t found = simulate(drop, care);
                size_t removable = 0;
                while (removable < count && ((found >> (removable + 1)) & 1)) ++removable;
                for (size_t c = 0; c < count; ++c) drop[next + c] = c < removable ? ~0ull : 0;
                for (size_t c = 0; c < removable; ++c) model_value[care[next + c]] = word_x();
                for (size_t c = 0; c < count; ++c) drop[next + c] = 0;
                next += removable + (removable < count ? 1 : 0);
            }
        }
        for (int k : care) {
            const Word &v = model_value[k];
            if (v.one | v.zero) result.cube.emplace_back(free_sources[k].second, v.one ? 1 : 0);
        }
        std::sort(result.cube.begin(), result.cube.end());
    }
    return result;
}

}  // namespace atpg
