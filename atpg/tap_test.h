// TAP test: IEEE 1149.1 sequences at the ports, graded by sequential fault simulation
#pragma once

#include "fault_masks.h"
#include "simulate.h"

#include <string>
#include <vector>

namespace atpg {

// One TCK cycle: the inputs are driven with tck low, tdo is strobed, then
// tck rises and falls
struct TapCycle {
    bool trst_n = true;
    bool tms = true;
    bool tdi = false;
};

struct TapPattern {
    std::string purpose;
    std::vector<int8_t> state;    // loaded state variable per flop; empty without a chain load
    std::vector<TapCycle> cycles;
    std::vector<int8_t> tdo;      // expected per cycle: 0, 1 or -1 for unknown
};

struct TapGrade {
    int first = -1;               // first detecting TAP pattern, -1 if none
    bool possible = false;        // a known good value met an unknown faulty one
    bool reaches_tdo = true;
};

class TapTest {
public:
    TapTest(const Circuit& circuit, int threads);

    // Faults at sites the sequences can reach; the others are left alone
    bool in_cone(const SiteFault& site) const;
    std::vector<TapGrade> grade(const std::vector<SiteFault>& faults) const;

    const std::vector<TapPattern>& patterns() const { return patterns_; }
    size_t cycles() const;
    size_t loads() const;
    size_t cone_nets() const { return cone_.size(); }
    size_t flops() const { return tap_flops_.size(); }
    int shift_length() const { return circuit_.shift_length; }

private:
    using Masks = FaultMasks;
    struct Machine;

    const Circuit& circuit_;
    int threads_;
    int tck_ = -1;
    int trst_n_ = -1;
    int tms_ = -1;
    int tdi_ = -1;
    int tdo_ = -1;
    std::vector<int> cone_;            // nets in level order
    std::vector<uint8_t> in_cone_;
    std::vector<uint8_t> observe_in_cone_;
    std::vector<int> tap_flops_;       // unscanned flops
    std::vector<int> clock_position_;  // per TAP flop: clock pin in its observe's fanin
    std::vector<TapPattern> patterns_;

    void build_cone();
    void build_patterns();
    int flop(const std::string& name) const;
    void run(const TapPattern& pattern, const Masks& masks, std::vector<V>& strobes) const;
};

// Counts for the report: what the sequences detected by its class before,
// and why the rest of one class stays
class TapTally {
public:
    TapTally(std::vector<std::string> class_names, int left_class);
    void add(int cls, const TapGrade& grade, bool collapsed, const std::string& site);
    size_t detected() const;
    std::string report(const TapTest& test) const;

private:
    enum Reason { NoPath, Possible, Missed, Reasons };
    std::vector<std::string> class_names_;
    int left_class_;
    std::vector<size_t> detected_all_;
    std::vector<size_t> detected_collapsed_;
    size_t left_all_[Reasons] = {};
    size_t left_collapsed_[Reasons] = {};
    size_t simulated_ = 0;
    std::vector<std::pair<std::string, Reason>> left_sites_;
};

}  // namespace atpg
