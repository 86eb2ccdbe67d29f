// Cell functions from Liberty
#include "atpg.h"

#include <zlib.h>

#include <algorithm>
#include <cctype>
#include <cstring>
#include <functional>

namespace atpg {

namespace {

std::string read_text(const std::string& path) {
    gzFile file = gzopen(path.c_str(), "rb");
    if (!file)
        throw Failure("cannot open " + path);
    std::string text;
    char buffer[1 << 16];
    int count;
    while ((count = gzread(file, buffer, sizeof buffer)) > 0)
        text.append(buffer, count);
    int error = 0;
    const char* message = gzerror(file, &error);
    gzclose(file);
    if (count < 0 || error < 0)
        throw Failure(path + ": " + message);
    return text;
}

class Parser {
public:
    Parser(const std::string& text, const std::string& path) : text_(text), path_(path) {}

    struct Statement {
        std::string name;
        std::vector<std::string> args;
        std::string value;
        bool group = false;
    };

    // Calls visit for each statement of the current group; a group statement
    // is entered only if visit returns true, else skipped
    void body(const std::function<bool(const Statement&)>& visit) {
        while (true) {
            skip_space();
            if (at_end())
                return;
            if (peek() == '}') {
                ++pos_;
                return;
            }
            Statement statement = read_statement();
            if (statement.group) {
                if (!visit(statement))
                    skip_group();
            } else {
                visit(statement);
            }
        }
    }

    void top(const std::function<bool(const Statement&)>& visit) {
        skip_space();
        Statement statement = read_statement();
        if (!statement.group || statement.name != "library")
            fail("no library group");
        body(visit);
    }

    [[noreturn]] void fail(const std::string& what) const {
        size_t line = 1 + std::count(text_.begin(), text_.begin() + std::min(pos_, text_.size()), '\n');
        throw Failure(path_ + ":" + std::to_string(line) + ": " + what);
    }

private:
    const std::string& text_;
    std::string path_;
    size_t pos_ = 0;

    bool at_end() const { return pos_ >= text_.size(); }
    char peek() const { return text_[pos_]; }

    void skip_space() {
        while (!at_end()) {
            char c = peek();
            if (std::isspace(static_cast<unsigned char>(c))) {
                ++pos_;
            } else if (c == '\\' && pos_ + 1 < text_.size() && (text_[pos_ + 1] == '\n' || text_[pos_ + 1] == '\r')) {
                pos_ += 2;
            } else if (c == '/' && pos_ + 1 < text_.size() && text_[pos_ + 1] == '*') {
                size_t end = text_.find("*/", pos_ + 2);
                if (end == std::string::npos)
                    fail("unterminated comment");
                pos_ = end + 2;
            } else {
                return;
            }
        }
    }

    std::string read_word() {
        skip_space();
        if (at_end())
            fail("unexpected end");
        if (peek() == '"') {
            std::string value;
            ++pos_;
            while (!at_end() && peek() != '"') {
                if (peek() == '\\' && pos_ + 1 < text_.size() && (text_[pos_ + 1] == '\n' || text_[pos_ + 1] == '\r')) {
                    pos_ += 2;
                    continue;
                }
                value += peek();
                ++pos_;
            }
            if (at_end())
                fail("unterminated string");
            ++pos_;
            return value;
        }
        size_t start = pos_;
        while (!at_end()) {
            char c = peek();
            if (std::isspace(static_cast<unsigned char>(c)) || c == ';' || c == ':' || c == ',' || c == '(' ||
                c == ')' || c == '{' || c == '}')
                break;
            ++pos_;
        }
        if (pos_ == start)
            fail(std::string("unexpected '") + peek() + "'");
        return text_.substr(start, pos_ - start);
    }

    Statement read_statement() {
        Statement statement;
        statement.name = read_word();
        skip_space();
        if (at_end())
            fail("unexpected end after " + statement.name);
        if (peek() == ':') {
            ++pos_;
            skip_space();
            // A value runs to the semicolon, quoted or not
            if (!at_end() && peek() == '"') {
                statement.value = read_word();
            } else {
                size_t start = pos_;
                while (!at_end() && peek() != ';' && peek() != '\n')
                    ++pos_;
                statement.value = text_.substr(start, pos_ - start);
                while (!statement.value.empty() && std::isspace(static_cast<unsigned char>(statement.value.back())))
                    statement.value.pop_back();
            }
            skip_space();
            if (!at_end() && peek() == ';')
                ++pos_;
            return statement;
        }
        if (peek() != '(')
            fail("expected ':' or '(' after " + statement.name);
        ++pos_;
        skip_space();
        while (!at_end() && peek() != ')') {
            statement.args.push_back(read_word());
            skip_space();
            if (!at_end() && peek() == ',')
                ++pos_;
            skip_space();
        }
        if (at_end())
            fail("unterminated argument list");
        ++pos_;
        skip_space();
        if (!at_end() && peek() == '{') {
            ++pos_;
            statement.group = true;
            return statement;
        }
        if (!at_end() && peek() == ';')
            ++pos_;
        return statement;
    }

    void skip_group() {
        int depth = 1;
        while (!at_end() && depth > 0) {
            char c = peek();
            if (c == '"') {
                size_t end = text_.find('"', pos_ + 1);
                if (end == std::string::npos)
                    fail("unterminated string");
                pos_ = end + 1;
                continue;
            }
            if (c == '/' && pos_ + 1 < text_.size() && text_[pos_ + 1] == '*') {
                size_t end = text_.find("*/", pos_ + 2);
                if (end == std::string::npos)
                    fail("unterminated comment");
                pos_ = end + 2;
                continue;
            }
            if (c == '{')
                ++depth;
            else if (c == '}')
                --depth;
            ++pos_;
        }
        if (depth > 0)
            fail("unterminated group");
    }
};

// Expressions
// Precedence from high to low: ! and ', ^, * & and juxtaposition, + and |.
class ExpressionParser {
public:
    ExpressionParser(const std::string& text, std::vector<std::string>& names, Program& program)
        : text_(text), names_(names), program_(program) {}

    int parse() {
        int result = parse_or();
        skip();
        if (pos_ != text_.size())
            fail("unexpected text");
        return result;
    }

private:
    const std::string& text_;
    std::vector<std::string>& names_;
    Program& program_;
    size_t pos_ = 0;
    std::vector<std::pair<int, int>> operands_;

    [[noreturn]] void fail(const std::string& what) const {
        throw Failure("function \"" + text_ + "\": " + what);
    }

    void skip() {
        while (pos_ < text_.size() && std::isspace(static_cast<unsigned char>(text_[pos_])))
            ++pos_;
    }

    int emit(Op op, int a = -1, int b = -1) {
        program_.code.push_back({op, a, b});
        return program_.result();
    }

    int parse_or() {
        int left = parse_and();
        while (true) {
            skip();
            if (pos_ < text_.size() && (text_[pos_] == '+' || text_[pos_] == '|')) {
                ++pos_;
                left = emit(Op::Or, left, parse_and());
            } else {
                return left;
            }
        }
    }

    bool starts_operand() const {
        if (pos_ >= text_.size())
            return false;
        char c = text_[pos_];
        return c == '(' || c == '!' || std::isalnum(static_cast<unsigned char>(c)) || c == '_';
    }

    int parse_and() {
        int left = parse_xor();
        while (true) {
            skip();
            if (pos_ < text_.size() && (text_[pos_] == '*' || text_[pos_] == '&')) {
                ++pos_;
                left = emit(Op::And, left, parse_xor());
            } else if (starts_operand()) {
                left = emit(Op::And, left, parse_xor());
            } else {
                return left;
            }
        }
    }

    int parse_xor() {
        int left = parse_unary();
        while (true) {
            skip();
            if (pos_ < text_.size() && text_[pos_] == '^') {
                ++pos_;
                left = emit(Op::Xor, left, parse_unary());
            } else {
                return left;
            }
        }
    }

    int parse_unary() {
        skip();
        if (pos_ >= text_.size())
            fail("operand expected");
        int value;
        if (text_[pos_] == '!') {
            ++pos_;
            value = emit(Op::Not, parse_unary());
        } else if (text_[pos_] == '(') {
            ++pos_;
            value = parse_or();
            skip();
            if (pos_ >= text_.size() || text_[pos_] != ')')
                fail("')' expected");
            ++pos_;
        } else {
            size_t start = pos_;
            while (pos_ < text_.size() &&
                   (std::isalnum(static_cast<unsigned char>(text_[pos_])) || text_[pos_] == '_'))
                ++pos_;
            if (pos_ == start)
                fail(std::string("unexpected '") + text_[pos_] + "'");
            std::string name = text_.substr(start, pos_ - start);
            if (name == "0") {
                value = emit(Op::Zero);
            } else if (name == "1") {
                value = emit(Op::One);
            } else {
                auto found = std::find(names_.begin(), names_.end(), name);
                if (found == names_.end())
                    fail("unknown name " + name);
                value = static_cast<int>(found - names_.begin());
            }
        }
        skip();
        while (pos_ < text_.size() && text_[pos_] == '\'') {
            ++pos_;
            value = emit(Op::Not, value);
            skip();
        }
        return value;
    }
};

}  // namespace

// The program's inputs are the names given; a result that is an input itself
// gets a double complement so that the result is always the last register.
Program compile_expression(const std::string& text, std::vector<std::string>& names) {
    Program program;
    program.inputs = static_cast<int>(names.size());
    ExpressionParser parser(text, names, program);
    int result = parser.parse();
    if (result != program.result()) {
        program.code.push_back({Op::Not, result, -1});
        program.code.push_back({Op::Not, program.result(), -1});
    }
    return program;
}

bool evaluate_binary(const Program& program, const std::vector<int>& inputs) {
    std::vector<int> registers(inputs);
    for (const Instruction& instruction : program.code) {
        int a = instruction.a >= 0 ? registers[instruction.a] : 0;
        int b = instruction.b >= 0 ? registers[instruction.b] : 0;
        switch (instruction.op) {
        case Op::Zero: registers.push_back(0); break;
        case Op::One: registers.push_back(1); break;
        case Op::Not: registers.push_back(!a); break;
        case Op::And: registers.push_back(a & b); break;
        case Op::Or: registers.push_back(a | b); break;
        case Op::Xor: registers.push_back(a ^ b); break;
        }
    }
    return registers.back() != 0;
}

int CellType::pin_index(const std::string& pin_name) const {
    for (size_t i = 0; i < pins.size(); ++i)
        if (pins[i].name == pin_name)
            return static_cast<int>(i);
    return -1;
}

const CellType* Library::find(const std::string& name) const {
    auto found = cells_.find(name);
    return found == cells_.end() ? nullptr : found->second.get();
}

void Library::read(const std::string& path) {
    std::string text = read_text(path);
    Parser parser(text, path);

    parser.top([&](const Parser::Statement& statement) {
        if (!statement.group || statement.name != "cell")
            return false;
        if (statement.args.size() != 1)
            parser.fail("cell without a name");
        auto cell = std::make_unique<CellType>();
        cell->name = statement.args[0];
        std::map<std::string, std::string> output_functions;
        std::map<std::string, std::string> ff;
        std::map<std::string, std::string> latch;
        std::string state_names[2];
        bool clock_gate = false;

        parser.body([&](const Parser::Statement& item) {
            if (!item.group) {
                if (item.name == "clock_gating_integrated_cell") {
                    if (item.value.rfind("latch_posedge", 0) != 0)
                        cell->unsupported = cell->name + ": clock gate kind " + item.value;
                    clock_gate = true;
                }
                return false;
            }
            if (item.name == "pin") {
                CellPin pin;
                pin.name = item.args.at(0);
                std::string direction;
                std::string function;
                parser.body([&](const Parser::Statement& attribute) {
                    if (attribute.group)
                        return false;
                    if (attribute.name == "direction")
                        direction = attribute.value;
                    else if (attribute.name == "function")
                        function = attribute.value;
                    else if (attribute.name == "clock" && attribute.value == "true")
                        pin.clock = true;
                    return false;
                });
                if (direction == "internal")
                    return true;
                if (direction != "input" && direction != "output")
                    parser.fail(cell->name + "." + pin.name + ": direction '" + direction + "'");
                pin.output = direction == "output";
                if (pin.output && !function.empty())
                    output_functions[pin.name] = function;
                cell->pins.push_back(pin);
                return true;
            }
            if (item.name == "ff" || item.name == "latch") {
                if (item.args.size() != 2)
                    parser.fail(cell->name + ": " + item.name + " without two state names");
                state_names[0] = item.args[0];
                state_names[1] = item.args[1];
                auto& target = item.name == "ff" ? ff : latch;
                target["group"] = "1";
                parser.body([&](const Parser::Statement& attribute) {
                    if (!attribute.group)
                        target[attribute.name] = attribute.value;
                    return false;
                });
                return true;
            }
            return false;
        });

        // Pins that feed functions, in cell pin order
        std::vector<std::string> input_names;
        std::vector<int> input_pins;
        for (size_t i = 0; i < cell->pins.size(); ++i) {
            if (!cell->pins[i].output) {
                input_names.push_back(cell->pins[i].name);
                input_pins.push_back(static_cast<int>(i));
            }
        }
        bool has_signal_pins = !cell->pins.empty();

        // A cell this model can't take is refused where it is used
        try {
            // Outputs of a flop or latch: its state or the complement
            auto outputs_from_state = [&] {
                for (auto& [pin_name, function] : output_functions) {
                    int pin = cell->pin_index(pin_name);
                    if (function == state_names[0])
                        cell->output_inverts_state[pin] = false;
                    else if (function == state_names[1])
                        cell->output_inverts_state[pin] = true;
                    else
                        parser.fail(cell->name + "." + pin_name + ": state output function '" + function + "'");
                }
            };
            if (clock_gate) {
                cell->kind = CellKind::ClockGate;
                for (size_t i = 0; i < cell->pins.size(); ++i) {
                    const std::string& name = cell->pins[i].name;
                    if (cell->pins[i].output)
                        cell->gated_clock_pin = static_cast<int>(i);
                    else if (cell->pins[i].clock)
                        cell->clock_pin = static_cast<int>(i);
                    else if (name == "ENA")
                        cell->enable_pin = static_cast<int>(i);
                    else if (name == "SE")
                        cell->test_pin = static_cast<int>(i);
                }
                if (cell->gated_clock_pin < 0 || cell->clock_pin < 0 || cell->enable_pin < 0 || cell->test_pin < 0)
                    parser.fail(cell->name + ": clock gate pins not recognised");
            } else if (!ff.empty()) {
                cell->kind = CellKind::Flop;
                std::vector<std::string> names = input_names;
                cell->next_state = compile_expression(ff["next_state"], names);
                cell->next_state_inputs = input_pins;
                std::string clocked_on = ff["clocked_on"];
                if (!clocked_on.empty() && clocked_on[0] == '!') {
                    cell->falling_clock = true;
                    clocked_on = clocked_on.substr(1);
                }
                cell->clock_pin = cell->pin_index(clocked_on);
                if (cell->clock_pin < 0)
                    parser.fail(cell->name + ": clocked_on '" + clocked_on + "' is not a pin");
                if (ff.count("clear")) {
                    std::vector<std::string> clear_names = input_names;
                    cell->clear = compile_expression(ff["clear"], clear_names);
                    cell->has_clear = true;
                }
                if (ff.count("preset")) {
                    std::vector<std::string> preset_names = input_names;
                    cell->preset = compile_expression(ff["preset"], preset_names);
                    cell->has_preset = true;
                }
                if (ff.count("clear_preset_var1"))
                    cell->clear_preset = ff["clear_preset_var1"].empty() ? 'X' : ff["clear_preset_var1"][0];
                outputs_from_state();
            } else if (!latch.empty()) {
                cell->kind = CellKind::Latch;
                std::string data = latch["data_in"];
                std::string enable = latch["enable"];
                cell->data_pin = cell->pin_index(data);
                // Lockup latches open while the clock is low
                if (cell->data_pin < 0 || enable.size() < 2 || enable[0] != '!' ||
                    cell->pin_index(enable.substr(1)) < 0)
                    parser.fail(cell->name + ": latch '" + data + "' enabled by '" + enable + "'");
                cell->clock_pin = cell->pin_index(enable.substr(1));
                outputs_from_state();
            } else if (!has_signal_pins) {
                cell->kind = CellKind::Physical;
            } else {
                cell->kind = CellKind::Combinational;
                for (size_t i = 0; i < cell->pins.size(); ++i) {
                    if (!cell->pins[i].output)
                        continue;
                    auto found = output_functions.find(cell->pins[i].name);
                    if (found == output_functions.end())
                        parser.fail(cell->name + "." + cell->pins[i].name + ": output without a function");
                    std::vector<std::string> names = input_names;
                    cell->functions[static_cast<int>(i)] = compile_expression(found->second, names);
                    cell->function_inputs[static_cast<int>(i)] = input_pins;
                }
            }
        } catch (const Failure& error) {
            cell->unsupported = error.what();
        }
        cells_[cell->name] = std::move(cell);
        return true;
    });
}

}  // namespace atpg
