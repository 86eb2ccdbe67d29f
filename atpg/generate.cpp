// Test generation by SAT on dual-rail literals
#include "generate.h"

#include <cadical.hpp>

#include <algorithm>
#include <unordered_map>

namespace atpg {

namespace {

struct Pair {
    int h = 0;
    int l = 0;
};

uint64_t key(int a, int b) {
    if (a > b)
        std::swap(a, b);
    return (static_cast<uint64_t>(static_cast<uint32_t>(a)) << 32) | static_cast<uint32_t>(b);
}

}  // namespace

// Each net is a pair of literals (h, l), "surely 1" and "surely 0", and
// neither means unknown, as in the simulator. A test must give a known and
// different value at an observed point, so an unknown SRAM output never
// detects a fault. Where both operands are binary the pair is one literal
// and its complement. The good circuit is encoded once for many faults; each
// fault's faulty cone and goal hang on an activation literal that is retired
// after its call.
struct TestGenerator::Impl {
    Impl(const Circuit& circuit, const SolverSetup& setup);

    static constexpr int True = 1;

    const Circuit& circuit;
    SolverSetup setup;
    CaDiCaL::Solver solver;
    int vars = 1;
    int capture_frame = 0;

    // Lasting encoding of the good circuit
    std::vector<Pair> good_value[2];
    std::vector<uint8_t> good_done[2];
    std::vector<Pair> launch_value;
    std::vector<uint8_t> launch_done;
    std::vector<int> state_var[2];
    std::vector<int> input_var;
    std::vector<int> free_var;           // test constants and open macro outputs, per net and frame
    std::unordered_map<uint64_t, int> and_gates;
    std::unordered_map<uint64_t, int> xor_gates;

    // The call in progress
    const SiteFault* fault = nullptr;
    int active = 0;
    bool gated = false;
    std::unordered_map<uint64_t, int> call_and_gates;
    std::unordered_map<uint64_t, int> call_xor_gates;
    uint32_t stamp = 0;
    std::vector<uint32_t> cone_stamp;
    std::vector<int> cone_nets;
    std::vector<uint32_t> observe_stamp;
    std::vector<uint32_t> faulty_stamp;
    std::vector<Pair> faulty_value;
    std::vector<uint32_t> support_stamp[2];
    std::vector<uint32_t> flop_stamp;
    std::vector<uint32_t> slot_stamp;

    int fresh() { return ++vars; }

    void clause(std::initializer_list<int> literals) {
        if (gated)
            solver.add(-active);
        for (int literal : literals)
            solver.add(literal);
        solver.add(0);
    }

    // Gates of the good circuit last and are shared; gates of a faulty cone
    // are shared within the call and vanish with its activation literal
    int lookup(std::unordered_map<uint64_t, int>& lasting, std::unordered_map<uint64_t, int>& call, uint64_t gate,
               bool& created) {
        created = false;
        auto found = lasting.find(gate);
        if (found != lasting.end())
            return found->second;
        auto& table = gated ? call : lasting;
        auto [entry, added] = table.try_emplace(gate, 0);
        if (added) {
            entry->second = fresh();
            created = true;
        }
        return entry->second;
    }

    int and2(int a, int b) {
        if (a == -True || b == -True || a == -b)
            return -True;
        if (a == True)
            return b;
        if (b == True || a == b)
            return a;
        bool created;
        int out = lookup(and_gates, call_and_gates, key(a, b), created);
        if (created) {
            clause({-out, a});
            clause({-out, b});
            clause({out, -a, -b});
        }
        return out;
    }

    int or2(int a, int b) { return -and2(-a, -b); }

    int xor2(int a, int b) {
        if (a == True || a == -True)
            return a == True ? -b : b;
        if (b == True || b == -True)
            return b == True ? -a : a;
        if (a == b)
            return -True;
        if (a == -b)
            return True;
        bool negate = false;
        if (a < 0) {
            a = -a;
            negate = !negate;
        }
        if (b < 0) {
            b = -b;
            negate = !negate;
        }
        bool created;
        int out = lookup(xor_gates, call_xor_gates, key(a, b), created);
        if (created) {
            clause({-out, a, b});
            clause({-out, -a, -b});
            clause({out, -a, b});
            clause({out, a, -b});
        }
        return negate ? -out : out;
    }

    static bool is_binary(Pair value) { return value.l == -value.h; }
    Pair constant(bool value) const { return value ? Pair{True, -True} : Pair{-True, True}; }
    Pair unknown() const { return {-True, -True}; }
    Pair binary(int variable) const { return {variable, -variable}; }
    Pair invert(Pair value) const { return {value.l, value.h}; }

    Pair program(const Program& code, const Pair* inputs) {
        Pair registers[64];
        int count = code.inputs;
        for (int index = 0; index < count; ++index)
            registers[index] = inputs[index];
        for (const Instruction& instruction : code.code) {
            Pair a = instruction.a >= 0 ? registers[instruction.a] : Pair{};
            Pair b = instruction.b >= 0 ? registers[instruction.b] : Pair{};
            Pair& out = registers[count++];
            switch (instruction.op) {
            case Op::Zero: out = constant(false); break;
            case Op::One: out = constant(true); break;
            case Op::Not: out = invert(a); break;
            case Op::And:
                if (is_binary(a) && is_binary(b)) {
                    int value = and2(a.h, b.h);
                    out = {value, -value};
                } else {
                    out = {and2(a.h, b.h), or2(a.l, b.l)};
                }
                break;
            case Op::Or:
                if (is_binary(a) && is_binary(b)) {
                    int value = or2(a.h, b.h);
                    out = {value, -value};
                } else {
                    out = {or2(a.h, b.h), and2(a.l, b.l)};
                }
                break;
            case Op::Xor:
                if (is_binary(a) && is_binary(b)) {
                    int value = xor2(a.h, b.h);
                    out = {value, -value};
                } else {
                    out = {or2(and2(a.h, b.l), and2(a.l, b.h)), or2(and2(a.h, b.h), and2(a.l, b.l))};
                }
                break;
            }
        }
        return registers[count - 1];
    }

    Pair mux(Pair select, Pair when_one, Pair when_zero) {
        if (select.h == True)
            return when_one;
        if (select.l == True)
            return when_zero;
        int h = or2(or2(and2(select.h, when_one.h), and2(select.l, when_zero.h)), and2(when_one.h, when_zero.h));
        int l = or2(or2(and2(select.h, when_one.l), and2(select.l, when_zero.l)), and2(when_one.l, when_zero.l));
        return {h, l};
    }

    Pair loaded_state(int flop, int frame) {
        int& variable = state_var[frame][flop];
        if (!variable)
            variable = fresh();
        return binary(variable);
    }

    // State variable of a flop in a frame: loaded, or what the launch captured
    Pair state(int flop, int frame) {
        if (frame == 0 || !circuit.flops[flop].scanned || setup.free_capture_state)
            return loaded_state(flop, frame);
        if (!launch_done[flop]) {
            bool saved = gated;
            gated = false;
            launch_value[flop] = next_state(circuit.flops[flop].observe, 0, false);
            gated = saved;
            launch_done[flop] = 1;
        }
        return launch_value[flop];
    }

    Pair good(int net, int frame) {
        if (!good_done[frame][net]) {
            bool saved = gated;
            gated = false;
            Pair value = encode(net, frame, false);
            gated = saved;
            good_value[frame][net] = value;
            good_done[frame][net] = 1;
        }
        return good_value[frame][net];
    }

    bool in_cone(int net) const { return cone_stamp[net] == stamp; }

    Pair stuck() const { return constant(fault->value && !fault->clock); }

    Pair faulty(int net) {
        if (!in_cone(net))
            return good(net, capture_frame);
        if (faulty_stamp[net] != stamp) {
            Pair value = fault->net == net ? stuck() : encode(net, capture_frame, true);
            faulty_stamp[net] = stamp;
            faulty_value[net] = value;
        }
        return faulty_value[net];
    }

    Pair free_value(int net, int frame) {
        int& variable = free_var[2 * net + frame];
        if (!variable)
            variable = fresh();
        return binary(variable);
    }

    Pair encode(int net, int frame, bool faulty_copy);
    Pair next_state(int observe_index, int frame, bool faulty_copy);
    Pair observed(int observe_index, bool faulty_copy);
    void collect_support(const std::vector<int>& targets, std::vector<int>& flops, std::vector<int>& slots);
    Outcome generate(const SiteFault& site, int conflicts, Pattern& pattern);
    Outcome launch(const SiteFault& site, int conflicts);

    Outcome solve(int conflicts) {
        solver.assume(active);
        solver.limit("conflicts", conflicts);
        int result = solver.solve();
        return result == 10 ? Outcome::Test : result == 20 ? Outcome::Untestable : Outcome::Aborted;
    }

    // Retire the call's clauses
    void retire() {
        solver.add(-active);
        solver.add(0);
    }
};

TestGenerator::Impl::Impl(const Circuit& circuit_in, const SolverSetup& setup_in)
    : circuit(circuit_in), setup(setup_in) {
    solver.set("quiet", 1);
    for (const auto& [name, value] : setup.solver_options)
        solver.set(name.c_str(), value);
    solver.add(True);
    solver.add(0);
    capture_frame = setup.two_frames ? 1 : 0;
    size_t nets = circuit.nodes.size();
    size_t flops = circuit.flops.size();
    for (int frame = 0; frame < 2; ++frame) {
        good_value[frame].assign(nets, {});
        good_done[frame].assign(nets, 0);
        state_var[frame].assign(flops, 0);
        support_stamp[frame].assign(nets, 0);
    }
    launch_value.assign(flops, {});
    launch_done.assign(flops, 0);
    input_var.assign(circuit.data_inputs.size(), 0);
    free_var.assign(2 * nets, 0);
    cone_stamp.assign(nets, 0);
    observe_stamp.assign(circuit.observes.size(), 0);
    faulty_stamp.assign(nets, 0);
    faulty_value.assign(nets, {});
    flop_stamp.assign(flops, 0);
    slot_stamp.assign(circuit.data_inputs.size(), 0);
}

Pair TestGenerator::Impl::encode(int net, int frame, bool faulty_copy) {
    const Node& node = circuit.nodes[net];
    const Options& options = setup.options;

    auto input = [&](size_t position) {
        if (faulty_copy && fault->net < 0)
            for (const Sink& reader : fault->readers)
                if (reader.node == net && reader.index == static_cast<int>(position))
                    return stuck();
        return faulty_copy ? faulty(node.fanin[position]) : good(node.fanin[position], frame);
    };

    switch (node.driver) {
    case Driver::Constant:
        return constant(node.constant == 1);
    case Driver::Input: {
        auto test_constant = circuit.test_constants.find(net);
        if (test_constant != circuit.test_constants.end()) {
            if (options.free_test_constants)
                return free_value(net, 0);
            return constant(test_constant->second == 1);
        }
        int slot = circuit.input_slot[net];
        if (slot < 0)
            return constant(false);
        if (!input_var[slot])
            input_var[slot] = fresh();
        return binary(input_var[slot]);
    }
    case Driver::ClockRoot:
        if (net == circuit.clock_nets[0])
            return constant((frame == 0 ? launch_clocks(setup.capture_clocks) : setup.capture_clocks) & CoreClock);
        if (net == circuit.clock_nets[1])
            return constant((frame == 0 ? launch_clocks(setup.capture_clocks) : setup.capture_clocks) & LiteClock);
        return constant(false);
    case Driver::ClockPass:
    case Driver::Latch:
        return input(0);
    case Driver::ClockGate: {
        Pair clock = input(0);
        Pair enable = input(1);
        Pair test = input(2);
        Pair open = {or2(enable.h, test.h), and2(enable.l, test.l)};
        return {and2(clock.h, open.h), or2(clock.l, open.l)};
    }
    case Driver::Gate: {
        Pair inputs[16];
        for (size_t position = 0; position < node.fanin.size(); ++position)
            inputs[position] = input(position);
        return program(*node.program, inputs);
    }
    case Driver::State: {
        Pair value = state(node.flop, frame);
        return node.invert_state ? invert(value) : value;
    }
    case Driver::TapState: {
        if (options.scan_tap) {
            Pair value = loaded_state(node.flop, frame);
            return node.invert_state ? invert(value) : value;
        }
        const CellType* cell = circuit.instance_cells[node.instance];
        Pair all[16];
        for (int index = 0; index < cell->next_state.inputs; ++index)
            all[index] = unknown();
        for (size_t position = 0; position < node.fanin.size(); ++position)
            all[node.slot[position]] = input(position);
        Pair clear = cell->has_clear ? program(cell->clear, all) : constant(false);
        Pair preset = cell->has_preset ? program(cell->preset, all) : constant(false);
        Pair value = {and2(preset.h, cell->clear_preset == 'H' ? True : clear.l),
                      and2(clear.h, cell->clear_preset == 'L' ? True : preset.l)};
        return node.invert_state ? invert(value) : value;
    }
    case Driver::MacroOutput:
        return options.open_macros ? free_value(net, frame) : unknown();
    case Driver::Floating:
        return unknown();
    }
    return unknown();
}

// A flop's next state in a frame: the cell's next-state function if its
// clock pulses, its state otherwise
Pair TestGenerator::Impl::next_state(int observe_index, int frame, bool faulty_copy) {
    const Observe& observe = circuit.observes[observe_index];
    const CellType* cell = circuit.instance_cells[observe.instance];
    Pair inputs[16];
    Pair pulse = constant(false);
    for (size_t position = 0; position < observe.fanin.size(); ++position) {
        Pair value;
        bool overridden = false;
        if (faulty_copy && fault->net < 0)
            for (const Sink& reader : fault->readers)
                if (reader.node == -1 - observe_index && reader.index == static_cast<int>(position)) {
                    value = stuck();
                    overridden = true;
                }
        if (!overridden)
            value = faulty_copy ? faulty(observe.fanin[position]) : good(observe.fanin[position], frame);
        inputs[position] = value;
        if (observe.fanin_pin[position] == cell->clock_pin)
            pulse = value;
    }
    Pair next = program(cell->next_state, inputs);
    if (observe.kind == ObserveKind::TapNext)
        return next;
    return mux(pulse, next, state(observe.flop, frame));
}

Pair TestGenerator::Impl::observed(int observe_index, bool faulty_copy) {
    const Observe& observe = circuit.observes[observe_index];
    if (observe.kind == ObserveKind::Output || observe.kind == ObserveKind::MacroInput) {
        if (faulty_copy && fault->net < 0)
            for (const Sink& reader : fault->readers)
                if (reader.node == -1 - observe_index)
                    return stuck();
        return faulty_copy ? faulty(observe.fanin[0]) : good(observe.fanin[0], capture_frame);
    }
    return next_state(observe_index, capture_frame, faulty_copy);
}

// Pattern bits that the call's encoding reads: loaded states and inputs in
// the fan-in of the cone, the observed points and, for a launch, the site
void TestGenerator::Impl::collect_support(const std::vector<int>& targets, std::vector<int>& flops,
                                          std::vector<int>& slots) {
    std::vector<std::pair<int, int>> pending;  // (net, frame)
    auto visit_observe = [&](int index, int frame) {
        const Observe& observe = circuit.observes[index];
        for (int input : observe.fanin)
            pending.push_back({input, frame});
        if (observe.kind == ObserveKind::FlopNext)
            pending.push_back({circuit.flops[observe.flop].state_net, frame});
    };
    for (int index : targets)
        visit_observe(index, capture_frame);
    for (int net : cone_nets)
        pending.push_back({net, capture_frame});
    int site_net = fault->net >= 0 ? fault->net : fault->input_net;
    pending.push_back({site_net, capture_frame});
    if (setup.two_frames)
        pending.push_back({site_net, 0});
    while (!pending.empty()) {
        auto [net, frame] = pending.back();
        pending.pop_back();
        if (support_stamp[frame][net] == stamp)
            continue;
        support_stamp[frame][net] = stamp;
        const Node& node = circuit.nodes[net];
        if (node.driver == Driver::State) {
            const Flop& flop = circuit.flops[node.flop];
            if (frame == 1 && flop.scanned) {
                visit_observe(flop.observe, 0);
            } else if (flop.scanned && flop_stamp[node.flop] != stamp) {
                flop_stamp[node.flop] = stamp;
                flops.push_back(node.flop);
            }
            continue;
        }
        if (node.driver == Driver::Input) {
            int slot = circuit.input_slot[net];
            if (slot >= 0 && slot_stamp[slot] != stamp) {
                slot_stamp[slot] = stamp;
                slots.push_back(slot);
            }
            continue;
        }
        if (node.driver == Driver::TapState && setup.options.scan_tap)
            continue;
        for (int input : node.fanin)
            pending.push_back({input, frame});
    }
}

Outcome TestGenerator::Impl::generate(const SiteFault& site, int conflicts, Pattern& pattern) {
    fault = &site;
    ++stamp;
    call_and_gates.clear();
    call_xor_gates.clear();
    const Options& options = setup.options;

    // Fanout cone of the site in the capture frame
    std::vector<int> pending;
    std::vector<int> cone_observes;
    auto reach = [&](const Sink& sink) {
        if (sink.node >= 0) {
            if (cone_stamp[sink.node] != stamp) {
                cone_stamp[sink.node] = stamp;
                pending.push_back(sink.node);
            }
        } else if (observe_stamp[-1 - sink.node] != stamp) {
            observe_stamp[-1 - sink.node] = stamp;
            cone_observes.push_back(-1 - sink.node);
        }
    };
    if (site.net >= 0) {
        cone_stamp[site.net] = stamp;
        pending.push_back(site.net);
    } else {
        for (const Sink& reader : site.readers)
            reach(reader);
    }
    cone_nets.clear();
    while (!pending.empty()) {
        int net = pending.back();
        pending.pop_back();
        cone_nets.push_back(net);
        if (circuit.nodes[net].driver == Driver::TapState && options.scan_tap)
            continue;
        for (const Sink& sink : circuit.sinks[net])
            reach(sink);
    }

    std::vector<int> targets;
    for (int index : cone_observes) {
        const Observe& observe = circuit.observes[index];
        bool taken = false;
        switch (observe.kind) {
        case ObserveKind::FlopNext:
            taken = circuit.flops[observe.flop].scanned &&
                    (!setup.two_frames || (setup.capture_clocks & (1u << circuit.flops[observe.flop].clock_root)));
            break;
        case ObserveKind::Output: taken = setup.observe_outputs; break;
        case ObserveKind::MacroInput: taken = options.open_macros; break;
        case ObserveKind::TapNext: taken = options.scan_tap; break;
        }
        if (taken)
            targets.push_back(index);
    }
    if (targets.empty())
        return Outcome::Untestable;

    // Goal clauses hang on the activation literal
    active = fresh();
    std::vector<int> goal;
    if (setup.two_frames) {
        int net = site.net >= 0 ? site.net : site.input_net;
        Pair launch = good(net, 0);
        int literal = site.value ? launch.h : launch.l;
        if (literal == -True) {
            solver.add(-active);
            solver.add(0);
            return Outcome::Untestable;
        }
        goal.push_back(literal);
    }
    gated = true;
    std::vector<int> differences;
    for (int index : targets) {
        Pair good_value = observed(index, false);
        Pair faulty_value = observed(index, true);
        int difference = or2(and2(good_value.h, faulty_value.l), and2(good_value.l, faulty_value.h));
        if (difference != -True)
            differences.push_back(difference);
    }
    gated = false;
    if (differences.empty()) {
        solver.add(-active);
        solver.add(0);
        return Outcome::Untestable;
    }
    solver.add(-active);
    for (int difference : differences)
        solver.add(difference);
    solver.add(0);
    for (int literal : goal) {
        solver.add(-active);
        solver.add(literal);
        solver.add(0);
    }

    Outcome outcome = solve(conflicts);
    if (outcome == Outcome::Test) {
        std::vector<int> flops;
        std::vector<int> slots;
        collect_support(targets, flops, slots);
        for (int flop : flops)
            if (state_var[0][flop])
                pattern.state[flop] = solver.val(state_var[0][flop]) > 0 ? 1 : 0;
        for (int slot : slots)
            if (input_var[slot])
                pattern.inputs[slot] = solver.val(input_var[slot]) > 0 ? 1 : 0;
    }
    retire();
    return outcome;
}

Outcome TestGenerator::Impl::launch(const SiteFault& site, int conflicts) {
    fault = &site;
    ++stamp;
    int net = site.net >= 0 ? site.net : site.input_net;
    Pair before = good(net, 0);
    Pair after = good(net, 1);
    active = fresh();
    for (int literal : {site.value ? before.h : before.l, site.value ? after.l : after.h}) {
        solver.add(-active);
        solver.add(literal);
        solver.add(0);
    }
    Outcome outcome = solve(conflicts);
    retire();
    return outcome;
}

TestGenerator::TestGenerator(const Circuit& circuit, const SolverSetup& setup)
    : impl_(std::make_unique<Impl>(circuit, setup)) {}

TestGenerator::~TestGenerator() = default;

Outcome TestGenerator::generate(const SiteFault& fault, int conflicts, Pattern& pattern) {
    return impl_->generate(fault, conflicts, pattern);
}

Outcome TestGenerator::launch(const SiteFault& fault, int conflicts) {
    return impl_->launch(fault, conflicts);
}

}  // namespace atpg
