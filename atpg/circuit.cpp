// Circuit model of the netlist, one node a net
#include "atpg.h"

#include <algorithm>
#include <fstream>
#include <iostream>
#include <set>
#include <sstream>

namespace atpg {

namespace {

const char* const clock_ports[3] = {"core_clk", "lite_clk", "tck"};

bool is_buffer(const Program& program, bool& inverts) {
    if (program.inputs != 1)
        return false;
    bool zero = evaluate_binary(program, {0});
    bool one = evaluate_binary(program, {1});
    if (zero == one)
        return false;
    inverts = zero;
    return true;
}

}  // namespace

int Circuit::net(const std::string& name) const {
    auto found = net_index.find(name);
    if (found == net_index.end())
        throw Failure("no net " + name);
    return found->second;
}

std::string Circuit::pin_name(int instance, int pin) const {
    return instances[instance].name + "/" + instance_cells[instance]->pins[pin].name;
}

int Circuit::add_net(const std::string& name) {
    auto found = net_index.find(name);
    if (found != net_index.end())
        return found->second;
    int index = static_cast<int>(net_names.size());
    net_names.push_back(name);
    net_index[name] = index;
    nodes.emplace_back();
    sinks.emplace_back();
    return index;
}

Circuit::Circuit(const Netlist& netlist, const Library& cells, const std::vector<std::string>& macros,
                 const std::string& chain_file)
    : library(cells), macro_cells(macros.begin(), macros.end()) {
    build(netlist);
    mark_clocks();
    read_chains(chain_file);
}

void Circuit::build(const Netlist& netlist) {
    add_net("1'b0");
    add_net("1'b1");
    nodes[0].driver = Driver::Constant;
    nodes[0].constant = 0;
    nodes[1].driver = Driver::Constant;
    nodes[1].constant = 1;

    // Ports
    for (const std::string& name : netlist.inputs) {
        int index = add_net(name);
        nodes[index].driver = Driver::Input;
        bool is_clock = false;
        for (int clock = 0; clock < 3; ++clock) {
            if (name == clock_ports[clock]) {
                nodes[index].driver = Driver::ClockRoot;
                nodes[index].clock = true;
                clock_nets[clock] = index;
                is_clock = true;
            }
        }
        if (name == "scan_en") {
            scan_enable_net = index;
            test_constants[index] = 0;
        } else if (name == "test_mode") {
            test_mode_net = index;
            test_constants[index] = 1;
        } else if (name == "trst_n") {
            test_constants[index] = 0;
        } else if (!is_clock && name.rfind("scan_in[", 0) != 0) {
            data_inputs.push_back(index);
        }
        if (name.rfind("scan_in[", 0) == 0)
            scan_inputs.push_back(index);
    }
    for (int clock = 0; clock < 3; ++clock)
        if (clock_nets[clock] < 0)
            throw Failure(std::string("no clock port ") + clock_ports[clock]);
    if (scan_enable_net < 0 || test_mode_net < 0)
        throw Failure("no scan_en or test_mode port");
    for (const std::string& name : netlist.outputs)
        outputs.push_back(add_net(name));

    // Cells
    std::vector<std::pair<int, int>> macro_pins;  // (instance, net)
    for (const Instance& instance : netlist.instances) {
        int index = static_cast<int>(instances.size());
        instances.push_back(instance);
        const CellType* cell = library.find(instance.cell);
        instance_cells.push_back(cell);
        if (!cell && instance.connections.empty()) {
            // Taps and fillers have no Liberty view and no signal pins
            ++physical_cells[instance.cell];
            continue;
        }
        if (!cell) {
            if (!macro_cells.count(instance.cell))
                throw Failure("instance " + instance.name + ": cell " + instance.cell + " is in no Liberty file");
            for (const auto& [pin, bits] : instance.connections)
                for (const std::string& bit : bits)
                    macro_pins.emplace_back(index, add_net(bit));
            continue;
        }
        if (!cell->unsupported.empty())
            throw Failure("instance " + instance.name + ": " + cell->unsupported);
        if (cell->kind == CellKind::Physical) {
            if (!instance.connections.empty())
                throw Failure("instance " + instance.name + ": physical cell with connections");
            continue;
        }

        // Connected net of each pin, -1 if open
        std::vector<int> pin_net(cell->pins.size(), -1);
        for (const auto& [pin, bits] : instance.connections) {
            int pin_index = cell->pin_index(pin);
            if (pin_index < 0)
                throw Failure("instance " + instance.name + ": " + instance.cell + " has no pin " + pin);
            if (bits.size() > 1)
                throw Failure("instance " + instance.name + ": several bits on pin " + pin);
            if (!bits.empty())
                pin_net[pin_index] = add_net(bits[0]);
        }
        auto input_net = [&](int pin) {
            if (pin_net[pin] < 0)
                throw Failure("instance " + instance.name + ": input " + cell->pins[pin].name + " is open");
            return pin_net[pin];
        };
        auto drive = [&](int pin, Driver driver) -> Node* {
            int net = pin_net[pin];
            if (net < 0)
                return nullptr;
            Node& node = nodes[net];
            if (node.driver != Driver::Floating)
                throw Failure("net " + net_names[net] + " has two drivers");
            node.driver = driver;
            node.instance = index;
            node.out_pin = pin;
            return &node;
        };

        switch (cell->kind) {
        case CellKind::Combinational: {
            // A spare cell leaves every output open; its first output then
            // drives a net of its own, which nothing reads
            bool open = true;
            for (const auto& function : cell->functions)
                open &= pin_net[function.first] < 0;
            if (open && !cell->functions.empty()) {
                int pin = cell->functions.begin()->first;
                pin_net[pin] = add_net(instance.name + "/" + cell->pins[pin].name);
            }
            for (const auto& [pin, program] : cell->functions) {
                Node* node = drive(pin, Driver::Gate);
                if (!node)
                    continue;
                node->program = &program;
                for (int input : cell->function_inputs.at(pin)) {
                    node->fanin.push_back(input_net(input));
                    node->fanin_pin.push_back(input);
                }
            }
            break;
        }
        case CellKind::Flop: {
            int flop = static_cast<int>(flops.size());
            flops.emplace_back();
            flops[flop].instance = index;
            flop_index[instance.name] = flop;
            Observe observe;
            observe.kind = ObserveKind::FlopNext;
            observe.flop = flop;
            observe.instance = index;
            for (int input : cell->next_state_inputs) {
                observe.fanin.push_back(input_net(input));
                observe.fanin_pin.push_back(input);
            }
            flops[flop].observe = static_cast<int>(observes.size());
            observes.push_back(observe);
            int outputs_driven = 0;
            for (const auto& [pin, inverts] : cell->output_inverts_state) {
                Node* node = drive(pin, Driver::State);
                if (!node)
                    continue;
                node->flop = flop;
                node->invert_state = inverts;
                // Unscanned flops read their asynchronous pins; decided in read_chains
                for (int input : cell->next_state_inputs) {
                    node->fanin.push_back(input_net(input));
                    node->fanin_pin.push_back(input);
                }
                flops[flop].state_net = pin_net[pin];
                ++outputs_driven;
            }
            // A spare flop leaves its output open. Its state still gets a
            // net of its own, which nothing reads.
            if (outputs_driven == 0) {
                const auto& [pin, inverts] = *cell->output_inverts_state.begin();
                int net = add_net(instance.name + "/" + cell->pins[pin].name);
                Node& node = nodes[net];
                node.driver = Driver::State;
                node.instance = index;
                node.out_pin = pin;
                node.flop = flop;
                node.invert_state = inverts;
                for (int input : cell->next_state_inputs) {
                    node.fanin.push_back(input_net(input));
                    node.fanin_pin.push_back(input);
                }
                flops[flop].state_net = net;
                ++outputs_driven;
            }
            if (outputs_driven != 1)
                throw Failure("flop " + instance.name + ": " + std::to_string(outputs_driven) + " outputs used");
            break;
        }
        case CellKind::Latch:
            for (const auto& [pin, inverts] : cell->output_inverts_state) {
                Node* node = drive(pin, Driver::Latch);
                if (!node)
                    continue;
                if (inverts)
                    throw Failure("latch " + instance.name + ": inverted output");
                node->fanin = {input_net(cell->data_pin), input_net(cell->clock_pin)};
                node->fanin_pin = {cell->data_pin, cell->clock_pin};
            }
            break;
        case CellKind::ClockGate: {
            Node* node = drive(cell->gated_clock_pin, Driver::ClockGate);
            if (node) {
                node->fanin = {input_net(cell->clock_pin), input_net(cell->enable_pin), input_net(cell->test_pin)};
                node->fanin_pin = {cell->clock_pin, cell->enable_pin, cell->test_pin};
            }
            break;
        }
        case CellKind::Physical:
            break;
        }
    }

    // Macro pins: a net that something else drives is a macro input
    std::set<std::pair<int, int>> seen;
    for (auto [instance, net] : macro_pins) {
        if (!seen.insert({instance, net}).second)
            continue;
        Node& node = nodes[net];
        if (node.driver == Driver::Floating) {
            node.driver = Driver::MacroOutput;
            node.instance = instance;
        } else if (node.driver != Driver::MacroOutput || node.instance != instance) {
            Observe observe;
            observe.kind = ObserveKind::MacroInput;
            observe.net = net;
            observe.instance = instance;
            observe.fanin = {net};
            observe.fanin_pin = {-1};
            observes.push_back(observe);
        }
    }

    for (int net : outputs) {
        Observe observe;
        observe.kind = ObserveKind::Output;
        observe.net = net;
        observe.fanin = {net};
        observe.fanin_pin = {-1};
        output_observes.push_back(static_cast<int>(observes.size()));
        observes.push_back(observe);
    }

    input_slot.assign(nodes.size(), -1);
    for (size_t index = 0; index < data_inputs.size(); ++index)
        input_slot[data_inputs[index]] = static_cast<int>(index);
    rebuild_sinks();
    for (size_t net = 2; net < nodes.size(); ++net)
        if (nodes[net].driver == Driver::Floating && !sinks[net].empty())
            throw Failure("net " + net_names[net] + " is read but has no driver");
}

// Clock nets: from each clock port through buffers, inverters and clock
// gates. A clock net may reach only clock pins.
void Circuit::mark_clocks() {
    for (int clock = 0; clock < 3; ++clock) {
        std::vector<int> pending = {clock_nets[clock]};
        while (!pending.empty()) {
            int net = pending.back();
            pending.pop_back();
            for (const Sink& sink : sinks[net]) {
                if (sink.node < 0) {
                    const Observe& observe = observes[-1 - sink.node];
                    if (observe.kind == ObserveKind::MacroInput)
                        continue;
                    if (observe.kind != ObserveKind::FlopNext ||
                        observe.fanin_pin[sink.index] != instance_cells[observe.instance]->clock_pin)
                        throw Failure("clock net " + net_names[net] + " reaches a data pin");
                    continue;
                }
                Node& node = nodes[sink.node];
                const CellType* cell = instance_cells[node.instance];
                int pin = node.fanin_pin[sink.index];
                if (node.driver == Driver::State || node.driver == Driver::Latch) {
                    if (pin != cell->clock_pin)
                        throw Failure("clock net " + net_names[net] + " reaches a data pin of " +
                                      instances[node.instance].name);
                    continue;
                }
                if (node.driver == Driver::ClockGate) {
                    if (pin != cell->clock_pin)
                        throw Failure("clock net " + net_names[net] + " reaches a clock gate's enable");
                } else {
                    bool inverts = false;
                    if (node.driver != Driver::Gate || !is_buffer(*node.program, inverts))
                        throw Failure("clock net " + net_names[net] + " reaches " + instances[node.instance].name);
                    node.driver = Driver::ClockPass;
                    node.invert_state = inverts;
                }
                if (!node.clock) {
                    node.clock = true;
                    pending.push_back(sink.node);
                }
            }
        }
    }

    // Root of each flop's clock, with the parity of the inverters on its way
    for (Flop& flop : flops) {
        const Observe& observe = observes[flop.observe];
        int clock_pin = instance_cells[flop.instance]->clock_pin;
        int net = -1;
        for (size_t position = 0; position < observe.fanin.size(); ++position)
            if (observe.fanin_pin[position] == clock_pin)
                net = observe.fanin[position];
        bool inverted = false;
        while (net >= 0 && nodes[net].driver != Driver::ClockRoot) {
            const Node& node = nodes[net];
            if (node.driver == Driver::ClockPass) {
                inverted ^= node.invert_state;
                net = node.fanin[0];
            } else if (node.driver == Driver::ClockGate) {
                net = node.fanin[0];
            } else {
                net = -1;
            }
        }
        for (int clock = 0; clock < 3; ++clock)
            if (net == clock_nets[clock])
                flop.clock_root = clock;
        flop.falling_edge = inverted ^ instance_cells[flop.instance]->falling_clock;
    }
}

void Circuit::rebuild_sinks() {
    for (auto& list : sinks)
        list.clear();
    for (size_t net = 0; net < nodes.size(); ++net) {
        const Node& node = nodes[net];
        for (size_t position = 0; position < node.fanin.size(); ++position)
            sinks[node.fanin[position]].push_back({static_cast<int>(net), static_cast<int>(position)});
    }
    for (size_t index = 0; index < observes.size(); ++index) {
        const Observe& observe = observes[index];
        for (size_t position = 0; position < observe.fanin.size(); ++position)
            sinks[observe.fanin[position]].push_back({-1 - static_cast<int>(index), static_cast<int>(position)});
    }
}

void Circuit::levelize() {
    std::vector<int> pending(nodes.size(), 0);
    std::vector<int> ready;
    for (size_t net = 0; net < nodes.size(); ++net) {
        const Node& node = nodes[net];
        // Scanned flop outputs are sources; the reading of the asynchronous
        // pins of unscanned ones makes them gates
        pending[net] = static_cast<int>(node.fanin.size());
        if (pending[net] == 0)
            ready.push_back(static_cast<int>(net));
    }
    order.clear();
    while (!ready.empty()) {
        int net = ready.back();
        ready.pop_back();
        order.push_back(net);
        for (const Sink& sink : sinks[net]) {
            if (sink.node < 0)
                continue;
            Node& reader = nodes[sink.node];
            reader.level = std::max(reader.level, nodes[net].level + 1);
            if (--pending[sink.node] == 0)
                ready.push_back(sink.node);
        }
    }
    if (order.size() != nodes.size()) {
        for (size_t net = 0; net < nodes.size(); ++net)
            if (pending[net] > 0)
                throw Failure("combinational loop through net " + net_names[net]);
    }
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return nodes[a].level < nodes[b].level; });
    max_level = 0;
    for (const Node& node : nodes)
        max_level = std::max(max_level, node.level);
}

// Chains from the chain file, checked against the netlist: each scan input
// must be reached from the previous flop's output, or from the chain's scan
// port, through buffers, inverters and lockup latches alone.
void Circuit::read_chains(const std::string& path) {
    std::ifstream file(path);
    if (!file)
        throw Failure("cannot open " + path);
    std::string line;
    if (!std::getline(file, line) || line.rfind("chain\tposition\tinstance\tkind", 0) != 0)
        throw Failure(path + ": no header line");
    int line_number = 1;
    while (std::getline(file, line)) {
        ++line_number;
        std::istringstream fields(line);
        int chain;
        int position;
        std::string name;
        std::string kind;
        std::string clock;
        double x;
        double y;
        if (!(fields >> chain >> position >> name >> kind >> clock >> x >> y) || chain < 0 || chain > 63)
            throw Failure(path + ":" + std::to_string(line_number) + ": unreadable line");
        if (kind == "lockup")
            continue;
        if (kind != "flop")
            throw Failure(path + ":" + std::to_string(line_number) + ": kind " + kind);
        auto found = flop_index.find(name);
        if (found == flop_index.end())
            throw Failure(path + ":" + std::to_string(line_number) + ": no flop " + name);
        if (static_cast<int>(chains.size()) <= chain)
            chains.resize(chain + 1);
        Flop& flop = flops[found->second];
        if (flop.scanned)
            throw Failure(path + ": flop " + name + " listed twice");
        flop.scanned = true;
        flop.chain = chain;
        flop.position = static_cast<int>(chains[chain].flops.size());
        chains[chain].flops.push_back(found->second);
    }
    if (chains.size() != scan_inputs.size())
        throw Failure(path + ": " + std::to_string(chains.size()) + " chains for " +
                      std::to_string(scan_inputs.size()) + " scan inputs");

    // Unscanned flops keep their asynchronous pins as inputs; scanned ones
    // are plain sources
    for (Flop& flop : flops) {
        Node& node = nodes[flop.state_net];
        if (flop.scanned) {
            const CellType* cell = instance_cells[flop.instance];
            if (cell->has_clear || cell->has_preset)
                throw Failure("scanned flop " + instances[flop.instance].name + " has an asynchronous pin");
            if (flop.falling_edge || flop.clock_root < 0 || flop.clock_root > 1)
                throw Failure("scanned flop " + instances[flop.instance].name + " is not on a rising core_clk or lite_clk edge");
            node.fanin.clear();
            node.fanin_pin.clear();
        } else {
            // Only the pins of the asynchronous clear and preset stay
            const CellType* cell = instance_cells[flop.instance];
            std::set<int> used;
            for (const Program* program : {&cell->clear, &cell->preset})
                for (const Instruction& instruction : program->code)
                    for (int operand : {instruction.a, instruction.b})
                        if (operand >= 0 && operand < program->inputs)
                            used.insert(operand);
            std::vector<int> fanin;
            std::vector<int> fanin_pin;
            for (size_t slot = 0; slot < node.fanin.size(); ++slot) {
                if (!used.count(static_cast<int>(slot)))
                    continue;
                fanin.push_back(node.fanin[slot]);
                fanin_pin.push_back(node.fanin_pin[slot]);
                node.slot.push_back(static_cast<int>(slot));
            }
            node.fanin = fanin;
            node.fanin_pin = fanin_pin;
            node.driver = Driver::TapState;
            observes[flop.observe].kind = ObserveKind::TapNext;
        }
    }
    rebuild_sinks();
    levelize();

    // Links
    for (size_t chain = 0; chain < chains.size(); ++chain) {
        Chain& scan_chain = chains[chain];
        scan_chain.scan_in = "scan_in[" + std::to_string(chain) + "]";
        scan_chain.scan_out = "scan_out[" + std::to_string(chain) + "]";
        if (scan_chain.flops.empty())
            throw Failure("chain " + std::to_string(chain) + " is empty");
        shift_length = std::max(shift_length, static_cast<int>(scan_chain.flops.size()));

        // Walks back from a net through buffers, inverters and latches
        auto trace = [&](int net, bool& inverts) {
            inverts = false;
            while (true) {
                const Node& node = nodes[net];
                if (node.driver == Driver::Latch) {
                    net = node.fanin[0];
                } else if (node.driver == Driver::Gate) {
                    bool inverting = false;
                    if (!is_buffer(*node.program, inverting))
                        return -1;
                    inverts ^= inverting;
                    net = node.fanin[0];
                } else {
                    return net;
                }
            }
        };

        bool cumulative = false;
        int previous = this->net(scan_chain.scan_in);
        std::vector<bool> through(scan_chain.flops.size());
        for (size_t position = 0; position < scan_chain.flops.size(); ++position) {
            Flop& flop = flops[scan_chain.flops[position]];
            const CellType* cell = instance_cells[flop.instance];
            const Observe& observe = observes[flop.observe];
            int scan_input_pin = cell->pin_index("SI");
            int scan_enable_pin = cell->pin_index("SE");
            if (scan_input_pin < 0 || scan_enable_pin < 0)
                throw Failure("scanned flop " + instances[flop.instance].name + " has no SI or SE pin");
            int scan_input_net = -1;
            for (size_t index = 0; index < observe.fanin.size(); ++index)
                if (observe.fanin_pin[index] == scan_input_pin)
                    scan_input_net = observe.fanin[index];
            bool link_inverts = false;
            int source = trace(scan_input_net, link_inverts);
            if (source != previous)
                throw Failure("chain " + std::to_string(chain) + " position " + std::to_string(position) + ": " +
                              instances[flop.instance].name + " is not fed by the previous element");

            // Shift: state variable from SI with SE high, whatever D is
            std::vector<int> inputs(cell->next_state_inputs.size(), 0);
            int shift_result[2];
            for (int value = 0; value < 2; ++value) {
                std::set<int> results;
                for (int data = 0; data < 2; ++data) {
                    for (size_t index = 0; index < inputs.size(); ++index) {
                        int pin = cell->next_state_inputs[index];
                        const std::string& name = cell->pins[pin].name;
                        inputs[index] = name == "SI" ? value : name == "SE" ? 1 : data;
                    }
                    results.insert(evaluate_binary(cell->next_state, inputs));
                }
                if (results.size() != 1)
                    throw Failure(cell->name + ": shift depends on D");
                shift_result[value] = *results.begin();
            }
            if (shift_result[0] == shift_result[1])
                throw Failure(cell->name + ": shift ignores SI");
            flop.shift_invert = shift_result[0] == 1;
            cumulative ^= link_inverts ^ flop.shift_invert;
            scan_chain.load_invert.push_back(cumulative);
            bool output_inverts = nodes[flop.state_net].invert_state;
            through[position] = link_inverts ^ flop.shift_invert;
            cumulative ^= output_inverts;
            previous = flop.state_net;
        }
        bool out_inverts = false;
        int source = trace(this->net(scan_chain.scan_out), out_inverts);
        if (source != previous)
            throw Failure("chain " + std::to_string(chain) + ": scan_out is not fed by the last flop");

        // Unload: from the flop's state through the rest of the chain
        size_t length = scan_chain.flops.size();
        scan_chain.unload_invert.assign(length, false);
        bool after = out_inverts;
        for (size_t position = length; position-- > 0;) {
            bool output_inverts = nodes[flops[scan_chain.flops[position]].state_net].invert_state;
            scan_chain.unload_invert[position] = after ^ output_inverts;
            after ^= output_inverts ^ through[position];
        }
    }
}

}  // namespace atpg
