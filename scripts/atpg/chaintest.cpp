// ------------------------------------------------------------------------------
// chaintest.cpp    Chain test simulation in the shift frame
// ------------------------------------------------------------------------------

#include "chaintest.hpp"

#include <algorithm>

namespace atpg {

ChainTest::ChainTest(const Model &model, const Simulator &simulator) : m(model), sim(simulator) {
    // Flop pins that matter while scan_en is 1: scan data, scan enable, clear and preset
    role_of_site.assign(m.pins.size(), 0);
    for (const auto &flop : m.flops) {
        const LibCell *cell = m.nl.instances[flop.inst].cell;
        int first = m.inst_first_pin[flop.inst];
        for (const std::string *text : {&cell->clear, &cell->preset}) {
            if (text->empty()) continue;
            Expr e;
            std::string error;
            if (!parse_expr(*text, [&](const std::string &n) { return cell->find_pin(n); }, e, error)) continue;
            std::vector<int> vars;
            collect_vars(e, vars);
            for (int v : vars) role_of_site[first + v] = 2;
        }
        if (flop.scan_enable_pin >= 0) role_of_site[flop.scan_enable_pin] = 2;
        if (flop.scan_in_pin >= 0) role_of_site[flop.scan_in_pin] = 1;
    }
    shift_ports.assign(m.nets.size(), word_x());
    sim.set_port_values(shift_ports, true);
}

int ChainTest::expected(int chain, int j) const {
    int length = (int)m.chains[chain].flops.size();
    if (j >= length) return -1;
    return load_bit(shift_cycles - length + j);
}

void ChainTest::check_shift(uint64_t seed) const {
    std::vector<Word> value(m.nets.size(), word_x());
    sim.set_port_values(value, true);
    Random random(seed);
    for (const auto &flop : m.flops) {
        uint64_t bits = random.next();
        value[flop.state_net] = Word{bits, ~bits};
    }
    for (const auto &chain : m.chains) {
        uint64_t bits = random.next();
        value[m.nl.ports[chain.in_port].net] = Word{bits, ~bits};
    }
    sim.evaluate(value);
    for (const auto &chain : m.chains) {
        for (size_t p = 0; p < chain.flops.size(); ++p) {
            const Flop &flop = m.flops[chain.flops[p]];
            Word expect = p == 0 ? value[m.nl.ports[chain.in_port].net] : value[m.flops[chain.flops[p - 1]].state_net];
            if (!same(value[flop.capture_net], expect))
                fail(format("chain %d does not shift into %s in the shift frame", chain.index,
                            m.nl.instances[flop.inst].name.c_str()));
        }
        Word last = value[m.flops[chain.flops.back()].state_net];
        if (!same(value[m.nl.ports[chain.out_port].net], last))
            fail(format("scan output of chain %d does not show its last flop in the shift frame", chain.index));
    }
}

void ChainTest::prepare() {
    words_ = (m.nets.size() + 63) / 64;
    good_one_.assign(words_ * cycles, 0);
    good_zero_.assign(words_ * cycles, 0);
    std::vector<Word> value(m.nets.size(), word_x()), state(m.flops.size(), word_x());
    for (int cycle = 0; cycle < cycles; ++cycle) {
        int window = cycle / shift_cycles, j = cycle % shift_cycles;
        bool unload = window > 0;
        value = shift_ports;
        for (size_t f = 0; f < m.flops.size(); ++f) value[m.flops[f].state_net] = state[f];
        for (const auto &chain : m.chains)
            value[m.nl.ports[chain.in_port].net] = scan_in_of(window, j);
        sim.evaluate(value);
        for (size_t n = 0; n < m.nets.size(); ++n) {
            size_t index = (size_t)cycle * words_ + (n >> 6);
            if (value[n].one & 1) good_one_[index] |= 1ull << (n & 63);
            if (value[n].zero & 1) good_zero_[index] |= 1ull << (n & 63);
        }
        if (unload)
            for (const auto &chain : m.chains) {
                int e = expected(chain.index, j);
                const Word &seen = value[m.nl.ports[chain.out_port].net];
                if (e >= 0 && !(e ? seen.one & 1 : seen.zero & 1))
                    fail(format("the good machine does not unload the chain test on chain %d at bit %d", chain.index, j));
            }
        for (size_t f = 0; f < m.flops.size(); ++f) state[f] = value[m.flops[f].capture_net];
    }
}

void ChainTest::init_scratch(Scratch &s) const {
    s.value.assign(m.nets.size(), word_x());
    s.node_mark.assign(m.nodes.size(), 0);
    s.force_mark.assign(m.nodes.size(), 0);
    s.force_index.assign(m.nodes.size(), -1);
    s.queued.assign(m.nodes.size(), 0);
    s.net_mark.assign(m.nets.size(), 0);
    s.stem_mark.assign(m.nets.size(), 0);
    s.differs.assign(m.nets.size(), 0);
    s.watch_mark.assign(m.flops.size(), 0);
    s.buckets.assign(m.max_level + 1, {});
    s.chain.assign(m.chains.size(), {});
    s.chain_differs.assign(m.chains.size(), {});
    for (const auto &chain : m.chains) {
        s.chain[chain.index].assign(chain.flops.size(), word_x());
        s.chain_differs[chain.index].assign(chain.flops.size(), 0);
    }
}

uint64_t ChainTest::run(const std::vector<FaultSpec> &group, Scratch &s) const {
    // The one flop a fault reaches through its controls starts at 0 in one run and at 1
    // in the other; every other flop starts unknown, so both runs together cover any start
    uint64_t split = 0;
    uint64_t first = run_once(group, s, 0, split);
    if (!(first & split)) return first;
    return (first & ~split) | (first & run_once(group, s, 1, split));
}

uint64_t ChainTest::run_once(const std::vector<FaultSpec> &group, Scratch &s, int start, uint64_t &split) const {
    int slots = (int)group.size();
    uint64_t all = slots >= 64 ? ~0ull : (1ull << slots) - 1;

    // Flops whose shift-frame next state a fault reaches: 1 through scan data, 2 through controls
    std::vector<int> flop_role(m.flops.size(), 0);
    std::vector<char> port_reached(m.chains.size(), 0);
    std::vector<int> touched_flops;
    std::vector<uint64_t> port_slots(m.chains.size(), 0);
    std::vector<std::vector<int>> last_position(group.size(), std::vector<int>(m.chains.size(), -1));
    std::vector<int> single_flop(group.size(), -1);
    std::vector<int> full_count(group.size(), 0);
    std::vector<int> cone;
    for (int slot = 0; slot < slots; ++slot) {
        const FaultSpec &fault = group[slot];
        cone.clear();
        uint32_t cone_stamp = ++s.stamp;
        auto add = [&](int node) {
            if (s.node_mark[node] == cone_stamp) return;
            s.node_mark[node] = cone_stamp;
            cone.push_back(node);
        };
        auto note_capture = [&](int node, int index) {
            const Node &n = m.nodes[node];
            if (n.kind != NodeKind::Capture) return;
            int site = m.node_pin_site[n.in_begin + index];
            int role = site < 0 ? 2 : role_of_site[site];
            if (role == 0) return;
            if (!flop_role[n.flop]) touched_flops.push_back(n.flop);
            flop_role[n.flop] = std::max(flop_role[n.flop], role);
            const Flop &flop = m.flops[n.flop];
            int &last = last_position[slot][flop.chain];
            last = std::max(last, flop.position);
            if (role == 2 && single_flop[slot] != n.flop) {
                single_flop[slot] = n.flop;
                full_count[slot]++;
            }
        };
        auto reach = [&](const PinRead &r) {
            note_capture(r.node, r.index);
            add(r.node);
        };
        if (fault.net >= 0) {
            const NetInfo &info = m.nets[fault.net];
            for (int k = 0; k < info.fanout_count; ++k) reach(m.fanout[info.fanout_begin + k]);
        } else {
            const PinSite &site = m.pins[fault.site];
            for (int k = 0; k < site.read_count; ++k) reach(m.pin_reads[site.read_begin + k]);
        }
        for (size_t q = 0; q < cone.size(); ++q) {
            const Node &n = m.nodes[cone[q]];
            int obs = sim.obs_of_node[cone[q]];
            if (obs >= 0 && obs < (int)m.chains.size()) {
                port_reached[obs] = 1;
                port_slots[obs] |= 1ull << slot;
            }
            if (n.out < 0 || n.kind == NodeKind::Capture) continue;
            const NetInfo &info = m.nets[n.out];
            for (int k = 0; k < info.fanout_count; ++k) reach(m.fanout[info.fanout_begin + k]);
        }
    }
    split = 0;
    for (int slot = 0; slot < slots; ++slot)
        if (full_count[slot] == 1) split |= 1ull << slot;

    // Fan-in of what the shift needs; data inputs of scan-data-only flops keep good values,
    // which the scan enable at 1 masks anyway
    uint32_t stamp = ++s.stamp;
    std::vector<int> relevant, watched, stack;
    auto need_net = [&](int net) {
        if (s.net_mark[net] == stamp) return;
        s.net_mark[net] = stamp;
        const NetInfo &info = m.nets[net];
        if (info.source == Source::Node) stack.push_back(net);
        else if (info.source == Source::State && s.watch_mark[info.state] != stamp) {
            s.watch_mark[info.state] = stamp;
            watched.push_back(info.state);
        }
    };
    auto need_node = [&](int node, bool all_inputs) {
        if (s.node_mark[node] == stamp) return;
        s.node_mark[node] = stamp;
        relevant.push_back(node);
        const Node &n = m.nodes[node];
        for (int k = 0; k < n.in_count; ++k) {
            int site = m.node_pin_site[n.in_begin + k];
            if (!all_inputs && site >= 0 && role_of_site[site] == 0) continue;
            need_net(m.node_inputs[n.in_begin + k]);
        }
    };
    for (int f : touched_flops) need_node(m.flops[f].capture_node, flop_role[f] == 2);
    for (const auto &chain : m.chains)
        if (port_reached[chain.index]) need_node(m.output_node[chain.index], true);
    while (!stack.empty()) {
        int net = stack.back();
        stack.pop_back();
        need_node(m.nets[net].driver, true);
    }
    for (const auto &chain : m.chains) {
        int last = chain.flops.back();
        if (!port_reached[chain.index] && s.watch_mark[last] != stamp) {
            s.watch_mark[last] = stamp;
            watched.push_back(last);
        }
    }

    // Fault injection per slot
    struct Force {
        int index;
        uint64_t one, zero;
    };
    std::vector<std::vector<Force>> node_forces;
    std::vector<int> forced_nodes;
    std::vector<std::pair<int, Force>> net_forces;
    for (int slot = 0; slot < slots; ++slot) {
        const FaultSpec &fault = group[slot];
        uint64_t bit = 1ull << slot;
        Force force{-1, fault.value ? bit : 0, fault.value ? 0 : bit};
        if (fault.net >= 0) {
            bool merged = false;
            for (auto &nf : net_forces)
                if (nf.first == fault.net) {
                    nf.second.one |= force.one;
                    nf.second.zero |= force.zero;
                    merged = true;
                }
            if (!merged) net_forces.push_back({fault.net, force});
            continue;
        }
        const PinSite &site = m.pins[fault.site];
        for (int k = 0; k < site.read_count; ++k) {
            const PinRead &r = m.pin_reads[site.read_begin + k];
            if (s.node_mark[r.node] != stamp) continue;
            if (s.force_mark[r.node] != stamp) {
                s.force_mark[r.node] = stamp;
                s.force_index[r.node] = (int)node_forces.size();
                node_forces.emplace_back();
                forced_nodes.push_back(r.node);
            }
            force.index = r.index;
            node_forces[s.force_index[r.node]].push_back(force);
        }
    }
    for (auto &nf : net_forces) s.stem_mark[nf.first] = stamp;
    auto apply = [](Word &w, uint64_t one, uint64_t zero) {
        uint64_t mask = one | zero;
        w.one = (w.one & ~mask) | one;
        w.zero = (w.zero & ~mask) | zero;
    };

    // Start state; a flag beside each value says whether it differs from the good machine,
    // and it travels with the value along the chain
    for (size_t c = 0; c < s.chain.size(); ++c) {
        std::fill(s.chain[c].begin(), s.chain[c].end(), word_x());
        std::fill(s.chain_differs[c].begin(), s.chain_differs[c].end(), 0);
    }
    std::vector<int> offset(m.chains.size(), 0);
    for (int slot = 0; slot < slots; ++slot) {
        if (!((split >> slot) & 1)) continue;
        const Flop &flop = m.flops[single_flop[slot]];
        Word &w = s.chain[flop.chain][flop.position];
        if (start) w.one |= 1ull << slot;
        else w.zero |= 1ull << slot;
        s.chain_differs[flop.chain][flop.position] = 1;
    }
    auto index_of = [&](int f) {
        const Flop &flop = m.flops[f];
        int length = (int)s.chain[flop.chain].size();
        int index = flop.position + offset[flop.chain];
        return index >= length ? index - length : index;
    };
    auto state_of = [&](int f) -> Word & { return s.chain[m.flops[f].chain][index_of(f)]; };

    std::vector<uint64_t> stopped(touched_flops.size(), ~0ull);
    std::vector<Word> next(touched_flops.size());
    uint64_t detected = 0;
    Word reg[256];

    // Event-driven difference against the stored good machine, within the relevant nodes
    uint64_t retired = 0;
    for (int cycle = 0; cycle < cycles && detected != all; ++cycle) {
        uint32_t now = ++s.cycle_stamp;

        // A detected fault is taken out: its injection stops and its state returns to good
        if (uint64_t fresh = detected & ~retired) {
            retired |= fresh;
            for (auto &list : node_forces)
                for (auto &f : list) {
                    f.one &= ~fresh;
                    f.zero &= ~fresh;
                }
            for (auto &nf : net_forces) {
                nf.second.one &= ~fresh;
                nf.second.zero &= ~fresh;
            }
            for (size_t f = 0; f < m.flops.size(); ++f) {
                int index = index_of((int)f);
                int c = m.flops[f].chain;
                if (!s.chain_differs[c][index]) continue;
                Word &w = s.chain[c][index];
                Word g = good(cycle, m.flops[f].state_net);
                w.one = (w.one & ~fresh) | (g.one & fresh);
                w.zero = (w.zero & ~fresh) | (g.zero & fresh);
                s.chain_differs[c][index] = !same(w, g);
            }
        }

        int window = cycle / shift_cycles, j = cycle % shift_cycles;
        bool unload = window > 0;
        int low = m.max_level + 1, high = -1;
        auto push = [&](int node) {
            if (s.node_mark[node] != stamp || s.queued[node] == now) return;
            s.queued[node] = now;
            int level = m.nodes[node].level;
            s.buckets[level].push_back(node);
            low = std::min(low, level);
            high = std::max(high, level);
        };
        auto mark_diff = [&](int net, const Word &w) {
            s.value[net] = w;
            s.differs[net] = now;
            const NetInfo &info = m.nets[net];
            for (int k = 0; k < info.fanout_count; ++k) push(m.fanout[info.fanout_begin + k].node);
        };
        auto current = [&](int net) { return s.differs[net] == now ? s.value[net] : good(cycle, net); };

        for (int f : watched) {
            int index = index_of(f);
            int c = m.flops[f].chain;
            if (s.chain_differs[c][index]) mark_diff(m.flops[f].state_net, s.chain[c][index]);
        }
        for (const auto &nf : net_forces) {
            Word w = good(cycle, nf.first);
            apply(w, nf.second.one, nf.second.zero);
            if (!same(w, good(cycle, nf.first))) mark_diff(nf.first, w);
        }
        for (int node : forced_nodes) push(node);
        for (int level = low; level <= high; ++level) {
            auto &bucket = s.buckets[level];
            for (size_t b = 0; b < bucket.size(); ++b) {
                int node = bucket[b];
                const Node &n = m.nodes[node];
                if (n.out < 0) continue;
                const int *in = &m.node_inputs[n.in_begin];
                for (int k = 0; k < n.in_count; ++k) reg[k] = current(in[k]);
                if (s.force_mark[node] == stamp)
                    for (const Force &f : node_forces[s.force_index[node]]) apply(reg[f.index], f.one, f.zero);
                Word out = eval_program(m.programs[n.program], reg);
                if (s.stem_mark[n.out] == stamp)
                    for (const auto &nf : net_forces)
                        if (nf.first == n.out) apply(out, nf.second.one, nf.second.zero);
                if (!same(out, good(cycle, n.out))) mark_diff(n.out, out);
                else if (s.differs[n.out] == now) s.differs[n.out] = 0;
            }
            bucket.clear();
            if (level >= high) break;
        }

        // Strobe before the shift edge
        if (unload) {
            for (const auto &chain : m.chains) {
                int e = expected(chain.index, j);
                if (e < 0) continue;
                Word seen = port_reached[chain.index] ? current(m.nl.ports[chain.out_port].net)
                                                      : state_of(chain.flops.back());
                detected |= (e ? seen.zero : seen.one) & all;
            }
        }

        for (size_t k = 0; k < touched_flops.size(); ++k) {
            const Flop &flop = m.flops[touched_flops[k]];
            next[k] = current(flop.capture_net);
            if (flop_role[touched_flops[k]] == 2 && flop.enable_net >= 0) stopped[k] &= current(flop.enable_net).zero;
            else stopped[k] = 0;
        }
        Word scan_in = scan_in_of(window, j);
        for (const auto &chain : m.chains) {
            int length = (int)chain.flops.size();
            offset[chain.index] = offset[chain.index] == 0 ? length - 1 : offset[chain.index] - 1;
            s.chain[chain.index][offset[chain.index]] = scan_in;
            s.chain_differs[chain.index][offset[chain.index]] = 0;
        }
        for (size_t k = 0; k < touched_flops.size(); ++k) {
            int f = touched_flops[k];
            int index = index_of(f);
            int c = m.flops[f].chain;
            s.chain[c][index] = next[k];
            s.chain_differs[c][index] = cycle + 1 < cycles && !same(next[k], good(cycle + 1, m.flops[f].state_net));
        }
    }

    // A flop whose clock enable a fault holds off for the whole test shifts a constant,
    // which reaches the scan output when no later flop of its chain is disturbed
    for (size_t k = 0; k < touched_flops.size(); ++k) {
        const Flop &flop = m.flops[touched_flops[k]];
        for (int slot = 0; slot < slots; ++slot) {
            if (!((stopped[k] >> slot) & 1)) continue;
            if (last_position[slot][flop.chain] == flop.position && !((port_slots[flop.chain] >> slot) & 1))
                detected |= 1ull << slot;
        }
    }
    return detected & all;
}

}  // namespace atpg
