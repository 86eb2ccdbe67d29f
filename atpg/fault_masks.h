// Stuck-at faults forced onto the bit lanes of a parallel fault simulation
#pragma once

#include "simulate.h"

#include <cstdint>
#include <unordered_map>
#include <vector>

namespace atpg {

// Stuck values for the faults of one group, one fault a bit
struct FaultMasks {
    struct Force {
        uint64_t one = 0;
        uint64_t zero = 0;
    };
    std::unordered_map<int, Force> stems;
    std::unordered_map<int64_t, Force> pins;   // reader id and position
    std::vector<uint8_t> stem_flag;
    std::vector<uint8_t> pin_flag;             // by reader: node net, or nodes + observe index

    explicit FaultMasks(const Circuit& circuit)
        : stem_flag(circuit.nodes.size(), 0), pin_flag(circuit.nodes.size() + circuit.observes.size(), 0) {}

    static int64_t key(int reader, int position) { return (static_cast<int64_t>(reader) << 8) | position; }

    int slot(int reader) const { return reader >= 0 ? reader : static_cast<int>(stem_flag.size()) - 1 - reader; }

    void add(const SiteFault& fault, uint64_t bit) {
        auto set = [&](Force& force) { (fault.value ? force.one : force.zero) |= bit; };
        if (fault.net >= 0) {
            set(stems[fault.net]);
            stem_flag[fault.net] = 1;
            return;
        }
        for (const Sink& reader : fault.readers) {
            set(pins[key(reader.node, reader.index)]);
            pin_flag[slot(reader.node)] = 1;
        }
    }

    static V apply(V value, const Force& force) {
        return {(value.one & ~force.zero) | force.one, (value.zero & ~force.one) | force.zero};
    }

    V pin(int reader, int position, V value) const {
        if (!pin_flag[slot(reader)])
            return value;
        auto found = pins.find(key(reader, position));
        return found == pins.end() ? value : apply(value, found->second);
    }

    V stem(int net, V value) const {
        if (!stem_flag[net])
            return value;
        return apply(value, stems.at(net));
    }
};

}  // namespace atpg
