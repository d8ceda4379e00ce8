// ------------------------------------------------------------------------------
// netlist.hpp    Flat structural Verilog reader
// ------------------------------------------------------------------------------

#pragma once

#include "common.hpp"
#include "liberty.hpp"

#include <string>
#include <unordered_map>
#include <vector>

namespace atpg {

// Fill, tap, decap, antenna, corner and supply pad cells: no faults, no logic
bool physical_cell(const std::string &cell);

enum : int { NoNet = -1, ConstZeroNet = -2, ConstOneNet = -3 };

struct Port {
    std::string name;  // bit name, for example link_in_data[3]
    Direction direction;
    int net;
};

struct Connection {
    std::string pin;        // cell pin name (bus bits expanded, for example A_DIN[5])
    int net;
};

struct Instance {
    std::string name;
    std::string cell_name;
    const LibCell *cell = nullptr;
    std::vector<Connection> connections;
};

class Netlist {
  public:
    void read(const std::string &path, const Library &library);

    std::string path;
    std::string module;
    std::vector<Port> ports;
    std::vector<std::string> net_names;
    std::vector<Instance> instances;

    int find_net(const std::string &name) const {
        auto it = net_index_.find(name);
        return it == net_index_.end() ? NoNet : it->second;
    }
    int find_port(const std::string &name) const {
        for (size_t i = 0; i < ports.size(); ++i)
            if (ports[i].name == name) return (int)i;
        return -1;
    }
    int net(const std::string &name);

  private:
    std::unordered_map<std::string, int> net_index_;
};

}  // namespace atpg
