// Test generation by SAT
#pragma once

#include "simulate.h"

namespace atpg {

struct Pattern {
    std::vector<int8_t> state;   // per flop: state variable, -1 unset
    std::vector<int8_t> inputs;  // per data input, -1 unset
};

enum class Outcome { Test, Untestable, Aborted };

struct SolverSetup {
    Options options;
    bool observe_outputs = true;
    bool two_frames = false;   // launch on capture: the fault acts in the second frame
    unsigned capture_clocks = CoreClock;   // clocks that pulse in the second frame
    bool free_capture_state = false;       // second frame's flop states free rather than launched
    std::vector<std::pair<std::string, int>> solver_options;
};

class TestGenerator {
public:
    TestGenerator(const Circuit& circuit, const SolverSetup& setup);
    ~TestGenerator();
    TestGenerator(const TestGenerator&) = delete;
    TestGenerator& operator=(const TestGenerator&) = delete;

    // On Test, sets the pattern bits that the test needs and leaves the rest
    Outcome generate(const SiteFault& fault, int conflicts, Pattern& pattern);

    // Two frames only: whether the good circuit can hold the fault's value
    // at the site in the first frame and the other value in the second
    Outcome launch(const SiteFault& fault, int conflicts);

private:
    struct Impl;
    std::unique_ptr<Impl> impl_;
};

}  // namespace atpg
