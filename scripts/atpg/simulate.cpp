// ------------------------------------------------------------------------------
// simulate.cpp    Good-machine and parallel-pattern fault simulation
// ------------------------------------------------------------------------------

#include "simulate.hpp"

namespace atpg {

Simulator::Simulator(const Model &model) : m(model) {
    pattern_bits = (int)(m.flops.size() + m.capture_inputs.size());
    observations = (int)(m.strobed_outputs.size() + m.flops.size());
    obs_of_node.assign(m.nodes.size(), -1);
    obs_net.assign(observations, -1);
    for (size_t k = 0; k < m.strobed_outputs.size(); ++k) {
        obs_of_node[m.output_node[k]] = (int)k;
        obs_net[k] = m.nl.ports[m.strobed_outputs[k]].net;
    }
    for (size_t f = 0; f < m.flops.size(); ++f) {
        int obs = (int)(m.strobed_outputs.size() + f);
        obs_of_node[m.flops[f].capture_node] = obs;
        obs_net[obs] = m.flops[f].capture_net;
    }
}

Pattern Simulator::empty_pattern() const {
    Pattern p;
    p.bits.assign((pattern_bits + 63) / 64, 0);
    return p;
}

void Simulator::set_port_values(std::vector<Word> &value, bool shift) const {
    for (size_t n = 0; n < m.nets.size(); ++n) {
        const NetInfo &info = m.nets[n];
        switch (info.source) {
        case Source::ConstZero: value[n] = word_const(0); break;
        case Source::ConstOne: value[n] = word_const(1); break;
        case Source::Port:
            switch (m.port_role[info.port]) {
            case PortRole::Hold0: value[n] = word_const(0); break;
            case PortRole::Hold1: value[n] = word_const(1); break;
            case PortRole::ScanClock: value[n] = word_const(0); break;
            case PortRole::ScanEnable: value[n] = word_const(shift ? 1 : 0); break;
            case PortRole::CaptureInput: value[n] = shift ? word_const(0) : word_x(); break;
            case PortRole::Unused: value[n] = word_x(); break;
            }
            break;
        case Source::Node: break;
        default: value[n] = word_x(); break;
        }
    }
}

void Simulator::evaluate(std::vector<Word> &value) const {
    Word reg[256];
    for (int i : m.order) {
        const Node &node = m.nodes[i];
        if (node.out < 0) continue;
        const Program &program = m.programs[node.program];
        const int *in = &m.node_inputs[node.in_begin];
        for (int k = 0; k < node.in_count; ++k) reg[k] = value[in[k]];
        value[node.out] = eval_program(program, reg);
    }
}

void Simulator::good(const std::vector<const Pattern *> &block, std::vector<Word> &value) const {
    value.assign(m.nets.size(), word_x());
    set_port_values(value, false);
    int count = (int)block.size();
    uint64_t valid = count >= 64 ? ~0ull : ((1ull << count) - 1);
    auto load = [&](int bit, int net) {
        uint64_t ones = 0;
        for (int p = 0; p < count; ++p)
            if (block[p]->get(bit)) ones |= 1ull << p;
        value[net] = Word{ones, ~ones & valid};
    };
    for (size_t f = 0; f < m.flops.size(); ++f) load((int)f, m.flops[f].state_net);
    for (size_t k = 0; k < m.capture_inputs.size(); ++k) {
        int port = m.capture_inputs[k];
        if (m.port_role[port] != PortRole::CaptureInput) continue;
        load((int)(m.flops.size() + k), m.nl.ports[port].net);
    }
    evaluate(value);
}

void Simulator::init_scratch(Scratch &s) const {
    s.faulty.assign(m.nets.size(), word_x());
    s.stamp.assign(m.nets.size(), 0);
    s.queued.assign(m.nodes.size(), 0);
    s.buckets.assign(m.max_level + 1, {});
    s.current = 0;
}

uint64_t Simulator::detect(const FaultSpec &fault, const std::vector<Word> &good, uint64_t valid, Scratch &s,
                           std::vector<Observation> *observed, uint64_t *possible) const {
    uint32_t stamp = ++s.current;
    if (stamp == 0) {
        std::fill(s.stamp.begin(), s.stamp.end(), 0);
        std::fill(s.queued.begin(), s.queued.end(), 0);
        stamp = s.current = 1;
    }
    const Word forced = word_const(fault.value);
    int low = m.max_level + 1, high = -1;
    auto push = [&](int node) {
        if (s.queued[node] == stamp) return;
        s.queued[node] = stamp;
        int level = m.nodes[node].level;
        s.buckets[level].push_back(node);
        if (level < low) low = level;
        if (level > high) high = level;
    };
    auto push_fanout = [&](int net) {
        const NetInfo &info = m.nets[net];
        for (int k = 0; k < info.fanout_count; ++k) push(m.fanout[info.fanout_begin + k].node);
    };

    int pin_begin = 0, pin_count = 0;
    if (fault.net >= 0) {
        if (same(forced, good[fault.net])) return 0;
        s.faulty[fault.net] = forced;
        s.stamp[fault.net] = stamp;
        push_fanout(fault.net);
    } else {
        const PinSite &site = m.pins[fault.site];
        pin_begin = site.read_begin;
        pin_count = site.read_count;
        for (int k = 0; k < pin_count; ++k) push(m.pin_reads[pin_begin + k].node);
    }

    uint64_t detected = 0;
    Word reg[256];
    for (int level = low; level <= high; ++level) {
        auto &bucket = s.buckets[level];
        for (size_t b = 0; b < bucket.size(); ++b) {
            int i = bucket[b];
            const Node &node = m.nodes[i];
            if (node.out < 0) continue;
            const int *in = &m.node_inputs[node.in_begin];
            for (int k = 0; k < node.in_count; ++k) {
                int net = in[k];
                reg[k] = s.stamp[net] == stamp ? s.faulty[net] : good[net];
            }
            for (int k = 0; k < pin_count; ++k)
                if (m.pin_reads[pin_begin + k].node == i) reg[m.pin_reads[pin_begin + k].index] = forced;
            Word result = eval_program(m.programs[node.program], reg);
            if (node.out == fault.net) continue;
            int obs = obs_of_node[i];
            if (obs >= 0) {
                const Word &g = good[node.out];
                if (possible) *possible |= (g.one | g.zero) & ~(result.one | result.zero) & valid;
                uint64_t diff = differ(good[node.out], result) & valid;
                if (diff) {
                    detected |= diff;
                    if (observed) observed->push_back(Observation{obs, diff});
                }
            }
            if (!same(result, good[node.out])) {
                s.faulty[node.out] = result;
                s.stamp[node.out] = stamp;
                push_fanout(node.out);
            }
        }
        bucket.clear();
    }
    return detected;
}

}  // namespace atpg
