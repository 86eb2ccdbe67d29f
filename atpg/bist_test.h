// Memory BIST through the TAP as a test pattern, graded by sequential fault simulation
#pragma once

#include "fault_masks.h"
#include "simulate.h"

#include <string>
#include <vector>

namespace atpg {

// One TCK cycle of the BIST pattern. The cycle lasts tck_ratio core_clk
// cycles: the inputs change in the first, tdo is strobed in the middle one
// just before tck rises, and tck falls three quarters of the way through.
struct BistCycle {
    bool trst_n = true;
    bool tms = true;
    bool tdi = false;
    bool reset_n = true;   // core_rst_n and lite_rst_n together
};

struct BistPattern {
    std::string purpose;
    std::vector<BistCycle> cycles;
    std::vector<int8_t> tdo;          // expected per cycle: 0, 1 or -1 for unknown
    std::vector<int> status_cycles;   // cycles that shift out BIST_STATUS, bit 0 first
    uint32_t status = 0;              // BIST_STATUS of the fault-free run
    std::string status_bits;          // the same, bit 31 first, X where unknown
    long done_cycles = -1;            // core cycles from the start edge to DONE
};

struct BistGrade {
    int first = -1;               // 0 when the BIST pattern detects the fault
    bool possible = false;        // a known good tdo met an unknown faulty one
    bool reaches_tdo = true;
};

class BistTest {
public:
    static const int tck_ratio = 24;              // core_clk cycles a TCK cycle
    static const int core_cycle_limit = 20000;    // longest BIST run allowed

    BistTest(const Circuit& circuit, int threads, bool require_pass);

    bool in_cone(const SiteFault& site) const;
    std::vector<BistGrade> grade(const std::vector<SiteFault>& faults) const;

    const BistPattern& pattern() const { return pattern_; }
    size_t cone_nets() const { return cone_size_; }
    size_t cone_flops() const { return cone_flops_.size(); }
    size_t macros() const { return macros_.size(); }
    size_t core_cycles() const { return pattern_.cycles.size() * tck_ratio; }
    const std::string& problem() const { return problem_; }

private:
    struct Macro {
        int instance = -1;
        std::string name;
        int words = 0;
        int bits = 0;
        int clock = -1;
        int enable = -1;
        int write = -1;
        std::vector<int> address;     // nets, bit 0 first
        std::vector<int> data_in;
        std::vector<int> data_out;    // -1 where open
    };
    using Masks = FaultMasks;
    struct Machine;

    const Circuit& circuit_;
    int threads_;
    int ports_[7] = {};               // tck, trst_n, tms, tdi, core_rst_n, lite_rst_n, tdo
    std::vector<uint8_t> in_cone_;
    std::vector<uint8_t> observe_in_cone_;
    size_t cone_size_ = 0;
    std::vector<int> cone_order_;     // cone nets in level order
    std::vector<int> cone_flops_;
    std::vector<int> clock_position_; // per flop: clock pin in its observe's fanin, -1 outside the cone
    std::vector<int> flop_of_net_;
    std::vector<Macro> macros_;
    std::vector<int> macro_of_output_;   // net -> macro index, or -1
    std::vector<int> bit_of_output_;     // net -> output bit of that macro
    int done_flop_ = -1;
    int tdo_observe_ = -1;
    int start_cycle_ = -1;            // TCK cycle whose rising edge enters Update-DR with the start bit
    BistPattern pattern_;
    std::string problem_;

    void find_macros();
    void build_cone();
    void build_pattern();
    void run(const Masks& masks, std::vector<V>& strobes, long* done_cycles) const;
};

// Counts for the report
class BistTally {
public:
    BistTally(std::vector<std::string> class_names, int left_class);
    void add(int cls, const BistGrade& grade, bool collapsed);
    size_t detected() const;
    std::string report(const BistTest& test, size_t limited) const;

private:
    enum Reason { NoPath, Possible, Missed, Reasons };
    std::vector<std::string> class_names_;
    int left_class_;
    std::vector<size_t> detected_all_;
    std::vector<size_t> detected_collapsed_;
    std::vector<size_t> simulated_all_;
    std::vector<size_t> simulated_collapsed_;
    size_t left_all_[Reasons] = {};
    size_t left_collapsed_[Reasons] = {};
};

}  // namespace atpg
