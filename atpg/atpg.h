// Scan test generation and fault grading for one flat gate-level netlist
#pragma once

#include <cstdint>
#include <map>
#include <memory>
#include <set>
#include <stdexcept>
#include <string>
#include <unordered_map>
#include <vector>

namespace atpg {

struct Failure : std::runtime_error {
    using std::runtime_error::runtime_error;
};

// Cell functions
// A function is a small program over dual-rail words: register i < inputs is
// input i, each instruction writes the next register. The same program drives
// the simulator and the SAT encoding, so both see the same unknown values.
enum class Op : uint8_t { Zero, One, Not, And, Or, Xor };

struct Instruction {
    Op op;
    int a = -1;
    int b = -1;
};

struct Program {
    int inputs = 0;
    std::vector<Instruction> code;
    int result() const { return inputs + static_cast<int>(code.size()) - 1; }
};

enum class CellKind : uint8_t { Combinational, Flop, Latch, ClockGate, Physical };

struct CellPin {
    std::string name;
    bool output = false;
    bool clock = false;
};

struct CellType {
    std::string name;
    CellKind kind = CellKind::Combinational;
    std::vector<CellPin> pins;
    // Combinational outputs: pin index -> program over the listed input pins
    std::map<int, Program> functions;
    std::map<int, std::vector<int>> function_inputs;
    // Flop: next state of the state variable over input pins; outputs over the state
    Program next_state;
    std::vector<int> next_state_inputs;
    int clock_pin = -1;
    bool falling_clock = false;
    Program clear;
    Program preset;
    bool has_clear = false;
    bool has_preset = false;
    char clear_preset = 'X';
    std::map<int, bool> output_inverts_state;
    // Latch
    int data_pin = -1;
    // Clock gate
    int enable_pin = -1;
    int test_pin = -1;
    int gated_clock_pin = -1;
    std::string unsupported;
    int pin_index(const std::string& name) const;
};

class Library {
public:
    void read(const std::string& path);
    const CellType* find(const std::string& name) const;
    size_t size() const { return cells_.size(); }

private:
    std::unordered_map<std::string, std::unique_ptr<CellType>> cells_;
};

Program compile_expression(const std::string& text, std::vector<std::string>& names);
bool evaluate_binary(const Program& program, const std::vector<int>& inputs);

// Netlist
struct Instance {
    std::string name;
    std::string cell;
    std::vector<std::pair<std::string, std::vector<std::string>>> connections;
};

struct Netlist {
    std::string top;
    std::vector<std::string> inputs;
    std::vector<std::string> outputs;
    std::vector<Instance> instances;
};

Netlist read_netlist(const std::string& path);

// Circuit model
// Every net is a node with one driver. Clock nets carry "pulses in this
// frame" rather than a level. Observation points are the flops' next states,
// the outputs and, for classification only, the macros' inputs.
enum class Driver : uint8_t {
    Input,       // primary input, a level
    Constant,    // tie cell or test constant
    Gate,        // combinational cell output
    State,       // scan flop output, a function of its loaded state
    TapState,    // unscanned flop output, set by its asynchronous pins or unknown
    MacroOutput, // SRAM output, unknown
    Latch,       // lockup latch, transparent while its clock is low
    ClockRoot,   // clock port
    ClockPass,   // buffer or inverter on a clock net: passes the pulse
    ClockGate,   // integrated clock gate: pulse and latched enable
    Floating     // no driver
};

struct Pin {
    int instance;
    int pin;  // index in the cell type
};

struct Node {
    Driver driver = Driver::Floating;
    int instance = -1;
    int out_pin = -1;
    const Program* program = nullptr;
    std::vector<int> fanin;        // input nets in program order
    std::vector<int> fanin_pin;    // cell pin index of each input
    int level = 0;
    bool clock = false;
    int constant = -1;             // for Constant
    int flop = -1;                 // for State and TapState: index in flops
    bool invert_state = false;     // State: output is the complement of the state variable
    std::vector<int> slot;         // TapState: next-state input position of each fanin
};

// A sink: a node reading the net at one input, or an observation point
struct Sink {
    int node;   // reading node, or -1 for an observation point
    int index;  // input position in the node, or the observation point's index
};

enum class ObserveKind : uint8_t { FlopNext, Output, MacroInput, TapNext };

struct Observe {
    ObserveKind kind;
    int flop = -1;        // for FlopNext and TapNext
    int net = -1;         // for Output and MacroInput
    std::vector<int> fanin;       // FlopNext: CLK, then the next-state inputs
    std::vector<int> fanin_pin;
    int instance = -1;
};

struct Flop {
    int instance;
    int state_net;        // net of the output pin (QN)
    bool scanned = false;
    int chain = -1;
    int position = -1;
    int observe = -1;
    int clock_root = -1;  // 0 core, 1 lite, 2 tck, -1 none
    bool falling_edge = false;
    // Shift: state variable after a shift = scan data XOR this, over the link
    bool shift_invert = false;
};

struct Chain {
    std::string scan_in;
    std::string scan_out;
    std::vector<int> flops;     // from scan_in
    std::vector<bool> load_invert;   // flop state = scan_in bit XOR this (after the full load)
    std::vector<bool> unload_invert; // scan_out = flop state XOR this
};

struct Options {
    bool free_test_constants = false;
    bool scan_tap = false;
    bool open_macros = false;
};

class Circuit {
public:
    Circuit(const Netlist& netlist, const Library& library, const std::vector<std::string>& macros,
            const std::string& chain_file);

    const Library& library;
    std::set<std::string> macro_cells;
    std::unordered_map<std::string, int> flop_index;
    std::vector<int> scan_inputs;
    std::map<std::string, int> physical_cells;
    std::vector<int> output_observes;
    std::vector<std::string> net_names;
    std::unordered_map<std::string, int> net_index;
    std::vector<Node> nodes;
    std::vector<std::vector<Sink>> sinks;
    std::vector<Observe> observes;
    std::vector<Flop> flops;
    std::vector<Chain> chains;
    std::vector<Instance> instances;
    std::vector<const CellType*> instance_cells;
    std::vector<int> order;          // nets in level order
    std::vector<int> data_inputs;    // primary inputs that patterns set
    std::vector<int> input_slot;     // net -> index in data_inputs, or -1
    std::vector<int> outputs;        // output port nets, observed
    std::map<int, int> test_constants;  // port net -> value in capture
    int scan_enable_net = -1;
    int test_mode_net = -1;
    int clock_nets[3] = {-1, -1, -1};
    int shift_length = 0;
    int max_level = 0;

    int net(const std::string& name) const;
    std::string pin_name(int instance, int pin) const;

private:
    int add_net(const std::string& name);
    void build(const Netlist& netlist);
    void mark_clocks();
    void levelize();
    void rebuild_sinks();
    void read_chains(const std::string& path);
};

}  // namespace atpg
