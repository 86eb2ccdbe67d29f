// Three-valued simulation on dual-rail words
#pragma once

#include "atpg.h"

namespace atpg {

// Bit i of `one` says pattern i is surely 1, bit i of `zero` that it is
// surely 0; neither is unknown
struct V {
    uint64_t one = 0;
    uint64_t zero = 0;
    bool operator==(const V& other) const { return one == other.one && zero == other.zero; }
    bool operator!=(const V& other) const { return !(*this == other); }
};

inline V known(bool value) { return value ? V{~0ull, 0} : V{0, ~0ull}; }
inline V invert(V value) { return {value.zero, value.one}; }
inline uint64_t differs(V good, V faulty) { return (good.one & faulty.zero) | (good.zero & faulty.one); }
inline V mux(V select, V when_one, V when_zero) {
    return {(select.one & when_one.one) | (select.zero & when_zero.one) | (when_one.one & when_zero.one),
            (select.one & when_one.zero) | (select.zero & when_zero.zero) | (when_one.zero & when_zero.zero)};
}

V run_program(const Program& program, const V* inputs);

enum Clock : unsigned { CoreClock = 1, LiteClock = 2 };

// Clocks of a transition pattern's launch pulse. A lite_clk capture follows
// a launch on lite_clk alone, since a core_clk launch two core periods ahead
// would give core_clk to lite_clk paths twice their functional time.
inline unsigned launch_clocks(unsigned capture_clocks) {
    return capture_clocks == LiteClock ? LiteClock : CoreClock | LiteClock;
}

// Values a frame needs beyond the nets: the loaded state of every flop (its
// state variable), the data inputs in Circuit::data_inputs order, the clocks
// that pulse, and scan_en
struct FrameInput {
    std::vector<V> state;
    std::vector<V> inputs;
    unsigned clocks = CoreClock | LiteClock;
    int scan_enable = 0;
    bool unknown_sources = false;   // every input, clock and state unknown, test constants too
};

struct Override {
    int node = -2;      // reading node, or -1 - observe index; -2 for none
    int position = -1;
    V value;
};

V eval_node(const Circuit& circuit, int net, const FrameInput& frame, const V* values, const Override& override);
V eval_observe(const Circuit& circuit, int index, const FrameInput& frame, const V* values,
               const Override& override);

void simulate_frame(const Circuit& circuit, const FrameInput& frame, std::vector<V>& values,
                    std::vector<V>& observed);

// One fault for the simulator: a stuck value at a net (an output pin) or at
// one input pin of a cell, which may feed several readers
struct SiteFault {
    int net = -1;                  // stem: the net an output pin drives
    std::vector<Sink> readers;     // branch: the readers of the input pin
    int input_net = -1;            // branch: the net on the pin
    bool value = false;
    bool clock = false;            // site on a clock net: stuck means no pulse
};

class FaultSimulator {
public:
    FaultSimulator(const Circuit& circuit, const FrameInput& frame, const std::vector<V>& good,
                   const std::vector<V>& good_observed, bool observe_outputs);

    // Patterns among `mask` that detect the fault; `possible`, if given,
    // gets those where the good value is known and the faulty one unknown
    uint64_t detect(const SiteFault& fault, uint64_t mask, uint64_t* possible = nullptr);

private:
    const Circuit& circuit_;
    const FrameInput& frame_;
    const std::vector<V>& good_;
    const std::vector<V>& good_observed_;
    bool observe_outputs_;
    std::vector<V> faulty_;
    std::vector<uint8_t> touched_;
    std::vector<int> touched_list_;
    std::vector<std::vector<int>> buckets_;
    std::vector<uint8_t> scheduled_;
    std::vector<int> observe_list_;
    std::vector<uint8_t> observe_scheduled_;

    void schedule_sinks(int net);
};

}  // namespace atpg
