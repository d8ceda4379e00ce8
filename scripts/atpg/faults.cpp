// ------------------------------------------------------------------------------
// faults.cpp    Stuck-at fault list, collapsing and structural classes
// ------------------------------------------------------------------------------

#include "faults.hpp"

#include <algorithm>
#include <deque>
#include <numeric>

namespace atpg {

const char *class_name(Class c) {
    switch (c) {
    case Class::ND: return "ND";
    case Class::DS: return "DS";
    case Class::DI: return "DI";
    case Class::UU: return "UU";
    case Class::UT: return "UT";
    case Class::UB: return "UB";
    case Class::UR: return "UR";
    case Class::AU: return "AU";
    case Class::AB: return "AB";
    }
    return "?";
}

const char *reason_name(Reason r) {
    switch (r) {
    case Reason::None: return "";
    case Reason::ScanPath: return "scan path (chain test)";
    case Reason::ClockPath: return "test clock path";
    case Reason::SramOutput: return "behind SRAM outputs";
    case Reason::SramInput: return "SRAM inputs only";
    case Reason::UnstrobedOutput: return "unstrobed pad input";
    case Reason::ScanEnable: return "shift only (scan_en)";
    case Reason::TestHold: return "test hold";
    case Reason::FunctionalClock: return "functional clock";
    case Reason::Unknown: return "X";
    case Reason::RedundancyOpen: return "redundancy proof aborted";
    case Reason::Solver: return "solver";
    case Reason::Structure: return "structure";
    case Reason::TimeLimit: return "time limit";
    case Reason::ConflictLimit: return "conflict limit";
    case Reason::ResetPattern: return "reset pattern";
    }
    return "?";
}

// Hierarchy prefix of the instance, or of the nearest named net for the flat names
// that synthesis gives to its cells
std::string FaultList::module_of(int id) const {
    int inst = m.pins[faults[id].site].inst;
    if (module_cache_.empty()) module_cache_.assign(m.nl.instances.size(), std::string());
    std::string &cached = module_cache_[inst];
    if (!cached.empty()) return cached;
    auto prefix = [](const std::string &name) {
        size_t dot = name.rfind('.');
        return dot == std::string::npos ? std::string() : name.substr(0, dot);
    };
    std::string found = prefix(m.nl.instances[inst].name);
    std::vector<int> frontier{inst};
    std::vector<char> seen(m.nl.instances.size(), 0);
    seen[inst] = 1;
    for (int depth = 0; depth < 8 && found.empty() && !frontier.empty(); ++depth) {
        std::vector<int> next;
        for (int i : frontier) {
            const LibCell *cell = m.nl.instances[i].cell;
            // Outputs first, then inputs
            for (int pass = 0; pass < 2 && found.empty(); ++pass)
                for (size_t p = 0; p < cell->pins.size() && found.empty(); ++p) {
                    const PinSite &site = m.pins[m.inst_first_pin[i] + p];
                    if (site.net < 0 || site.output != (pass == 0)) continue;
                    if (site.net < (int)m.nl.net_names.size()) found = prefix(m.nl.net_names[site.net]);
                }
            if (!found.empty()) break;
            for (size_t p = 0; p < cell->pins.size(); ++p) {
                const PinSite &site = m.pins[m.inst_first_pin[i] + p];
                if (!site.output || site.net < 0) continue;
                const NetInfo &info = m.nets[site.net];
                for (int k = 0; k < info.fanout_count && next.size() < 64; ++k) {
                    int j = m.nodes[m.fanout[info.fanout_begin + k].node].inst;
                    if (j >= 0 && !seen[j] && m.inst_first_pin[j] >= 0) {
                        seen[j] = 1;
                        next.push_back(j);
                        std::string named = prefix(m.nl.instances[j].name);
                        if (!named.empty() && found.empty()) found = named;
                    }
                }
            }
        }
        frontier.swap(next);
    }
    cached = found.empty() ? "(top)" : found;
    return cached;
}

namespace {

struct UnionFind {
    std::vector<int> parent;
    explicit UnionFind(size_t n) : parent(n) { std::iota(parent.begin(), parent.end(), 0); }
    int find(int x) {
        while (parent[x] != x) {
            parent[x] = parent[parent[x]];
            x = parent[x];
        }
        return x;
    }
    void join(int a, int b) {
        a = find(a);
        b = find(b);
        if (a == b) return;
        if (a < b) parent[b] = a;
        else parent[a] = b;
    }
};

bool fault_cell(InstKind kind) {
    return kind == InstKind::Comb || kind == InstKind::Flop || kind == InstKind::Latch || kind == InstKind::ClockGate;
}

}  // namespace

void FaultList::build() {
    for (size_t i = 0; i < m.nl.instances.size(); ++i) {
        if (!fault_cell(m.inst_kind[i])) continue;
        const LibCell *cell = m.nl.instances[i].cell;
        for (size_t p = 0; p < cell->pins.size(); ++p) {
            int site = m.inst_first_pin[i] + (int)p;
            for (int v = 0; v < 2; ++v) {
                Fault f;
                f.site = site;
                f.value = (uint8_t)v;
                const PinSite &ps = m.pins[site];
                if (ps.net < 0) f.domain = Domain::Open;
                else if (ps.clock_role == ClockRole::Path || ps.clock_role == ClockRole::Sink) f.domain = Domain::Clock;
                else if (!ps.output && ps.read_count == 0) f.domain = Domain::Open;
                else if (ps.output && m.nets[ps.net].source != Source::Node) f.domain = Domain::Open;
                faults.push_back(f);
            }
        }
    }
}

void FaultList::collapse() {
    UnionFind uf(faults.size());
    std::vector<int> first_fault(m.pins.size(), -1);
    for (size_t id = 0; id < faults.size(); id += 2) first_fault[faults[id].site] = (int)id;
    auto fid = [&](int site, int value) { return first_fault[site] < 0 ? -1 : first_fault[site] + value; };
    auto join = [&](int a, int b) {
        if (a < 0 || b < 0) return;
        if (faults[a].domain != faults[b].domain || faults[a].domain == Domain::Open) return;
        uf.join(a, b);
    };

    // A net with one load: the driver output and the load input
    std::vector<int> driver(m.nets.size(), -1), only_load(m.nets.size(), -1);
    std::vector<int> loads(m.nets.size(), 0);
    for (size_t s = 0; s < m.pins.size(); ++s) {
        const PinSite &site = m.pins[s];
        if (site.net < 0) continue;
        if (site.output) driver[site.net] = (int)s;
        else {
            loads[site.net]++;
            only_load[site.net] = (int)s;
        }
    }
    std::vector<char> port_net(m.nets.size(), 0);
    for (const auto &port : m.nl.ports) port_net[port.net] = 1;
    for (size_t n = 0; n < m.nl.net_names.size(); ++n) {
        if (loads[n] != 1 || port_net[n] || driver[n] < 0) continue;
        for (int v = 0; v < 2; ++v) join(fid(driver[n], v), fid(only_load[n], v));
    }

    // Gate equivalences from the parsed function
    for (size_t i = 0; i < m.nl.instances.size(); ++i) {
        if (m.inst_kind[i] != InstKind::Comb) continue;
        const LibCell *cell = m.nl.instances[i].cell;
        int out = -1;
        for (size_t p = 0; p < cell->pins.size(); ++p)
            if (cell->pins[p].direction == Direction::Output) out = out < 0 ? (int)p : -2;
        if (out < 0) continue;
        Expr e;
        std::string error;
        if (!parse_expr(cell->pins[out].function, [&](const std::string &n) { return cell->find_pin(n); }, e, error))
            continue;
        int top_inverted = 0;
        const Expr *body = &e;
        while (body->kind == Expr::Not) {
            top_inverted ^= 1;
            body = &body->args[0];
        }
        int out_site = m.inst_first_pin[i] + out;
        std::vector<std::pair<int, int>> literals;  // pin, inverted
        if (body->kind == Expr::Var) {
            literals.emplace_back(body->var, 0);
        } else if (body->kind == Expr::And || body->kind == Expr::Or) {
            for (const Expr &a : body->args) {
                int inv;
                const Expr *x = &a;
                inv = 0;
                while (x->kind == Expr::Not) {
                    inv ^= 1;
                    x = &x->args[0];
                }
                if (x->kind != Expr::Var) {
                    literals.clear();
                    break;
                }
                literals.emplace_back(x->var, inv);
            }
        }
        if (literals.empty()) continue;
        int inputs = 0;
        for (const auto &p : cell->pins)
            if (p.direction == Direction::Input) ++inputs;
        std::vector<int> vars;
        for (const auto &l : literals) vars.push_back(l.first);
        std::sort(vars.begin(), vars.end());
        if (std::unique(vars.begin(), vars.end()) != vars.end() || (int)vars.size() != inputs) continue;
        if (body->kind == Expr::Var) {
            int in_site = m.inst_first_pin[i] + literals[0].first;
            int inv = top_inverted ^ literals[0].second;
            for (int v = 0; v < 2; ++v) join(fid(in_site, v), fid(out_site, v ^ inv));
            continue;
        }
        for (const auto &l : literals) {
            int in_site = m.inst_first_pin[i] + l.first;
            int control, out_value;
            if (body->kind == Expr::And) {
                control = l.second ? 1 : 0;
                out_value = top_inverted ? 1 : 0;
            } else {
                control = l.second ? 0 : 1;
                out_value = top_inverted ? 0 : 1;
            }
            join(fid(in_site, control), fid(out_site, out_value));
        }
    }

    for (size_t id = 0; id < faults.size(); ++id) faults[id].rep = uf.find((int)id);
    reps.clear();
    for (size_t id = 0; id < faults.size(); ++id)
        if (faults[id].rep == (int)id) reps.push_back((int)id);
}

// ------------------------------------------------------------------------------
// Structural classes
// ------------------------------------------------------------------------------

void FaultList::classify_structure() {
    // Constants from tie cells and netlist constants, no test holds
    tie_value.assign(m.nets.size(), word_x());
    for (size_t n = 0; n < m.nets.size(); ++n) {
        if (m.nets[n].source == Source::ConstZero) tie_value[n] = word_const(0);
        if (m.nets[n].source == Source::ConstOne) tie_value[n] = word_const(1);
    }
    {
        Word reg[256];
        for (int i : m.order) {
            const Node &node = m.nodes[i];
            if (node.out < 0) continue;
            for (int k = 0; k < node.in_count; ++k) reg[k] = tie_value[m.node_inputs[node.in_begin + k]];
            tie_value[node.out] = eval_program(m.programs[node.program], reg);
        }
    }
    auto known = [](const Word &w) { return w.one == ~0ull || w.zero == ~0ull; };
    auto value_of = [](const Word &w) { return w.one == ~0ull ? 1 : 0; };

    const std::vector<char> &sink = m.observed_pins;

    // Pin dependence with the tie constants on the other inputs fixed
    auto blocked_inputs = [&](int i, std::vector<char> &blocked) {
        const Node &node = m.nodes[i];
        blocked.assign(node.in_count, 0);
        if (node.out < 0 || sink[i]) return;
        int n = node.in_count;
        std::vector<int> tied;
        for (int k = 0; k < n; ++k)
            if (known(tie_value[m.node_inputs[node.in_begin + k]])) tied.push_back(k);
        if (tied.empty() || n > 16) return;
        const Program &program = m.programs[node.program];
        Word reg[256];
        for (int target = 0; target < n; ++target) {
            std::vector<int> free_inputs;
            for (int k = 0; k < n; ++k) {
                const Word &t = tie_value[m.node_inputs[node.in_begin + k]];
                if (k != target && known(t)) reg[k] = t;
                else if (k != target) free_inputs.push_back(k);
            }
            int f = (int)free_inputs.size();
            bool depends = false;
            for (uint32_t a = 0; a < (1u << f) && !depends; ++a) {
                for (int j = 0; j < f; ++j) reg[free_inputs[j]] = word_const((int)((a >> j) & 1));
                reg[target] = word_const(0);
                uint64_t low = eval_program(program, reg).one & 1;
                reg[target] = word_const(1);
                uint64_t high = eval_program(program, reg).one & 1;
                if (low != high) depends = true;
            }
            if (!depends) blocked[target] = 1;
        }
    };

    // Backward reachability from the observed pins, with and without tie blocking
    std::vector<char> reach(m.nets.size(), 0), tie_reach(m.nets.size(), 0);
    std::vector<std::vector<char>> blocked(m.nodes.size());
    for (size_t i = 0; i < m.nodes.size(); ++i) blocked_inputs((int)i, blocked[i]);
    for (auto it = m.order.rbegin(); it != m.order.rend(); ++it) {
        int i = *it;
        const Node &node = m.nodes[i];
        bool out_reach = sink[i] || (node.out >= 0 && reach[node.out]);
        bool out_tie = sink[i] || (node.out >= 0 && tie_reach[node.out]);
        for (int k = 0; k < node.in_count; ++k) {
            int net = m.node_inputs[node.in_begin + k];
            if (out_reach) reach[net] = 1;
            if (out_tie && (sink[i] || !blocked[i][k])) tie_reach[net] = 1;
        }
    }

    for (size_t id = 0; id < faults.size(); ++id) {
        Fault &f = faults[id];
        if (f.domain == Domain::Open) {
            f.cls = Class::UU;
            f.reason = Reason::Structure;
            continue;
        }
        if (f.domain != Domain::Frame) continue;
        const PinSite &site = m.pins[f.site];
        bool reachable = false, tie_observable = false;
        const Word &value = tie_value[site.net];
        if (site.output) {
            reachable = reach[site.net];
            tie_observable = tie_reach[site.net];
        } else {
            for (int k = 0; k < site.read_count; ++k) {
                const PinRead &r = m.pin_reads[site.read_begin + k];
                const Node &node = m.nodes[r.node];
                if (sink[r.node] || (node.out >= 0 && reach[node.out])) reachable = true;
                if (sink[r.node] || (node.out >= 0 && tie_reach[node.out] && !blocked[r.node][r.index]))
                    tie_observable = true;
            }
        }
        if (!reachable) {
            f.cls = Class::UU;
            f.reason = Reason::Structure;
        } else if (known(value) && value_of(value) == f.value) {
            f.cls = Class::UT;
        } else if (!tie_observable && !known(value)) {
            // A site that carries a tie constant can move the constants downstream, so the
            // blocking argument holds only for sites without one
            f.cls = Class::UB;
        }
    }
}

// A stuck pin on the scan_clk distribution stops every flop behind it, and the
// chain test then shifts a constant out of each chain it crosses
void FaultList::classify_clock() {
    std::vector<int> latch_of(m.nl.instances.size(), -1);
    for (size_t l = 0; l < m.latches.size(); ++l) latch_of[m.latches[l].inst] = (int)l;
    for (auto &f : faults) {
        if (f.domain != Domain::Clock) continue;
        const PinSite &site = m.pins[f.site];
        InstKind kind = m.inst_kind[site.inst];
        f.cls = Class::AU;
        f.reason = Reason::FunctionalClock;
        if (site.clock_role == ClockRole::Sink) {
            if (!m.nets[site.net].active) continue;
            if (kind == InstKind::Flop) {
                f.cls = Class::DI;
                f.reason = Reason::ClockPath;
            } else if (kind == InstKind::Latch) {
                const LibCell *cell = m.nl.instances[site.inst].cell;
                Expr e;
                std::string error;
                parse_expr(cell->enable, [&](const std::string &n) { return cell->find_pin(n); }, e, error);
                int inverted = 0;
                const Expr *x = &e;
                while (x->kind == Expr::Not) {
                    inverted ^= 1;
                    x = &x->args[0];
                }
                int enable_value = f.value ^ inverted;
                const LatchInfo &latch = m.latches[latch_of[site.inst]];
                if (enable_value == 0) {
                    f.cls = Class::DI;
                    f.reason = Reason::ClockPath;
                } else if (latch.transparent) {
                    // Stuck open: the latch is transparent in both frames of the zero-delay model
                    f.cls = Class::UR;
                    f.reason = Reason::Structure;
                } else {
                    f.reason = Reason::Unknown;
                }
            }
            continue;
        }
        int out_net = site.net;
        bool on_path = m.nets[site.net].active;
        if (!site.output) {
            out_net = -1;
            const LibCell *cell = m.nl.instances[site.inst].cell;
            for (size_t p = 0; p < cell->pins.size(); ++p) {
                const PinSite &o = m.pins[m.inst_first_pin[site.inst] + p];
                if (o.output && o.net >= 0) out_net = o.net;
            }
            on_path = on_path && out_net >= 0 && m.nets[out_net].active &&
                      m.reached_from[site.inst] == f.site;
        }
        if (!on_path) continue;
        if (m.nets[out_net].reaches_clock_pin) {
            f.cls = Class::DI;
            f.reason = Reason::ClockPath;
        } else {
            f.reason = Reason::SramInput;
        }
    }
}

// ------------------------------------------------------------------------------
// Shift flag
// ------------------------------------------------------------------------------

void FaultList::mark_shift() {
    std::vector<char> sink_pin(m.pins.size(), 0);
    for (const auto &flop : m.flops) {
        const LibCell *cell = m.nl.instances[flop.inst].cell;
        int first = m.inst_first_pin[flop.inst];
        std::vector<int> vars;
        for (const std::string *text : {&cell->clear, &cell->preset, &cell->clocked_on}) {
            if (text->empty()) continue;
            Expr e;
            std::string error;
            if (parse_expr(*text, [&](const std::string &n) { return cell->find_pin(n); }, e, error)) collect_vars(e, vars);
        }
        for (int v : vars) sink_pin[first + v] = 1;
        if (flop.scan_in_pin >= 0) sink_pin[flop.scan_in_pin] = 1;
        if (flop.scan_enable_pin >= 0) sink_pin[flop.scan_enable_pin] = 1;
    }
    for (size_t s = 0; s < m.pins.size(); ++s) {
        const PinSite &site = m.pins[s];
        if (site.clock_role == ClockRole::Path || site.clock_role == ClockRole::Sink) sink_pin[s] = 1;
        if (site.clock_role == ClockRole::Factor) {
            const LibPin &lp = m.lib_pin(site);
            if (!(m.inst_kind[site.inst] == InstKind::ClockGate && lp.gate_enable)) sink_pin[s] = 1;
        }
    }
    for (const auto &latch : m.latches) {
        if (!latch.lockup) continue;
        const LibCell *cell = m.nl.instances[latch.inst].cell;
        for (size_t p = 0; p < cell->pins.size(); ++p) sink_pin[m.inst_first_pin[latch.inst] + p] = 1;
    }
    std::vector<Word> capture_values = m.frame_values(false);
    for (const auto &chain : m.chains) {
        const LibCell *cell = m.nl.instances[chain.select_inst].cell;
        int first = m.inst_first_pin[chain.select_inst];
        // Every select input except the functional one that passes in the capture frame
        for (size_t p = 0; p < cell->pins.size(); ++p) {
            const PinSite &site = m.pins[first + p];
            if (site.output) continue;
            bool functional = false;
            if (first + (int)p != chain.select_scan_pin) {
                const LibPin *out = nullptr;
                for (const auto &q : cell->pins)
                    if (q.direction == Direction::Output) out = &q;
                Expr e;
                std::string error;
                parse_expr(out->function, [&](const std::string &n) { return cell->find_pin(n); }, e, error);
                Program program = compile(e, (int)cell->pins.size());
                std::vector<Word> reg(program.registers);
                bool passes = true;
                for (int v = 0; v < 2; ++v) {
                    for (size_t q = 0; q < cell->pins.size(); ++q) {
                        const PinSite &side = m.pins[first + q];
                        reg[q] = side.net >= 0 && !side.output ? capture_values[side.net] : word_x();
                    }
                    reg[p] = word_const(v);
                    Word r = eval_program(program, reg.data());
                    if (!(v ? r.one == ~0ull : r.zero == ~0ull)) passes = false;
                }
                functional = passes;
            }
            if (!functional) sink_pin[first + p] = 1;
        }
    }

    // Backward through cells other than flops and macros
    std::vector<int> driver(m.nets.size(), -1);
    for (size_t s = 0; s < m.pins.size(); ++s)
        if (m.pins[s].output && m.pins[s].net >= 0) driver[m.pins[s].net] = (int)s;

    // The chain end passes the select and the buffers behind it to the scan output, so
    // their pins shift too; the select's functional input does not
    std::vector<char> select(m.nl.instances.size(), 0);
    for (const auto &chain : m.chains) {
        select[chain.select_inst] = 1;
        int net = m.nl.ports[chain.out_port].net;
        for (int guard = 0; guard < 100 && net >= 0 && driver[net] >= 0; ++guard) {
            int inst = m.pins[driver[net]].inst;
            if (inst == chain.select_inst) break;
            int next = -1;
            const LibCell *cell = m.nl.instances[inst].cell;
            for (size_t p = 0; p < cell->pins.size(); ++p) {
                int s = m.inst_first_pin[inst] + (int)p;
                if (m.pins[s].output || m.pins[s].net < 0) continue;
                sink_pin[s] = 1;
                next = m.pins[s].net;
            }
            net = next;
        }
    }
    std::vector<char> shift_net(m.nets.size(), 0);
    std::deque<int> queue;
    for (size_t s = 0; s < m.pins.size(); ++s) {
        if (!sink_pin[s] || m.pins[s].net < 0 || m.pins[s].output) continue;
        if (!shift_net[m.pins[s].net]) {
            shift_net[m.pins[s].net] = 1;
            queue.push_back(m.pins[s].net);
        }
    }
    while (!queue.empty()) {
        int net = queue.front();
        queue.pop_front();
        int d = driver[net];
        if (d < 0) continue;
        int inst = m.pins[d].inst;
        InstKind kind = m.inst_kind[inst];
        if (kind == InstKind::Flop || kind == InstKind::BlackBox || select[inst]) continue;
        const LibCell *cell = m.nl.instances[inst].cell;
        for (size_t p = 0; p < cell->pins.size(); ++p) {
            const PinSite &site = m.pins[m.inst_first_pin[inst] + p];
            if (site.output || site.net < 0) continue;
            // scan_en on SCE opens every clock gate in shift, so GATE does not matter there
            if (kind == InstKind::ClockGate && !cell->pins[p].gate_clock && !cell->pins[p].gate_test) continue;
            if (!shift_net[site.net]) {
                shift_net[site.net] = 1;
                queue.push_back(site.net);
            }
        }
    }
    for (auto &f : faults) {
        const PinSite &site = m.pins[f.site];
        if (site.net < 0) continue;
        if (site.output) {
            f.shift = shift_net[site.net];
        } else {
            bool on = sink_pin[f.site];
            if (!on) {
                const LibCell *cell = m.nl.instances[site.inst].cell;
                InstKind kind = m.inst_kind[site.inst];
                bool gate_enable = kind == InstKind::ClockGate && m.lib_pin(site).gate_enable;
                if (kind != InstKind::Flop && kind != InstKind::BlackBox && !gate_enable && !select[site.inst])
                    for (size_t p = 0; p < cell->pins.size(); ++p) {
                        const PinSite &o = m.pins[m.inst_first_pin[site.inst] + p];
                        if (o.output && o.net >= 0 && shift_net[o.net]) on = true;
                    }
            }
            f.shift = on;
        }
    }
}

}  // namespace atpg
