// ------------------------------------------------------------------------------
// faults.hpp    Stuck-at fault list, collapsing and structural classes
// ------------------------------------------------------------------------------

#pragma once

#include "model.hpp"
#include "simulate.hpp"

#include <string>
#include <vector>

namespace atpg {

enum class Class : uint8_t { ND, DS, DI, UU, UT, UB, UR, AU, AB };

// Reasons within a class, for the report
enum class Reason : uint8_t {
    None,
    ScanPath,         // DI: chain test simulation
    ClockPath,        // DI: stuck pin on the scan_clk distribution
    SramOutput,       // AU causes
    SramInput,
    UnstrobedOutput,
    ScanEnable,
    TestHold,
    FunctionalClock,
    Unknown,
    RedundancyOpen,   // AU: the redundancy proof aborted
    Solver,           // UR, UT, UB confirmed by the solver
    Structure,        // proof by structure alone
    TimeLimit,        // AB
    ConflictLimit,
    ResetPattern,     // DS: only the reset pattern detects it
};

const char *class_name(Class c);
const char *reason_name(Reason r);

enum class Domain : uint8_t { Frame, Clock, Open };

struct Fault {
    int site;
    uint8_t value;
    Domain domain = Domain::Frame;
    Class cls = Class::ND;
    Reason reason = Reason::None;
    uint8_t shift = 0;
    int rep = -1;
    int pattern = -1;   // first detecting pattern, DS only
    int count = 0;
    int obs_begin = 0;  // into FaultList::observations
    int obs_count = 0;
};

class FaultList {
  public:
    explicit FaultList(const Model &model) : m(model) {}
    void build();
    void collapse();
    void classify_structure();
    void classify_clock();
    void mark_shift();

    FaultSpec spec(int id) const {
        const Fault &f = faults[id];
        const PinSite &site = m.pins[f.site];
        FaultSpec s;
        s.value = f.value;
        if (site.output) s.net = site.net;
        else s.site = f.site;
        return s;
    }
    bool is_rep(int id) const { return faults[id].rep == id; }
    std::string module_of(int id) const;

    const Model &m;
    std::vector<Fault> faults;
    std::vector<int> reps;
    std::vector<int> obs_store;   // observation lists of DS faults
    std::vector<Word> tie_value;  // netlist constants and tie cells alone

  private:
    mutable std::vector<std::string> module_cache_;
};

}  // namespace atpg
