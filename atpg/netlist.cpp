// Structural Verilog of one flat module
#include "atpg.h"

#include <algorithm>
#include <cctype>
#include <fstream>
#include <sstream>

namespace atpg {

namespace {

class Lexer {
public:
    Lexer(std::string text, std::string path) : text_(std::move(text)), path_(std::move(path)) {}

    // Identifiers come back without the escape; punctuation as one character
    std::string next() {
        skip();
        if (pos_ >= text_.size())
            return "";
        char c = text_[pos_];
        if (c == '\\') {
            size_t start = ++pos_;
            while (pos_ < text_.size() && !std::isspace(static_cast<unsigned char>(text_[pos_])))
                ++pos_;
            return text_.substr(start, pos_ - start);
        }
        if (std::isalnum(static_cast<unsigned char>(c)) || c == '_' || c == '$' || c == '\'') {
            size_t start = pos_;
            while (pos_ < text_.size() &&
                   (std::isalnum(static_cast<unsigned char>(text_[pos_])) || text_[pos_] == '_' ||
                    text_[pos_] == '$' || text_[pos_] == '\''))
                ++pos_;
            return text_.substr(start, pos_ - start);
        }
        ++pos_;
        return std::string(1, c);
    }

    std::string peek() {
        size_t saved = pos_;
        std::string token = next();
        pos_ = saved;
        return token;
    }

    void expect(const std::string& token) {
        std::string found = next();
        if (found != token)
            fail("expected '" + token + "', found '" + found + "'");
    }

    [[noreturn]] void fail(const std::string& what) const {
        size_t line = 1 + std::count(text_.begin(), text_.begin() + std::min(pos_, text_.size()), '\n');
        throw Failure(path_ + ":" + std::to_string(line) + ": " + what);
    }

private:
    std::string text_;
    std::string path_;
    size_t pos_ = 0;

    void skip() {
        while (pos_ < text_.size()) {
            if (std::isspace(static_cast<unsigned char>(text_[pos_]))) {
                ++pos_;
            } else if (text_.compare(pos_, 2, "//") == 0) {
                size_t end = text_.find('\n', pos_);
                pos_ = end == std::string::npos ? text_.size() : end;
            } else if (text_.compare(pos_, 2, "/*") == 0) {
                size_t end = text_.find("*/", pos_ + 2);
                if (end == std::string::npos)
                    fail("unterminated comment");
                pos_ = end + 2;
            } else {
                return;
            }
        }
    }
};

int parse_number(Lexer& lexer, const std::string& token) {
    if (token.empty() || !std::all_of(token.begin(), token.end(), ::isdigit))
        lexer.fail("number expected, found '" + token + "'");
    return std::stoi(token);
}

// One connected bit: a net name, a bit of a bus, or a constant
std::string read_bit(Lexer& lexer) {
    std::string name = lexer.next();
    if (name == "1'b0" || name == "1'b1")
        return name;
    if (name.empty() || !(std::isalpha(static_cast<unsigned char>(name[0])) || name[0] == '_' || name[0] == '\\' ||
                          !std::isdigit(static_cast<unsigned char>(name[0]))))
        lexer.fail("net expected, found '" + name + "'");
    if (lexer.peek() == "[") {
        lexer.next();
        std::string index = lexer.next();
        parse_number(lexer, index);
        lexer.expect("]");
        name += "[" + index + "]";
    }
    return name;
}

}  // namespace

Netlist read_netlist(const std::string& path) {
    std::ifstream file(path);
    if (!file)
        throw Failure("cannot open " + path);
    std::stringstream buffer;
    buffer << file.rdbuf();
    Lexer lexer(buffer.str(), path);
    Netlist netlist;

    lexer.expect("module");
    netlist.top = lexer.next();
    lexer.expect("(");
    while (lexer.next() != ")") {
    }
    lexer.expect(";");

    while (true) {
        std::string token = lexer.next();
        if (token.empty())
            lexer.fail("no endmodule");
        if (token == "endmodule")
            break;
        if (token == "input" || token == "output" || token == "wire") {
            int high = -1;
            int low = -1;
            if (lexer.peek() == "[") {
                lexer.next();
                high = parse_number(lexer, lexer.next());
                lexer.expect(":");
                low = parse_number(lexer, lexer.next());
                lexer.expect("]");
            }
            while (true) {
                std::string name = lexer.next();
                if (token != "wire") {
                    auto& list = token == "input" ? netlist.inputs : netlist.outputs;
                    if (high < 0) {
                        list.push_back(name);
                    } else {
                        for (int bit = std::max(high, low); bit >= std::min(high, low); --bit)
                            list.push_back(name + "[" + std::to_string(bit) + "]");
                    }
                }
                std::string separator = lexer.next();
                if (separator == ";")
                    break;
                if (separator != ",")
                    lexer.fail("',' or ';' expected in a declaration");
            }
            continue;
        }
        if (token == "assign")
            lexer.fail("assign statements are not supported");

        // Cell instance
        Instance instance;
        instance.cell = token;
        instance.name = lexer.next();
        lexer.expect("(");
        if (lexer.peek() == ")") {
            lexer.next();
        } else {
            while (true) {
                lexer.expect(".");
                std::string pin = lexer.next();
                lexer.expect("(");
                std::vector<std::string> bits;
                if (lexer.peek() == "{") {
                    lexer.next();
                    while (true) {
                        bits.push_back(read_bit(lexer));
                        std::string separator = lexer.next();
                        if (separator == "}")
                            break;
                        if (separator != ",")
                            lexer.fail("',' or '}' expected in a concatenation");
                    }
                } else if (lexer.peek() != ")") {
                    bits.push_back(read_bit(lexer));
                }
                lexer.expect(")");
                instance.connections.emplace_back(pin, bits);
                std::string separator = lexer.next();
                if (separator == ")")
                    break;
                if (separator != ",")
                    lexer.fail("',' or ')' expected after a connection");
            }
        }
        lexer.expect(";");
        netlist.instances.push_back(std::move(instance));
    }
    return netlist;
}

}  // namespace atpg
