// ------------------------------------------------------------------------------
// resettest.cpp    Reset pattern: the clears and presets pulsed
// ------------------------------------------------------------------------------

#include "resettest.hpp"

#include <algorithm>
#include <map>

namespace atpg {

struct ResetTest::Forces {
    struct Force {
        int index;
        uint64_t one, zero;
    };
    std::vector<int> net_index, node_index, site_index;
    std::vector<std::pair<uint64_t, uint64_t>> net_masks, site_masks;
    std::vector<std::vector<Force>> node_forces;
    std::vector<int> source_nets;

    explicit Forces(const Model &m) : net_index(m.nets.size(), -1), node_index(m.nodes.size(), -1), site_index(m.pins.size(), -1) {}
};

static Expr renumber(const Expr &e, const std::vector<int> &map) {
    if (e.kind == Expr::Var) return Expr::variable(map[e.var]);
    Expr copy = e;
    for (auto &arg : copy.args) arg = renumber(arg, map);
    return copy;
}

static void apply(Word &w, uint64_t one, uint64_t zero) {
    uint64_t mask = one | zero;
    w.one = (w.one & ~mask) | one;
    w.zero = (w.zero & ~mask) | zero;
}

ResetTest::ResetTest(const Model &model, const Simulator &simulator) : m(model), sim(simulator) {
    int port = m.nl.find_port("rst_n");
    if (port < 0 || m.port_role[port] != PortRole::Hold1) fail("rst_n is not a port held at 1 in the test frames");
    reset_net_ = m.nl.ports[port].net;

    // Next state while no clock edge comes: clear, else preset, else the state
    std::map<std::string, int> program_of_cell;
    std::map<std::string, std::vector<int>> vars_of_cell;
    flops_.resize(m.flops.size());
    for (size_t f = 0; f < m.flops.size(); ++f) {
        const Flop &flop = m.flops[f];
        const LibCell *cell = m.nl.instances[flop.inst].cell;
        auto found = program_of_cell.find(cell->name);
        if (found == program_of_cell.end()) {
            Expr clear = Expr::constant(0), preset = Expr::constant(0);
            std::vector<int> vars;
            for (auto [text, target] : {std::make_pair(&cell->clear, &clear), std::make_pair(&cell->preset, &preset)}) {
                if (text->empty()) continue;
                std::string error;
                if (!parse_expr(*text, [&](const std::string &n) { return cell->find_pin(n); }, *target, error))
                    fail("cannot read the clear or preset of " + cell->name + ": " + error);
                collect_vars(*target, vars);
            }
            std::sort(vars.begin(), vars.end());
            vars.erase(std::unique(vars.begin(), vars.end()), vars.end());
            int pin_count = (int)cell->pins.size();
            Expr next = Expr::make(Expr::Mux, {clear, Expr::constant(0),
                                               Expr::make(Expr::Mux, {preset, Expr::constant(1), Expr::variable(pin_count)})});
            std::vector<int> map(pin_count + 1, -1);
            for (size_t k = 0; k < vars.size(); ++k) map[vars[k]] = (int)k;
            map[pin_count] = (int)vars.size();
            programs_.push_back(compile(renumber(next, map), (int)vars.size() + 1));
            found = program_of_cell.emplace(cell->name, (int)programs_.size() - 1).first;
            vars_of_cell[cell->name] = vars;
        }
        FlopReset &r = flops_[f];
        r.program = found->second;
        int first = m.inst_first_pin[flop.inst];
        for (int v : vars_of_cell[cell->name]) {
            r.nets.push_back(m.pins[first + v].net);
            r.sites.push_back(first + v);
        }
        r.nets.push_back(flop.state_net);
        r.sites.push_back(-1);
    }
    frame(pulse_values_, true);
    frame(strobe_values_, false);
}

void ResetTest::frame(std::vector<Word> &value, bool pulse) const {
    value.assign(m.nets.size(), word_x());
    sim.set_port_values(value, true);
    if (pulse) value[reset_net_] = word_const(0);
}

void ResetTest::evaluate(const Forces &forces, std::vector<Word> &value) const {
    for (int net : forces.source_nets) {
        const auto &mask = forces.net_masks[forces.net_index[net]];
        apply(value[net], mask.first, mask.second);
    }
    Word reg[256];
    for (int i : m.order) {
        const Node &node = m.nodes[i];
        if (node.out < 0) continue;
        const int *in = &m.node_inputs[node.in_begin];
        for (int k = 0; k < node.in_count; ++k) reg[k] = value[in[k]];
        if (forces.node_index[i] >= 0)
            for (const auto &f : forces.node_forces[forces.node_index[i]]) apply(reg[f.index], f.one, f.zero);
        Word out = eval_program(m.programs[node.program], reg);
        int forced = forces.net_index[node.out];
        if (forced >= 0) apply(out, forces.net_masks[forced].first, forces.net_masks[forced].second);
        value[node.out] = out;
    }
}

void ResetTest::settle(const Forces &forces, std::vector<Word> &state, std::vector<Word> &value) const {
    // A cleared flop can feed another clear, so the pulse is evaluated until nothing moves
    Word reg[64];
    for (int round = 0; round < 8; ++round) {
        value = pulse_values_;
        for (size_t f = 0; f < m.flops.size(); ++f) value[m.flops[f].state_net] = state[f];
        evaluate(forces, value);
        bool moved = false;
        for (size_t f = 0; f < m.flops.size(); ++f) {
            const FlopReset &r = flops_[f];
            for (size_t k = 0; k < r.nets.size(); ++k) {
                reg[k] = r.nets[k] >= 0 ? value[r.nets[k]] : word_x();
                int site = r.sites[k];
                if (site >= 0 && forces.site_index[site] >= 0) {
                    const auto &mask = forces.site_masks[forces.site_index[site]];
                    apply(reg[k], mask.first, mask.second);
                }
            }
            reg[r.nets.size() - 1] = state[f];
            Word next = eval_program(programs_[r.program], reg);
            if (!same(next, state[f])) moved = true;
            state[f] = next;
        }
        if (!moved) return;
    }
    fail("the reset pulse does not settle within 8 rounds");
}

void ResetTest::strobe(const Forces &forces, const std::vector<Word> &state, std::vector<Word> &value) const {
    value = strobe_values_;
    for (size_t f = 0; f < m.flops.size(); ++f) value[m.flops[f].state_net] = state[f];
    evaluate(forces, value);
}

Pattern ResetTest::make_pattern(uint64_t seed) const {
    Forces none(m);
    std::vector<Word> value = pulse_values_;
    evaluate(none, value);
    Pattern p = sim.empty_pattern();
    Random random(seed);
    Word reg[64];
    for (size_t f = 0; f < m.flops.size(); ++f) {
        const FlopReset &r = flops_[f];
        for (size_t k = 0; k + 1 < r.nets.size(); ++k) reg[k] = r.nets[k] >= 0 ? value[r.nets[k]] : word_x();
        reg[r.nets.size() - 1] = word_const(0);
        Word from_zero = eval_program(programs_[r.program], reg);
        reg[r.nets.size() - 1] = word_const(1);
        Word from_one = eval_program(programs_[r.program], reg);
        bool bit = random.next() & 1;
        if (from_one.zero == ~0ull) bit = true;
        else if (from_zero.one == ~0ull) bit = false;
        p.set((int)f, bit);
    }
    return p;
}

void ResetTest::prepare(const Pattern &pattern) {
    load_.resize(m.flops.size());
    for (size_t f = 0; f < m.flops.size(); ++f) load_[f] = word_const(pattern.get((int)f));
    for (size_t k = 0; k < m.capture_inputs.size(); ++k)
        if (pattern.get((int)(m.flops.size() + k))) fail("the reset pattern holds its inputs at 0");
    Forces none(m);
    std::vector<Word> value;
    good_state_ = load_;
    settle(none, good_state_, value);
    cleared_ = preset_ = 0;
    for (size_t f = 0; f < m.flops.size(); ++f) {
        if (same(load_[f], word_const(1)) && same(good_state_[f], word_const(0))) ++cleared_;
        if (same(load_[f], word_const(0)) && same(good_state_[f], word_const(1))) ++preset_;
    }
    strobe(none, good_state_, value);
    good_outputs_.assign(m.strobed_outputs.size(), word_x());
    for (size_t k = 0; k < m.strobed_outputs.size(); ++k) good_outputs_[k] = value[sim.obs_net[k]];
}

uint64_t ResetTest::run(const std::vector<FaultSpec> &group, std::vector<std::vector<int>> &observed) const {
    Forces forces(m);
    int slots = (int)group.size();
    for (int slot = 0; slot < slots; ++slot) {
        const FaultSpec &fault = group[slot];
        uint64_t bit = 1ull << slot;
        uint64_t one = fault.value ? bit : 0, zero = fault.value ? 0 : bit;
        if (fault.net >= 0) {
            int &index = forces.net_index[fault.net];
            if (index < 0) {
                index = (int)forces.net_masks.size();
                forces.net_masks.push_back({0, 0});
                if (m.nets[fault.net].source != Source::Node) forces.source_nets.push_back(fault.net);
            }
            forces.net_masks[index].first |= one;
            forces.net_masks[index].second |= zero;
            continue;
        }
        int &index = forces.site_index[fault.site];
        if (index < 0) {
            index = (int)forces.site_masks.size();
            forces.site_masks.push_back({0, 0});
        }
        forces.site_masks[index].first |= one;
        forces.site_masks[index].second |= zero;
        const PinSite &site = m.pins[fault.site];
        for (int k = 0; k < site.read_count; ++k) {
            const PinRead &r = m.pin_reads[site.read_begin + k];
            int &node = forces.node_index[r.node];
            if (node < 0) {
                node = (int)forces.node_forces.size();
                forces.node_forces.emplace_back();
            }
            forces.node_forces[node].push_back(Forces::Force{r.index, one, zero});
        }
    }

    std::vector<Word> state = load_, value;
    settle(forces, state, value);
    strobe(forces, state, value);

    uint64_t all = slots >= 64 ? ~0ull : (1ull << slots) - 1;
    uint64_t detected = 0;
    observed.assign(slots, {});
    auto note = [&](uint64_t diff, int obs) {
        diff &= all;
        detected |= diff;
        while (diff) {
            int slot = __builtin_ctzll(diff);
            diff &= diff - 1;
            observed[slot].push_back(obs);
        }
    };
    for (size_t k = 0; k < m.strobed_outputs.size(); ++k) note(differ(good_outputs_[k], value[sim.obs_net[k]]), (int)k);

    // The last flop of a chain shows only in the strobe before the first unload edge
    int outputs = (int)m.strobed_outputs.size();
    for (size_t f = 0; f < m.flops.size(); ++f) {
        const Flop &flop = m.flops[f];
        if (flop.position + 1 >= (int)m.chains[flop.chain].flops.size()) continue;
        note(differ(good_state_[f], state[f]), outputs + (int)f);
    }
    return detected;
}

}  // namespace atpg
