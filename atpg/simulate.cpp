// Three-valued frame and fault simulation
#include "simulate.h"

namespace atpg {

V run_program(const Program& program, const V* inputs) {
    V registers[64];
    int count = program.inputs;
    if (count + static_cast<int>(program.code.size()) > 64)
        throw Failure("cell function too long");
    for (int index = 0; index < count; ++index)
        registers[index] = inputs[index];
    for (const Instruction& instruction : program.code) {
        const V& a = registers[instruction.a < 0 ? 0 : instruction.a];
        const V& b = registers[instruction.b < 0 ? 0 : instruction.b];
        V& out = registers[count++];
        switch (instruction.op) {
        case Op::Zero: out = {0, ~0ull}; break;
        case Op::One: out = {~0ull, 0}; break;
        case Op::Not: out = {a.zero, a.one}; break;
        case Op::And: out = {a.one & b.one, a.zero | b.zero}; break;
        case Op::Or: out = {a.one | b.one, a.zero & b.zero}; break;
        case Op::Xor:
            out = {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
            break;
        }
    }
    return registers[count - 1];
}

namespace {

inline V input_of(const std::vector<int>& fanin, size_t position, int self, const V* values,
                  const Override& override) {
    if (override.node == self && override.position == static_cast<int>(position))
        return override.value;
    return values[fanin[position]];
}

}  // namespace

V eval_node(const Circuit& circuit, int net, const FrameInput& frame, const V* values, const Override& override) {
    const Node& node = circuit.nodes[net];
    V inputs[16];
    switch (node.driver) {
    case Driver::Constant:
        return known(node.constant == 1);
    case Driver::Input: {
        if (frame.unknown_sources)
            return V{};
        auto constant = circuit.test_constants.find(net);
        if (constant != circuit.test_constants.end()) {
            if (net == circuit.scan_enable_net)
                return known(frame.scan_enable == 1);
            return known(constant->second == 1);
        }
        int index = circuit.input_slot[net];
        if (index < 0)
            return known(false);  // scan_in, held at 0 outside shifting
        return frame.inputs[index];
    }
    case Driver::ClockRoot:
        if (frame.unknown_sources)
            return V{};
        if (net == circuit.clock_nets[0])
            return known(frame.clocks & CoreClock);
        if (net == circuit.clock_nets[1])
            return known(frame.clocks & LiteClock);
        return known(false);
    case Driver::ClockPass:
    case Driver::Latch:
        return input_of(node.fanin, 0, net, values, override);
    case Driver::ClockGate: {
        V clock = input_of(node.fanin, 0, net, values, override);
        V enable = input_of(node.fanin, 1, net, values, override);
        V test = input_of(node.fanin, 2, net, values, override);
        V open = {enable.one | test.one, enable.zero & test.zero};
        return {clock.one & open.one, clock.zero | open.zero};
    }
    case Driver::Gate: {
        for (size_t position = 0; position < node.fanin.size(); ++position)
            inputs[position] = input_of(node.fanin, position, net, values, override);
        return run_program(*node.program, inputs);
    }
    case Driver::State: {
        if (frame.unknown_sources)
            return V{};
        V state = frame.state[node.flop];
        return node.invert_state ? invert(state) : state;
    }
    case Driver::TapState: {
        const CellType* cell = circuit.instance_cells[node.instance];
        V all[16];
        for (int index = 0; index < cell->next_state.inputs; ++index)
            all[index] = V{};
        for (size_t position = 0; position < node.fanin.size(); ++position)
            all[node.slot[position]] = input_of(node.fanin, position, net, values, override);
        V clear = cell->has_clear ? run_program(cell->clear, all) : known(false);
        V preset = cell->has_preset ? run_program(cell->preset, all) : known(false);
        V state;
        state.zero = clear.one & (cell->clear_preset == 'L' ? ~0ull : preset.zero);
        state.one = preset.one & (cell->clear_preset == 'H' ? ~0ull : clear.zero);
        return node.invert_state ? invert(state) : state;
    }
    case Driver::MacroOutput:
    case Driver::Floating:
        return V{};
    }
    return V{};
}

V eval_observe(const Circuit& circuit, int index, const FrameInput& frame, const V* values,
               const Override& override) {
    const Observe& observe = circuit.observes[index];
    int self = -1 - index;
    if (observe.kind != ObserveKind::FlopNext && observe.kind != ObserveKind::TapNext)
        return input_of(observe.fanin, 0, self, values, override);
    const Flop& flop = circuit.flops[observe.flop];
    const CellType* cell = circuit.instance_cells[flop.instance];
    V inputs[16];
    V pulse{};
    for (size_t position = 0; position < observe.fanin.size(); ++position) {
        inputs[position] = input_of(observe.fanin, position, self, values, override);
        if (observe.fanin_pin[position] == cell->clock_pin)
            pulse = inputs[position];
    }
    V next = run_program(cell->next_state, inputs);
    return mux(pulse, next, frame.state[observe.flop]);
}

void simulate_frame(const Circuit& circuit, const FrameInput& frame, std::vector<V>& values,
                    std::vector<V>& observed) {
    values.assign(circuit.nodes.size(), V{});
    Override none;
    for (int net : circuit.order)
        values[net] = eval_node(circuit, net, frame, values.data(), none);
    observed.assign(circuit.observes.size(), V{});
    for (size_t index = 0; index < circuit.observes.size(); ++index)
        observed[index] = eval_observe(circuit, static_cast<int>(index), frame, values.data(), none);
}

FaultSimulator::FaultSimulator(const Circuit& circuit, const FrameInput& frame, const std::vector<V>& good,
                               const std::vector<V>& good_observed, bool observe_outputs)
    : circuit_(circuit), frame_(frame), good_(good), good_observed_(good_observed),
      observe_outputs_(observe_outputs) {
    faulty_.assign(circuit.nodes.size(), V{});
    touched_.assign(circuit.nodes.size(), 0);
    buckets_.resize(circuit.max_level + 1);
    scheduled_.assign(circuit.nodes.size(), 0);
    observe_scheduled_.assign(circuit.observes.size(), 0);
}

void FaultSimulator::schedule_sinks(int net) {
    for (const Sink& sink : circuit_.sinks[net]) {
        if (sink.node >= 0) {
            if (!scheduled_[sink.node]) {
                scheduled_[sink.node] = 1;
                buckets_[circuit_.nodes[sink.node].level].push_back(sink.node);
            }
        } else {
            int index = -1 - sink.node;
            if (!observe_scheduled_[index]) {
                observe_scheduled_[index] = 1;
                observe_list_.push_back(index);
            }
        }
    }
}

uint64_t FaultSimulator::detect(const SiteFault& fault, uint64_t mask, uint64_t* possible) {
    if (possible)
        *possible = 0;
    if (!mask)
        return 0;
    V stuck = fault.clock || !fault.value ? V{0, mask} : V{mask, 0};
    auto inject = [&](V good) { return V{(good.one & ~mask) | stuck.one, (good.zero & ~mask) | stuck.zero}; };

    // The faulty array holds the faulty value of touched nets; before a read,
    // untouched inputs are refreshed from the good values.
    auto mark = [&](int net, V value) {
        faulty_[net] = value;
        if (!touched_[net]) {
            touched_[net] = 1;
            touched_list_.push_back(net);
        }
        schedule_sinks(net);
    };
    auto refresh = [&](const std::vector<int>& fanin) {
        for (int input : fanin)
            if (!touched_[input])
                faulty_[input] = good_[input];
    };

    // A pin fault reaches each reader of the pin through an override
    V pin_value{};
    if (fault.net >= 0) {
        V value = inject(good_[fault.net]);
        if (value == good_[fault.net])
            return 0;
        mark(fault.net, value);
    } else {
        pin_value = inject(good_[fault.input_net]);
        if (pin_value == good_[fault.input_net])
            return 0;
        for (const Sink& reader : fault.readers) {
            if (reader.node >= 0) {
                if (!scheduled_[reader.node]) {
                    scheduled_[reader.node] = 1;
                    buckets_[circuit_.nodes[reader.node].level].push_back(reader.node);
                }
            } else {
                int index = -1 - reader.node;
                if (!observe_scheduled_[index]) {
                    observe_scheduled_[index] = 1;
                    observe_list_.push_back(index);
                }
            }
        }
    }
    auto override_for = [&](int reader_id) {
        Override local;
        if (fault.net < 0)
            for (const Sink& reader : fault.readers)
                if (reader.node == reader_id) {
                    local.node = reader_id;
                    local.position = reader.index;
                    local.value = pin_value;
                }
        return local;
    };

    for (int level = 0; level <= circuit_.max_level; ++level) {
        auto& bucket = buckets_[level];
        for (size_t item = 0; item < bucket.size(); ++item) {
            int net = bucket[item];
            scheduled_[net] = 0;
            const Node& node = circuit_.nodes[net];
            refresh(node.fanin);
            V result = eval_node(circuit_, net, frame_, faulty_.data(), override_for(net));
            if (result != good_[net])
                mark(net, result);
        }
        bucket.clear();
    }

    uint64_t detected = 0;
    for (int index : observe_list_) {
        observe_scheduled_[index] = 0;
        const Observe& observe = circuit_.observes[index];
        bool observed = (observe.kind == ObserveKind::FlopNext && circuit_.flops[observe.flop].scanned) ||
                        (observe.kind == ObserveKind::Output && observe_outputs_);
        if (!observed)
            continue;
        refresh(observe.fanin);
        V value = eval_observe(circuit_, index, frame_, faulty_.data(), override_for(-1 - index));
        detected |= differs(good_observed_[index], value);
        if (possible)
            *possible |= (good_observed_[index].one | good_observed_[index].zero) & ~(value.one | value.zero);
    }
    observe_list_.clear();

    for (int net : touched_list_)
        touched_[net] = 0;
    touched_list_.clear();
    if (possible)
        *possible &= mask;
    return detected & mask;
}

}  // namespace atpg
