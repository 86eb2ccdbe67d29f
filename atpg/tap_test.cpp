// TAP test sequences and their sequential fault simulation
#include "tap_test.h"

#include <iomanip>
#include <sstream>
#include <thread>
#include <unordered_map>

namespace atpg {

namespace {

// Instruction codes
const unsigned idcode = 0x1;
const unsigned bist_start = 0x8;
const unsigned bist_status = 0x9;
const unsigned bypass = 0xF;

V merge(V a, V b) { return {a.one & b.one, a.zero & b.zero}; }

// Builds the TCK cycles of one pattern, walking the controller from
// Run-Test/Idle and back
class Sequence {
public:
    std::vector<TapCycle> cycles;

    void clock(bool tms, bool tdi = false, bool trst_n = true) { cycles.push_back({trst_n, tms, tdi}); }

    // trst_n low for two cycles with tck running, then to Run-Test/Idle
    void reset_pin() {
        clock(true, false, false);
        clock(true, false, false);
        clock(false);
        clock(false);
    }

    void reset_tms() {
        for (int count = 0; count < 5; ++count)
            clock(true);
        clock(false);
    }

    void idle(int count) {
        for (int index = 0; index < count; ++index)
            clock(false);
    }

    // From Run-Test/Idle through Shift-xR with the given bits (first bit
    // first) back to Run-Test/Idle. Between two segments the controller
    // waits in Pause-xR for two cycles, so the register holds.
    void shift(bool instruction, const std::vector<std::vector<bool>>& segments) {
        clock(true, true);
        if (instruction)
            clock(true, true);
        clock(false, true);
        clock(false, true);
        for (size_t segment = 0; segment < segments.size(); ++segment) {
            if (segment > 0) {
                bool held = !segments[segment - 1].back();
                clock(false, held);
                clock(false, held);
                clock(true, held);
                clock(false, held);
            }
            const std::vector<bool>& bits = segments[segment];
            for (size_t index = 0; index < bits.size(); ++index)
                clock(index + 1 == bits.size(), bits[index]);
        }
        clock(true, true);
        clock(false, true);
    }

    void shift(bool instruction, const std::vector<bool>& bits) {
        shift(instruction, std::vector<std::vector<bool>>{bits});
    }

    // Capture-DR straight to Update-DR, with no shift
    void capture_update() {
        clock(true, true);
        clock(false, true);
        clock(true, true);
        clock(true, true);
        clock(false, true);
    }

    // TMS levels from a list, with tdi at 1 unless given
    void walk(const std::string& levels, const std::string& data = "") {
        for (size_t index = 0; index < levels.size(); ++index)
            clock(levels[index] == '1', index >= data.size() || data[index] == '1');
    }

    void instruction(unsigned code) { shift(true, word(code, 4)); }
    void data(const std::vector<bool>& bits) { shift(false, bits); }

    static std::vector<bool> word(uint64_t value, int length) {
        std::vector<bool> bits;
        for (int index = 0; index < length; ++index)
            bits.push_back((value >> index) & 1);
        return bits;
    }

    static std::vector<bool> join(std::initializer_list<std::vector<bool>> parts) {
        std::vector<bool> bits;
        for (const auto& part : parts)
            bits.insert(bits.end(), part.begin(), part.end());
        return bits;
    }
};

}  // namespace

// One run of the sequences: net values, the TAP flops' states and the
// levels at the ports
struct TapTest::Machine {
    const TapTest& test;
    const Circuit& circuit;
    const Masks& masks;
    std::vector<V> values;
    std::vector<V> stored;      // per TAP flop, the state variable
    std::vector<V> loaded;      // per flop, scanned state
    std::vector<int> tap_index;
    bool tck = false;
    bool trst_n = false;
    bool tms = false;
    bool tdi = false;

    Machine(const TapTest& owner, const Masks& fault_masks)
        : test(owner), circuit(owner.circuit_), masks(fault_masks), values(owner.circuit_.nodes.size()),
          stored(owner.tap_flops_.size()), loaded(owner.circuit_.flops.size()),
          tap_index(owner.circuit_.flops.size(), -1) {
        for (size_t index = 0; index < test.tap_flops_.size(); ++index)
            tap_index[test.tap_flops_[index]] = static_cast<int>(index);
    }

    V input(int net, int position) const {
        return masks.pin(net, position, values[circuit.nodes[net].fanin[position]]);
    }

    V port(int net) const {
        if (net == test.trst_n_)
            return known(trst_n);
        if (net == test.tms_)
            return known(tms);
        if (net == test.tdi_)
            return known(tdi);
        // scan_en and test_mode stay at 1 as between two loads; every
        // other input, scan_in included, is held at 0
        if (net == circuit.scan_enable_net || net == circuit.test_mode_net)
            return known(true);
        return known(false);
    }

    V evaluate_net(int net) {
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
            value = known(net == test.tck_ && tck);
            break;
        case Driver::State:
            value = node.invert_state ? invert(loaded[node.flop]) : loaded[node.flop];
            break;
        case Driver::TapState: {
            const CellType* cell = circuit.instance_cells[node.instance];
            for (int index = 0; index < cell->next_state.inputs; ++index)
                inputs[index] = V{};
            for (size_t position = 0; position < node.fanin.size(); ++position)
                inputs[node.slot[position]] = input(net, static_cast<int>(position));
            V clear = cell->has_clear ? run_program(cell->clear, inputs) : known(false);
            V preset = cell->has_preset ? run_program(cell->preset, inputs) : known(false);
            V& state = stored[tap_index[node.flop]];
            if (cell->clear_preset == 'H') {
                state = mux(clear, known(false), state);
                state = mux(preset, known(true), state);
            } else {
                state = mux(preset, known(true), state);
                state = mux(clear, known(false), state);
                if (cell->clear_preset != 'L') {
                    uint64_t both = clear.one & preset.one;
                    state = {state.one & ~both, state.zero & ~both};
                }
            }
            value = node.invert_state ? invert(state) : state;
            break;
        }
        case Driver::Latch:
            value = input(net, 0);
            break;
        case Driver::ClockGate: {
            V clock = input(net, 0);
            V enable = input(net, 1);
            V test_enable = input(net, 2);
            V open = {enable.one | test_enable.one, enable.zero & test_enable.zero};
            value = {clock.one & open.one, clock.zero | open.zero};
            break;
        }
        case Driver::Gate:
        case Driver::ClockPass:
            for (size_t position = 0; position < node.fanin.size(); ++position)
                inputs[position] = input(net, static_cast<int>(position));
            value = run_program(*node.program, inputs);
            break;
        case Driver::MacroOutput:
        case Driver::Floating:
            break;
        }
        return masks.stem(net, value);
    }

    void evaluate() {
        for (int net : test.cone_)
            values[net] = evaluate_net(net);
    }

    // Next state and clock pin of a TAP flop from the present values
    void flop_inputs(size_t index, V& clock, V& next) const {
        const Flop& flop = circuit.flops[test.tap_flops_[index]];
        const Observe& observe = circuit.observes[flop.observe];
        const CellType* cell = circuit.instance_cells[flop.instance];
        int reader = -1 - flop.observe;
        V inputs[16];
        for (size_t position = 0; position < observe.fanin.size(); ++position)
            inputs[position] = masks.pin(reader, static_cast<int>(position), values[observe.fanin[position]]);
        clock = inputs[test.clock_position_[index]];
        next = run_program(cell->next_state, inputs);
    }

    // New port levels: every flop whose clock pin makes its active edge
    // takes the next state it had before the change
    void step() {
        size_t count = test.tap_flops_.size();
        std::vector<V> before(count);
        std::vector<V> next(count);
        for (size_t index = 0; index < count; ++index)
            flop_inputs(index, before[index], next[index]);
        evaluate();
        bool changed = false;
        for (size_t index = 0; index < count; ++index) {
            V after;
            V unused;
            flop_inputs(index, after, unused);
            bool falling = circuit.instance_cells[circuit.flops[test.tap_flops_[index]].instance]->falling_clock;
            V from = falling ? invert(before[index]) : before[index];
            V to = falling ? invert(after) : after;
            uint64_t edge = from.zero & to.one;
            uint64_t none = from.one | to.zero;
            uint64_t maybe = ~(edge | none);
            if (!(edge | maybe))
                continue;
            V& state = stored[index];
            V merged = merge(state, next[index]);
            state = {(state.one & none) | (next[index].one & edge) | (merged.one & maybe),
                     (state.zero & none) | (next[index].zero & edge) | (merged.zero & maybe)};
            changed = true;
        }
        if (changed)
            evaluate();
    }
};

TapTest::TapTest(const Circuit& circuit, int threads) : circuit_(circuit), threads_(threads) {
    tck_ = circuit.clock_nets[2];
    trst_n_ = circuit.net("trst_n");
    tms_ = circuit.net("tms");
    tdi_ = circuit.net("tdi");
    tdo_ = circuit.net("tdo");
    build_cone();
    build_patterns();

    // Expected tdo from the fault-free netlist
    Masks none(circuit_);
    for (TapPattern& pattern : patterns_) {
        std::vector<V> strobes;
        run(pattern, none, strobes);
        pattern.tdo.clear();
        for (const V& value : strobes) {
            bool one = value.one == ~0ull;
            bool zero = value.zero == ~0ull;
            if ((value.one && !one) || (value.zero && !zero))
                throw Failure("TAP test: the fault-free run differs between bits");
            pattern.tdo.push_back(one ? 1 : zero ? 0 : -1);
        }
    }
}

// Everything that can reach tdo: back through the gates, and through each
// TAP flop to its data, clock and asynchronous pins
void TapTest::build_cone() {
    in_cone_.assign(circuit_.nodes.size(), 0);
    observe_in_cone_.assign(circuit_.observes.size(), 0);
    std::vector<int> pending = {tdo_};
    in_cone_[tdo_] = 1;
    for (int index : circuit_.output_observes)
        if (circuit_.observes[index].net == tdo_)
            observe_in_cone_[index] = 1;
    std::vector<int> flop_of(circuit_.nodes.size(), -1);
    for (size_t index = 0; index < circuit_.flops.size(); ++index)
        flop_of[circuit_.flops[index].state_net] = static_cast<int>(index);
    auto visit = [&](int net) {
        if (!in_cone_[net]) {
            in_cone_[net] = 1;
            pending.push_back(net);
        }
    };
    while (!pending.empty()) {
        int net = pending.back();
        pending.pop_back();
        const Node& node = circuit_.nodes[net];
        for (int input : node.fanin)
            visit(input);
        if (node.driver != Driver::TapState)
            continue;
        const Flop& flop = circuit_.flops[flop_of[net]];
        if (flop.clock_root != 2)
            throw Failure("TAP test: unscanned flop " + circuit_.instances[flop.instance].name +
                          " is not clocked by tck");
        observe_in_cone_[flop.observe] = 1;
        tap_flops_.push_back(flop_of[net]);
        for (int input : circuit_.observes[flop.observe].fanin)
            visit(input);
    }
    for (int net : circuit_.order)
        if (in_cone_[net])
            cone_.push_back(net);
    for (int flop : tap_flops_) {
        const Observe& observe = circuit_.observes[circuit_.flops[flop].observe];
        int clock_pin = circuit_.instance_cells[circuit_.flops[flop].instance]->clock_pin;
        int position = -1;
        for (size_t index = 0; index < observe.fanin.size(); ++index)
            if (observe.fanin_pin[index] == clock_pin)
                position = static_cast<int>(index);
        if (position < 0)
            throw Failure("TAP test: no clock pin on " + circuit_.instances[circuit_.flops[flop].instance].name);
        clock_position_.push_back(position);
    }
    if (tap_flops_.empty())
        throw Failure("TAP test: no unscanned flop reaches tdo");
}

bool TapTest::in_cone(const SiteFault& site) const {
    if (site.net >= 0)
        return in_cone_[site.net];
    for (const Sink& reader : site.readers)
        if (reader.node >= 0 ? in_cone_[reader.node] != 0 : observe_in_cone_[-1 - reader.node] != 0)
            return true;
    return false;
}

int TapTest::flop(const std::string& name) const {
    for (const auto& [instance, index] : circuit_.flop_index)
        if (instance.size() > name.size() && instance.compare(0, name.size(), name) == 0 &&
            instance[name.size()] == '$')
            return index;
    throw Failure("TAP test: no flop for register " + name);
}

// The sequences. Patterns with a chain load set the BIST controller's
// result registers, so that the status word shows every bit at 0 and 1
void TapTest::build_patterns() {
    const std::vector<bool> alternate = Sequence::word(0x55555555, 32);
    const std::vector<bool> inverse = Sequence::word(0xAAAAAAAA, 32);
    const std::vector<bool> ones = Sequence::word(0xFFFFFFFF, 32);
    const std::vector<bool> zeros = Sequence::word(0, 32);

    // Reset by trst_n, IDCODE, and the data and instruction registers
    // holding each bit at 0 and 1 through Pause-xR
    {
        Sequence sequence;
        sequence.reset_pin();
        sequence.shift(false, {alternate, inverse, ones});
        sequence.data(zeros);
        sequence.data(zeros);
        sequence.shift(true, {Sequence::word(0x5, 4), Sequence::word(0xA, 4), Sequence::word(0xF, 4)});
        sequence.shift(false, {Sequence::word(0x2, 2), Sequence::word(0x1, 2), Sequence::word(0x3, 2)});
        sequence.shift(true, {Sequence::word(0xA, 4), Sequence::word(0x5, 4), Sequence::word(0x1, 4)});
        sequence.instruction(0xA);
        sequence.instruction(idcode);
        sequence.data(Sequence::word(0, 33));
        patterns_.push_back({"trst_n reset, IDCODE, data and instruction registers held in Pause-xR", {}, sequence.cycles,
                             {}});
    }

    // Test-Logic-Reset by TMS, and by trst_n in Shift-IR and in Shift-DR
    // while tdo shows a 1. Twenty idle cycles follow each trst_n pulse, so a
    // controller left shifting would show the captured bits.
    {
        Sequence sequence;
        sequence.reset_pin();
        sequence.instruction(bypass);
        sequence.reset_tms();
        sequence.data(Sequence::word(0xFFFFFFFF, 34));
        for (bool instruction : {true, false}) {
            sequence.clock(true);
            if (instruction)
                sequence.clock(true);
            sequence.clock(false);
            sequence.clock(false);
            sequence.clock(false, true, false);
            for (int cycle = 0; cycle < 20; ++cycle)
                sequence.clock(false, true);
        }
        sequence.data(Sequence::word(0x00000001, 33));

        // The arcs that the other sequences leave out: Capture-xR to
        // Exit1-xR, Exit2-xR to Update-xR and Update-xR to Select-DR-Scan
        sequence.walk("100" "0001" "110" "00000000000000000000000000000001" "0110", "111" "0110");
        sequence.walk("110" "1010" "0001" "0111" "100" "0001" "10", "111" "1111" "1111" "1111" "111" "1000");
        sequence.data(Sequence::word(0, 33));
        patterns_.push_back({"Test-Logic-Reset by TMS and by trst_n, the remaining controller arcs", {}, sequence.cycles,
                             {}});
    }

    // Instruction register capture and read-back, BYPASS
    {
        Sequence sequence;
        sequence.reset_pin();
        sequence.shift(true, Sequence::join({Sequence::word(0xF, 4), Sequence::word(0x0, 4), Sequence::word(0xF, 4)}));
        sequence.data({true, true, false, true, false, false, true, false, true, true, false});
        sequence.shift(true, Sequence::join({Sequence::word(0x5, 4), Sequence::word(0xA, 4), Sequence::word(0x0, 4)}));
        sequence.data({false, true, true, false, true});
        patterns_.push_back({"instruction register capture and read-back, BYPASS", {}, sequence.cycles, {}});
    }

    // Result registers of the BIST controller, by their RTL names
    const int done = flop("u_bist.done");
    const int running = flop("u_bist.running");
    const int failed = flop("u_bist.failed");
    const int acknowledge = flop("u_bist.start_acknowledge");
    std::vector<int> results = {failed};
    for (int bit = 0; bit < 10; ++bit)
        results.push_back(flop("u_bist.fail_flags[" + std::to_string(bit) + "]"));
    for (int bit = 0; bit < 4; ++bit)
        results.push_back(flop("u_bist.first_index[" + std::to_string(bit) + "]"));
    for (int bit = 0; bit < 8; ++bit)
        results.push_back(flop("u_bist.first_address[" + std::to_string(bit) + "]"));
    // A register's value is what its flop took at D, which the flop's state
    // variable may hold inverted
    auto state_of = [&](int flop, bool value) {
        const CellType* cell = circuit_.instance_cells[circuit_.flops[flop].instance];
        std::vector<int> inputs;
        for (int pin : cell->next_state_inputs)
            inputs.push_back(cell->pins[pin].name == "D" ? value : 0);
        return static_cast<int8_t>(evaluate_binary(cell->next_state, inputs));
    };
    auto load = [&](bool done_value, bool running_value, bool acknowledge_value, bool results_value) {
        std::vector<int8_t> state(circuit_.flops.size(), 0);
        state[done] = state_of(done, done_value);
        state[running] = state_of(running, running_value);
        state[acknowledge] = state_of(acknowledge, acknowledge_value);
        for (int flop : results)
            state[flop] = state_of(flop, results_value);
        return state;
    };
    // Each capture lands once on a register of ones and once on zeros
    auto read_status = [&](Sequence& sequence) {
        sequence.instruction(bist_status);
        sequence.data(ones);
        sequence.data(Sequence::join({alternate, zeros}));
        sequence.data(zeros);
    };

    // IDCODE and BYPASS again with the status known, so that a capture that
    // mixes status bits into either shows
    auto read_others = [&](Sequence& sequence) {
        sequence.instruction(idcode);
        sequence.shift(false, {alternate, inverse, ones});
        sequence.data(zeros);
        sequence.data(zeros);
        sequence.instruction(bypass);
        sequence.shift(false, {Sequence::word(0x2, 2), Sequence::word(0x1, 2), Sequence::word(0x3, 2)});
    };

    // Results set: every instruction's register, BIST start set and
    // cleared. Every instruction but BIST_START passes Update-DR with a 1 in
    // bit 0, and BIST_START passes the other states next to Update-DR with
    // a 1 there, none of which may start BIST.
    {
        Sequence sequence;
        sequence.reset_pin();
        sequence.instruction(bist_status);
        sequence.shift(false, {alternate, inverse, Sequence::word(0, 32)});
        for (unsigned code = 0; code < 16; ++code) {
            sequence.instruction(code);
            if (code == bist_start)
                sequence.data({true, true, false});
            else
                sequence.data({true, false, true});
        }
        sequence.instruction(idcode);
        sequence.capture_update();
        sequence.instruction(bist_status);
        sequence.capture_update();
        read_status(sequence);
        sequence.instruction(bypass);
        sequence.data({true});
        sequence.instruction(bist_start);
        sequence.instruction(bist_status);
        read_status(sequence);
        sequence.instruction(bypass);
        sequence.data({true});
        sequence.instruction(bist_start);
        sequence.reset_tms();
        read_status(sequence);
        sequence.instruction(bist_start);
        sequence.data({true, false});
        read_status(sequence);
        sequence.instruction(bist_start);
        sequence.shift(false, std::vector<std::vector<bool>>{{true}, {false}});
        read_status(sequence);
        sequence.instruction(bist_start);
        sequence.data({false, true});
        read_status(sequence);
        sequence.reset_pin();
        sequence.idle(2);
        read_status(sequence);
        read_others(sequence);
        patterns_.push_back({"BIST status with every result set, BIST start set and cleared",
                             load(true, false, false, true), sequence.cycles, {}});
    }

    // Results clear, the acknowledge held, and no run done
    const struct {
        const char* purpose;
        bool done;
        bool running;
        bool acknowledge;
        bool results;
        bool start;
    } others[] = {
        {"BIST status done with every result clear", true, false, false, false, false},
        {"BIST status with the start acknowledge held", true, true, true, true, false},
        {"BIST status running, results hidden", false, true, false, true, true},
    };
    for (const auto& other : others) {
        Sequence sequence;
        sequence.reset_pin();
        read_status(sequence);
        if (other.start) {
            sequence.instruction(bist_start);
            sequence.data({true});
            read_status(sequence);
        }
        read_others(sequence);
        patterns_.push_back({other.purpose, load(other.done, other.running, other.acknowledge, other.results),
                             sequence.cycles, {}});
    }
}

size_t TapTest::cycles() const {
    size_t count = 0;
    for (const TapPattern& pattern : patterns_)
        count += pattern.cycles.size();
    return count;
}

size_t TapTest::loads() const {
    size_t count = 0;
    for (const TapPattern& pattern : patterns_)
        count += !pattern.state.empty();
    return count;
}

// Between patterns trst_n is low and tck still, as in the scan patterns, and
// the flops without a clear start unknown
void TapTest::run(const TapPattern& pattern, const Masks& masks, std::vector<V>& strobes) const {
    Machine machine(*this, masks);
    for (size_t flop = 0; flop < circuit_.flops.size(); ++flop)
        machine.loaded[flop] = pattern.state.empty() ? V{} : known(pattern.state[flop] != 0);
    machine.evaluate();
    machine.step();
    strobes.clear();
    for (const TapCycle& cycle : pattern.cycles) {
        machine.trst_n = cycle.trst_n;
        machine.tms = cycle.tms;
        machine.tdi = cycle.tdi;
        machine.step();
        strobes.push_back(machine.values[tdo_]);
        machine.tck = true;
        machine.step();
        machine.tck = false;
        machine.step();
    }
}

std::vector<TapGrade> TapTest::grade(const std::vector<SiteFault>& faults) const {
    std::vector<TapGrade> grades(faults.size());
    size_t groups = (faults.size() + 63) / 64;
    auto work = [&](int thread) {
        for (size_t group = thread; group < groups; group += threads_) {
            size_t begin = group * 64;
            size_t count = std::min<size_t>(64, faults.size() - begin);
            uint64_t lanes = count == 64 ? ~0ull : (1ull << count) - 1;
            Masks masks(circuit_);
            for (size_t item = 0; item < count; ++item)
                masks.add(faults[begin + item], 1ull << item);
            uint64_t detected = 0;
            uint64_t possible = 0;
            std::vector<V> strobes;
            for (size_t number = 0; number < patterns_.size() && (detected & lanes) != lanes; ++number) {
                const TapPattern& pattern = patterns_[number];
                run(pattern, masks, strobes);
                uint64_t found = 0;
                for (size_t cycle = 0; cycle < strobes.size(); ++cycle) {
                    if (pattern.tdo[cycle] < 0)
                        continue;
                    V good = known(pattern.tdo[cycle] == 1);
                    found |= differs(good, strobes[cycle]);
                    possible |= ~(strobes[cycle].one | strobes[cycle].zero);
                }
                for (size_t item = 0; item < count; ++item)
                    if (((found & ~detected) >> item) & 1)
                        grades[begin + item].first = static_cast<int>(number);
                detected |= found;
            }
            for (size_t item = 0; item < count; ++item) {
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

TapTally::TapTally(std::vector<std::string> class_names, int left_class)
    : class_names_(std::move(class_names)), left_class_(left_class), detected_all_(class_names_.size(), 0),
      detected_collapsed_(class_names_.size(), 0) {}

void TapTally::add(int cls, const TapGrade& grade, bool collapsed, const std::string& site) {
    simulated_ += collapsed;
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
    if (collapsed && reason != NoPath)
        left_sites_.push_back({site, reason});
}

size_t TapTally::detected() const {
    size_t count = 0;
    for (size_t value : detected_collapsed_)
        count += value;
    return count;
}

std::string TapTally::report(const TapTest& test) const {
    const char* const reason_text[] = {"no path to tdo", "possibly detected: tdo unknown under the fault",
                                       "reaches tdo, not detected by the sequences"};
    auto row = [](std::ostringstream& text, const std::string& name, size_t all, size_t collapsed) {
        text << std::left << std::setw(54) << name << std::right << std::setw(12) << all << std::setw(12)
             << collapsed << "\n";
    };
    std::ostringstream text;
    const auto& patterns = test.patterns();
    double load_us = test.loads() * test.shift_length() * 10e-3;
    double cycle_us = test.cycles() * 20e-3;
    text << "TAP sequences (tck 20 ns, test_mode 1, scan_en 1, core_clk and lite_clk still)\n\n";
    for (size_t number = 0; number < patterns.size(); ++number)
        text << "  " << std::setw(2) << number << std::setw(6) << patterns[number].cycles.size() << " cycles"
             << (patterns[number].state.empty() ? "          " : ", loaded") << "  " << patterns[number].purpose
             << "\n";
    text << std::fixed << std::setprecision(2) << patterns.size() << " patterns, " << test.cycles()
         << " TCK cycles and " << test.loads() << " chain loads: " << cycle_us + load_us << " us on the tester ("
         << cycle_us << " us at TCK, " << load_us << " us of loads)\n";
    text << test.flops() << " unscanned flops and " << test.cone_nets() << " nets reach tdo; " << simulated_
         << " collapsed stuck-at faults simulated\n\n";
    text << std::left << std::setw(8) << "class" << std::setw(46) << "detected by the TAP sequences, class before"
         << std::right << std::setw(12) << "faults" << std::setw(12) << "collapsed" << "\n";
    for (size_t cls = 0; cls < class_names_.size(); ++cls)
        if (detected_all_[cls])
            row(text, class_names_[cls], detected_all_[cls], detected_collapsed_[cls]);
    text << "\n" << std::left << std::setw(54) << "left in class " + class_names_[left_class_] << std::right
         << std::setw(12) << "faults" << std::setw(12) << "collapsed" << "\n";
    for (int reason = NoPath; reason < Reasons; ++reason)
        row(text, reason_text[reason], left_all_[reason], left_collapsed_[reason]);
    for (const auto& [site, reason] : left_sites_)
        text << "  " << site << ": " << reason_text[reason] << "\n";
    text << "transition faults in the TAP are not graded by the sequences\n\n";
    return text.str();
}

}  // namespace atpg
