// Memory BIST pattern and its sequential fault simulation on the whole netlist
#include "bist_test.h"

#include <iomanip>
#include <sstream>
#include <thread>
#include <unordered_map>

namespace atpg {

namespace {

const unsigned bist_start = 0x8;
const unsigned bist_status = 0x9;

// Core cycles that the wait in Run-Test/Idle covers. March C- takes 2,560
// cycles on the 256-word macros and the synchronizers add the rest; the
// fault-free run must read DONE after it.
const int bist_wait_core_cycles = 2800;

V merge(V a, V b) { return {a.one & b.one, a.zero & b.zero}; }

// Lanes of `mask` take `value`, the others keep theirs
void set_lanes(V& target, V value, uint64_t mask) {
    target.one = (target.one & ~mask) | (value.one & mask);
    target.zero = (target.zero & ~mask) | (value.zero & mask);
}

class Sequence {
public:
    std::vector<BistCycle> cycles;

    void clock(bool tms, bool tdi = false) {
        BistCycle cycle;
        cycle.tms = tms;
        cycle.tdi = tdi;
        cycles.push_back(cycle);
    }

    // From Run-Test/Idle through Shift-xR back to Run-Test/Idle; returns
    // the cycle of the first shift bit
    size_t shift(bool instruction, uint64_t value, int length) {
        clock(true);
        if (instruction)
            clock(true);
        clock(false);
        clock(false);
        size_t first = cycles.size();
        for (int index = 0; index < length; ++index)
            clock(index + 1 == length, (value >> index) & 1);
        clock(true);
        clock(false);
        return first;
    }
};

}  // namespace

// One run of the pattern, event driven: a step changes the clock ports
// first and takes every edge with the data as it was, then applies the new
// flop states, the macro outputs and the other ports.
struct BistTest::Machine {
    const BistTest& test;
    const Circuit& circuit;
    const Masks& masks;
    std::vector<V> values;
    std::vector<V> held;          // latches and clock gates: the latched value
    std::vector<V> state;         // per flop
    std::vector<V> last_clock;    // per flop, its clock pin at the last look
    std::vector<V> next;          // per flop, next state while not dirty
    std::vector<uint8_t> dirty;
    std::vector<uint8_t> clock_seen;
    std::vector<int> clock_changed;
    std::vector<std::vector<int>> buckets;
    std::vector<uint8_t> scheduled;
    std::vector<std::vector<V>> memory;   // per macro, words * bits
    std::vector<std::vector<V>> read;     // per macro, the output register
    std::vector<V> macro_clock;
    int ports[6] = {};            // levels of tck, trst_n, tms, tdi, core_rst_n, lite_rst_n
    bool core_clk = false;
    bool lite_clk = false;

    Machine(const BistTest& owner, const Masks& fault_masks)
        : test(owner), circuit(owner.circuit_), masks(fault_masks), values(circuit.nodes.size()),
          held(circuit.nodes.size()), state(circuit.flops.size()), last_clock(circuit.flops.size()),
          next(circuit.flops.size()), dirty(circuit.flops.size(), 1), clock_seen(circuit.flops.size(), 0),
          buckets(circuit.max_level + 1), scheduled(circuit.nodes.size(), 0), macro_clock(owner.macros_.size()) {
        for (const Macro& macro : test.macros_) {
            memory.emplace_back(static_cast<size_t>(macro.words) * macro.bits);
            read.emplace_back(macro.bits);
        }
    }

    V observe_input(int observe, int position) const {
        return masks.pin(-1 - observe, position, values[circuit.observes[observe].fanin[position]]);
    }

    V input(int net, int position) const {
        return masks.pin(net, position, values[circuit.nodes[net].fanin[position]]);
    }

    V port(int net) const {
        for (int index = 0; index < 6; ++index)
            if (net == test.ports_[index])
                return known(ports[index]);
        return known(false);
    }

    // Flop output: the state with the asynchronous pins applied
    V flop_output(const Node& node) {
        const Flop& flop = circuit.flops[node.flop];
        const CellType* cell = circuit.instance_cells[flop.instance];
        V& stored = state[node.flop];
        if (cell->has_clear || cell->has_preset) {
            V inputs[16];
            const Observe& observe = circuit.observes[flop.observe];
            for (size_t position = 0; position < observe.fanin.size(); ++position)
                inputs[position] = observe_input(flop.observe, static_cast<int>(position));
            V clear = cell->has_clear ? run_program(cell->clear, inputs) : known(false);
            V preset = cell->has_preset ? run_program(cell->preset, inputs) : known(false);
            if (cell->clear_preset == 'H') {
                stored = mux(clear, known(false), stored);
                stored = mux(preset, known(true), stored);
            } else {
                stored = mux(preset, known(true), stored);
                stored = mux(clear, known(false), stored);
                if (cell->clear_preset != 'L') {
                    uint64_t both = clear.one & preset.one;
                    stored = {stored.one & ~both, stored.zero & ~both};
                }
            }
        }
        return node.invert_state ? invert(stored) : stored;
    }

    V evaluate(int net) {
        const Node& node = circuit.nodes[net];
        V inputs[16];
        V value{};
        switch (node.driver) {
        case Driver::Constant:
            value = known(node.constant == 1);
            break;
        case Driver::Input:
            value = port(net);
            break;
        case Driver::ClockRoot:
            value = known(net == circuit.clock_nets[0]   ? core_clk
                          : net == circuit.clock_nets[1] ? lite_clk
                                                         : ports[0] != 0);
            break;
        case Driver::State:
        case Driver::TapState:
            value = flop_output(node);
            break;
        case Driver::Latch:
            held[net] = mux(input(net, 1), held[net], input(net, 0));
            value = held[net];
            break;
        case Driver::ClockGate: {
            V clock = input(net, 0);
            V enable = input(net, 1);
            V test_enable = input(net, 2);
            V open = {enable.one | test_enable.one, enable.zero & test_enable.zero};
            held[net] = mux(clock, held[net], open);
            value = {clock.one & held[net].one, clock.zero | held[net].zero};
            break;
        }
        case Driver::Gate:
        case Driver::ClockPass:
            for (size_t position = 0; position < node.fanin.size(); ++position)
                inputs[position] = input(net, static_cast<int>(position));
            value = run_program(*node.program, inputs);
            break;
        case Driver::MacroOutput:
            value = read[test.macro_of_output_[net]][test.bit_of_output_[net]];
            break;
        case Driver::Floating:
            break;
        }
        return masks.stem(net, value);
    }

    void schedule(int net) {
        if (!scheduled[net] && test.in_cone_[net]) {
            scheduled[net] = 1;
            buckets[circuit.nodes[net].level].push_back(net);
        }
    }

    void notify(int net) {
        for (const Sink& sink : circuit.sinks[net]) {
            if (sink.node >= 0) {
                schedule(sink.node);
                continue;
            }
            const Observe& observe = circuit.observes[-1 - sink.node];
            if (observe.kind != ObserveKind::FlopNext && observe.kind != ObserveKind::TapNext)
                continue;
            int flop = observe.flop;
            if (test.clock_position_[flop] < 0)
                continue;
            if (sink.index == test.clock_position_[flop]) {
                if (!clock_seen[flop]) {
                    clock_seen[flop] = 1;
                    clock_changed.push_back(flop);
                }
                continue;
            }
            dirty[flop] = 1;
            const CellType* cell = circuit.instance_cells[circuit.flops[flop].instance];
            if (cell->has_clear || cell->has_preset)
                schedule(circuit.flops[flop].state_net);
        }
    }

    void set_source(int net, V value) {
        value = masks.stem(net, value);
        if (value != values[net]) {
            values[net] = value;
            notify(net);
        }
    }

    void propagate() {
        for (auto& bucket : buckets) {
            for (size_t index = 0; index < bucket.size(); ++index) {
                int net = bucket[index];
                scheduled[net] = 0;
                V value = evaluate(net);
                if (value != values[net]) {
                    values[net] = value;
                    notify(net);
                }
            }
            bucket.clear();
        }
    }

    void settle() {
        for (int net : test.cone_order_)
            values[net] = evaluate(net);
        for (int flop : test.cone_flops_) {
            const Flop& item = circuit.flops[flop];
            last_clock[flop] = observe_input(item.observe, test.clock_position_[flop]);
        }
        for (size_t macro = 0; macro < test.macros_.size(); ++macro)
            macro_clock[macro] = values[test.macros_[macro].clock];
    }

    V next_state(int flop) {
        if (dirty[flop]) {
            const Flop& item = circuit.flops[flop];
            const CellType* cell = circuit.instance_cells[item.instance];
            const Observe& observe = circuit.observes[item.observe];
            V inputs[16];
            for (size_t position = 0; position < observe.fanin.size(); ++position)
                inputs[position] = observe_input(item.observe, static_cast<int>(position));
            next[flop] = run_program(cell->next_state, inputs);
            dirty[flop] = 0;
        }
        return next[flop];
    }

    // Edges at the flops whose clock pin moved. A lane that may or may not
    // see an edge keeps only the bits on which the old and new states agree.
    void take_edges(std::vector<std::pair<int, V>>& updates, bool certain) {
        for (int flop : clock_changed) {
            clock_seen[flop] = 0;
            const Flop& item = circuit.flops[flop];
            V clock = observe_input(item.observe, test.clock_position_[flop]);
            bool falling = circuit.instance_cells[item.instance]->falling_clock;
            V from = falling ? invert(last_clock[flop]) : last_clock[flop];
            V to = falling ? invert(clock) : clock;
            last_clock[flop] = clock;
            uint64_t edge = from.zero & to.one;
            uint64_t none = from.one | to.zero;
            uint64_t maybe = ~(edge | none);
            if (!certain) {
                maybe |= edge;
                edge = 0;
            }
            if (!(edge | maybe))
                continue;
            V old = state[flop];
            V taken = next_state(flop);
            V result = old;
            set_lanes(result, taken, edge);
            set_lanes(result, merge(old, taken), maybe);
            if (result != old)
                updates.push_back({flop, result});
        }
        clock_changed.clear();
    }

    // Rising clock at a macro, with the behaviour of the macros' simulation
    // models: a read before the write at a known address, the output unknown
    // after a cycle without access, and the whole array unknown after an
    // access with an unknown address or write enable
    void macro_edge(size_t index, std::vector<V>& output, bool& changed) {
        const Macro& macro = test.macros_[index];
        V clock = values[macro.clock];
        V from = macro_clock[index];
        macro_clock[index] = clock;
        uint64_t edge = from.zero & clock.one;
        uint64_t none = from.one | clock.zero;
        uint64_t maybe = ~(edge | none);
        changed = false;
        if (!(edge | maybe))
            return;
        changed = true;
        output = read[index];
        std::vector<V>& words = memory[index];
        V enable = values[macro.enable];
        V write = values[macro.write];
        uint64_t access = edge & enable.one;
        uint64_t unknown = ~(write.one | write.zero);
        std::vector<V> address(macro.address.size());
        for (size_t bit = 0; bit < address.size(); ++bit) {
            address[bit] = values[macro.address[bit]];
            unknown |= ~(address[bit].one | address[bit].zero);
        }
        uint64_t corrupt = (access & unknown) | maybe;
        uint64_t lost = (edge & ~enable.one) | corrupt;
        for (V& bit : output)
            set_lanes(bit, V{}, lost);
        if (corrupt)
            for (V& bit : words)
                set_lanes(bit, V{}, corrupt);
        uint64_t pending = access & ~unknown;
        while (pending) {
            int lane = __builtin_ctzll(pending);
            uint64_t group = pending;
            int word = 0;
            for (size_t bit = 0; bit < address.size(); ++bit) {
                bool one = (address[bit].one >> lane) & 1;
                group &= one ? address[bit].one : address[bit].zero;
                word |= static_cast<int>(one) << bit;
            }
            pending &= ~group;
            V* cells = &words[static_cast<size_t>(word) * macro.bits];
            uint64_t writes = group & write.one;
            for (int bit = 0; bit < macro.bits; ++bit) {
                set_lanes(output[bit], cells[bit], group);
                if (writes) {
                    V data = macro.data_in[bit] >= 0 ? values[macro.data_in[bit]] : V{};
                    set_lanes(cells[bit], data, writes);
                }
            }
        }
    }

    void step(bool core, bool lite, const int (&levels)[6]) {
        // Clocks alone
        core_clk = core;
        lite_clk = lite;
        ports[0] = levels[0];
        for (int clock = 0; clock < 3; ++clock)
            set_source(circuit.clock_nets[clock], evaluate(circuit.clock_nets[clock]));
        propagate();
        std::vector<std::pair<int, V>> updates;
        take_edges(updates, true);
        std::vector<std::pair<size_t, std::vector<V>>> outputs;
        for (size_t macro = 0; macro < test.macros_.size(); ++macro) {
            std::vector<V> output;
            bool changed = false;
            macro_edge(macro, output, changed);
            if (changed)
                outputs.push_back({macro, std::move(output)});
        }

        // New states, macro outputs and data ports
        for (const auto& [flop, value] : updates) {
            state[flop] = value;
            schedule(circuit.flops[flop].state_net);
        }
        for (auto& [macro, output] : outputs) {
            const Macro& owner = test.macros_[macro];
            for (int bit = 0; bit < owner.bits; ++bit)
                if (output[bit] != read[macro][bit]) {
                    read[macro][bit] = output[bit];
                    if (owner.data_out[bit] >= 0)
                        schedule(owner.data_out[bit]);
                }
        }
        for (int index = 1; index < 6; ++index) {
            if (ports[index] == levels[index])
                continue;
            ports[index] = levels[index];
            set_source(test.ports_[index], known(levels[index]));
        }
        propagate();

        // A clock pin that moved with the data is a race; its flops and
        // macros keep only what both orders agree on
        for (int round = 0; round < 4 && !clock_changed.empty(); ++round) {
            updates.clear();
            take_edges(updates, false);
            for (const auto& [flop, value] : updates) {
                state[flop] = value;
                schedule(circuit.flops[flop].state_net);
            }
            propagate();
        }
        for (size_t macro = 0; macro < test.macros_.size(); ++macro) {
            if (values[test.macros_[macro].clock] == macro_clock[macro])
                continue;
            for (V& bit : memory[macro])
                bit = V{};
            for (int bit = 0; bit < test.macros_[macro].bits; ++bit) {
                read[macro][bit] = V{};
                if (test.macros_[macro].data_out[bit] >= 0)
                    schedule(test.macros_[macro].data_out[bit]);
            }
            macro_clock[macro] = values[test.macros_[macro].clock];
            propagate();
        }
    }
};

BistTest::BistTest(const Circuit& circuit, int threads, bool require_pass) : circuit_(circuit), threads_(threads) {
    const char* const names[] = {"trst_n", "tms", "tdi", "core_rst_n", "lite_rst_n", "tdo"};
    ports_[0] = circuit.clock_nets[2];
    for (int index = 0; index < 6; ++index)
        ports_[index + 1] = circuit.net(names[index]);
    for (const auto& [instance, index] : circuit.flop_index)
        if (instance.rfind("u_bist.done$", 0) == 0)
            done_flop_ = index;
    if (done_flop_ < 0)
        throw Failure("BIST pattern: no flop for u_bist.done");
    find_macros();
    build_cone();
    build_pattern();

    Masks none(circuit_);
    std::vector<V> strobes;
    run(none, strobes, &pattern_.done_cycles);
    pattern_.tdo.clear();
    for (const V& value : strobes) {
        bool one = value.one == ~0ull;
        bool zero = value.zero == ~0ull;
        if ((value.one && !one) || (value.zero && !zero))
            throw Failure("BIST pattern: the fault-free run differs between bits");
        pattern_.tdo.push_back(one ? 1 : zero ? 0 : -1);
    }
    // A fault-free run that does not pass is refused, unless a planted bug
    // is expected to break it
    std::ostringstream status;
    for (size_t bit = pattern_.status_cycles.size(); bit-- > 0;) {
        int8_t value = pattern_.tdo[pattern_.status_cycles[bit]];
        status << (value < 0 ? 'X' : static_cast<char>('0' + value));
        if (value > 0)
            pattern_.status |= 1u << bit;
    }
    pattern_.status_bits = status.str();
    if (pattern_.status_bits != std::string(31, '0') + "1")
        problem_ = "the fault-free run reads BIST_STATUS " + pattern_.status_bits + ", not DONE alone";
    else if (pattern_.done_cycles < 0 || pattern_.done_cycles > core_cycle_limit)
        problem_ = "DONE not set within " + std::to_string(core_cycle_limit) + " core cycles";
    if (!problem_.empty() && require_pass)
        throw Failure("BIST pattern: " + problem_);
}

void BistTest::find_macros() {
    macro_of_output_.assign(circuit_.nodes.size(), -1);
    bit_of_output_.assign(circuit_.nodes.size(), -1);
    for (size_t instance = 0; instance < circuit_.instances.size(); ++instance) {
        const Instance& item = circuit_.instances[instance];
        if (!circuit_.macro_cells.count(item.cell))
            continue;
        Macro macro;
        macro.instance = static_cast<int>(instance);
        macro.name = item.name;
        auto bits_of = [&](const std::string& pin) {
            std::vector<int> nets;
            for (const auto& [name, bits] : item.connections)
                if (name == pin)
                    for (auto bit = bits.rbegin(); bit != bits.rend(); ++bit)
                        nets.push_back(bit->empty() ? -1 : circuit_.net(*bit));
            return nets;
        };
        auto single = [&](const std::string& pin) {
            std::vector<int> nets = bits_of(pin);
            if (nets.size() != 1 || nets[0] < 0)
                throw Failure("BIST pattern: macro " + item.name + " pin " + pin + " is not one connected bit");
            return nets[0];
        };
        macro.clock = single("clk");
        macro.enable = single("ce_in");
        macro.write = single("we_in");
        macro.address = bits_of("addr_in");
        macro.data_in = bits_of("wd_in");
        macro.data_out = bits_of("rd_out");
        macro.bits = static_cast<int>(macro.data_out.size());
        macro.words = 1 << macro.address.size();
        if (macro.address.empty() || macro.address.size() > 12 || macro.bits == 0 ||
            macro.data_in.size() != macro.data_out.size())
            throw Failure("BIST pattern: macro " + item.name + " has pins that the memory model does not know");
        for (int net : macro.address)
            if (net < 0)
                throw Failure("BIST pattern: macro " + item.name + " has an open address pin");
        for (int bit = 0; bit < macro.bits; ++bit) {
            int net = macro.data_out[bit];
            if (net < 0)
                continue;
            if (circuit_.nodes[net].driver != Driver::MacroOutput || macro_of_output_[net] >= 0)
                throw Failure("BIST pattern: macro output net " + circuit_.net_names[net] + " has another driver");
            macro_of_output_[net] = static_cast<int>(macros_.size());
            bit_of_output_[net] = bit;
        }
        macros_.push_back(macro);
    }
    if (macros_.empty())
        throw Failure("BIST pattern: no SRAM macro in the netlist");
}

// Everything that can reach tdo over any number of cycles: back through the
// gates, through every flop to its data, clock and asynchronous pins, and
// through every macro to its inputs
void BistTest::build_cone() {
    in_cone_.assign(circuit_.nodes.size(), 0);
    observe_in_cone_.assign(circuit_.observes.size(), 0);
    clock_position_.assign(circuit_.flops.size(), -1);
    flop_of_net_.assign(circuit_.nodes.size(), -1);
    for (size_t index = 0; index < circuit_.flops.size(); ++index)
        flop_of_net_[circuit_.flops[index].state_net] = static_cast<int>(index);
    std::vector<uint8_t> macro_done(macros_.size(), 0);
    std::vector<int> pending;
    auto visit = [&](int net) {
        if (net >= 0 && !in_cone_[net]) {
            in_cone_[net] = 1;
            pending.push_back(net);
        }
    };
    visit(ports_[6]);
    for (int index : circuit_.output_observes)
        if (circuit_.observes[index].net == ports_[6]) {
            observe_in_cone_[index] = 1;
            tdo_observe_ = index;
        }
    while (!pending.empty()) {
        int net = pending.back();
        pending.pop_back();
        const Node& node = circuit_.nodes[net];
        for (int input : node.fanin)
            visit(input);
        if (node.driver == Driver::State || node.driver == Driver::TapState) {
            int flop = flop_of_net_[net];
            observe_in_cone_[circuit_.flops[flop].observe] = 1;
            cone_flops_.push_back(flop);
            for (int input : circuit_.observes[circuit_.flops[flop].observe].fanin)
                visit(input);
        } else if (node.driver == Driver::MacroOutput) {
            int macro = macro_of_output_[net];
            if (macro < 0)
                throw Failure("BIST pattern: macro output " + circuit_.net_names[net] + " of no known macro");
            if (macro_done[macro])
                continue;
            macro_done[macro] = 1;
            const Macro& owner = macros_[macro];
            for (int input : {owner.clock, owner.enable, owner.write})
                visit(input);
            for (const std::vector<int>* bus : {&owner.address, &owner.data_in})
                for (int input : *bus)
                    visit(input);
        }
    }
    std::unordered_map<int, size_t> macro_of_instance;
    for (size_t macro = 0; macro < macros_.size(); ++macro)
        macro_of_instance[macros_[macro].instance] = macro;
    for (size_t index = 0; index < circuit_.observes.size(); ++index) {
        const Observe& observe = circuit_.observes[index];
        if (observe.kind == ObserveKind::MacroInput && in_cone_[observe.net] &&
            macro_done[macro_of_instance.at(observe.instance)])
            observe_in_cone_[index] = 1;
    }
    for (int net : circuit_.order)
        if (in_cone_[net])
            cone_order_.push_back(net);
    cone_size_ = cone_order_.size();
    for (int flop : cone_flops_) {
        const Observe& observe = circuit_.observes[circuit_.flops[flop].observe];
        int clock_pin = circuit_.instance_cells[circuit_.flops[flop].instance]->clock_pin;
        for (size_t index = 0; index < observe.fanin.size(); ++index)
            if (observe.fanin_pin[index] == clock_pin)
                clock_position_[flop] = static_cast<int>(index);
        if (clock_position_[flop] < 0)
            throw Failure("BIST pattern: no clock pin on " + circuit_.instances[circuit_.flops[flop].instance].name);
    }
    if (!in_cone_[circuit_.flops[done_flop_].state_net])
        throw Failure("BIST pattern: u_bist.done does not reach tdo");
    for (size_t macro = 0; macro < macros_.size(); ++macro)
        if (!macro_done[macro])
            throw Failure("BIST pattern: macro " + macros_[macro].name + " does not reach tdo");
}

bool BistTest::in_cone(const SiteFault& site) const {
    if (site.net >= 0)
        return in_cone_[site.net];
    for (const Sink& reader : site.readers)
        if (reader.node >= 0 ? in_cone_[reader.node] != 0 : observe_in_cone_[-1 - reader.node] != 0)
            return true;
    return false;
}

// Resets with the clocks running, BIST_START with a 1 through Update-DR,
// a wait in Run-Test/Idle with tck running, which also ends the start
// handshake, and BIST_STATUS shifted out
void BistTest::build_pattern() {
    Sequence sequence;
    for (int cycle = 0; cycle < 6; ++cycle) {
        BistCycle reset;
        reset.trst_n = cycle >= 4;
        reset.tms = cycle < 4;
        reset.reset_n = false;
        sequence.cycles.push_back(reset);
    }
    for (int cycle = 0; cycle < 2; ++cycle)
        sequence.clock(false);
    sequence.shift(true, bist_start, 4);
    start_cycle_ = static_cast<int>(sequence.shift(false, 1, 1)) + 1;
    int wait = (bist_wait_core_cycles + tck_ratio - 1) / tck_ratio;
    for (int cycle = 0; cycle < wait; ++cycle)
        sequence.clock(false);
    sequence.shift(true, bist_status, 4);
    size_t first = sequence.shift(false, 0, 32);
    for (size_t bit = 0; bit < 32; ++bit)
        pattern_.status_cycles.push_back(static_cast<int>(first + bit));
    pattern_.cycles = sequence.cycles;
    pattern_.purpose = "March C- on all ten macros started through BIST_START, BIST_STATUS read back";
}

// Every port other than the clocks, the TAP and the resets is held at 0,
// test_mode and scan_en included, and every flop, latch and memory word
// starts unknown
void BistTest::run(const Masks& masks, std::vector<V>& strobes, long* done_cycles) const {
    Machine machine(*this, masks);
    machine.settle();
    strobes.clear();
    int levels[6] = {0, 0, 0, 0, 0, 0};
    long core_cycle = 0;
    const long start_cycle = static_cast<long>(start_cycle_) * tck_ratio + tck_ratio / 2;
    const int strobe = tck_ratio / 2;
    const int fall = tck_ratio * 3 / 4;
    const CellType* done_cell = circuit_.instance_cells[circuit_.flops[done_flop_].instance];
    std::vector<int> done_inputs;
    for (int pin : done_cell->next_state_inputs)
        done_inputs.push_back(done_cell->pins[pin].name == "D" ? 1 : 0);
    const bool done_state = evaluate_binary(done_cell->next_state, done_inputs);
    for (size_t number = 0; number < pattern_.cycles.size(); ++number) {
        const BistCycle& cycle = pattern_.cycles[number];
        for (int core = 0; core < tck_ratio; ++core, ++core_cycle) {
            machine.step(true, (core_cycle & 1) == 0, levels);
            if (done_cycles && core_cycle > start_cycle && *done_cycles < 0) {
                V done = machine.state[done_flop_];
                if ((done_state ? done.one : done.zero) == ~0ull)
                    *done_cycles = core_cycle - start_cycle;
            }
            if (core == 0) {
                levels[1] = cycle.trst_n;
                levels[2] = cycle.tms;
                levels[3] = cycle.tdi;
                levels[4] = cycle.reset_n;
                levels[5] = cycle.reset_n;
            } else if (core == strobe) {
                V tdo = machine.values[ports_[6]];
                strobes.push_back(tdo_observe_ >= 0 ? masks.pin(-1 - tdo_observe_, 0, tdo) : tdo);
                levels[0] = 1;
            } else if (core == fall) {
                levels[0] = 0;
            }
            machine.step(false, (core_cycle & 1) == 0, levels);
        }
    }
}

std::vector<BistGrade> BistTest::grade(const std::vector<SiteFault>& faults) const {
    std::vector<BistGrade> grades(faults.size());
    size_t groups = (faults.size() + 63) / 64;
    auto work = [&](int thread) {
        for (size_t group = thread; group < groups; group += threads_) {
            size_t begin = group * 64;
            size_t count = std::min<size_t>(64, faults.size() - begin);
            Masks masks(circuit_);
            for (size_t item = 0; item < count; ++item)
                masks.add(faults[begin + item], 1ull << item);
            std::vector<V> strobes;
            run(masks, strobes, nullptr);
            uint64_t detected = 0;
            uint64_t possible = 0;
            for (size_t cycle = 0; cycle < strobes.size(); ++cycle) {
                if (pattern_.tdo[cycle] < 0)
                    continue;
                V good = known(pattern_.tdo[cycle] == 1);
                detected |= differs(good, strobes[cycle]);
                possible |= ~(strobes[cycle].one | strobes[cycle].zero);
            }
            for (size_t item = 0; item < count; ++item) {
                grades[begin + item].first = ((detected >> item) & 1) ? 0 : -1;
                grades[begin + item].possible = ((possible & ~detected) >> item) & 1;
                grades[begin + item].reaches_tdo = in_cone(faults[begin + item]);
            }
        }
    };
    std::vector<std::thread> pool;
    for (int thread = 0; thread < threads_; ++thread)
        pool.emplace_back(work, thread);
    for (std::thread& worker : pool)
        worker.join();
    return grades;
}

}  // namespace atpg

namespace atpg {

BistTally::BistTally(std::vector<std::string> class_names, int left_class)
    : class_names_(std::move(class_names)), left_class_(left_class), detected_all_(class_names_.size(), 0),
      detected_collapsed_(class_names_.size(), 0), simulated_all_(class_names_.size(), 0),
      simulated_collapsed_(class_names_.size(), 0) {}

void BistTally::add(int cls, const BistGrade& grade, bool collapsed) {
    ++simulated_all_[cls];
    simulated_collapsed_[cls] += collapsed;
    if (grade.first >= 0) {
        ++detected_all_[cls];
        detected_collapsed_[cls] += collapsed;
        return;
    }
    if (cls != left_class_)
        return;
    Reason reason = !grade.reaches_tdo ? NoPath : grade.possible ? Possible : Missed;
    ++left_all_[reason];
    left_collapsed_[reason] += collapsed;
}

size_t BistTally::detected() const {
    size_t count = 0;
    for (size_t value : detected_collapsed_)
        count += value;
    return count;
}

std::string BistTally::report(const BistTest& test, size_t limited) const {
    const char* const reason_text[] = {"no path to tdo", "possibly detected: tdo unknown under the fault",
                                       "reaches tdo, not detected by the pattern"};
    auto row = [](std::ostringstream& text, const std::string& name, size_t all, size_t collapsed) {
        text << std::left << std::setw(54) << name << std::right << std::setw(12) << all << std::setw(12)
             << collapsed << "\n";
    };
    const BistPattern& pattern = test.pattern();
    std::ostringstream text;
    double core_ns = 0.941;
    text << "BIST pattern (test_mode 0, scan_en 0, core_clk " << core_ns << " ns, lite_clk core_clk divided by two,\n"
         << "tck one cycle in " << BistTest::tck_ratio << " core_clk cycles)\n\n";
    text << std::fixed << std::setprecision(2);
    text << "  " << pattern.cycles.size() << " TCK cycles, " << test.core_cycles() << " core_clk cycles: "
         << test.core_cycles() * core_ns * 1e-3 << " us on the tester; " << pattern.purpose << "\n";
    text << "  DONE set " << pattern.done_cycles << " core cycles after the start edge, BIST_STATUS " << pattern.status_bits
         << "\n";
    if (!test.problem().empty())
        text << "  ACCEPTED FOR A PLANTED BUG: " << test.problem() << "\n";
    text << "  " << test.cone_nets() << " nets, " << test.cone_flops() << " flops and " << test.macros()
         << " macros reach tdo; the macros start unknown and read unknown from words never written\n";
    text << "  credited only where tdo is known in both the fault-free and the faulty run and differs\n";
    text << "  not simulated for the fault limit: " << limited << " collapsed faults\n\n";
    text << std::left << std::setw(8) << "class" << std::setw(46) << "simulated, class before" << std::right
         << std::setw(12) << "faults" << std::setw(12) << "collapsed" << "\n";
    for (size_t cls = 0; cls < class_names_.size(); ++cls)
        if (simulated_all_[cls])
            row(text, class_names_[cls], simulated_all_[cls], simulated_collapsed_[cls]);
    text << "\n" << std::left << std::setw(8) << "class" << std::setw(46) << "detected by the BIST pattern, class before"
         << std::right << std::setw(12) << "faults" << std::setw(12) << "collapsed" << "\n";
    for (size_t cls = 0; cls < class_names_.size(); ++cls)
        if (detected_all_[cls])
            row(text, class_names_[cls], detected_all_[cls], detected_collapsed_[cls]);
    text << "\n" << std::left << std::setw(54) << "left in class " + class_names_[left_class_] << std::right
         << std::setw(12) << "faults" << std::setw(12) << "collapsed" << "\n";
    for (int reason = NoPath; reason < Reasons; ++reason)
        row(text, reason_text[reason], left_all_[reason], left_collapsed_[reason]);
    text << "transition faults are not graded by the BIST pattern\n\n";
    return text.str();
}

}  // namespace atpg
