// ------------------------------------------------------------------------------
// model.hpp    One-capture full-scan model of the chip
// ------------------------------------------------------------------------------

#pragma once

#include "common.hpp"
#include "expr.hpp"
#include "liberty.hpp"
#include "netlist.hpp"

#include <string>
#include <vector>

namespace atpg {

enum class InstKind : uint8_t { Physical, Comb, Flop, Latch, ClockGate, Pad, BlackBox };

enum class NodeKind : uint8_t { Gate, Pad, Enable, Capture, Latch, Sink };

enum class Source : uint8_t { Node, State, Port, Macro, Floating, ConstZero, ConstOne };

// Value of a port in the frames
enum class PortRole : uint8_t { Hold0, Hold1, ScanEnable, ScanClock, CaptureInput, Unused };

enum class ClockRole : uint8_t { None, Path, Sink, Factor };

struct Node {
    NodeKind kind;
    int program;
    int in_begin;
    int in_count;
    int out;      // net, -1 for a sink
    int level;
    int inst;
    int flop;     // flop index for a capture node, else -1
};

struct NetInfo {
    Source source = Source::Floating;
    int driver = -1;        // node
    int port = -1;          // port index for Source::Port
    int state = -1;         // flop index for Source::State
    bool clock = false;     // on a clock path (forward and backward)
    bool clock_only = false;
    bool active = false;    // on the scan_clk distribution
    bool reaches_clock_pin = false;
    int parity = 0;
    int enable = -1;        // enable net of an active clock net, -1 when always on
    int fanout_begin = 0, fanout_count = 0;
    int pin_loads = 0;      // instance pins on the net, pads and macros included
};

struct PinRead {
    int node;
    int index;
};

// One pin of an instance, the unit of the fault list
struct PinSite {
    int inst;
    int lib_pin;
    int net;            // connected net or NoNet
    bool output;
    ClockRole clock_role = ClockRole::None;
    int read_begin = 0, read_count = 0;   // frame inputs that read this pin
};

struct Flop {
    int inst;
    int state_net;
    int capture_node;
    int capture_net;
    int enable_net;       // -1 when always on
    int clock_net;
    int scan_in_pin;      // PinSite of the scan data pin
    int scan_enable_pin;  // PinSite
    int chain = -1;
    int position = -1;
    int root_mux = -1;    // instance of the test clock mux nearest the flop, -1 if none
};

struct LatchInfo {
    int inst;
    bool transparent;
    bool lockup;
    int chain = -1;
    int after_position = -1;
};

struct Chain {
    int index;
    int in_port;
    int out_port;
    int select_inst = -1;      // output select
    int select_scan_pin = -1;  // PinSite of its scan side input
    std::vector<int> flops;    // position order from the scan input
    std::vector<std::pair<int, int>> elements;  // (flop or latch instance, is latch) in shift order
};

struct ClockRoot {
    int mux_inst;           // test clock mux, -1 for flops fed by scan_clk directly
    std::string functional_port;
    int flops = 0, clock_gates = 0, latches = 0, macro_pins = 0;
};

class Model {
  public:
    Model(const Library &library, Netlist &netlist) : lib(library), nl(netlist) {}
    void build();
    void trace_chains();
    void check_scan_order(const std::string &csv);

    const Library &lib;
    Netlist &nl;

    std::vector<InstKind> inst_kind;
    std::vector<bool> clock_only_inst;
    std::vector<int> inst_first_pin;   // into pins
    std::vector<PinSite> pins;
    std::vector<PinRead> pin_reads;

    std::vector<NetInfo> nets;         // netlist nets then model nets
    std::vector<std::string> model_net_names;
    std::vector<Node> nodes;
    std::vector<int> node_inputs;
    std::vector<PinRead> fanout;       // net loads in the frame
    std::vector<int> node_pin_site;    // per node input: PinSite or -1
    std::vector<Program> programs;
    std::vector<int> order;            // nodes in level order
    int max_level = 0;

    std::vector<Flop> flops;
    std::vector<LatchInfo> latches;
    std::vector<Chain> chains;
    std::vector<ClockRoot> clock_roots;
    std::vector<int> clock_root_of_net;
    std::vector<PortRole> port_role;
    std::vector<int> capture_inputs;   // ports in pattern order
    std::vector<int> strobed_outputs;  // ports in pattern order
    std::vector<std::pair<int, int>> holds;  // port, value
    std::vector<int> output_node;      // per strobed output: node driving the port net
    int scan_enable_port = -1, scan_clock_port = -1;
    std::vector<char> observed_pins;   // nodes whose inputs the redundancy model observes
    std::vector<int> reached_from;     // clock cell: PinSite where scan_clk enters
    std::vector<int> capture_nodes;
    std::vector<int> sink_nodes;
    std::vector<std::string> notes;    // tracing findings for the report
    std::vector<std::string> masked;
    std::vector<int> bidir_enable_nets; // c2p_en nets of the bidirectional pads
    std::vector<int> bidir_ports;
    int clock_gate_count = 0;
    int floating_nets = 0;

    std::vector<Word> frame_values(bool shift) const;

    const std::string &net_name(int net) const {
        return net < (int)nl.net_names.size() ? nl.net_names[net] : model_net_names[net - nl.net_names.size()];
    }
    const Instance &instance(int i) const { return nl.instances[i]; }
    const LibPin &lib_pin(const PinSite &p) const { return nl.instances[p.inst].cell->pins[p.lib_pin]; }
    int pin_site(int inst, const std::string &pin) const;
    bool is_buffer(int inst, bool &inverting, std::string &in_pin, std::string &out_pin) const;

  private:
    int new_net(const std::string &name, Source source);
    int add_node(NodeKind kind, int program, const std::vector<int> &inputs,
                 const std::vector<int> &input_pins, int out, int inst, int flop);
    int intern_program(const std::string &key, const Expr &e, int inputs);
    void classify_instances();
    void connect();
    void analyse_clocks();
    void build_nodes();
    void levelize();
    void assign_ports();

    std::vector<std::vector<int>> net_pins_;   // PinSite ids on each netlist net
    std::vector<int> net_driver_pin_;
    std::vector<std::string> program_keys_;
};

}  // namespace atpg
