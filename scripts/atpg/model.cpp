// ------------------------------------------------------------------------------
// model.cpp    One-capture full-scan model of the chip
// ------------------------------------------------------------------------------

#include "model.hpp"

#include <algorithm>
#include <deque>
#include <fstream>
#include <map>
#include <set>
#include <sstream>
#include <unordered_map>

namespace atpg {

namespace {

// Pin use in test mode
const char *const clock_ports[] = {"scan_clk", "core_clk", "link_in_clk", "spi_sclk"};
const char *const scan_clock_name = "scan_clk";
const char *const scan_enable_name = "scan_en";
const std::pair<const char *, int> hold_ports[] = {
    {"test_mode", 1}, {"rst_n", 1}, {"core_clk", 0}, {"link_in_clk", 0}, {"spi_sclk", 0}};
const char *const extra_capture_inputs[] = {"link_in_fs", "field_marker", "spi_cs_n", "spi_io[0]",
                                            "spi_io[1]", "spi_io[2]", "spi_io[3]"};
const char *const extra_strobed_outputs[] = {"link_out_fs", "irq"};
const int chain_count = 16;


std::string scan_in_port(int c) { return "link_in_data[" + std::to_string(c) + "]"; }
std::string scan_out_port(int c) { return "link_out_data[" + std::to_string(c) + "]"; }

Expr parse_cell_expr(const LibCell &cell, const std::string &text, const std::string &what,
                     const std::function<int(const std::string &)> &extra = nullptr) {
    Expr e;
    std::string error;
    auto lookup = [&](const std::string &name) -> int {
        if (extra) {
            int v = extra(name);
            if (v != -1) return v;
        }
        return cell.find_pin(name);
    };
    if (!parse_expr(text, lookup, e, error))
        fail(format("Liberty cell %s: cannot parse %s \"%s\": %s", cell.name.c_str(), what.c_str(), text.c_str(),
                    error.c_str()));
    return e;
}

// Single variable, possibly inverted: returns the variable and sets the inversion
int single_var(const Expr &e, int &inverted) {
    inverted = 0;
    const Expr *p = &e;
    while (p->kind == Expr::Not) {
        inverted ^= 1;
        p = &p->args[0];
    }
    return p->kind == Expr::Var ? p->var : -1;
}

Expr remap(const Expr &e, const std::vector<int> &map) {
    if (e.kind == Expr::Var) return Expr::variable(map[e.var]);
    Expr copy = e;
    for (auto &arg : copy.args) arg = remap(arg, map);
    return copy;
}

bool table_zero(const std::vector<uint64_t> &t) {
    for (uint64_t w : t)
        if (w) return false;
    return true;
}

bool table_ones(const std::vector<uint64_t> &t, int count) {
    std::vector<uint64_t> all = truth_table(Expr::constant(1), count);
    return t == all;
}

}  // namespace

int Model::new_net(const std::string &name, Source source) {
    int id = (int)nets.size();
    nets.emplace_back();
    nets.back().source = source;
    model_net_names.push_back(name);
    return id;
}

int Model::intern_program(const std::string &key, const Expr &e, int inputs) {
    for (size_t i = 0; i < program_keys_.size(); ++i)
        if (program_keys_[i] == key) return (int)i;
    programs.push_back(compile(e, inputs));
    program_keys_.push_back(key);
    return (int)programs.size() - 1;
}

int Model::add_node(NodeKind kind, int program, const std::vector<int> &inputs,
                    const std::vector<int> &input_pins, int out, int inst, int flop) {
    Node n;
    n.kind = kind;
    n.program = program;
    n.in_begin = (int)node_inputs.size();
    n.in_count = (int)inputs.size();
    n.out = out;
    n.level = 0;
    n.inst = inst;
    n.flop = flop;
    for (size_t i = 0; i < inputs.size(); ++i) {
        node_inputs.push_back(inputs[i]);
        node_pin_site.push_back(input_pins[i]);
    }
    nodes.push_back(n);
    if (out >= 0) {
        if (nets[out].source == Source::Node)
            fail("net " + net_name(out) + " has two drivers in the model");
        nets[out].source = Source::Node;
        nets[out].driver = (int)nodes.size() - 1;
    }
    return (int)nodes.size() - 1;
}

int Model::pin_site(int inst, const std::string &pin) const {
    const LibCell *cell = nl.instances[inst].cell;
    if (!cell || inst_first_pin[inst] < 0) return -1;
    int lp = cell->find_pin(pin);
    if (lp < 0) return -1;
    return inst_first_pin[inst] + lp;
}

bool Model::is_buffer(int inst, bool &inverting, std::string &in_pin, std::string &out_pin) const {
    InstKind kind = inst_kind[inst];
    if (kind != InstKind::Comb && kind != InstKind::Pad) return false;
    const LibCell *cell = nl.instances[inst].cell;
    int outputs = 0;
    const LibPin *out = nullptr;
    for (const auto &p : cell->pins)
        if ((p.direction == Direction::Output || p.direction == Direction::Inout) && !p.function.empty() &&
            p.three_state.empty()) {
            ++outputs;
            out = &p;
        }
    if (outputs != 1) return false;
    Expr e = parse_cell_expr(*cell, out->function, "function");
    int inv;
    int var = single_var(e, inv);
    if (var < 0) return false;
    inverting = inv;
    in_pin = cell->pins[var].name;
    out_pin = out->name;
    return true;
}

// ------------------------------------------------------------------------------
// Instances and connectivity
// ------------------------------------------------------------------------------

void Model::classify_instances() {
    size_t count = nl.instances.size();
    inst_kind.assign(count, InstKind::Physical);
    for (size_t i = 0; i < count; ++i) {
        const LibCell *cell = nl.instances[i].cell;
        if (!cell || cell->filler || physical_cell(nl.instances[i].cell_name)) continue;
        if (cell->pad_cell) {
            inst_kind[i] = InstKind::Pad;
        } else if (cell->has_ff) {
            inst_kind[i] = InstKind::Flop;
        } else if (cell->has_latch) {
            inst_kind[i] = InstKind::Latch;
        } else if (!cell->gating_style.empty()) {
            inst_kind[i] = InstKind::ClockGate;
            ++clock_gate_count;
        } else {
            bool functions = false, outputs = false;
            for (const auto &p : cell->pins) {
                if (p.direction == Direction::Output || p.direction == Direction::Inout) {
                    outputs = true;
                    if (!p.function.empty()) functions = true;
                }
            }
            inst_kind[i] = functions ? InstKind::Comb : outputs ? InstKind::BlackBox : InstKind::Physical;
            if (functions)
                for (const auto &p : cell->pins)
                    if (p.direction == Direction::Output && p.function.empty())
                        fail("cell " + cell->name + " has an output without a function");
        }
    }
}

void Model::connect() {
    size_t net_count = nl.net_names.size();
    nets.assign(net_count, NetInfo());
    net_pins_.assign(net_count, {});
    net_driver_pin_.assign(net_count, -1);
    inst_first_pin.assign(nl.instances.size(), -1);

    for (size_t i = 0; i < nl.instances.size(); ++i) {
        if (inst_kind[i] == InstKind::Physical) continue;
        const Instance &inst = nl.instances[i];
        const LibCell *cell = inst.cell;
        inst_first_pin[i] = (int)pins.size();
        for (size_t p = 0; p < cell->pins.size(); ++p) {
            PinSite site;
            site.inst = (int)i;
            site.lib_pin = (int)p;
            site.net = NoNet;
            site.output = cell->pins[p].direction == Direction::Output ||
                          (cell->pins[p].direction == Direction::Inout && !cell->pad_cell);
            pins.push_back(site);
        }
        for (const auto &c : inst.connections) {
            int p = cell->find_pin(c.pin);
            if (p < 0) fail("cell " + cell->name + " has no pin " + c.pin);
            PinSite &site = pins[inst_first_pin[i] + p];
            site.net = c.net;
        }
    }

    // Constants written in the netlist become model nets
    int const_zero = -1, const_one = -1;
    for (auto &site : pins) {
        if (site.net == ConstZeroNet) {
            if (const_zero < 0) const_zero = new_net("1'b0", Source::ConstZero);
            site.net = const_zero;
        } else if (site.net == ConstOneNet) {
            if (const_one < 0) const_one = new_net("1'b1", Source::ConstOne);
            site.net = const_one;
        }
    }
    net_pins_.resize(nets.size());
    net_driver_pin_.resize(nets.size(), -1);

    for (size_t s = 0; s < pins.size(); ++s) {
        const PinSite &site = pins[s];
        if (site.net < 0) continue;
        net_pins_[site.net].push_back((int)s);
        const LibPin &lp = lib_pin(site);
        bool drives = lp.direction == Direction::Output;
        if (lp.direction == Direction::Inout) {
            // A bidirectional pad pin on a port is driven by the tester in test mode
            bool port = false;
            for (const auto &pt : nl.ports)
                if (pt.net == site.net) port = true;
            if (!port) fail("bidirectional pin " + lp.name + " of " + nl.instances[site.inst].name + " is not on a port");
        }
        if (drives) {
            if (net_driver_pin_[site.net] >= 0)
                fail("net " + net_name(site.net) + " has two drivers (" + nl.instances[site.inst].name + ")");
            net_driver_pin_[site.net] = (int)s;
        } else {
            nets[site.net].pin_loads++;
        }
    }
    for (size_t p = 0; p < nl.ports.size(); ++p) {
        const Port &port = nl.ports[p];
        if (port.direction == Direction::Output) continue;
        if (net_driver_pin_[port.net] >= 0) fail("input port " + port.name + " is also driven by a cell");
        nets[port.net].source = Source::Port;
        nets[port.net].port = (int)p;
    }
}

// ------------------------------------------------------------------------------
// Clock network
// ------------------------------------------------------------------------------

void Model::analyse_clocks() {
    size_t net_count = nets.size();
    std::vector<char> forward(net_count, 0), backward(net_count, 0);
    std::vector<int> roots;
    for (const char *name : clock_ports) {
        int port = nl.find_port(name);
        if (port < 0) fail(std::string("clock port ") + name + " not found");
        roots.push_back(nl.ports[port].net);
    }

    auto output_sites = [&](int inst) {
        std::vector<int> outs;
        const LibCell *cell = nl.instances[inst].cell;
        for (size_t p = 0; p < cell->pins.size(); ++p) {
            const PinSite &site = pins[inst_first_pin[inst] + p];
            if (site.output && site.net >= 0) outs.push_back(inst_first_pin[inst] + (int)p);
        }
        return outs;
    };
    auto is_clock_sink = [&](const PinSite &site) -> bool {
        InstKind kind = inst_kind[site.inst];
        const LibCell *cell = nl.instances[site.inst].cell;
        const std::string &name = cell->pins[site.lib_pin].name;
        if (kind == InstKind::Flop) {
            int inv;
            return single_var(parse_cell_expr(*cell, cell->clocked_on, "clocked_on"), inv) == site.lib_pin &&
                   site.lib_pin >= 0 && !name.empty();
        }
        if (kind == InstKind::Latch) {
            int inv;
            return single_var(parse_cell_expr(*cell, cell->enable, "enable"), inv) == site.lib_pin;
        }
        if (kind == InstKind::BlackBox) return cell->pins[site.lib_pin].clock;
        return false;
    };

    // Forward from the clock ports through gates and clock gate clock pins
    std::deque<int> queue(roots.begin(), roots.end());
    for (int r : roots) forward[r] = 1;
    while (!queue.empty()) {
        int net = queue.front();
        queue.pop_front();
        for (int s : net_pins_[net]) {
            const PinSite &site = pins[s];
            if (site.output) continue;
            InstKind kind = inst_kind[site.inst];
            bool passes = kind == InstKind::Comb || kind == InstKind::Pad ||
                          (kind == InstKind::ClockGate && lib_pin(site).gate_clock);
            if (!passes) continue;
            for (int o : output_sites(site.inst)) {
                int out = pins[o].net;
                if (!forward[out]) {
                    forward[out] = 1;
                    queue.push_back(out);
                }
            }
        }
    }

    // Backward from flop, latch, clock gate and macro clock pins
    std::vector<char> sink_pin(pins.size(), 0);
    for (size_t s = 0; s < pins.size(); ++s) {
        const PinSite &site = pins[s];
        if (site.output || site.net < 0) continue;
        bool sink = is_clock_sink(site);
        if (inst_kind[site.inst] == InstKind::BlackBox && forward[site.net]) sink = true;
        if (inst_kind[site.inst] == InstKind::ClockGate && lib_pin(site).gate_clock) sink = true;
        if (sink) {
            sink_pin[s] = 1;
            if (!backward[site.net]) {
                backward[site.net] = 1;
                queue.push_back(site.net);
            }
        }
    }
    while (!queue.empty()) {
        int net = queue.front();
        queue.pop_front();
        int d = net_driver_pin_[net];
        if (d < 0) continue;
        int inst = pins[d].inst;
        InstKind kind = inst_kind[inst];
        if (kind != InstKind::Comb && kind != InstKind::Pad && kind != InstKind::ClockGate) continue;
        const LibCell *cell = nl.instances[inst].cell;
        for (size_t p = 0; p < cell->pins.size(); ++p) {
            const PinSite &site = pins[inst_first_pin[inst] + p];
            if (site.output || site.net < 0) continue;
            if (kind == InstKind::ClockGate && !cell->pins[p].gate_clock) continue;
            if (!backward[site.net]) {
                backward[site.net] = 1;
                queue.push_back(site.net);
            }
        }
    }
    for (size_t n = 0; n < net_count; ++n) nets[n].clock = forward[n] && backward[n];

    // Clock cells and the roles of their pins
    clock_only_inst.assign(nl.instances.size(), false);
    std::vector<char> clock_cell(nl.instances.size(), 0);
    for (size_t i = 0; i < nl.instances.size(); ++i) {
        InstKind kind = inst_kind[i];
        if (kind != InstKind::Comb && kind != InstKind::Pad && kind != InstKind::ClockGate) continue;
        for (int o : output_sites((int)i))
            if (nets[pins[o].net].clock) clock_cell[i] = 1;
        if (kind == InstKind::ClockGate && !clock_cell[i]) {
            // An unused clock gate still sits in the clock network
            clock_cell[i] = 1;
        }
    }
    for (size_t s = 0; s < pins.size(); ++s) {
        PinSite &site = pins[s];
        if (sink_pin[s] && inst_kind[site.inst] != InstKind::ClockGate) {
            site.clock_role = ClockRole::Sink;
            continue;
        }
        if (!clock_cell[site.inst]) continue;
        if (site.output) {
            site.clock_role = ClockRole::Path;
            continue;
        }
        bool path = site.net >= 0 && nets[site.net].clock;
        if (inst_kind[site.inst] == InstKind::ClockGate) path = lib_pin(site).gate_clock;
        site.clock_role = path ? ClockRole::Path : ClockRole::Factor;
    }

    // Clock-only nets: every load is a clock pin or a clock cell path pin
    std::vector<char> only(net_count, 0);
    for (size_t n = 0; n < net_count; ++n) only[n] = nets[n].clock;
    for (const auto &port : nl.ports)
        if (port.direction != Direction::Input) only[port.net] = 0;
    for (bool changed = true; changed;) {
        changed = false;
        for (size_t n = 0; n < net_count; ++n) {
            if (!only[n]) continue;
            bool ok = true;
            for (int s : net_pins_[n]) {
                const PinSite &site = pins[s];
                if (site.output) continue;
                if (site.clock_role == ClockRole::Sink) continue;
                if (inst_kind[site.inst] == InstKind::ClockGate && lib_pin(site).gate_clock) continue;
                if (site.clock_role == ClockRole::Path) {
                    bool out_only = true;
                    for (int o : output_sites(site.inst))
                        if (!only[pins[o].net]) out_only = false;
                    if (out_only) continue;
                }
                ok = false;
                break;
            }
            if (!ok) {
                only[n] = 0;
                changed = true;
            }
        }
    }
    for (size_t n = 0; n < net_count; ++n) nets[n].clock_only = only[n];
    for (size_t i = 0; i < nl.instances.size(); ++i) {
        if (!clock_cell[i]) continue;
        bool all = true, any = false;
        for (int o : output_sites((int)i)) {
            any = true;
            if (!only[pins[o].net]) all = false;
        }
        clock_only_inst[i] = all && (any || inst_kind[i] == InstKind::ClockGate);
        if (inst_kind[i] == InstKind::ClockGate && !clock_only_inst[i])
            fail("clock gate " + nl.instances[i].name + " drives logic other than clock pins");
    }

    // Enables along the scan_clk distribution
    int scan_port = nl.find_port(scan_clock_name);
    int scan_root = nl.ports[scan_port].net;
    nets[scan_root].active = true;
    nets[scan_root].parity = 0;
    nets[scan_root].enable = -1;
    reached_from.assign(nl.instances.size(), -1);
    std::deque<int> work{scan_root};
    std::vector<int> active_nets{scan_root};
    while (!work.empty()) {
        int net = work.front();
        work.pop_front();
        for (int s : net_pins_[net]) {
            const PinSite &site = pins[s];
            if (site.output || site.clock_role != ClockRole::Path) continue;
            int inst = site.inst;
            const LibCell *cell = nl.instances[inst].cell;
            auto outs = output_sites(inst);
            if (outs.size() != 1) fail("clock cell " + nl.instances[inst].name + " has more than one output");
            int out_net = pins[outs[0]].net;
            if (reached_from[inst] >= 0)
                fail("scan_clk reaches " + nl.instances[inst].name + " on two pins");
            reached_from[inst] = s;

            Expr factor;
            int inverting = 0;
            if (inst_kind[inst] == InstKind::ClockGate) {
                if (nets[net].parity) fail("clock gate " + nl.instances[inst].name + " sees an inverted scan_clk");
                int enable_pin = -1, test_pin = -1;
                for (size_t p = 0; p < cell->pins.size(); ++p) {
                    if (cell->pins[p].gate_enable) enable_pin = (int)p;
                    if (cell->pins[p].gate_test) test_pin = (int)p;
                }
                if (enable_pin < 0) fail("clock gate cell " + cell->name + " has no enable pin");
                if (cell->gating_style == "latch_posedge_precontrol" && test_pin >= 0)
                    factor = Expr::make(Expr::Or, {Expr::variable(enable_pin), Expr::variable(test_pin)});
                else if (cell->gating_style == "latch_posedge")
                    factor = Expr::variable(enable_pin);
                else
                    fail("clock gate style " + cell->gating_style + " of " + cell->name + " is not modelled");
            } else {
                const LibPin &out_pin = cell->pins[pins[outs[0]].lib_pin];
                Expr f = parse_cell_expr(*cell, out_pin.function, "function");
                for (size_t p = 0; p < cell->pins.size(); ++p) {
                    const PinSite &other = pins[inst_first_pin[inst] + p];
                    if ((int)p == site.lib_pin || other.output) continue;
                    if (other.clock_role == ClockRole::Path) f = substitute(f, (int)p, Expr::constant(0));
                }
                Expr high = substitute(f, site.lib_pin, Expr::constant(1));
                Expr low = substitute(f, site.lib_pin, Expr::constant(0));
                Expr pass = Expr::make(Expr::And, {high, Expr::invert(low)});
                Expr pass_inverted = Expr::make(Expr::And, {Expr::invert(high), low});
                int count = (int)cell->pins.size();
                auto tp = truth_table(pass, count), ti = truth_table(pass_inverted, count);
                if (table_zero(ti) && !table_zero(tp)) {
                    factor = pass;
                } else if (table_zero(tp) && !table_zero(ti)) {
                    factor = pass_inverted;
                    inverting = 1;
                } else {
                    fail("clock polarity through " + nl.instances[inst].name + " depends on logic");
                }
                if (table_ones(truth_table(factor, count), count)) factor = Expr::constant(1);
            }

            nets[out_net].active = true;
            nets[out_net].parity = nets[net].parity ^ inverting;
            if (factor.kind == Expr::One) {
                nets[out_net].enable = nets[net].enable;
            } else {
                std::vector<int> vars;
                collect_vars(factor, vars);
                std::sort(vars.begin(), vars.end());
                std::vector<int> map(cell->pins.size(), -1);
                std::vector<int> inputs, input_pins;
                int parent = nets[net].enable;
                if (parent >= 0) {
                    inputs.push_back(parent);
                    input_pins.push_back(-1);
                }
                for (int v : vars) {
                    int ps = inst_first_pin[inst] + v;
                    if (pins[ps].net < 0) fail("clock cell " + nl.instances[inst].name + " has an open pin");
                    if (nets[pins[ps].net].clock_only)
                        fail("clock net " + net_name(pins[ps].net) + " controls the clock through " + nl.instances[inst].name);
                    map[v] = (int)inputs.size();
                    inputs.push_back(pins[ps].net);
                    input_pins.push_back(ps);
                }
                Expr local = remap(factor, map);
                if (parent >= 0) local = Expr::make(Expr::And, {Expr::variable(0), local});
                int en = new_net("enable:" + net_name(out_net), Source::Floating);
                std::string key = "enable/" + cell->name + "/" + cell->pins[site.lib_pin].name + (parent >= 0 ? "/chained" : "");
                int program = intern_program(key, local, (int)inputs.size());
                add_node(NodeKind::Enable, program, inputs, input_pins, en, inst, -1);
                nets[out_net].enable = en;
            }
            active_nets.push_back(out_net);
            work.push_back(out_net);
        }
    }

    // Flop and latch clock pins reached through the distribution
    std::vector<char> reaches(nets.size(), 0);
    for (size_t s = 0; s < pins.size(); ++s) {
        const PinSite &site = pins[s];
        if (site.clock_role != ClockRole::Sink) continue;
        InstKind kind = inst_kind[site.inst];
        if ((kind == InstKind::Flop || kind == InstKind::Latch) && nets[site.net].active) reaches[site.net] = 1;
    }
    for (auto it = active_nets.rbegin(); it != active_nets.rend(); ++it) {
        int net = *it;
        if (!reaches[net]) continue;
        int d = net_driver_pin_[net];
        if (d < 0) continue;
        int inst = pins[d].inst;
        if (reached_from[inst] >= 0) reaches[pins[reached_from[inst]].net] = 1;
    }
    for (size_t n = 0; n < nets.size(); ++n) nets[n].reaches_clock_pin = reaches[n];

    // Test clock muxes: clock cells whose scan_clk side is a select away from a functional clock
    std::map<int, int> root_index;
    for (size_t i = 0; i < nl.instances.size(); ++i) {
        if (reached_from[i] < 0 || inst_kind[i] != InstKind::Comb) continue;
        const LibCell *cell = nl.instances[i].cell;
        for (size_t p = 0; p < cell->pins.size(); ++p) {
            const PinSite &other = pins[inst_first_pin[i] + p];
            if (other.output || other.clock_role != ClockRole::Path || inst_first_pin[i] + (int)p == reached_from[i]) continue;
            ClockRoot root;
            root.mux_inst = (int)i;
            int net = other.net;
            for (int guard = 0; guard < 1000 && net >= 0; ++guard) {
                if (nets[net].source == Source::Port) {
                    root.functional_port = nl.ports[nets[net].port].name;
                    break;
                }
                int d = net_driver_pin_[net];
                if (d < 0) break;
                bool inv;
                std::string in_pin, out_pin;
                if (!is_buffer(pins[d].inst, inv, in_pin, out_pin)) break;
                net = pins[pin_site(pins[d].inst, in_pin)].net;
            }
            if (root.functional_port.empty()) root.functional_port = "(" + net_name(other.net) + ")";
            root_index[(int)i] = (int)clock_roots.size();
            clock_roots.push_back(root);
        }
    }
    ClockRoot direct;
    direct.mux_inst = -1;
    clock_roots.push_back(direct);
    int direct_index = (int)clock_roots.size() - 1;

    // Nearest test clock mux of each active net, in the order the search reached them
    clock_root_of_net.assign(nets.size(), -1);
    for (int net : active_nets) {
        int d = net_driver_pin_[net];
        int root = direct_index;
        if (d >= 0 && reached_from[pins[d].inst] >= 0) {
            int inst = pins[d].inst;
            auto it = root_index.find(inst);
            root = it != root_index.end() ? it->second : clock_root_of_net[pins[reached_from[inst]].net];
        }
        clock_root_of_net[net] = root;
    }
    for (size_t s = 0; s < pins.size(); ++s) {
        const PinSite &site = pins[s];
        bool gate_clock = inst_kind[site.inst] == InstKind::ClockGate && lib_pin(site).gate_clock && !site.output;
        if (site.clock_role != ClockRole::Sink && !gate_clock) continue;
        if (site.net < 0 || !nets[site.net].active) continue;
        ClockRoot &root = clock_roots[clock_root_of_net[site.net]];
        switch (inst_kind[site.inst]) {
        case InstKind::Flop: root.flops++; break;
        case InstKind::Latch: root.latches++; break;
        case InstKind::ClockGate: root.clock_gates++; break;
        case InstKind::BlackBox: root.macro_pins++; break;
        default: break;
        }
    }
}


// ------------------------------------------------------------------------------
// Frame nodes
// ------------------------------------------------------------------------------

void Model::build_nodes() {
    int floating = -1;
    auto input_net = [&](int site) {
        int net = pins[site].net;
        if (net >= 0) return net;
        if (floating < 0) floating = new_net("(open)", Source::Floating);
        return floating;
    };

    // Gate node from a function over the cell pins, state names mapped to one extra input
    auto function_node = [&](int inst, const std::string &function, const std::string &pin_name, NodeKind kind,
                             int out_net, int state_net) {
        const LibCell *cell = nl.instances[inst].cell;
        int state_var = (int)cell->pins.size();
        auto extra = [&](const std::string &name) -> int {
            if (state_net >= 0 && name == cell->state_name) return state_var;
            if (state_net >= 0 && name == cell->state_name_inverted) return state_var + 1;
            return -1;
        };
        Expr f = parse_cell_expr(*cell, function, "function of " + pin_name, extra);
        f = substitute(f, state_var + 1, Expr::invert(Expr::variable(state_var)));
        std::vector<int> vars;
        collect_vars(f, vars);
        std::sort(vars.begin(), vars.end());
        std::vector<int> map(cell->pins.size() + 2, -1), inputs, input_pins;
        for (int v : vars) {
            map[v] = (int)inputs.size();
            if (v == state_var) {
                inputs.push_back(state_net);
                input_pins.push_back(-1);
            } else {
                if (state_net < 0 && cell->pins[v].direction == Direction::Output)
                    fail("function of " + cell->name + " " + pin_name + " reads an output");
                int site = inst_first_pin[inst] + v;
                inputs.push_back(input_net(site));
                input_pins.push_back(site);
            }
        }
        Expr local = remap(f, map);
        int program = intern_program("gate/" + cell->name + "/" + pin_name, local, (int)inputs.size());
        int node = add_node(kind, program, inputs, input_pins, out_net, inst, -1);
        return node;
    };

    std::vector<std::string> unclocked;
    for (size_t i = 0; i < nl.instances.size(); ++i) {
        InstKind kind = inst_kind[i];
        if (kind == InstKind::Physical || clock_only_inst[i]) continue;
        const Instance &inst = nl.instances[i];
        const LibCell *cell = inst.cell;
        int first = inst_first_pin[i];

        if (kind == InstKind::Comb || kind == InstKind::Pad) {
            std::vector<char> read(cell->pins.size(), 0);
            for (size_t p = 0; p < cell->pins.size(); ++p) {
                const LibPin &lp = cell->pins[p];
                int site = first + (int)p;
                if (lp.direction == Direction::Input || lp.function.empty()) continue;
                if (!lp.three_state.empty()) {
                    if (kind != InstKind::Pad) fail("three-state cell " + cell->name + " is not modelled");
                    Expr enable = parse_cell_expr(*cell, lp.three_state, "three_state");
                    std::vector<int> vars;
                    collect_vars(enable, vars);
                    for (int v : vars) bidir_enable_nets.push_back(pins[first + v].net);
                    if (pins[site].net >= 0) {
                        int port = -1;
                        for (size_t q = 0; q < nl.ports.size(); ++q)
                            if (nl.ports[q].net == pins[site].net) port = (int)q;
                        bidir_ports.push_back(port);
                    }
                    continue;
                }
                if (pins[site].net < 0) continue;
                int node = function_node((int)i, lp.function, lp.name, kind == InstKind::Pad ? NodeKind::Pad : NodeKind::Gate,
                                         pins[site].net, -1);
                for (int k = 0; k < nodes[node].in_count; ++k) {
                    int ps = node_pin_site[nodes[node].in_begin + k];
                    if (ps >= 0) read[pins[ps].lib_pin] = 1;
                }
            }
            if (kind == InstKind::Pad) {
                std::vector<int> inputs, input_pins;
                for (size_t p = 0; p < cell->pins.size(); ++p) {
                    int site = first + (int)p;
                    if (cell->pins[p].direction != Direction::Input || read[p] || pins[site].net < 0) continue;
                    inputs.push_back(pins[site].net);
                    input_pins.push_back(site);
                }
                if (!inputs.empty()) {
                    int node = add_node(NodeKind::Sink, -1, inputs, input_pins, -1, (int)i, -1);
                    sink_nodes.push_back(node);
                }
            }
            continue;
        }

        if (kind == InstKind::BlackBox) {
            std::vector<int> inputs, input_pins;
            for (size_t p = 0; p < cell->pins.size(); ++p) {
                int site = first + (int)p;
                int net = pins[site].net;
                if (net < 0) continue;
                if (pins[site].output) {
                    nets[net].source = Source::Macro;
                    continue;
                }
                if (nets[net].clock_only) continue;
                inputs.push_back(net);
                input_pins.push_back(site);
            }
            if (!inputs.empty()) {
                Program none;
                int node = add_node(NodeKind::Sink, -1, inputs, input_pins, -1, (int)i, -1);
                sink_nodes.push_back(node);
            }
            continue;
        }

        if (kind == InstKind::Flop) {
            Flop flop;
            flop.inst = (int)i;
            int index = (int)flops.size();
            flop.state_net = new_net(inst.name + ":state", Source::State);
            nets[flop.state_net].state = index;
            int inverted;
            int clock_pin = single_var(parse_cell_expr(*cell, cell->clocked_on, "clocked_on"), inverted);
            if (clock_pin < 0) fail("clocked_on of " + cell->name + " is not a single pin");
            int clock_net = pins[first + clock_pin].net;
            flop.clock_net = clock_net;
            if (clock_net < 0 || !nets[clock_net].active || (nets[clock_net].parity ^ inverted)) {
                unclocked.push_back(inst.name);
                flop.enable_net = -1;
            } else {
                flop.enable_net = nets[clock_net].enable;
                flop.root_mux = clock_roots[clock_root_of_net[clock_net]].mux_inst;
            }

            int pin_count = (int)cell->pins.size();
            int en_var = pin_count, state_var = pin_count + 1, inverted_var = pin_count + 2;
            auto extra = [&](const std::string &name) -> int {
                if (name == cell->state_name) return state_var;
                if (name == cell->state_name_inverted) return inverted_var;
                return -1;
            };
            auto fix = [&](Expr e) { return substitute(e, inverted_var, Expr::invert(Expr::variable(state_var))); };
            Expr capture = fix(parse_cell_expr(*cell, cell->next_state, "next_state", extra));
            if (flop.enable_net >= 0)
                capture = Expr::make(Expr::Mux, {Expr::variable(en_var), capture, Expr::variable(state_var)});
            if (!cell->preset.empty())
                capture = Expr::make(Expr::Mux, {fix(parse_cell_expr(*cell, cell->preset, "preset", extra)), Expr::constant(1), capture});
            if (!cell->clear.empty())
                capture = Expr::make(Expr::Mux, {fix(parse_cell_expr(*cell, cell->clear, "clear", extra)), Expr::constant(0), capture});
            std::vector<int> vars;
            collect_vars(capture, vars);
            std::sort(vars.begin(), vars.end());
            std::vector<int> map(pin_count + 3, -1), inputs, input_pins;
            for (int v : vars) {
                map[v] = (int)inputs.size();
                if (v == en_var) {
                    inputs.push_back(flop.enable_net);
                    input_pins.push_back(-1);
                } else if (v == state_var) {
                    inputs.push_back(flop.state_net);
                    input_pins.push_back(-1);
                } else {
                    inputs.push_back(input_net(first + v));
                    input_pins.push_back(first + v);
                }
            }
            Expr local = remap(capture, map);
            std::string key = "capture/" + cell->name + (flop.enable_net >= 0 ? "/enabled" : "");
            int program = intern_program(key, local, (int)inputs.size());
            flop.capture_net = new_net(inst.name + ":capture", Source::Floating);
            flop.capture_node = add_node(NodeKind::Capture, program, inputs, input_pins, flop.capture_net, (int)i, index);
            capture_nodes.push_back(flop.capture_node);
            for (size_t p = 0; p < cell->pins.size(); ++p) {
                const LibPin &lp = cell->pins[p];
                int site = first + (int)p;
                if (lp.direction != Direction::Output || pins[site].net < 0) continue;
                function_node((int)i, lp.function, lp.name, NodeKind::Gate, pins[site].net, flop.state_net);
            }
            flop.scan_in_pin = cell->scan_in_pin.empty() ? -1 : pin_site((int)i, cell->scan_in_pin);
            flop.scan_enable_pin = cell->scan_enable_pin.empty() ? -1 : pin_site((int)i, cell->scan_enable_pin);
            flops.push_back(flop);
            continue;
        }

        if (kind == InstKind::Latch) {
            LatchInfo latch;
            latch.inst = (int)i;
            int inverted;
            int enable_pin = single_var(parse_cell_expr(*cell, cell->enable, "enable"), inverted);
            if (enable_pin < 0) fail("enable of " + cell->name + " is not a single pin");
            int net = pins[first + enable_pin].net;
            bool clocked = net >= 0 && nets[net].active;
            latch.transparent = clocked && ((nets[net].parity ^ inverted) == 1);
            latch.lockup = false;
            int state = new_net(inst.name + ":state", Source::Floating);
            if (latch.transparent) {
                int pin_count = (int)cell->pins.size();
                auto extra = [&](const std::string &) -> int { return -1; };
                Expr data = parse_cell_expr(*cell, cell->data_in, "data_in", extra);
                if (!cell->preset.empty())
                    data = Expr::make(Expr::Mux, {parse_cell_expr(*cell, cell->preset, "preset"), Expr::constant(1), data});
                if (!cell->clear.empty())
                    data = Expr::make(Expr::Mux, {parse_cell_expr(*cell, cell->clear, "clear"), Expr::constant(0), data});
                std::vector<int> vars;
                collect_vars(data, vars);
                std::sort(vars.begin(), vars.end());
                std::vector<int> map(pin_count, -1), inputs, input_pins;
                for (int v : vars) {
                    map[v] = (int)inputs.size();
                    inputs.push_back(input_net(first + v));
                    input_pins.push_back(first + v);
                }
                int program = intern_program("latch/" + cell->name, remap(data, map), (int)inputs.size());
                add_node(NodeKind::Latch, program, inputs, input_pins, state, (int)i, -1);
            } else {
                notes.push_back("latch " + inst.name + " is not transparent in the capture frame, its output is X");
            }
            for (size_t p = 0; p < cell->pins.size(); ++p) {
                const LibPin &lp = cell->pins[p];
                int site = first + (int)p;
                if (lp.direction != Direction::Output || pins[site].net < 0) continue;
                function_node((int)i, lp.function, lp.name, NodeKind::Gate, pins[site].net, state);
            }
            latches.push_back(latch);
            continue;
        }
    }
    if (!unclocked.empty())
        fail(format("%zu flops are not clocked by scan_clk with even inversions, first %s", unclocked.size(),
                    unclocked[0].c_str()));

    // Nets nobody drives read as X
    for (size_t n = 0; n < nl.net_names.size(); ++n) {
        if (nets[n].source == Source::Floating && !nets[n].clock_only && nets[n].pin_loads > 0 &&
            net_driver_pin_[n] < 0)
            ++floating_nets;
    }
}

void Model::levelize() {
    size_t count = nodes.size();
    std::vector<int> pending(count, 0);
    std::vector<std::vector<int>> dependents(count);
    for (size_t i = 0; i < count; ++i) {
        const Node &n = nodes[i];
        for (int k = 0; k < n.in_count; ++k) {
            int net = node_inputs[n.in_begin + k];
            if (net < (int)nl.net_names.size() && nets[net].clock_only)
                fail("clock net " + net_name(net) + " reaches frame logic");
            if (nets[net].source == Source::Node) {
                pending[i]++;
                dependents[nets[net].driver].push_back((int)i);
            }
        }
    }
    std::deque<int> ready;
    for (size_t i = 0; i < count; ++i)
        if (!pending[i]) ready.push_back((int)i);
    order.clear();
    while (!ready.empty()) {
        int i = ready.front();
        ready.pop_front();
        order.push_back(i);
        for (int d : dependents[i]) {
            nodes[d].level = std::max(nodes[d].level, nodes[i].level + 1);
            if (--pending[d] == 0) ready.push_back(d);
        }
    }
    if (order.size() != count) {
        for (size_t i = 0; i < count; ++i)
            if (pending[i]) fail("combinational loop through " + nl.instances[nodes[i].inst].name);
    }
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return nodes[a].level < nodes[b].level; });
    max_level = count ? nodes[order.back()].level : 0;

    // Frame fanout of every net
    std::vector<int> counts(nets.size(), 0);
    for (const Node &n : nodes)
        for (int k = 0; k < n.in_count; ++k) counts[node_inputs[n.in_begin + k]]++;
    int offset = 0;
    for (size_t net = 0; net < nets.size(); ++net) {
        nets[net].fanout_begin = offset;
        nets[net].fanout_count = 0;
        offset += counts[net];
    }
    fanout.assign(offset, PinRead{0, 0});
    for (size_t i = 0; i < count; ++i) {
        const Node &n = nodes[i];
        for (int k = 0; k < n.in_count; ++k) {
            NetInfo &info = nets[node_inputs[n.in_begin + k]];
            fanout[info.fanout_begin + info.fanout_count++] = PinRead{(int)i, k};
        }
    }

    // Frame inputs that read each instance pin
    std::vector<int> reads(pins.size(), 0);
    for (size_t k = 0; k < node_pin_site.size(); ++k)
        if (node_pin_site[k] >= 0) reads[node_pin_site[k]]++;
    offset = 0;
    for (size_t s = 0; s < pins.size(); ++s) {
        pins[s].read_begin = offset;
        pins[s].read_count = 0;
        offset += reads[s];
    }
    pin_reads.assign(offset, PinRead{0, 0});
    for (size_t i = 0; i < count; ++i) {
        const Node &n = nodes[i];
        for (int k = 0; k < n.in_count; ++k) {
            int s = node_pin_site[n.in_begin + k];
            if (s < 0) continue;
            pin_reads[pins[s].read_begin + pins[s].read_count++] = PinRead{(int)i, k};
        }
    }
}

void Model::assign_ports() {
    port_role.assign(nl.ports.size(), PortRole::Unused);
    auto require = [&](const std::string &name) {
        int p = nl.find_port(name);
        if (p < 0) fail("port " + name + " not found in " + nl.module);
        return p;
    };
    for (const auto &hold : hold_ports) {
        int p = require(hold.first);
        port_role[p] = hold.second ? PortRole::Hold1 : PortRole::Hold0;
        holds.emplace_back(p, hold.second);
    }
    scan_clock_port = require(scan_clock_name);
    port_role[scan_clock_port] = PortRole::ScanClock;
    scan_enable_port = require(scan_enable_name);
    port_role[scan_enable_port] = PortRole::ScanEnable;
    for (int c = 0; c < chain_count; ++c) capture_inputs.push_back(require(scan_in_port(c)));
    for (const char *name : extra_capture_inputs) capture_inputs.push_back(require(name));
    for (int p : capture_inputs) port_role[p] = PortRole::CaptureInput;
    for (int c = 0; c < chain_count; ++c) strobed_outputs.push_back(require(scan_out_port(c)));
    for (const char *name : extra_strobed_outputs) strobed_outputs.push_back(require(name));
    for (int p : strobed_outputs) {
        int net = nl.ports[p].net;
        if (nets[net].source != Source::Node) fail("strobed output " + nl.ports[p].name + " is not driven");
        output_node.push_back(nets[net].driver);
    }

    // Inputs of flops, latches, clock gates, macros and output pads
    observed_pins.assign(nodes.size(), 0);
    std::vector<char> output_port(nets.size(), 0);
    for (const auto &port : nl.ports)
        if (port.direction == Direction::Output) output_port[port.net] = 1;
    for (size_t i = 0; i < nodes.size(); ++i) {
        const Node &n = nodes[i];
        observed_pins[i] = n.kind == NodeKind::Capture || n.kind == NodeKind::Latch || n.kind == NodeKind::Enable ||
                           n.kind == NodeKind::Sink || (n.kind == NodeKind::Pad && n.out >= 0 && output_port[n.out]);
    }
}

// Values of the frame with the holds applied, every state and capture input X
std::vector<Word> Model::frame_values(bool shift) const {
    std::vector<Word> value(nets.size(), word_x());
    for (size_t n = 0; n < nets.size(); ++n) {
        const NetInfo &info = nets[n];
        if (info.source == Source::ConstZero) value[n] = word_const(0);
        if (info.source == Source::ConstOne) value[n] = word_const(1);
        if (info.source != Source::Port) continue;
        switch (port_role[info.port]) {
        case PortRole::Hold0: value[n] = word_const(0); break;
        case PortRole::Hold1: value[n] = word_const(1); break;
        case PortRole::ScanClock: value[n] = word_const(0); break;
        case PortRole::ScanEnable: value[n] = word_const(shift ? 1 : 0); break;
        default: break;
        }
    }
    std::vector<Word> reg;
    for (int i : order) {
        const Node &node = nodes[i];
        if (node.out < 0) continue;
        const Program &program = programs[node.program];
        reg.resize(program.registers);
        for (int k = 0; k < node.in_count; ++k) reg[k] = value[node_inputs[node.in_begin + k]];
        value[node.out] = eval_program(program, reg.data());
    }
    return value;
}

void Model::build() {
    classify_instances();
    connect();
    analyse_clocks();
    build_nodes();
    levelize();
    assign_ports();
}

// ------------------------------------------------------------------------------
// Scan chains
// ------------------------------------------------------------------------------

void Model::trace_chains() {
    std::vector<int> flop_of_inst(nl.instances.size(), -1);
    for (size_t f = 0; f < flops.size(); ++f) flop_of_inst[flops[f].inst] = (int)f;
    std::vector<int> latch_of_inst(nl.instances.size(), -1);
    for (size_t l = 0; l < latches.size(); ++l) latch_of_inst[latches[l].inst] = (int)l;

    auto driver_inst = [&](int net) { return net_driver_pin_[net] >= 0 ? pins[net_driver_pin_[net]].inst : -1; };
    std::vector<Word> shift_values = frame_values(true);

    for (int c = 0; c < chain_count; ++c) {
        Chain chain;
        chain.index = c;
        chain.in_port = nl.find_port(scan_in_port(c));
        chain.out_port = nl.find_port(scan_out_port(c));

        // Output select: first cell before the scan output that is not a pad or buffer
        int net = nl.ports[chain.out_port].net;
        int out_parity = 0;
        for (int guard = 0; guard < 100; ++guard) {
            int inst = driver_inst(net);
            if (inst < 0) fail("scan output " + nl.ports[chain.out_port].name + " is not driven");
            bool inv;
            std::string in_pin, out_pin;
            if (is_buffer(inst, inv, in_pin, out_pin)) {
                out_parity ^= (int)inv;
                net = pins[pin_site(inst, in_pin)].net;
                continue;
            }
            chain.select_inst = inst;
            break;
        }
        if (out_parity) fail("scan output path of " + nl.ports[chain.out_port].name + " inverts");
        if (chain.select_inst < 0 || inst_kind[chain.select_inst] != InstKind::Comb)
            fail("no output select found for " + nl.ports[chain.out_port].name);

        // Its scan side is the input that passes to the output in the shift frame
        int select_pin = -1;
        {
            const LibCell *cell = nl.instances[chain.select_inst].cell;
            const LibPin *out = nullptr;
            for (const auto &p : cell->pins)
                if (p.direction == Direction::Output) out = &p;
            Program program = compile(parse_cell_expr(*cell, out->function, "function"), (int)cell->pins.size());
            std::vector<Word> reg(program.registers);
            for (size_t p = 0; p < cell->pins.size(); ++p) {
                const PinSite &other = pins[inst_first_pin[chain.select_inst] + p];
                if (other.output) continue;
                bool passes = true;
                for (int value = 0; value < 2; ++value) {
                    for (size_t q = 0; q < cell->pins.size(); ++q) {
                        const PinSite &side = pins[inst_first_pin[chain.select_inst] + q];
                        reg[q] = side.net >= 0 && !side.output ? shift_values[side.net] : word_x();
                    }
                    reg[p] = word_const(value);
                    Word result = eval_program(program, reg.data());
                    if (!(value ? result.one == ~0ull : result.zero == ~0ull)) passes = false;
                }
                if (passes) {
                    if (select_pin >= 0) fail("output select " + nl.instances[chain.select_inst].name + " passes two inputs");
                    select_pin = inst_first_pin[chain.select_inst] + (int)p;
                }
            }
            if (select_pin < 0)
                fail("output select " + nl.instances[chain.select_inst].name + " passes no input in the shift frame");
        }

        int current = nl.ports[chain.in_port].net;
        std::string last = nl.ports[chain.in_port].name;
        for (;;) {
            std::vector<std::pair<int, int>> found;  // (flop, site) or (-1, site) for the select
            std::vector<int> latches_on_path;
            std::deque<std::pair<int, int>> queue{{current, 0}};
            std::set<int> seen{current};
            while (!queue.empty()) {
                auto [n, parity] = queue.front();
                queue.pop_front();
                for (int s : net_pins_[n]) {
                    const PinSite &site = pins[s];
                    if (site.output) continue;
                    int inst = site.inst;
                    int f = flop_of_inst[inst];
                    if (f >= 0 && flops[f].scan_in_pin == s) {
                        if (parity) fail("inverting scan path before " + nl.instances[inst].name);
                        found.emplace_back(f, s);
                        continue;
                    }
                    if (s == select_pin) {
                        if (parity) fail("inverting scan path before " + nl.instances[inst].name);
                        found.emplace_back(-1, s);
                        continue;
                    }
                    int l = latch_of_inst[inst];
                    if (l >= 0 && latches[l].transparent) {
                        const LibCell *cell = nl.instances[inst].cell;
                        int inv;
                        int data = single_var(parse_cell_expr(*cell, cell->data_in, "data_in"), inv);
                        if (data != site.lib_pin) continue;
                        latches_on_path.push_back(l);
                        for (size_t p = 0; p < cell->pins.size(); ++p) {
                            const PinSite &o = pins[inst_first_pin[inst] + p];
                            if (o.output && o.net >= 0 && seen.insert(o.net).second) queue.emplace_back(o.net, parity ^ inv);
                        }
                        continue;
                    }
                    bool inv;
                    std::string in_pin, out_pin;
                    if (is_buffer(inst, inv, in_pin, out_pin) && lib_pin(site).name == in_pin) {
                        int out = pins[pin_site(inst, out_pin)].net;
                        if (out >= 0 && seen.insert(out).second) queue.emplace_back(out, parity ^ (int)inv);
                    }
                }
            }
            if (found.empty()) fail(format("chain %d not traced after %s", c, last.c_str()));
            if (found.size() > 1)
                fail(format("chain %d branches after %s to %zu scan inputs", c, last.c_str(), found.size()));
            if (latches_on_path.size() > 1) fail(format("chain %d has two latches after %s", c, last.c_str()));
            if (latches_on_path.size() == 1) {
                LatchInfo &latch = latches[latches_on_path[0]];
                if (latch.chain >= 0) fail("latch " + nl.instances[latch.inst].name + " is in two chains");
                latch.lockup = true;
                latch.chain = c;
                latch.after_position = (int)chain.flops.size() - 1;
                chain.elements.emplace_back(latch.inst, 1);
            }
            if (found[0].first < 0) {
                chain.select_scan_pin = found[0].second;
                break;
            }
            int f = found[0].first;
            if (flops[f].chain >= 0) fail("flop " + nl.instances[flops[f].inst].name + " is in two chains");
            flops[f].chain = c;
            flops[f].position = (int)chain.flops.size();
            chain.flops.push_back(f);
            chain.elements.emplace_back(flops[f].inst, 0);
            last = nl.instances[flops[f].inst].name;
            current = -1;
            const LibCell *cell = nl.instances[flops[f].inst].cell;
            for (size_t p = 0; p < cell->pins.size(); ++p) {
                const PinSite &o = pins[inst_first_pin[flops[f].inst] + p];
                if (o.output && o.net >= 0 && cell->pins[p].function == cell->state_name) current = o.net;
            }
            if (current < 0) fail("flop " + last + " has no connected true output");
        }
        chains.push_back(chain);
    }
    size_t in_chains = 0;
    for (const auto &chain : chains) in_chains += chain.flops.size();
    if (in_chains != flops.size()) {
        for (const auto &flop : flops)
            if (flop.chain < 0)
                fail(format("%zu of %zu flops are in no chain, first %s", flops.size() - in_chains, flops.size(),
                            nl.instances[flop.inst].name.c_str()));
    }
    for (const auto &chain : chains)
        if (chain.flops.size() > 874) fail(format("chain %d holds %zu flops, more than 874", chain.index, chain.flops.size()));
}

void Model::check_scan_order(const std::string &csv) {
    std::ifstream in(csv);
    if (!in) fail("cannot read scan order " + csv);
    std::string line;
    while (std::getline(in, line) && line.rfind("#", 0) == 0) {
    }
    if (line.rfind("chain,position,instance,cell", 0) != 0) fail("scan order " + csv + " has an unexpected header");
    std::vector<std::map<int, std::string>> order_of(chains.size());
    int row = 1;
    while (std::getline(in, line)) {
        ++row;
        if (!line.empty() && line.back() == '\r') line.pop_back();
        if (line.empty()) continue;
        std::vector<std::string> fields;
        std::stringstream ss(line);
        std::string field;
        while (std::getline(ss, field, ',')) fields.push_back(field);
        if (fields.size() != 4) fail(format("scan order %s line %d is not four fields", csv.c_str(), row));
        int c = std::atoi(fields[0].c_str());
        int position = std::atoi(fields[1].c_str());
        if (c < 0 || c >= (int)chains.size()) fail(format("scan order %s line %d names chain %d", csv.c_str(), row, c));
        std::string name = fields[2];
        if (!name.empty() && name[0] == '\\') name = name.substr(1);
        while (!name.empty() && name.back() == ' ') name.pop_back();
        order_of[c][position] = name;
    }
    for (const auto &chain : chains) {
        const auto &expected = order_of[chain.index];
        if (expected.size() != chain.elements.size())
            fail(format("chain %d traces %zu elements, the scan order file lists %zu", chain.index,
                        chain.elements.size(), expected.size()));
        int position = 1;
        for (const auto &element : chain.elements) {
            auto it = expected.find(position);
            const std::string &name = nl.instances[element.first].name;
            if (it == expected.end() || it->second != name)
                fail(format("chain %d position %d traces %s, the scan order file has %s", chain.index, position,
                            name.c_str(), it == expected.end() ? "nothing" : it->second.c_str()));
            ++position;
        }
    }
}

}  // namespace atpg
