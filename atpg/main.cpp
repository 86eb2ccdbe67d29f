// Scan pattern generation and fault grading
#include "generate.h"
#include "bist_test.h"
#include "tap_test.h"

#include <algorithm>
#include <array>
#include <atomic>
#include <numeric>
#include <tuple>
#include <chrono>
#include <cstdint>
#include <cstring>
#include <fstream>
#include <functional>
#include <iomanip>
#include <iostream>
#include <mutex>
#include <random>
#include <sstream>
#include <thread>

using namespace atpg;

namespace {

enum Class { DT, DC, UT, UB, UR, AU, TAP, MACRO, ND, AB, Unclassified };
const int class_count = Unclassified + 1;
const char* const class_names[] = {"DT", "DC", "UT", "UB", "UR", "AU", "TAP", "MACRO", "ND", "AB", "-"};
const char* const class_text[] = {
    "detected by a capture pattern",
    "detected by the chain test",
    "undetectable: tied",
    "undetectable: blocked by the test constants",
    "undetectable: redundant",
    "untestable by the capture procedures",
    "in the unscanned TAP",
    "not observed through an SRAM macro",
    "not detected",
    "aborted",
};

// Why an AU transition fault can't be tested
enum Cause { NoCause, LiteOnly, OutputsOnly, NoLaunch, NoCapture, TestConstant, ScanPath };
const char* const cause_names[] = {"-",           "lite_only",     "outputs_only", "no_launch",
                                   "no_capture", "test_constant", "scan_path"};
const char* const cause_text[] = {
    "",
    "observed only by lite_clk flops, untestable by the lite capture too",
    "observed only at outputs, which transition patterns don't measure",
    "the launch frame can't make the transition (solver proof)",
    "no launched transition reaches a capturing flop (solver proof)",
    "the site is held by the test constants in both frames",
    "observed only through scan inputs, which scan_en at 0 deselects",
};

// Observers in a transition fault's cone
enum Observer : uint8_t { CoreFlop = 1, LiteFlop = 2, OutputPort = 4 };

struct Fault {
    int instance = -1;
    int pin = -1;
    bool value = false;       // stuck value; for a transition fault, the value it keeps in the capture frame
    SiteFault site;
    int representative = -1;
    int cls = Unclassified;
    int first = -1;
    int first_possible = -1;  // first pattern where the good value is known and the faulty one unknown
    bool implicit = false;    // chain test: a scan enable held low at a flop
    bool untestable = false;  // the SAT instance of the real test was unsatisfiable
    bool aborted = false;
    bool tap = false;         // first is a TAP pattern
    bool bist = false;        // first is the BIST pattern
    bool bist_possible = false;  // the BIST pattern's tdo is unknown under the fault where it is known without
    // Transition faults only
    uint8_t observers = 0;
    bool lite = false;        // detected by a lite_clk capture
    bool lite_untestable = false;
    bool lite_aborted = false;
    int cause = NoCause;
};

struct Settings {
    std::string netlist;
    std::string chains;
    std::vector<std::string> libraries;
    std::vector<std::string> macros;
    std::string out = ".";
    int threads = 4;
    uint64_t seed = 1;
    int random_batches = 128;
    int transition_batches = 128;
    int conflicts = 20000;
    int transition_conflicts = 2000;
    int transition_calls = -1;
    int lite_calls = -1;
    int sample_undetected = 0;
    int sample_conflicts = 200000;
    int stuck_calls = -1;
    int classify_limit = -1;
    int bist_limit = -1;
    std::vector<std::pair<std::string, int>> solver_options;
    std::string plant_bug;
    bool plant_skip_launch = false;
};

std::string base_name(const std::string& path) {
    size_t slash = path.rfind('/');
    return slash == std::string::npos ? path : path.substr(slash + 1);
}

using Clock = std::chrono::steady_clock;
Clock::time_point start_time = Clock::now();

double seconds() { return std::chrono::duration<double>(Clock::now() - start_time).count(); }

void log(const std::string& text) {
    std::cout << std::fixed << std::setprecision(1) << "[" << seconds() << " s] " << text << std::endl;
}

class UnionFind {
public:
    explicit UnionFind(size_t size) : parent_(size) { std::iota(parent_.begin(), parent_.end(), 0); }
    int find(int item) {
        while (parent_[item] != item)
            item = parent_[item] = parent_[parent_[item]];
        return item;
    }
    void join(int a, int b) {
        a = find(a);
        b = find(b);
        if (a != b)
            parent_[std::max(a, b)] = std::min(a, b);
    }

private:
    std::vector<int> parent_;
};

// Runs work(index, thread) with index dealt to the threads in turn, so that
// each thread sees the same sequence at a given thread count
void parallel_static(int threads, size_t count, const std::function<void(size_t, int)>& work) {
    std::vector<std::thread> pool;
    for (int thread = 0; thread < threads; ++thread)
        pool.emplace_back([&, thread] {
            for (size_t index = thread; index < count; index += threads)
                work(index, thread);
        });
    for (std::thread& worker : pool)
        worker.join();
}

class Generator {
public:
    Generator(const Circuit& circuit, const Settings& settings)
        : circuit_(circuit), settings_(settings), random_(settings.seed) {}

    void run();

private:
    const Circuit& circuit_;
    const Settings& settings_;
    std::mt19937_64 random_;
    std::vector<Fault> stuck_;
    std::vector<Fault> transition_;
    std::vector<Pattern> stuck_patterns_;
    std::vector<Pattern> transition_patterns_;
    Pattern chain_pattern_;
    size_t open_pins_ = 0;
    std::ostringstream report_;
    std::vector<std::pair<std::string, double>> times_;

    void list_faults();
    void collapse(std::vector<Fault>& faults, bool transition);
    void classify_chain();
    void classify_tied();
    void classify_local();
    void classify_unobservable();
    std::vector<int> pending(const std::vector<Fault>& faults) const;
    Pattern random_pattern();
    void fill(Pattern& pattern);
    FrameInput frame_of(const std::vector<Pattern>& patterns, size_t begin, size_t count) const;
    void grade(std::vector<Fault>& faults, std::vector<int>& targets, const std::vector<Pattern>& patterns,
               size_t begin, size_t end, int index_base, bool transition, std::vector<int>* first_detections,
               std::vector<int>* possible_targets = nullptr, unsigned capture_clocks = CoreClock);
    void simulate_capture(const FrameInput& launch, const std::vector<V>& launch_observed, unsigned clocks,
                          FrameInput& capture, std::vector<V>& values, std::vector<V>& observed) const;
    void stuck_patterns();
    void top_off(std::vector<Fault>& faults, std::vector<int>& targets, std::vector<Pattern>& kept, bool transition,
                 size_t max_calls, unsigned capture_clocks = CoreClock);
    size_t untargeted_ = 0;
    size_t lite_untargeted_ = 0;
    size_t unclassified_ = 0;
    double sat_seconds_[3] = {0, 0, 0};
    void transition_patterns();
    void lite_transition_patterns();
    std::vector<Pattern> transition_set(uint8_t observer, unsigned capture_clocks, int calls, const std::string& name);
    void regrade_transitions(const std::vector<Pattern>& patterns, bool lite);
    void find_observers();
    void prove_no_launch(const std::vector<int>& targets);
    void sample_undetected();
    std::vector<Pattern> lite_transition_patterns_;
    std::ostringstream sample_report_;
    std::vector<Pattern> compact(std::vector<Fault>& faults, const std::vector<Pattern>& patterns, bool transition,
                                 unsigned capture_clocks = CoreClock);
    void classify_stuck();
    void classify_transition();
    void inherit_stuck_classes();
    void finish_classes(std::vector<Fault>& faults);
    std::unique_ptr<TapTest> tap_test_;
    std::string tap_summary_;
    void tap_sequences();
    void write_tap_patterns(std::ofstream& file, int number);
    std::unique_ptr<BistTest> bist_test_;
    std::string bist_summary_;
    void bist_pattern();
    void write_bist_pattern(std::ofstream& file, int number);
    void write_patterns();
    void write_faults();
    void write_report();
    std::string load_bits(const Pattern& pattern, int chain) const;
    std::string unload_bits(const std::vector<V>& observed, int bit, int chain) const;
};

Pattern Generator::random_pattern() {
    Pattern pattern;
    pattern.state.assign(circuit_.flops.size(), -1);
    pattern.inputs.assign(circuit_.data_inputs.size(), -1);
    fill(pattern);
    return pattern;
}

void Generator::fill(Pattern& pattern) {
    for (size_t flop = 0; flop < circuit_.flops.size(); ++flop)
        if (pattern.state[flop] < 0)
            pattern.state[flop] = circuit_.flops[flop].scanned ? static_cast<int8_t>(random_() & 1) : 0;
    for (auto& bit : pattern.inputs)
        if (bit < 0)
            bit = static_cast<int8_t>(random_() & 1);
}

// Faults on every connected pin of every standard cell
void Generator::list_faults() {
    for (size_t instance = 0; instance < circuit_.instances.size(); ++instance) {
        const CellType* cell = circuit_.instance_cells[instance];
        if (!cell || cell->kind == CellKind::Physical)
            continue;
        const Instance& netlist_instance = circuit_.instances[instance];
        for (size_t pin = 0; pin < cell->pins.size(); ++pin) {
            int net = -1;
            for (const auto& [name, bits] : netlist_instance.connections)
                if (name == cell->pins[pin].name && !bits.empty())
                    net = circuit_.net(bits[0]);
            if (net < 0) {
                ++open_pins_;
                continue;
            }
            SiteFault site;
            if (cell->pins[pin].output) {
                site.net = net;
                site.clock = circuit_.nodes[net].clock;
            } else {
                site.input_net = net;
                site.clock = circuit_.nodes[net].clock;
                for (const Sink& sink : circuit_.sinks[net]) {
                    int owner;
                    int owner_pin;
                    if (sink.node >= 0) {
                        owner = circuit_.nodes[sink.node].instance;
                        owner_pin = circuit_.nodes[sink.node].fanin_pin[sink.index];
                    } else {
                        const Observe& observe = circuit_.observes[-1 - sink.node];
                        owner = observe.instance;
                        owner_pin = observe.fanin_pin[sink.index];
                    }
                    if (owner == static_cast<int>(instance) && owner_pin == static_cast<int>(pin))
                        site.readers.push_back(sink);
                }
                if (site.readers.empty())
                    throw Failure("pin " + circuit_.pin_name(instance, pin) + " has no reader in the model");
            }
            for (int value = 0; value < 2; ++value) {
                Fault fault;
                fault.instance = static_cast<int>(instance);
                fault.pin = static_cast<int>(pin);
                fault.value = value;
                fault.site = site;
                fault.site.value = value;
                stuck_.push_back(fault);
                if (!site.clock)
                    transition_.push_back(fault);
            }
        }
    }
    collapse(stuck_, false);
    collapse(transition_, true);
}

// Equivalent faults: a net with a single reading pin, and an input value that
// fixes a single-output cell's output. For transition faults only buffers
// and inverters take the second rule.
void Generator::collapse(std::vector<Fault>& faults, bool transition) {
    std::map<std::tuple<int, int, int>, int> index;
    for (size_t id = 0; id < faults.size(); ++id)
        index[{faults[id].instance, faults[id].pin, faults[id].value}] = static_cast<int>(id);
    auto find = [&](int instance, int pin, int value) {
        auto found = index.find({instance, pin, value});
        return found == index.end() ? -1 : found->second;
    };
    UnionFind groups(faults.size());

    for (size_t id = 0; id < faults.size(); ++id) {
        const Fault& fault = faults[id];
        if (fault.site.net < 0)
            continue;
        // Single reading pin, and the net is not an output port
        const auto& sinks = circuit_.sinks[fault.site.net];
        std::set<std::pair<int, int>> pins;
        bool observed_port = false;
        for (const Sink& sink : sinks) {
            if (sink.node >= 0) {
                pins.insert({circuit_.nodes[sink.node].instance, circuit_.nodes[sink.node].fanin_pin[sink.index]});
            } else {
                const Observe& observe = circuit_.observes[-1 - sink.node];
                if (observe.kind == ObserveKind::Output || observe.kind == ObserveKind::MacroInput)
                    observed_port = true;
                else
                    pins.insert({observe.instance, observe.fanin_pin[sink.index]});
            }
        }
        if (pins.size() == 1 && !observed_port) {
            int branch = find(pins.begin()->first, pins.begin()->second, fault.value);
            if (branch >= 0)
                groups.join(static_cast<int>(id), branch);
        }
    }

    for (size_t id = 0; id < faults.size(); ++id) {
        const Fault& fault = faults[id];
        const CellType* cell = circuit_.instance_cells[fault.instance];
        if (fault.site.net >= 0 || cell->kind != CellKind::Combinational || cell->functions.size() != 1)
            continue;
        int output_pin = cell->functions.begin()->first;
        const Program& program = cell->functions.begin()->second;
        const std::vector<int>& inputs = cell->function_inputs.at(output_pin);
        if (transition && inputs.size() != 1)
            continue;
        int slot = static_cast<int>(std::find(inputs.begin(), inputs.end(), fault.pin) - inputs.begin());
        std::set<bool> results;
        std::vector<int> values(inputs.size());
        for (uint32_t combination = 0; combination < (1u << inputs.size()); ++combination) {
            if (((combination >> slot) & 1) != static_cast<uint32_t>(fault.value))
                continue;
            for (size_t bit = 0; bit < inputs.size(); ++bit)
                values[bit] = (combination >> bit) & 1;
            results.insert(evaluate_binary(program, values));
        }
        if (results.size() != 1)
            continue;
        int output = find(fault.instance, output_pin, *results.begin());
        if (output >= 0)
            groups.join(static_cast<int>(id), output);
    }
    for (size_t id = 0; id < faults.size(); ++id)
        faults[id].representative = groups.find(static_cast<int>(id));
}

// Chain test: faults that stop a chain from shifting. A stuck link or a flop
// that never shifts shows a constant where the flush alternates; a scan
// enable held low makes a flop load its functional input while shifting.
void Generator::classify_chain() {
    std::vector<uint8_t> link(circuit_.nodes.size(), 0);
    std::vector<std::pair<int, int>> link_readers;  // (reader id, position) on a link
    auto trace = [&](int net, int reader, int position) {
        while (true) {
            link[net] = 1;
            link_readers.push_back({reader, position});
            const Node& node = circuit_.nodes[net];
            if (node.driver == Driver::Latch || (node.driver == Driver::Gate && node.fanin.size() == 1)) {
                reader = net;
                position = 0;
                net = node.fanin[0];
            } else {
                return;
            }
        }
    };
    for (const Flop& flop : circuit_.flops) {
        if (!flop.scanned)
            continue;
        const Observe& observe = circuit_.observes[flop.observe];
        int scan_input_pin = circuit_.instance_cells[flop.instance]->pin_index("SI");
        for (size_t position = 0; position < observe.fanin.size(); ++position)
            if (observe.fanin_pin[position] == scan_input_pin)
                trace(observe.fanin[position], -1 - flop.observe, static_cast<int>(position));
    }
    for (int index : circuit_.output_observes) {
        const Observe& observe = circuit_.observes[index];
        if (circuit_.net_names[observe.net].rfind("scan_out[", 0) == 0)
            trace(observe.net, -1 - index, 0);
    }
    std::set<std::pair<int, int>> link_reader_set(link_readers.begin(), link_readers.end());

    // Clock nets below which a scanned flop is clocked
    std::vector<uint8_t> clocks_scan(circuit_.nodes.size(), 0);
    for (auto it = circuit_.order.rbegin(); it != circuit_.order.rend(); ++it) {
        int net = *it;
        if (!circuit_.nodes[net].clock)
            continue;
        for (const Sink& sink : circuit_.sinks[net]) {
            if (sink.node >= 0) {
                const Node& reader = circuit_.nodes[sink.node];
                if ((reader.driver == Driver::ClockPass || (reader.driver == Driver::ClockGate && sink.index == 0)) &&
                    clocks_scan[sink.node])
                    clocks_scan[net] = 1;
            } else {
                const Observe& observe = circuit_.observes[-1 - sink.node];
                if (observe.kind == ObserveKind::FlopNext && circuit_.flops[observe.flop].scanned)
                    clocks_scan[net] = 1;
            }
        }
    }

    // Clock values that hold a lockup latch closed: its clock pin high. A
    // latch held closed keeps its chain's later bits constant in shift.
    std::vector<uint8_t> closes(circuit_.nodes.size(), 0);  // bit v: stuck at v closes a latch
    for (size_t net = 0; net < circuit_.nodes.size(); ++net) {
        const Node& latch = circuit_.nodes[net];
        if (latch.driver != Driver::Latch)
            continue;
        int clock = latch.fanin[1];
        int parity = 0;
        while (true) {
            closes[clock] |= 1 << (1 ^ parity);
            const Node& node = circuit_.nodes[clock];
            if (node.driver != Driver::ClockPass)
                break;
            parity ^= node.invert_state;
            clock = node.fanin[0];
        }
    }

    // Scan enable tree: buffers from scan_en to the SE pins
    std::vector<int> enable_parity(circuit_.nodes.size(), -1);
    std::vector<int> pending = {circuit_.scan_enable_net};
    enable_parity[circuit_.scan_enable_net] = 0;
    while (!pending.empty()) {
        int net = pending.back();
        pending.pop_back();
        for (const Sink& sink : circuit_.sinks[net]) {
            if (sink.node < 0)
                continue;
            const Node& reader = circuit_.nodes[sink.node];
            if (reader.driver != Driver::Gate || reader.fanin.size() != 1 || enable_parity[sink.node] >= 0)
                continue;
            bool inverts = evaluate_binary(*reader.program, {0});
            enable_parity[sink.node] = enable_parity[net] ^ inverts;
            pending.push_back(sink.node);
        }
    }
    auto is_enable_pin = [&](const Sink& sink) {
        if (sink.node >= 0) {
            const Node& reader = circuit_.nodes[sink.node];
            return reader.driver == Driver::ClockGate && sink.index == 2;
        }
        const Observe& observe = circuit_.observes[-1 - sink.node];
        if (observe.kind != ObserveKind::FlopNext || !circuit_.flops[observe.flop].scanned)
            return false;
        return observe.fanin_pin[sink.index] == circuit_.instance_cells[observe.instance]->pin_index("SE");
    };
    std::vector<uint8_t> feeds_enable(circuit_.nodes.size(), 0);
    for (auto it = circuit_.order.rbegin(); it != circuit_.order.rend(); ++it) {
        int net = *it;
        if (enable_parity[net] < 0)
            continue;
        for (const Sink& sink : circuit_.sinks[net])
            if (is_enable_pin(sink) || (sink.node >= 0 && enable_parity[sink.node] >= 0 && feeds_enable[sink.node]))
                feeds_enable[net] = 1;
    }

    size_t links = 0;
    size_t clocks = 0;
    size_t enables = 0;
    for (Fault& fault : stuck_) {
        const SiteFault& site = fault.site;
        const CellType* cell = circuit_.instance_cells[fault.instance];
        bool chain = false;
        bool implicit = false;
        if (site.clock) {
            // A latch held open is harmless in shift without delays
            if (cell->kind == CellKind::Latch && fault.pin == cell->clock_pin) {
                chain = fault.value;
            } else if (site.net >= 0) {
                chain = clocks_scan[site.net] || ((closes[site.net] >> fault.value) & 1);
            } else {
                for (const Sink& reader : site.readers) {
                    if (reader.node >= 0) {
                        const Node& node = circuit_.nodes[reader.node];
                        int out = fault.value ^ (node.driver == Driver::ClockPass && node.invert_state);
                        chain |= clocks_scan[reader.node] != 0 ||
                                 (node.driver == Driver::ClockPass && ((closes[reader.node] >> out) & 1));
                    } else {
                        const Observe& observe = circuit_.observes[-1 - reader.node];
                        chain |= observe.kind == ObserveKind::FlopNext && circuit_.flops[observe.flop].scanned;
                    }
                }
            }
            clocks += chain;
        } else if (site.net >= 0 ? link[site.net] != 0 : false) {
            chain = true;
            ++links;
        } else if (site.net < 0 && link[site.input_net]) {
            for (const Sink& reader : site.readers)
                chain |= link_reader_set.count({reader.node, reader.index}) > 0;
            links += chain;
        }
        if (!chain) {
            int net = site.net >= 0 ? site.net : site.input_net;
            if (enable_parity[net] >= 0) {
                // The enable that reaches the pins below is the stuck value through the rest of the tree
                bool low = false;
                if (site.net >= 0) {
                    low = feeds_enable[net] && static_cast<int>(fault.value) == enable_parity[net];
                } else {
                    for (const Sink& reader : site.readers) {
                        if (is_enable_pin(reader))
                            low |= !fault.value;
                        else if (reader.node >= 0 && enable_parity[reader.node] >= 0 && feeds_enable[reader.node])
                            low |= (fault.value ^ (enable_parity[reader.node] ^ enable_parity[net])) == 0;
                    }
                }
                if (low) {
                    chain = true;
                    implicit = true;
                    ++enables;
                }
            }
        }
        if (chain) {
            fault.cls = DC;
            fault.first = 0;
            fault.implicit = implicit;
        }
    }
    log("chain test: " + std::to_string(links) + " link faults, " + std::to_string(clocks) + " clock faults, " +
        std::to_string(enables) + " scan enable faults");
}

// Tied: the site is constant from the tie cells alone, at the stuck value
void Generator::classify_tied() {
    FrameInput frame;
    frame.unknown_sources = true;
    frame.state.assign(circuit_.flops.size(), V{});
    frame.inputs.assign(circuit_.data_inputs.size(), V{});
    std::vector<V> values;
    std::vector<V> observed;
    simulate_frame(circuit_, frame, values, observed);
    for (auto* list : {&stuck_, &transition_}) {
        for (Fault& fault : *list) {
            if (fault.cls != Unclassified || fault.site.clock)
                continue;
            V value = values[fault.site.net >= 0 ? fault.site.net : fault.site.input_net];
            bool constant_one = value.one & 1;
            bool constant_zero = value.zero & 1;
            if ((constant_one && fault.value) || (constant_zero && !fault.value))
                fault.cls = UT;
            // A transition needs both values at the site
            if (list == &transition_ && (constant_one || constant_zero))
                fault.cls = UT;
        }
    }
}

// Redundant at the cell: a pin that shares its net with another pin of the
// same cell, where forcing it changes no output for any value of the net
void Generator::classify_local() {
    size_t redundant = 0;
    for (auto* list : {&stuck_, &transition_}) {
        for (Fault& fault : *list) {
            if (fault.cls != Unclassified || fault.site.net >= 0)
                continue;
            const CellType* cell = circuit_.instance_cells[fault.instance];
            if (cell->kind != CellKind::Combinational)
                continue;
            const auto& inputs = cell->function_inputs.begin()->second;
            std::vector<int> nets(inputs.size(), -1);
            int slot = -1;
            for (size_t index = 0; index < inputs.size(); ++index) {
                for (const auto& [name, bits] : circuit_.instances[fault.instance].connections)
                    if (name == cell->pins[inputs[index]].name && !bits.empty())
                        nets[index] = circuit_.net(bits[0]);
                if (inputs[index] == fault.pin)
                    slot = static_cast<int>(index);
            }
            if (slot < 0 || std::count(nets.begin(), nets.end(), nets[slot]) < 2)
                continue;
            bool changes = false;
            std::vector<int> values(inputs.size());
            std::vector<int> forced(inputs.size());
            for (uint32_t combination = 0; combination < (1u << inputs.size()) && !changes; ++combination) {
                bool consistent = true;
                for (size_t index = 0; index < inputs.size(); ++index) {
                    values[index] = (combination >> index) & 1;
                    for (size_t other = 0; other < index; ++other)
                        if (nets[other] == nets[index] && values[other] != values[index])
                            consistent = false;
                }
                if (!consistent)
                    continue;
                forced = values;
                forced[slot] = fault.value;
                for (const auto& [pin, program] : cell->functions)
                    changes |= evaluate_binary(program, values) != evaluate_binary(program, forced);
            }
            if (!changes) {
                fault.cls = UR;
                redundant += list == &stuck_;
            }
        }
    }
    log("redundant at the cell: " + std::to_string(redundant) + " stuck-at faults on pins that share a net");
}

// Redundant by structure: no path from the site to an output, a scanned
// flop, or an unscanned flop or macro that in turn reaches one. Spare cells
// and the unused outputs of full adders are the usual cases.
void Generator::classify_unobservable() {
    std::vector<uint8_t> live(circuit_.nodes.size(), 0);
    std::vector<int> work;
    auto visit = [&](int net) {
        if (!live[net]) {
            live[net] = 1;
            work.push_back(net);
        }
    };
    std::map<int, std::vector<int>> macro_inputs;
    for (const Observe& observe : circuit_.observes) {
        if (observe.kind == ObserveKind::FlopNext || observe.kind == ObserveKind::Output)
            for (int net : observe.fanin)
                visit(net);
        else if (observe.kind == ObserveKind::MacroInput)
            macro_inputs[observe.instance].push_back(observe.net);
    }
    std::vector<int> flop_of(circuit_.nodes.size(), -1);
    for (size_t flop = 0; flop < circuit_.flops.size(); ++flop)
        flop_of[circuit_.flops[flop].state_net] = static_cast<int>(flop);
    std::set<int> macros_done;
    while (!work.empty()) {
        int net = work.back();
        work.pop_back();
        const Node& node = circuit_.nodes[net];
        for (int input : node.fanin)
            visit(input);
        if (node.driver == Driver::TapState)
            for (int input : circuit_.observes[circuit_.flops[flop_of[net]].observe].fanin)
                visit(input);
        if (node.driver == Driver::MacroOutput && macros_done.insert(node.instance).second)
            for (int input : macro_inputs[node.instance])
                visit(input);
    }
    auto reader_live = [&](const Sink& reader) {
        if (reader.node >= 0)
            return live[reader.node] != 0;
        const Observe& observe = circuit_.observes[-1 - reader.node];
        switch (observe.kind) {
        case ObserveKind::FlopNext:
        case ObserveKind::Output:
            return true;
        case ObserveKind::TapNext:
            return live[circuit_.flops[observe.flop].state_net] != 0;
        case ObserveKind::MacroInput:
            return macros_done.count(observe.instance) != 0;
        }
        return true;
    };
    size_t redundant = 0;
    for (int id : pending(stuck_)) {
        Fault& fault = stuck_[id];
        bool observable = fault.site.net >= 0 ? live[fault.site.net] != 0 : false;
        for (const Sink& reader : fault.site.readers)
            observable |= reader_live(reader);
        if (!observable) {
            fault.cls = UR;
            ++redundant;
        }
    }
    log("redundant by structure: " + std::to_string(redundant) + " collapsed stuck-at faults reach no observed point");
}

std::vector<int> Generator::pending(const std::vector<Fault>& faults) const {
    std::vector<int> list;
    for (size_t id = 0; id < faults.size(); ++id)
        if (faults[id].representative == static_cast<int>(id) && faults[id].cls == Unclassified)
            list.push_back(static_cast<int>(id));
    return list;
}

FrameInput Generator::frame_of(const std::vector<Pattern>& patterns, size_t begin, size_t count) const {
    // Bit i of each word is pattern begin + i
    auto word = [&](auto bit_of) {
        V value{};
        for (size_t bit = 0; bit < count; ++bit) {
            if (bit_of(patterns[begin + bit]))
                value.one |= 1ull << bit;
            else
                value.zero |= 1ull << bit;
        }
        return value;
    };
    FrameInput frame;
    frame.state.assign(circuit_.flops.size(), V{});
    frame.inputs.assign(circuit_.data_inputs.size(), V{});
    for (size_t flop = 0; flop < circuit_.flops.size(); ++flop)
        if (circuit_.flops[flop].scanned)
            frame.state[flop] = word([&](const Pattern& pattern) { return pattern.state[flop] != 0; });
    for (size_t slot = 0; slot < circuit_.data_inputs.size(); ++slot)
        frame.inputs[slot] = word([&](const Pattern& pattern) { return pattern.inputs[slot] != 0; });
    return frame;
}

// Grades patterns [begin, end) for the faults in targets, which keeps the
// ones still undetected. A detected fault's first pattern is index_base plus
// its position. first_detections, if given, counts the first detections a
// pattern makes.
void Generator::grade(std::vector<Fault>& faults, std::vector<int>& targets, const std::vector<Pattern>& patterns,
                      size_t begin, size_t end, int index_base, bool transition,
                      std::vector<int>* first_detections, std::vector<int>* possible_targets,
                      unsigned capture_clocks) {
    for (size_t batch = begin; batch < end && (!targets.empty() || (possible_targets && !possible_targets->empty()));
         batch += 64) {
        size_t count = std::min<size_t>(64, end - batch);
        uint64_t mask = count == 64 ? ~0ull : (1ull << count) - 1;
        FrameInput launch = frame_of(patterns, batch, count);
        if (transition)
            launch.clocks = launch_clocks(capture_clocks);
        std::vector<V> values;
        std::vector<V> observed;
        simulate_frame(circuit_, launch, values, observed);
        FrameInput capture;
        std::vector<V> capture_values;
        std::vector<V> capture_observed;
        if (transition)
            simulate_capture(launch, observed, capture_clocks, capture, capture_values, capture_observed);
        const FrameInput& frame = transition ? capture : launch;
        const std::vector<V>& good = transition ? capture_values : values;
        const std::vector<V>& good_observed = transition ? capture_observed : observed;

        // Faults whose first possible detection is still to be found
        std::vector<int> watched;
        if (possible_targets)
            for (int id : *possible_targets)
                if (faults[id].first_possible < 0)
                    watched.push_back(id);
        std::vector<uint64_t> found(targets.size(), 0);
        std::vector<uint64_t> maybe(watched.size(), 0);
        int threads = settings_.threads;
        std::vector<std::unique_ptr<FaultSimulator>> simulators(threads);
        size_t chunk = (targets.size() + threads - 1) / threads;
        std::vector<std::thread> pool;
        for (int thread = 0; thread < threads; ++thread) {
            pool.emplace_back([&, thread] {
                FaultSimulator simulator(circuit_, frame, good, good_observed, !transition);
                size_t first = thread * chunk;
                size_t last = std::min(targets.size(), first + chunk);
                for (size_t item = first; item < last; ++item) {
                    const Fault& fault = faults[targets[item]];
                    uint64_t active = mask;
                    if (transition && !settings_.plant_skip_launch) {
                        int net = fault.site.net >= 0 ? fault.site.net : fault.site.input_net;
                        V before = values[net];
                        V after = capture_values[net];
                        active &= fault.value ? (before.one & after.zero) : (before.zero & after.one);
                    }
                    found[item] = simulator.detect(fault.site, active);
                }
                size_t watch_chunk = (watched.size() + threads - 1) / threads;
                for (size_t item = thread * watch_chunk; item < std::min(watched.size(), (thread + 1) * watch_chunk);
                     ++item)
                    simulator.detect(faults[watched[item]].site, mask, &maybe[item]);
            });
        }
        for (std::thread& worker : pool)
            worker.join();

        for (size_t item = 0; item < watched.size(); ++item)
            if (maybe[item])
                faults[watched[item]].first_possible =
                    index_base + static_cast<int>(batch - begin) + __builtin_ctzll(maybe[item]);
        std::vector<int> remaining;
        for (size_t item = 0; item < targets.size(); ++item) {
            if (found[item]) {
                int bit = __builtin_ctzll(found[item]);
                Fault& fault = faults[targets[item]];
                fault.cls = DT;
                fault.first = index_base + static_cast<int>(batch - begin) + bit;
                fault.lite = capture_clocks == LiteClock;
                if (first_detections)
                    ++(*first_detections)[batch - begin + bit];
            } else {
                remaining.push_back(targets[item]);
            }
        }
        targets.swap(remaining);
    }
}

// Second frame of a launch on capture: the loaded flops take what the
// launch captured, and only the capture clocks pulse
void Generator::simulate_capture(const FrameInput& launch, const std::vector<V>& launch_observed, unsigned clocks,
                                 FrameInput& capture, std::vector<V>& values, std::vector<V>& observed) const {
    capture = launch;
    capture.clocks = clocks;
    for (size_t flop = 0; flop < circuit_.flops.size(); ++flop)
        if (circuit_.flops[flop].scanned)
            capture.state[flop] = launch_observed[circuit_.flops[flop].observe];
    simulate_frame(circuit_, capture, values, observed);
}

// SAT top-off, a round of faults at a time, each new pattern graded
// against everything left
void Generator::top_off(std::vector<Fault>& faults, std::vector<int>& targets, std::vector<Pattern>& kept,
                        bool transition, size_t max_calls, unsigned capture_clocks) {
    std::vector<int> queue = targets;
    size_t next = 0;
    size_t untestable = 0;
    size_t aborted = 0;
    size_t calls = 0;
    const size_t round_size = 16 * static_cast<size_t>(settings_.threads);
    const bool lite = capture_clocks == LiteClock;
    const char* name = lite ? "lite transition" : transition ? "transition" : "stuck-at";
    auto untestable_flag = [&](int id) -> bool& { return lite ? faults[id].lite_untestable : faults[id].untestable; };
    auto aborted_flag = [&](int id) -> bool& { return lite ? faults[id].lite_aborted : faults[id].aborted; };
    double started = seconds();
    SolverSetup setup;
    setup.two_frames = transition;
    setup.capture_clocks = capture_clocks;
    setup.observe_outputs = !transition;
    setup.solver_options = settings_.solver_options;
    while (next < queue.size()) {
        if (calls >= max_calls) {
            size_t& untargeted = lite ? lite_untargeted_ : untargeted_;
            for (; next < queue.size(); ++next)
                if (faults[queue[next]].cls == Unclassified)
                    ++untargeted;
            log(std::string(name) + " SAT: call budget of " + std::to_string(max_calls) + " reached, " +
                std::to_string(untargeted) + " faults not targeted");
            break;
        }
        std::vector<int> round;
        while (next < queue.size() && round.size() < round_size) {
            int id = queue[next++];
            if (faults[id].cls == Unclassified && !untestable_flag(id) && !aborted_flag(id))
                round.push_back(id);
        }
        if (round.empty())
            continue;
        calls += round.size();
        // A solver a thread and round: it learns across the round's faults
        // and starts afresh before its formula grows large
        std::vector<std::unique_ptr<TestGenerator>> generators;
        for (int thread = 0; thread < settings_.threads; ++thread)
            generators.push_back(std::make_unique<TestGenerator>(circuit_, setup));
        std::vector<Pattern> created(round.size());
        std::vector<Outcome> outcomes(round.size());
        std::vector<double> durations(round.size(), 0);
        parallel_static(settings_.threads, round.size(), [&](size_t item, int thread) {
            Pattern pattern;
            pattern.state.assign(circuit_.flops.size(), -1);
            pattern.inputs.assign(circuit_.data_inputs.size(), -1);
            double begin = seconds();
            int conflicts = transition ? settings_.transition_conflicts : settings_.conflicts;
            outcomes[item] = generators[thread]->generate(faults[round[item]].site, conflicts, pattern);
            durations[item] = seconds() - begin;
            created[item] = pattern;
        });
        for (size_t item = 0; item < round.size(); ++item)
            sat_seconds_[static_cast<int>(outcomes[item])] += durations[item];
        std::vector<Pattern> tests;
        for (size_t item = 0; item < round.size(); ++item) {
            if (outcomes[item] == Outcome::Test) {
                fill(created[item]);
                tests.push_back(created[item]);
            } else if (outcomes[item] == Outcome::Untestable) {
                untestable_flag(round[item]) = true;
                ++untestable;
            } else {
                aborted_flag(round[item]) = true;
                ++aborted;
            }
        }
        std::vector<int> first_detections(tests.size(), 0);
        grade(faults, targets, tests, 0, tests.size(), static_cast<int>(kept.size()), transition, &first_detections,
              nullptr, capture_clocks);
        for (size_t index = 0; index < tests.size(); ++index)
            if (first_detections[index])
                kept.push_back(tests[index]);
        // The simulator must agree with every test the solver found
        for (size_t item = 0; item < round.size(); ++item)
            if (outcomes[item] == Outcome::Test && faults[round[item]].cls != DT)
                throw Failure(std::string("the ") + name + " test generated for " +
                              circuit_.pin_name(faults[round[item]].instance, faults[round[item]].pin) +
                              " does not detect it in simulation");
        if (calls % (round_size * 8) < round_size || next >= queue.size())
            log(std::string(name) + " SAT: " + std::to_string(calls) + " calls, " + std::to_string(targets.size()) +
                " left, " + std::to_string(untestable) + " unsatisfiable, " + std::to_string(aborted) +
                " aborted, " + std::to_string(kept.size()) + " patterns, " +
                std::to_string(static_cast<int>(seconds() - started)) + " s (thread time: tests " +
                std::to_string(static_cast<int>(sat_seconds_[0])) + " s, unsatisfiable " +
                std::to_string(static_cast<int>(sat_seconds_[1])) + " s, aborted " +
                std::to_string(static_cast<int>(sat_seconds_[2])) + " s)");
    }
}

void Generator::stuck_patterns() {
    std::vector<int> targets = pending(stuck_);
    std::vector<int> clock_sites;
    {
        std::vector<int> others;
        for (int id : targets)
            (stuck_[id].site.clock ? clock_sites : others).push_back(id);
        targets = others;
    }
    log("stuck-at: " + std::to_string(targets.size()) + " collapsed faults to detect, " +
        std::to_string(clock_sites.size()) + " clock faults left to the chain test");

    // Random patterns while they pay
    std::vector<Pattern> kept;
    int weak_batches = 0;
    for (int round = 0; round < settings_.random_batches && weak_batches < 3; ++round) {
        std::vector<Pattern> batch;
        for (int index = 0; index < 64; ++index)
            batch.push_back(random_pattern());
        std::vector<int> first_detections(64, 0);
        size_t before = targets.size();
        grade(stuck_, targets, batch, 0, batch.size(), static_cast<int>(kept.size()), false, &first_detections);
        // Keep only patterns that detected something first; indexes are redone in compaction
        for (int index = 0; index < 64; ++index)
            if (first_detections[index])
                kept.push_back(batch[index]);
        size_t detected = before - targets.size();
        weak_batches = detected < 32 ? weak_batches + 1 : 0;
        log("random batch " + std::to_string(round) + ": " + std::to_string(detected) + " detected, " +
            std::to_string(targets.size()) + " left, " + std::to_string(kept.size()) + " patterns kept");
    }
    times_.push_back({"stuck-at random patterns", seconds()});

    top_off(stuck_, targets, kept, false, settings_.stuck_calls < 0 ? SIZE_MAX : settings_.stuck_calls);
    times_.push_back({"stuck-at SAT top-off", seconds()});

    stuck_patterns_ = compact(stuck_, kept, false);
    times_.push_back({"stuck-at compaction", seconds()});
    log("stuck-at: " + std::to_string(kept.size()) + " patterns compacted to " +
        std::to_string(stuck_patterns_.size()));
}

// Reverse-order fault simulation: a pattern stays if, simulated from the
// last to the first, it is the first to detect some fault
std::vector<Pattern> Generator::compact(std::vector<Fault>& faults, const std::vector<Pattern>& patterns,
                                        bool transition, unsigned capture_clocks) {
    std::vector<int> targets;
    for (size_t id = 0; id < faults.size(); ++id) {
        if (faults[id].representative == static_cast<int>(id) && faults[id].cls == DT &&
            faults[id].lite == (capture_clocks == LiteClock)) {
            faults[id].cls = Unclassified;
            targets.push_back(static_cast<int>(id));
        }
    }
    size_t detected = targets.size();
    std::vector<Pattern> reversed(patterns.rbegin(), patterns.rend());
    std::vector<int> first_detections(reversed.size(), 0);
    grade(faults, targets, reversed, 0, reversed.size(), 0, transition, &first_detections, nullptr, capture_clocks);
    if (!targets.empty())
        throw Failure("compaction lost " + std::to_string(targets.size()) + " of " + std::to_string(detected) +
                      " detected faults");
    std::vector<Pattern> kept;
    for (size_t index = reversed.size(); index-- > 0;)
        if (first_detections[index])
            kept.push_back(reversed[index]);
    return kept;
}

// What each transition fault's cone reaches: scanned flops by clock, and
// outputs. A fault that reaches no scanned flop is seen only at outputs,
// which no transition pattern measures.
void Generator::find_observers() {
    // Nets that the test constants fix whether the clocks pulse or not
    std::vector<uint8_t> held(circuit_.nodes.size(), 0);
    {
        FrameInput frame;
        frame.state.assign(circuit_.flops.size(), V{});
        frame.inputs.assign(circuit_.data_inputs.size(), V{});
        std::vector<V> pulsing;
        std::vector<V> still;
        std::vector<V> observed;
        simulate_frame(circuit_, frame, pulsing, observed);
        frame.clocks = 0;
        simulate_frame(circuit_, frame, still, observed);
        for (size_t net = 0; net < held.size(); ++net)
            held[net] = (pulsing[net].one == ~0ull || pulsing[net].zero == ~0ull) && pulsing[net] == still[net];
    }

    std::vector<uint32_t> seen(circuit_.nodes.size(), 0);
    uint32_t stamp = 0;
    size_t outputs_only = 0;
    size_t by_constants = 0;
    for (int id : pending(transition_)) {
        Fault& fault = transition_[id];
        int site = fault.site.net >= 0 ? fault.site.net : fault.site.input_net;
        if (held[site]) {
            fault.cls = UB;
            fault.cause = TestConstant;
            ++by_constants;
            continue;
        }
        ++stamp;
        bool scan_input = false;
        std::vector<int> stack;
        auto visit = [&](const Sink& sink) {
            if (sink.node >= 0) {
                if (seen[sink.node] != stamp) {
                    seen[sink.node] = stamp;
                    stack.push_back(sink.node);
                }
                return;
            }
            const Observe& observe = circuit_.observes[-1 - sink.node];
            if (observe.kind == ObserveKind::Output)
                fault.observers |= OutputPort;
            if (observe.kind == ObserveKind::FlopNext && circuit_.flops[observe.flop].scanned) {
                if (observe.fanin_pin[sink.index] == circuit_.instance_cells[observe.instance]->pin_index("SI")) {
                    scan_input = true;
                    return;
                }
                fault.observers |= circuit_.flops[observe.flop].clock_root == 0 ? CoreFlop : LiteFlop;
            }
        };
        if (fault.site.net >= 0) {
            seen[fault.site.net] = stamp;
            stack.push_back(fault.site.net);
        } else {
            for (const Sink& reader : fault.site.readers)
                visit(reader);
        }
        while (!stack.empty() && (fault.observers & (CoreFlop | LiteFlop)) != (CoreFlop | LiteFlop)) {
            int net = stack.back();
            stack.pop_back();
            for (const Sink& sink : circuit_.sinks[net])
                visit(sink);
        }
        if (fault.observers & (CoreFlop | LiteFlop))
            continue;
        if (scan_input) {
            fault.cls = UB;
            fault.cause = ScanPath;
            ++by_constants;
        } else {
            fault.cls = AU;
            fault.cause = OutputsOnly;
            ++outputs_only;
        }
    }
    log("transition: " + std::to_string(outputs_only) + " collapsed faults reach no scanned flop, " +
        std::to_string(by_constants) + " are held by the test constants");
}

// Launch-on-capture patterns under one capture procedure, for the faults
// left that reach its observer: the stuck-at loads first, then random loads
// while they pay, then the solver, and the set compacted
std::vector<Pattern> Generator::transition_set(uint8_t observer, unsigned capture_clocks, int calls,
                                               const std::string& name) {
    std::vector<int> targets;
    for (int id : pending(transition_))
        if (transition_[id].observers & observer)
            targets.push_back(id);
    log(name + ": " + std::to_string(targets.size()) + " collapsed faults to detect");
    std::vector<Pattern> kept;
    std::vector<int> first_detections(stuck_patterns_.size(), 0);
    grade(transition_, targets, stuck_patterns_, 0, stuck_patterns_.size(), 0, true, &first_detections, nullptr,
          capture_clocks);
    for (size_t index = 0; index < stuck_patterns_.size(); ++index)
        if (first_detections[index])
            kept.push_back(stuck_patterns_[index]);
    log(name + ": the stuck-at set leaves " + std::to_string(targets.size()) + ", " + std::to_string(kept.size()) +
        " patterns used");

    int weak_batches = 0;
    for (int round = 0; round < settings_.transition_batches && weak_batches < 3 && !targets.empty(); ++round) {
        std::vector<Pattern> batch;
        for (int index = 0; index < 64; ++index)
            batch.push_back(random_pattern());
        std::vector<int> detections(64, 0);
        size_t before = targets.size();
        grade(transition_, targets, batch, 0, batch.size(), 0, true, &detections, nullptr, capture_clocks);
        for (int index = 0; index < 64; ++index)
            if (detections[index])
                kept.push_back(batch[index]);
        size_t detected = before - targets.size();
        weak_batches = detected < 32 ? weak_batches + 1 : 0;
        log(name + " random batch " + std::to_string(round) + ": " + std::to_string(detected) + " detected, " +
            std::to_string(targets.size()) + " left");
    }
    times_.push_back({name + " random patterns", seconds()});

    top_off(transition_, targets, kept, true, calls < 0 ? SIZE_MAX : calls, capture_clocks);
    times_.push_back({name + " SAT top-off", seconds()});

    std::vector<Pattern> compacted = compact(transition_, kept, true, capture_clocks);
    times_.push_back({name + " compaction", seconds()});
    log(name + ": " + std::to_string(kept.size()) + " patterns compacted to " + std::to_string(compacted.size()));
    return compacted;
}

void Generator::transition_patterns() {
    find_observers();
    transition_patterns_ = transition_set(CoreFlop, CoreClock, settings_.transition_calls, "transition");
}

// Final indexes: the compacted set graded again in order
void Generator::regrade_transitions(const std::vector<Pattern>& patterns, bool lite) {
    std::vector<int> targets;
    for (size_t id = 0; id < transition_.size(); ++id)
        if (transition_[id].representative == static_cast<int>(id) && transition_[id].cls == DT &&
            transition_[id].lite == lite) {
            transition_[id].cls = Unclassified;
            targets.push_back(static_cast<int>(id));
        }
    grade(transition_, targets, patterns, 0, patterns.size(), 0, true, nullptr, nullptr,
          lite ? LiteClock : CoreClock);
    if (!targets.empty())
        throw Failure(std::string("the final ") + (lite ? "lite " : "") +
                      "transition set misses faults it detected before");
}

// Launch with both clocks as before, capture with lite_clk alone one lite
// period later. The procedure adds no timing risk: core_clk to lite_clk
// paths are timed at 0.941 ns by the capture mode's constraints and lite to
// lite at 1.882 ns, so a lite capture 1.882 ns after the launch is no
// tighter than what the timing checks already cover.
void Generator::lite_transition_patterns() {
    lite_transition_patterns_ = transition_set(LiteFlop, LiteClock, settings_.lite_calls, "lite transition");
    regrade_transitions(lite_transition_patterns_, true);
}

// Classes of what no pattern detects. The faults that reach no observed
// point are redundant without a solver call and count against no limit.
void Generator::classify_stuck() {
    classify_unobservable();
    std::vector<int> targets;
    for (int id : pending(stuck_))
        if (!stuck_[id].site.clock)
            targets.push_back(id);
    if (settings_.classify_limit >= 0 && targets.size() > static_cast<size_t>(settings_.classify_limit)) {
        unclassified_ = targets.size() - settings_.classify_limit;
        targets.resize(settings_.classify_limit);
    }
    log("classifying " + std::to_string(targets.size()) + " undetected stuck-at faults");
    std::vector<int> classes(targets.size(), Unclassified);
    auto pool = [&](Options options) {
        SolverSetup setup;
        setup.options = options;
        setup.solver_options = settings_.solver_options;
        std::vector<std::unique_ptr<TestGenerator>> generators;
        for (int thread = 0; thread < settings_.threads; ++thread)
            generators.push_back(std::make_unique<TestGenerator>(circuit_, setup));
        return generators;
    };
    const size_t chunk = 16 * static_cast<size_t>(settings_.threads);
    for (size_t begin = 0; begin < targets.size(); begin += chunk) {
        auto real = pool({false, false, false});
        auto everything_free = pool({true, true, true});
        auto tap = pool({false, true, false});
        auto macros = pool({false, false, true});
        size_t count = std::min(chunk, targets.size() - begin);
        parallel_static(settings_.threads, count, [&](size_t offset, int thread) {
            size_t item = begin + offset;
            Fault& fault = stuck_[targets[item]];
            if (fault.aborted) {
                classes[item] = AB;
                return;
            }
            Pattern pattern;
            pattern.state.assign(circuit_.flops.size(), -1);
            pattern.inputs.assign(circuit_.data_inputs.size(), -1);
            int conflicts = settings_.conflicts;
            if (!fault.untestable) {
                Outcome outcome = real[thread]->generate(fault.site, conflicts, pattern);
                if (outcome == Outcome::Aborted) {
                    classes[item] = AB;
                    return;
                }
                if (outcome == Outcome::Test) {
                    classes[item] = ND;
                    return;
                }
            }
            // Everything free first: unsatisfiable there is redundant
            Outcome outcome = everything_free[thread]->generate(fault.site, conflicts, pattern);
            if (outcome == Outcome::Aborted) {
                classes[item] = AB;
                return;
            }
            if (outcome == Outcome::Untestable) {
                classes[item] = UR;
                return;
            }
            for (auto [generators, cls] : {std::pair{&tap, TAP}, std::pair{&macros, MACRO}}) {
                outcome = (*generators)[thread]->generate(fault.site, conflicts, pattern);
                if (outcome == Outcome::Aborted) {
                    classes[item] = AB;
                    return;
                }
                if (outcome == Outcome::Test) {
                    classes[item] = cls;
                    return;
                }
            }
            classes[item] = UB;
        });
    }
    for (size_t item = 0; item < targets.size(); ++item)
        stuck_[targets[item]].cls = classes[item];
    for (int id : pending(stuck_))
        stuck_[id].cls = ND;

    times_.push_back({"stuck-at classification", seconds()});
}

// A transition fault whose stuck-at fault in the capture frame can't be
// detected can't be detected either, so it takes that class and is not
// targeted
void Generator::inherit_stuck_classes() {
    std::map<std::tuple<int, int, int>, int> stuck_class;
    for (const Fault& fault : stuck_)
        stuck_class[{fault.instance, fault.pin, fault.value}] = stuck_[fault.representative].cls;
    size_t inherited = 0;
    for (int id : pending(transition_)) {
        Fault& fault = transition_[id];
        int cls = stuck_class.at({fault.instance, fault.pin, fault.value});
        if (cls == UT || cls == UB || cls == UR || cls == TAP || cls == MACRO) {
            fault.cls = cls;
            ++inherited;
        }
    }
    log("transition: " + std::to_string(inherited) + " collapsed faults take their stuck-at class");
}

// A transition fault can be no better than the stuck-at fault it holds in
// the capture frame, so UT, UB, UR, TAP and MACRO follow the stuck-at class.
// One that the solver proved untestable by every procedure that captures
// where its cone reaches is AU.
void Generator::classify_transition() {
    std::map<std::tuple<int, int, int>, int> stuck_class;
    for (const Fault& fault : stuck_)
        stuck_class[{fault.instance, fault.pin, fault.value}] = stuck_[fault.representative].cls;
    std::vector<int> core_proven;
    for (int id : pending(transition_)) {
        Fault& fault = transition_[id];
        int cls = stuck_class.at({fault.instance, fault.pin, fault.value});
        bool core_done = !(fault.observers & CoreFlop) || fault.untestable;
        bool lite_done = !(fault.observers & LiteFlop) || fault.lite_untestable;
        if (cls == UT || cls == UB || cls == UR || cls == TAP || cls == MACRO) {
            fault.cls = cls;
        } else if (core_done && lite_done) {
            fault.cls = AU;
            fault.cause = fault.observers & CoreFlop ? NoCapture : LiteOnly;
            if (fault.observers & CoreFlop)
                core_proven.push_back(id);
        } else if (fault.aborted || fault.lite_aborted) {
            fault.cls = AB;
        } else {
            fault.cls = ND;
        }
    }
    prove_no_launch(core_proven);
    times_.push_back({"transition classification", seconds()});
}

// Of the AU faults that reach a core_clk flop, those whose transition the
// launch frame can't make at all
void Generator::prove_no_launch(const std::vector<int>& targets) {
    SolverSetup setup;
    setup.two_frames = true;
    setup.solver_options = settings_.solver_options;
    std::vector<Outcome> outcomes(targets.size(), Outcome::Aborted);
    const size_t chunk = 16 * static_cast<size_t>(settings_.threads);
    for (size_t begin = 0; begin < targets.size(); begin += chunk) {
        std::vector<std::unique_ptr<TestGenerator>> generators;
        for (int thread = 0; thread < settings_.threads; ++thread)
            generators.push_back(std::make_unique<TestGenerator>(circuit_, setup));
        size_t count = std::min(chunk, targets.size() - begin);
        parallel_static(settings_.threads, count, [&](size_t offset, int thread) {
            outcomes[begin + offset] =
                generators[thread]->launch(transition_[targets[begin + offset]].site, settings_.transition_conflicts);
        });
    }
    size_t no_launch = 0;
    for (size_t item = 0; item < targets.size(); ++item)
        if (outcomes[item] == Outcome::Untestable) {
            transition_[targets[item]].cause = NoLaunch;
            ++no_launch;
        }
    log("transition: " + std::to_string(no_launch) + " of " + std::to_string(targets.size()) +
        " untestable faults at core_clk flops can't be launched");
}

// Verdicts of the ND sample
enum Verdict { Detected, Untestable, Redundant, Undecided };
const char* const verdict_names[] = {"detected", "AU", "redundant", "undecided"};

struct Retry {
    int verdict = Undecided;
    unsigned clocks = 0;  // capture clocks of the test found
    int limit = -1;       // conflict limit at which the verdict came
    double seconds = 0;
    Pattern pattern;
};

// One ND fault through the solver at rising conflict limits: each capture
// procedure that can see it, and once every one is proven untestable, the
// two frames with their flop states free, both clocks capturing and the
// outputs measured, which no test means redundant
Retry retry_undetected(const Circuit& circuit, const Fault& fault, const std::vector<int>& limits,
                       const Settings& settings) {
    Retry retry;
    double begin = seconds();
    std::vector<unsigned> procedures;
    if (fault.observers & CoreFlop)
        procedures.push_back(CoreClock);
    if (fault.observers & LiteFlop)
        procedures.push_back(LiteClock);
    std::vector<uint8_t> proven(procedures.size(), 0);
    for (int limit : limits) {
        bool open = false;
        for (size_t index = 0; index < procedures.size() && retry.verdict == Undecided; ++index) {
            if (proven[index])
                continue;
            SolverSetup setup;
            setup.two_frames = true;
            setup.observe_outputs = false;
            setup.capture_clocks = procedures[index];
            setup.solver_options = settings.solver_options;
            TestGenerator generator(circuit, setup);
            Pattern pattern;
            pattern.state.assign(circuit.flops.size(), -1);
            pattern.inputs.assign(circuit.data_inputs.size(), -1);
            Outcome outcome = generator.generate(fault.site, limit, pattern);
            if (outcome == Outcome::Test) {
                retry.verdict = Detected;
                retry.clocks = procedures[index];
                retry.pattern = pattern;
            }
            proven[index] = outcome == Outcome::Untestable;
            open |= outcome == Outcome::Aborted;
        }
        if (retry.verdict == Undecided && !open) {
            SolverSetup setup;
            setup.two_frames = true;
            setup.capture_clocks = CoreClock | LiteClock;
            setup.free_capture_state = true;
            setup.solver_options = settings.solver_options;
            TestGenerator generator(circuit, setup);
            Pattern pattern;
            pattern.state.assign(circuit.flops.size(), -1);
            pattern.inputs.assign(circuit.data_inputs.size(), -1);
            bool redundant = generator.generate(fault.site, limits.back(), pattern) == Outcome::Untestable;
            retry.verdict = redundant ? Redundant : Untestable;
        }
        if (retry.verdict != Undecided) {
            retry.limit = limit;
            break;
        }
    }
    retry.seconds = seconds() - begin;
    return retry;
}

// ND transition faults drawn with the seed, each given the solver again
// without a call budget and at conflict limits rising by ten up to the
// sample's, to show what the budget and the limit leave undetected
void Generator::sample_undetected() {
    std::vector<int> undetected;
    for (size_t id = 0; id < transition_.size(); ++id)
        if (transition_[id].representative == static_cast<int>(id) && transition_[id].cls == ND)
            undetected.push_back(static_cast<int>(id));
    size_t population = undetected.size();
    size_t count = std::min(population, static_cast<size_t>(settings_.sample_undetected));
    std::mt19937_64 draw(settings_.seed);
    for (size_t index = 0; index < count; ++index)
        std::swap(undetected[index], undetected[index + draw() % (population - index)]);
    undetected.resize(count);
    std::sort(undetected.begin(), undetected.end());

    std::vector<int> limits = {settings_.transition_conflicts};
    while (limits.back() < settings_.sample_conflicts)
        limits.push_back(std::min(limits.back() * 10, settings_.sample_conflicts));
    log("ND sample: " + std::to_string(count) + " of " + std::to_string(population) + " faults");
    double started = seconds();
    std::vector<Retry> retries(count);
    parallel_static(settings_.threads, count, [&](size_t item, int) {
        retries[item] = retry_undetected(circuit_, transition_[undetected[item]], limits, settings_);
    });
    double wall = seconds() - started;

    // Every test must detect its fault in simulation
    for (size_t item = 0; item < count; ++item) {
        Retry& retry = retries[item];
        if (retry.verdict != Detected)
            continue;
        fill(retry.pattern);
        std::vector<Fault> single = {transition_[undetected[item]]};
        single[0].cls = Unclassified;
        std::vector<int> target = {0};
        grade(single, target, {retry.pattern}, 0, 1, 0, true, nullptr, nullptr, retry.clocks);
        if (!target.empty())
            throw Failure("the sample's test for " + circuit_.pin_name(single[0].instance, single[0].pin) +
                          " does not detect it in simulation");
    }

    std::ofstream file(settings_.out + "/undetected_sample.tsv");
    if (!file)
        throw Failure("cannot write " + settings_.out + "/undetected_sample.tsv");
    file << "fault\tinstance\tpin\tmodel\tverdict\tcapture\tconflict_limit\tseconds\n";
    std::array<std::array<size_t, 8>, 4> counts{};
    std::array<double, 4> total{};
    std::array<double, 4> longest{};
    for (size_t item = 0; item < count; ++item) {
        const Fault& fault = transition_[undetected[item]];
        const Retry& retry = retries[item];
        size_t step = retry.limit < 0 ? limits.size() : std::find(limits.begin(), limits.end(), retry.limit) -
                                                            limits.begin();
        ++counts[retry.verdict][std::min<size_t>(step, 7)];
        total[retry.verdict] += retry.seconds;
        longest[retry.verdict] = std::max(longest[retry.verdict], retry.seconds);
        const char* capture = retry.clocks == CoreClock ? "core" : retry.clocks == LiteClock ? "lite" : "-";
        file << stuck_.size() + undetected[item] << "\t" << circuit_.instances[fault.instance].name << "\t"
             << circuit_.instance_cells[fault.instance]->pins[fault.pin].name << "\t" << (fault.value ? "stf" : "str")
             << "\t" << verdict_names[retry.verdict] << "\t" << capture << "\t" << retry.limit << "\t"
             << std::fixed << std::setprecision(3) << retry.seconds << "\n";
    }
    if (!file)
        throw Failure("writing the ND sample failed");

    std::ostringstream& out = sample_report_;
    if (count == 0) {
        out << "\nND sample: no ND transition fault to draw\n";
        return;
    }
    out << "\nND sample: " << count << " of " << population << " collapsed ND transition faults, drawn with seed "
        << settings_.seed << ", no call budget, " << settings_.threads << " threads, " << std::fixed
        << std::setprecision(1) << wall << " s\n\n";
    out << std::left << std::setw(12) << "verdict" << std::right << std::setw(8) << "faults";
    for (int limit : limits)
        out << std::setw(12) << ("at " + std::to_string(limit));
    out << std::setw(10) << "mean s" << std::setw(10) << "max s" << "\n";
    for (int verdict = Detected; verdict <= Undecided; ++verdict) {
        size_t faults = 0;
        for (size_t step = 0; step <= limits.size(); ++step)
            faults += counts[verdict][step];
        out << std::left << std::setw(12) << verdict_names[verdict] << std::right << std::setw(8) << faults;
        for (size_t step = 0; step < limits.size(); ++step)
            out << std::setw(12) << counts[verdict][step];
        out << std::setprecision(2) << std::setw(10) << (faults ? total[verdict] / faults : 0.0) << std::setw(10)
            << longest[verdict] << "\n";
    }
    out << "(a column counts the verdicts reached at that conflict limit; undecided faults reached none)\n";
    log("ND sample: done in " + std::to_string(static_cast<int>(wall)) + " s");
}

// Every fault takes its representative's class and first pattern
void Generator::finish_classes(std::vector<Fault>& faults) {
    for (Fault& fault : faults) {
        const Fault& representative = faults[fault.representative];
        if (&fault == &representative)
            continue;
        fault.cls = representative.cls;
        fault.first = representative.first;
        fault.first_possible = representative.first_possible;
        fault.implicit = representative.implicit;
        fault.lite = representative.lite;
        fault.cause = representative.cause;
    }
}

std::string Generator::load_bits(const Pattern& pattern, int chain) const {
    const Chain& scan_chain = circuit_.chains[chain];
    int length = static_cast<int>(scan_chain.flops.size());
    std::string bits(circuit_.shift_length, '0');
    for (int shift = 0; shift < circuit_.shift_length; ++shift) {
        int position = circuit_.shift_length - 1 - shift;
        if (position < length)
            bits[shift] = static_cast<char>('0' + (pattern.state[scan_chain.flops[position]] ^
                                                   scan_chain.load_invert[position]));
    }
    return bits;
}

std::string Generator::unload_bits(const std::vector<V>& observed, int bit, int chain) const {
    const Chain& scan_chain = circuit_.chains[chain];
    int length = static_cast<int>(scan_chain.flops.size());
    std::string bits(circuit_.shift_length, 'X');
    for (int shift = 0; shift < length; ++shift) {
        int position = length - 1 - shift;
        const Flop& flop = circuit_.flops[scan_chain.flops[position]];
        V value = observed[flop.observe];
        bool one = (value.one >> bit) & 1;
        bool zero = (value.zero >> bit) & 1;
        if (one || zero)
            bits[shift] = static_cast<char>('0' + (one ^ scan_chain.unload_invert[position]));
    }
    return bits;
}

// TAP sequences at the ports for every fault left in class TAP and every
// other undetected fault that reaches tdo. A fault they detect becomes DT
// with its TAP pattern, numbered after the scan patterns.
void Generator::tap_sequences() {
    tap_test_ = std::make_unique<TapTest>(circuit_, settings_.threads);
    std::map<int, size_t> graded;  // representative -> site
    std::vector<SiteFault> sites;
    for (int id = 0; id < static_cast<int>(stuck_.size()); ++id) {
        const Fault& fault = stuck_[id];
        if (fault.representative == id && fault.cls != DT && fault.cls != DC &&
            (fault.cls == TAP || tap_test_->in_cone(fault.site))) {
            graded[id] = sites.size();
            sites.push_back(fault.site);
        }
    }
    std::vector<TapGrade> grades = tap_test_->grade(sites);
    TapTally tally(std::vector<std::string>(class_names, class_names + AB + 1), TAP);
    for (size_t id = 0; id < stuck_.size(); ++id) {
        Fault& fault = stuck_[id];
        auto found = graded.find(fault.representative);
        if (found == graded.end())
            continue;
        const TapGrade& grade = grades[found->second];
        tally.add(fault.cls, grade, fault.representative == static_cast<int>(id),
                  circuit_.pin_name(fault.instance, fault.pin) + (fault.value ? " sa1" : " sa0"));
        if (grade.first >= 0) {
            fault.cls = DT;
            fault.first = grade.first;
            fault.tap = true;
        }
    }
    tap_summary_ = tally.report(*tap_test_);
    times_.push_back({"TAP sequences", seconds()});
    log("TAP sequences: " + std::to_string(tap_test_->patterns().size()) + " patterns, " +
        std::to_string(tally.detected()) + " of " + std::to_string(sites.size()) + " collapsed faults detected");
}

// The BIST pattern for every fault that scan and the TAP sequences leave
// undetected in classes MACRO, TAP, ND and AB and that reaches tdo. A fault
// it detects becomes DT with the BIST pattern, numbered last.
void Generator::bist_pattern() {
    bist_test_ = std::make_unique<BistTest>(circuit_, settings_.threads, settings_.plant_bug.empty());
    if (!bist_test_->problem().empty())
        log("BIST pattern kept for the planted bug: " + bist_test_->problem());
    log("BIST pattern: " + std::to_string(bist_test_->pattern().cycles.size()) + " TCK cycles, DONE after " +
        std::to_string(bist_test_->pattern().done_cycles) + " core cycles, " + std::to_string(bist_test_->cone_nets()) +
        " nets reach tdo");
    auto coverage = [&]() {
        size_t detected = 0;
        size_t undetectable = 0;
        for (const Fault& fault : stuck_) {
            detected += fault.cls == DT || fault.cls == DC;
            undetectable += fault.cls == UT || fault.cls == UB || fault.cls == UR;
        }
        return 100.0 * detected / (stuck_.size() - undetectable);
    };
    double before = coverage();
    // Under a fault limit the sites that the macro outputs feed go first,
    // since the pattern sees little else that scan missed
    std::vector<uint8_t> behind_macro(circuit_.nodes.size(), 0);
    {
        std::vector<int> pending;
        for (size_t net = 0; net < circuit_.nodes.size(); ++net)
            if (circuit_.nodes[net].driver == Driver::MacroOutput) {
                behind_macro[net] = 1;
                pending.push_back(static_cast<int>(net));
            }
        while (!pending.empty()) {
            int net = pending.back();
            pending.pop_back();
            for (const Sink& sink : circuit_.sinks[net])
                if (sink.node >= 0 && circuit_.nodes[sink.node].driver == Driver::Gate && !behind_macro[sink.node]) {
                    behind_macro[sink.node] = 1;
                    pending.push_back(sink.node);
                }
        }
    }
    std::map<int, size_t> graded;
    std::vector<SiteFault> sites;
    size_t limited = 0;
    for (bool first_round : {true, false})
        for (int cls : {MACRO, TAP, ND, AB})
            for (int id = 0; id < static_cast<int>(stuck_.size()); ++id) {
                const Fault& fault = stuck_[id];
                if (fault.representative != id || fault.cls != cls || !bist_test_->in_cone(fault.site))
                    continue;
                int net = fault.site.net >= 0 ? fault.site.net : fault.site.input_net;
                if (behind_macro[net] != first_round)
                    continue;
                if (settings_.bist_limit >= 0 && sites.size() >= static_cast<size_t>(settings_.bist_limit)) {
                    ++limited;
                    continue;
                }
                graded[id] = sites.size();
                sites.push_back(fault.site);
            }
    std::vector<BistGrade> grades = bist_test_->grade(sites);
    BistTally tally(std::vector<std::string>(class_names, class_names + AB + 1), MACRO);
    for (size_t id = 0; id < stuck_.size(); ++id) {
        Fault& fault = stuck_[id];
        auto found = graded.find(fault.representative);
        if (found == graded.end()) {
            if (fault.cls == MACRO && !bist_test_->in_cone(stuck_[fault.representative].site))
                tally.add(fault.cls, BistGrade{-1, false, false}, fault.representative == static_cast<int>(id));
            continue;
        }
        const BistGrade& grade = grades[found->second];
        tally.add(fault.cls, grade, fault.representative == static_cast<int>(id));
        if (grade.first >= 0) {
            fault.cls = DT;
            fault.first = grade.first;
            fault.bist = true;
        } else {
            fault.bist_possible = grade.possible;
        }
    }
    std::ostringstream text;
    text << tally.report(*bist_test_, limited) << std::fixed << std::setprecision(2)
         << "stuck-at test coverage " << before << "% without the BIST pattern, " << coverage() << "% with it\n\n";
    bist_summary_ = text.str();
    times_.push_back({"BIST pattern", seconds()});
    log("BIST pattern: " + std::to_string(tally.detected()) + " of " + std::to_string(sites.size()) +
        " collapsed faults detected");
}

// The BIST pattern: one record a TCK cycle with trst_n, tms, tdi, the
// resets and the expected tdo
void Generator::write_bist_pattern(std::ofstream& file, int number) {
    const BistPattern& bist = bist_test_->pattern();
    file << "pattern " << number << " bist\n";
    file << "tck_ratio " << BistTest::tck_ratio << "\n";
    file << "cycles " << bist.cycles.size() << "\n";
    for (size_t cycle = 0; cycle < bist.cycles.size(); ++cycle)
        file << "cycle " << bist.cycles[cycle].trst_n << " " << bist.cycles[cycle].tms << " " << bist.cycles[cycle].tdi
             << " " << bist.cycles[cycle].reset_n << " "
             << (bist.tdo[cycle] < 0 ? 'X' : static_cast<char>('0' + bist.tdo[cycle])) << "\n";
    file << "end\n";
}

// A TAP pattern: the optional chain load, then one record a TCK cycle with
// trst_n, tms, tdi and the expected tdo
void Generator::write_tap_patterns(std::ofstream& file, int number) {
    for (const TapPattern& tap : tap_test_->patterns()) {
        file << "pattern " << number++ << " tap\n";
        if (!tap.state.empty()) {
            Pattern pattern;
            pattern.state = tap.state;
            for (size_t chain = 0; chain < circuit_.chains.size(); ++chain)
                file << "load " << chain << " " << load_bits(pattern, static_cast<int>(chain)) << "\n";
        }
        file << "cycles " << tap.cycles.size() << "\n";
        for (size_t cycle = 0; cycle < tap.cycles.size(); ++cycle)
            file << "cycle " << tap.cycles[cycle].trst_n << " " << tap.cycles[cycle].tms << " "
                 << tap.cycles[cycle].tdi << " " << (tap.tdo[cycle] < 0 ? 'X' : static_cast<char>('0' + tap.tdo[cycle]))
                 << "\n";
        file << "end\n";
    }
}

void Generator::write_patterns() {
    std::ofstream file(settings_.out + "/limpkin_fec.pat");
    if (!file)
        throw Failure("cannot write " + settings_.out + "/limpkin_fec.pat");
    file << "# generated by atpg from " << base_name(settings_.netlist) << ", seed " << settings_.seed << ", "
         << settings_.threads << " threads\n";
    file << "format limpkin_fec_patterns 1\ndesign limpkin_fec\n";
    file << "shift_cycles " << circuit_.shift_length << "\nchains " << circuit_.chains.size() << "\n";
    for (size_t chain = 0; chain < circuit_.chains.size(); ++chain)
        file << "chain " << chain << " " << circuit_.chains[chain].scan_in << " " << circuit_.chains[chain].scan_out
             << " " << circuit_.chains[chain].flops.size() << "\n";
    file << "inputs " << circuit_.data_inputs.size() << "\n";
    for (size_t slot = 0; slot < circuit_.data_inputs.size(); ++slot)
        file << "input " << slot << " " << circuit_.net_names[circuit_.data_inputs[slot]] << "\n";
    file << "outputs " << circuit_.outputs.size() << "\n";
    for (size_t index = 0; index < circuit_.outputs.size(); ++index)
        file << "output " << index << " " << circuit_.net_names[circuit_.outputs[index]] << "\n";
    file << "constant test_mode 1\nconstant trst_n 0\nconstant tck 0\n";
    file << "shift_period_ns 10\ncore_period_ns 0.941\nlite_period_ns 1.882\ntck_period_ns 20\n";
    size_t total = 1 + stuck_patterns_.size() + transition_patterns_.size() + lite_transition_patterns_.size() +
                   tap_test_->patterns().size() + 1;
    file << "patterns " << total << "\n";

    // Chain test: a flush of 0011 through every chain, no capture
    file << "pattern 0 chain\n";
    for (size_t chain = 0; chain < circuit_.chains.size(); ++chain)
        file << "load " << chain << " " << load_bits(chain_pattern_, static_cast<int>(chain)) << "\n";
    file << "capture none\n";
    {
        FrameInput frame = frame_of({chain_pattern_}, 0, 1);
        for (size_t chain = 0; chain < circuit_.chains.size(); ++chain) {
            std::vector<V> loaded(circuit_.observes.size(), V{});
            for (int flop : circuit_.chains[chain].flops)
                loaded[circuit_.flops[flop].observe] = frame.state[flop];
            file << "unload " << chain << " " << unload_bits(loaded, 0, static_cast<int>(chain)) << "\n";
        }
    }
    file << "end\n";

    // Kinds in file order: name, capture record, second-frame clocks
    struct Kind {
        const std::vector<Pattern>& patterns;
        const char* name;
        const char* capture;
        unsigned clocks;
    };
    const Kind kinds[] = {{stuck_patterns_, "stuck", "core+lite", 0},
                          {transition_patterns_, "transition", "core+lite,core", CoreClock},
                          {lite_transition_patterns_, "lite_transition", "lite,lite", LiteClock}};
    int number = 1;
    for (const Kind& kind : kinds) {
        const std::vector<Pattern>& patterns = kind.patterns;
        for (size_t batch = 0; batch < patterns.size(); batch += 64) {
            size_t count = std::min<size_t>(64, patterns.size() - batch);
            FrameInput launch = frame_of(patterns, batch, count);
            if (kind.clocks)
                launch.clocks = launch_clocks(kind.clocks);
            std::vector<V> values;
            std::vector<V> observed;
            simulate_frame(circuit_, launch, values, observed);
            FrameInput capture;
            std::vector<V> capture_values;
            std::vector<V> capture_observed;
            if (kind.clocks)
                simulate_capture(launch, observed, kind.clocks, capture, capture_values, capture_observed);
            const std::vector<V>& final_state = kind.clocks ? capture_observed : observed;
            for (size_t bit = 0; bit < count; ++bit) {
                const Pattern& pattern = patterns[batch + bit];
                file << "pattern " << number++ << " " << kind.name << "\n";
                for (size_t chain = 0; chain < circuit_.chains.size(); ++chain)
                    file << "load " << chain << " " << load_bits(pattern, static_cast<int>(chain)) << "\n";
                file << "force ";
                for (int8_t value : pattern.inputs)
                    file << static_cast<char>('0' + value);
                file << "\n";
                if (!kind.clocks) {
                    file << "measure ";
                    for (int net : circuit_.outputs) {
                        V value = values[net];
                        file << (((value.one >> bit) & 1) ? '1' : ((value.zero >> bit) & 1) ? '0' : 'X');
                    }
                    file << "\n";
                }
                file << "capture " << kind.capture << "\n";
                for (size_t chain = 0; chain < circuit_.chains.size(); ++chain)
                    file << "unload " << chain << " "
                         << unload_bits(final_state, static_cast<int>(bit), static_cast<int>(chain)) << "\n";
                file << "end\n";
            }
        }
    }
    write_tap_patterns(file, number);
    write_bist_pattern(file, number + static_cast<int>(tap_test_->patterns().size()));
    if (!file)
        throw Failure("writing the pattern file failed");
}

void Generator::write_faults() {
    std::ofstream file(settings_.out + "/faults.tsv");
    if (!file)
        throw Failure("cannot write " + settings_.out + "/faults.tsv");
    file << "fault\tinstance\tpin\tmodel\tclass\tfirst_pattern\trepresentative\tfirst_possible\tcause\n";
    int id = 0;
    const int stuck_base = 1;
    const int transition_base = 1 + static_cast<int>(stuck_patterns_.size());
    const int lite_base = transition_base + static_cast<int>(transition_patterns_.size());
    const int tap_base = lite_base + static_cast<int>(lite_transition_patterns_.size());
    const int bist_base = tap_base + static_cast<int>(tap_test_->patterns().size());
    for (int kind = 0; kind < 2; ++kind) {
        const std::vector<Fault>& faults = kind == 0 ? stuck_ : transition_;
        int offset = id;
        for (const Fault& fault : faults) {
            const char* model = kind == 0 ? (fault.value ? "sa1" : "sa0") : (fault.value ? "stf" : "str");
            int first = fault.first;
            if (fault.cls == DT)
                first += fault.bist ? bist_base : fault.tap ? tap_base : kind == 0 ? stuck_base : fault.lite ? lite_base : transition_base;
            int possible = kind == 0 && fault.first_possible >= 0 ? fault.first_possible + stuck_base
                           : kind == 0 && fault.bist_possible  ? bist_base
                                                               : -1;
            file << id++ << "\t" << circuit_.instances[fault.instance].name << "\t"
                 << circuit_.instance_cells[fault.instance]->pins[fault.pin].name << "\t" << model << "\t"
                 << class_names[fault.cls] << "\t" << (fault.cls == DT || fault.cls == DC ? first : -1) << "\t"
                 << offset + fault.representative << "\t"
                 << possible << "\t"
                 << cause_names[fault.cause] << "\n";
        }
    }
    if (!file)
        throw Failure("writing the fault list failed");
}

void Generator::write_report() {
    std::ofstream file(settings_.out + "/atpg_report.txt");
    if (!file)
        throw Failure("cannot write the report");
    file << report_.str();
}

void Generator::run() {
    list_faults();
    log("faults: " + std::to_string(stuck_.size()) + " stuck-at and " + std::to_string(transition_.size()) +
        " transition on connected pins, " + std::to_string(open_pins_) + " open pins left out");
    classify_chain();
    classify_tied();
    classify_local();
    times_.push_back({"fault list", seconds()});

    chain_pattern_.state.assign(circuit_.flops.size(), 0);
    chain_pattern_.inputs.assign(circuit_.data_inputs.size(), 0);
    for (size_t chain = 0; chain < circuit_.chains.size(); ++chain) {
        const Chain& scan_chain = circuit_.chains[chain];
        for (size_t position = 0; position < scan_chain.flops.size(); ++position) {
            int shift = circuit_.shift_length - 1 - static_cast<int>(position);
            chain_pattern_.state[scan_chain.flops[position]] =
                static_cast<int8_t>(((shift >> 1) & 1) ^ scan_chain.load_invert[position]);
        }
    }

    stuck_patterns();
    // Final indexes: grade the compacted set in order
    {
        std::vector<int> targets;
        for (size_t id = 0; id < stuck_.size(); ++id)
            if (stuck_[id].representative == static_cast<int>(id) && stuck_[id].cls == DT) {
                stuck_[id].cls = Unclassified;
                targets.push_back(static_cast<int>(id));
            }
        std::vector<int> watched;
        for (size_t id = 0; id < stuck_.size(); ++id)
            if (stuck_[id].representative == static_cast<int>(id) && stuck_[id].cls != DC && !stuck_[id].site.clock)
                watched.push_back(static_cast<int>(id));
        grade(stuck_, targets, stuck_patterns_, 0, stuck_patterns_.size(), 0, false, nullptr, &watched);
        if (!targets.empty())
            throw Failure("the final stuck-at set misses faults it detected before");
    }
    classify_stuck();
    inherit_stuck_classes();
    transition_patterns();
    regrade_transitions(transition_patterns_, false);
    lite_transition_patterns();
    classify_transition();
    if (settings_.sample_undetected > 0)
        sample_undetected();
    finish_classes(stuck_);
    finish_classes(transition_);
    tap_sequences();
    bist_pattern();
    write_patterns();
    write_faults();

    // Report
    auto table = [&](const std::vector<Fault>& faults, const char* title) {
        std::array<size_t, class_count> all{};
        std::array<size_t, class_count> collapsed{};
        std::array<size_t, std::size(cause_names)> causes{};
        std::array<size_t, std::size(cause_names)> causes_collapsed{};
        size_t implicit = 0;
        size_t lite = 0;
        size_t lite_collapsed = 0;
        for (size_t id = 0; id < faults.size(); ++id) {
            bool representative = faults[id].representative == static_cast<int>(id);
            ++all[faults[id].cls];
            collapsed[faults[id].cls] += representative;
            implicit += faults[id].cls == DC && faults[id].implicit;
            if (faults[id].cls == AU || faults[id].cls == UB) {
                ++causes[faults[id].cause];
                causes_collapsed[faults[id].cause] += representative;
            }
            if (faults[id].cls == DT && faults[id].lite) {
                ++lite;
                lite_collapsed += representative;
            }
        }
        size_t total = faults.size();
        size_t total_collapsed = 0;
        for (size_t count : collapsed)
            total_collapsed += count;
        report_ << title << "\n\n";
        report_ << std::left << std::setw(8) << "class" << std::setw(46) << "meaning" << std::right
                << std::setw(12) << "faults" << std::setw(12) << "collapsed" << "\n";
        for (int cls = DT; cls <= AB; ++cls)
            report_ << std::left << std::setw(8) << class_names[cls] << std::setw(46) << class_text[cls]
                    << std::right << std::setw(12) << all[cls] << std::setw(12) << collapsed[cls] << "\n";
        report_ << std::left << std::setw(54) << "all" << std::right << std::setw(12) << total << std::setw(12)
                << total_collapsed << "\n";
        if (implicit)
            report_ << "of DC, " << implicit << " faults hold a scan enable low at a flop\n";
        if (lite)
            report_ << "of DT, " << lite << " faults (" << lite_collapsed
                    << " collapsed) detected by a lite_clk capture\n";
        if (all[AU]) {
            report_ << "of AU, by cause:\n";
            for (int cause = LiteOnly; cause <= NoCapture; ++cause)
                report_ << "  " << std::left << std::setw(14) << cause_names[cause] << std::right << std::setw(8)
                        << causes[cause] << std::setw(8) << causes_collapsed[cause] << "  " << cause_text[cause]
                        << "\n";
        }
        if (causes[TestConstant] + causes[ScanPath]) {
            report_ << "of UB, held by the test constants in the capture procedures:\n";
            for (int cause : {TestConstant, ScanPath})
                report_ << "  " << std::left << std::setw(14) << cause_names[cause] << std::right << std::setw(8)
                        << causes[cause] << std::setw(8) << causes_collapsed[cause] << "  " << cause_text[cause]
                        << "\n";
        }
        double detected = all[DT] + all[DC];
        double undetectable = all[UT] + all[UB] + all[UR];
        report_ << std::fixed << std::setprecision(2);
        report_ << "test coverage  " << 100.0 * detected / (total - undetectable) << "%\n";
        if (all[AU])
            report_ << "test coverage with AU counted as UB, as before AU was split off: "
                    << 100.0 * detected / (total - undetectable - all[AU]) << "%\n";
        report_ << "fault coverage " << 100.0 * detected / total << "%\n";
        for (int cls : {TAP, MACRO})
            report_ << "test coverage if class " << class_names[cls] << " were detected: "
                    << 100.0 * (detected + all[cls]) / (total - undetectable) << "%\n";
        report_ << "\n";
    };
    report_ << "ATPG report for " << base_name(settings_.netlist) << "\n";
    report_ << "seed " << settings_.seed << ", threads " << settings_.threads << ", SAT conflict limit "
            << settings_.conflicts << " (transition " << settings_.transition_conflicts << ")\n";
    report_ << "cells with faults: every connected pin of every standard cell; " << open_pins_
            << " open pins left out\n";
    report_ << "SRAM macros: outputs unknown, inputs not observed (class MACRO counts what they alone would show);\n"
            << "  modelled as memories for the BIST pattern alone\n";
    report_ << "TAP: unscanned, held in reset by trst_n = 0, tck still\n";
    report_ << "chain test (DC): stuck links and clocks that stop a scanned flop, proven by the chain structure;\n"
            << "  a scan enable held low at a flop counted as detected by the chain test without simulation\n";
    report_ << "budgets: stuck-at SAT calls " << settings_.stuck_calls << ", transition SAT calls "
                << settings_.transition_calls << ", lite transition SAT calls " << settings_.lite_calls
                << ", classified faults " << settings_.classify_limit << ", BIST pattern faults " << settings_.bist_limit
                << " (-1: no limit)\n";
    report_ << "not targeted for the call budget: " << untargeted_ << " transition faults by the core_clk capture, "
            << lite_untargeted_ << " by the lite_clk capture\n";
    report_ << "not classified for the limit: " << unclassified_ << " stuck-at faults (class ND)\n\n";
    table(stuck_, "Stuck-at faults");
    table(transition_, "Transition faults (launch on capture), clock pins left out");
    report_ << tap_summary_;
    report_ << bist_summary_;
    // A pattern costs the longest chain plus one in shift cycles; the tester
    // spends 587 shift cycles, a force cycle, the capture and a scan enable
    // cycle on it, and one more unload at the end. The capture lasts one
    // lite_clk period (1.882 ns), or two for a lite_clk capture.
    size_t shift_cycles = circuit_.shift_length + 1;
    double frame_ns = circuit_.shift_length * 10.0 + 10.0 + 10.0;
    double capture_ns = 1.882;
    auto time_line = [&](const char* name, size_t count, double captures_ns) {
        report_ << std::left << std::setw(16) << name << std::right << std::setw(8) << count << " patterns, "
                << count * shift_cycles << " cycles, " << std::setprecision(3)
                << count * shift_cycles * 10e-9 * 1e3 << " ms at 100 MHz shift, "
                << (count * frame_ns + captures_ns + circuit_.shift_length * 10.0) * 1e-6 << " ms by the protocol\n";
    };
    size_t lite_count = lite_transition_patterns_.size();
    size_t single_captures = 1 + stuck_patterns_.size() + transition_patterns_.size();
    report_ << "Patterns (shift cycles a pattern: " << shift_cycles << ", the longest chain plus one)\n\n";
    time_line("chain test", 1, capture_ns);
    time_line("stuck-at", stuck_patterns_.size(), stuck_patterns_.size() * capture_ns);
    time_line("transition", transition_patterns_.size(), transition_patterns_.size() * capture_ns);
    time_line("lite transition", lite_count, lite_count * 2 * capture_ns);
    time_line("all", single_captures + lite_count, (single_captures + 2 * lite_count) * capture_ns);
    report_ << sample_report_.str();
    write_report();
    std::cout << report_.str();

    // Run times go to the log alone, so that a second run gives the same report
    std::cout << "\nRun times (cumulative, s)\n\n";
    for (const auto& [step, time] : times_)
        std::cout << std::left << std::setw(32) << step << std::right << std::setprecision(1) << time << "\n";
}

Settings parse(int argc, char** argv) {
    Settings settings;
    for (int index = 1; index < argc; ++index) {
        std::string option = argv[index];
        auto value = [&]() -> std::string {
            if (index + 1 >= argc)
                throw Failure(option + " needs a value");
            return argv[++index];
        };
        if (option == "--netlist")
            settings.netlist = value();
        else if (option == "--chains")
            settings.chains = value();
        else if (option == "--lib")
            settings.libraries.push_back(value());
        else if (option == "--macro")
            settings.macros.push_back(value());
        else if (option == "--out")
            settings.out = value();
        else if (option == "--threads")
            settings.threads = std::stoi(value());
        else if (option == "--seed")
            settings.seed = std::stoull(value());
        else if (option == "--random-batches")
            settings.random_batches = std::stoi(value());
        else if (option == "--transition-batches")
            settings.transition_batches = std::stoi(value());
        else if (option == "--classify-limit")
            settings.classify_limit = std::stoi(value());
        else if (option == "--bist-limit")
            settings.bist_limit = std::stoi(value());
        else if (option == "--stuck-calls")
            settings.stuck_calls = std::stoi(value());
        else if (option == "--solver") {
            std::string text = value();
            size_t equal = text.find('=');
            if (equal == std::string::npos)
                throw Failure("--solver takes NAME=VALUE");
            settings.solver_options.push_back({text.substr(0, equal), std::stoi(text.substr(equal + 1))});
        } else if (option == "--transition-calls")
            settings.transition_calls = std::stoi(value());
        else if (option == "--lite-calls")
            settings.lite_calls = std::stoi(value());
        else if (option == "--sample-undetected")
            settings.sample_undetected = std::stoi(value());
        else if (option == "--sample-conflicts")
            settings.sample_conflicts = std::stoi(value());
        else if (option == "--transition-conflicts")
            settings.transition_conflicts = std::stoi(value());
        else if (option == "--conflicts")
            settings.conflicts = std::stoi(value());
        else if (option == "--plant-bug")
            settings.plant_bug = value();
        else if (option == "--plant-skip-launch")
            settings.plant_skip_launch = true;
        else
            throw Failure("unknown option " + option);
    }
    if (settings.netlist.empty() || settings.chains.empty() || settings.libraries.empty())
        throw Failure("usage: atpg --netlist V --chains TSV --lib LIB... [--macro CELL...] [--out DIR] "
                      "[--threads N] [--seed N] [--plant-bug CELL]");
    if (settings.threads < 1)
        throw Failure("--threads must be at least 1");
    return settings;
}

}  // namespace

int main(int argc, char** argv) {
    try {
        Settings settings = parse(argc, argv);
        Library library;
        for (const std::string& path : settings.libraries)
            library.read(path);
        log("cells: " + std::to_string(library.size()) + " from " + std::to_string(settings.libraries.size()) +
            " Liberty files");
        if (!settings.plant_bug.empty()) {
            // A wrong cell function, to show that the cross-check notices
            CellType* cell = const_cast<CellType*>(library.find(settings.plant_bug));
            if (!cell || cell->functions.empty())
                throw Failure("--plant-bug: no combinational cell " + settings.plant_bug);
            Program& program = cell->functions.begin()->second;
            program.code.push_back({Op::Not, program.result(), -1});
            log("planted bug: the first output of " + settings.plant_bug + " is inverted");
        }
        if (settings.plant_skip_launch)
            log("planted bug: transition faults graded without their launch, as stuck-at faults after it");
        Netlist netlist = read_netlist(settings.netlist);
        Circuit circuit(netlist, library, settings.macros, settings.chains);
        size_t scanned = 0;
        for (const Flop& flop : circuit.flops)
            scanned += flop.scanned;
        log("netlist: " + std::to_string(netlist.instances.size()) + " instances, " +
            std::to_string(circuit.nodes.size()) + " nets, " + std::to_string(circuit.flops.size()) + " flops (" +
            std::to_string(scanned) + " scanned), " + std::to_string(circuit.chains.size()) + " chains of up to " +
            std::to_string(circuit.shift_length) + ", " + std::to_string(circuit.max_level) + " levels");
        Generator generator(circuit, settings);
        generator.run();
    } catch (const std::exception& error) {
        std::cerr << "atpg: FAIL " << error.what() << std::endl;
        return 1;
    }
    return 0;
}
