// ------------------------------------------------------------------------------
// liberty.cpp    Liberty reader and cell library
// ------------------------------------------------------------------------------

#include "liberty.hpp"

#include <cctype>
#include <fstream>
#include <sstream>

namespace atpg {

namespace {

struct Token {
    enum Kind { Word, String, Punct, End } kind;
    std::string text;
    int line;
    bool newline_before;
};

class Lexer {
  public:
    Lexer(const std::string &text, const std::string &path) : text_(text), path_(path) {}

    Token next() {
        bool newline = false;
        for (;;) {
            if (pos_ >= text_.size()) return Token{Token::End, "", line_, true};
            char c = text_[pos_];
            if (c == '\n') {
                ++line_;
                ++pos_;
                newline = true;
            } else if (c == '\\' && pos_ + 1 < text_.size() && (text_[pos_ + 1] == '\n' || text_[pos_ + 1] == '\r')) {
                ++pos_;
            } else if (std::isspace((unsigned char)c)) {
                ++pos_;
            } else if (c == '/' && pos_ + 1 < text_.size() && text_[pos_ + 1] == '*') {
                size_t end = text_.find("*/", pos_ + 2);
                if (end == std::string::npos) error("comment not closed");
                for (size_t i = pos_; i < end; ++i)
                    if (text_[i] == '\n') ++line_;
                pos_ = end + 2;
            } else if (c == '/' && pos_ + 1 < text_.size() && text_[pos_ + 1] == '/') {
                while (pos_ < text_.size() && text_[pos_] != '\n') ++pos_;
            } else {
                break;
            }
        }
        char c = text_[pos_];
        int line = line_;
        if (c == '"') {
            std::string value;
            ++pos_;
            while (pos_ < text_.size() && text_[pos_] != '"') {
                if (text_[pos_] == '\\' && pos_ + 1 < text_.size() && (text_[pos_ + 1] == '\n' || text_[pos_ + 1] == '\r')) {
                    ++pos_;
                    continue;
                }
                if (text_[pos_] == '\n') ++line_;
                value += text_[pos_++];
            }
            if (pos_ >= text_.size()) error("string not closed");
            ++pos_;
            return Token{Token::String, value, line, newline};
        }
        if (c == '{' || c == '}' || c == '(' || c == ')' || c == ':' || c == ';' || c == ',') {
            ++pos_;
            return Token{Token::Punct, std::string(1, c), line, newline};
        }
        size_t start = pos_;
        int bracket = 0;
        while (pos_ < text_.size()) {
            char d = text_[pos_];
            if (d == '[') ++bracket;
            if (d == ']') --bracket;
            if (std::isspace((unsigned char)d) || d == '{' || d == '}' || d == '(' || d == ')' || d == ';' ||
                d == ',' || d == '"' || (d == ':' && bracket <= 0))
                break;
            ++pos_;
        }
        if (pos_ == start) error(std::string("unexpected character '") + c + "'");
        return Token{Token::Word, text_.substr(start, pos_ - start), line, newline};
    }

    [[noreturn]] void error(const std::string &what) {
        fail(format("Liberty %s line %d: %s", path_.c_str(), line_, what.c_str()));
    }

  private:
    const std::string &text_;
    std::string path_;
    size_t pos_ = 0;
    int line_ = 1;
};

struct Group {
    std::string type;
    std::vector<std::string> args;
    std::vector<std::pair<std::string, std::string>> attributes;
    std::vector<Group> groups;
    int line = 0;

    std::string get(const std::string &name) const {
        for (const auto &a : attributes)
            if (a.first == name) return a.second;
        return "";
    }
    bool has(const std::string &name) const {
        for (const auto &a : attributes)
            if (a.first == name) return true;
        return false;
    }
};

class Parser {
  public:
    explicit Parser(Lexer &lexer) : lexer_(lexer) { advance(); }

    Group parse_file() {
        Group top;
        while (current_.kind != Token::End) parse_statement(top, 0);
        return top;
    }

  private:
    Lexer &lexer_;
    Token current_;

    void advance() { current_ = lexer_.next(); }
    bool is_punct(const char *p) const { return current_.kind == Token::Punct && current_.text == p; }
    void expect(const char *p) {
        if (!is_punct(p)) lexer_.error(std::string("expected '") + p + "' before '" + current_.text + "'");
        advance();
    }

    // Skip the tables that only timing and power need, to keep the tree small
    static bool kept_group(const std::string &type) {
        static const char *kept[] = {"library", "cell", "pin", "bus", "ff", "latch", "type", "test_cell", "statetable"};
        for (const char *k : kept)
            if (type == k) return true;
        return false;
    }

    void parse_statement(Group &parent, int depth) {
        if (current_.kind != Token::Word && current_.kind != Token::String)
            lexer_.error("expected a name, found '" + current_.text + "'");
        std::string name = current_.text;
        int line = current_.line;
        advance();
        if (is_punct(":")) {
            advance();
            std::string value;
            while (!is_punct(";") && !is_punct("}") && current_.kind != Token::End) {
                if (!value.empty() && current_.newline_before) break;
                if (!value.empty()) value += ' ';
                value += current_.text;
                advance();
            }
            if (is_punct(";")) advance();
            parent.attributes.emplace_back(name, value);
            return;
        }
        if (is_punct("(")) {
            advance();
            std::vector<std::string> args;
            std::string arg;
            bool has_arg = false;
            while (!is_punct(")")) {
                if (current_.kind == Token::End) lexer_.error("unterminated argument list");
                if (is_punct(",")) {
                    args.push_back(arg);
                    arg.clear();
                    has_arg = false;
                } else {
                    if (has_arg) arg += ' ';
                    arg += current_.text;
                    has_arg = true;
                }
                advance();
            }
            if (has_arg || !args.empty()) args.push_back(arg);
            advance();
            if (is_punct("{")) {
                advance();
                Group group;
                group.type = name;
                group.args = args;
                group.line = line;
                while (!is_punct("}")) {
                    if (current_.kind == Token::End) lexer_.error("group " + name + " not closed");
                    parse_statement(group, depth + 1);
                }
                advance();
                if (kept_group(name)) parent.groups.push_back(std::move(group));
                return;
            }
            if (is_punct(";")) advance();
            return;
        }
        lexer_.error("unexpected '" + current_.text + "' after " + name);
    }
};

bool is_true(const std::string &value) { return value == "true" || value == "TRUE"; }

Direction parse_direction(const std::string &value, int line, const std::string &path) {
    if (value == "input") return Direction::Input;
    if (value == "output") return Direction::Output;
    if (value == "inout") return Direction::Inout;
    if (value == "internal") return Direction::Internal;
    fail(format("Liberty %s line %d: unknown direction '%s'", path.c_str(), line, value.c_str()));
}

void read_pin(const Group &g, const std::string &name, LibPin &pin, const std::string &path) {
    pin.name = name;
    if (g.has("direction")) pin.direction = parse_direction(g.get("direction"), g.line, path);
    if (g.has("function")) pin.function = g.get("function");
    if (g.has("three_state")) pin.three_state = g.get("three_state");
    if (g.has("state_function")) pin.state_function = g.get("state_function");
    pin.clock = is_true(g.get("clock"));
    pin.gate_clock = is_true(g.get("clock_gate_clock_pin"));
    pin.gate_enable = is_true(g.get("clock_gate_enable_pin"));
    pin.gate_test = is_true(g.get("clock_gate_test_pin"));
    pin.gate_out = is_true(g.get("clock_gate_out_pin"));
    pin.pad = is_true(g.get("is_pad"));
}

void add_pin(LibCell &cell, LibPin pin) {
    auto it = cell.pin_index.find(pin.name);
    if (it != cell.pin_index.end()) {
        cell.pins[it->second] = pin;
        return;
    }
    cell.pin_index[pin.name] = (int)cell.pins.size();
    cell.pins.push_back(pin);
}

}  // namespace

void Library::read(const std::string &path) {
    std::ifstream in(path, std::ios::binary);
    if (!in) fail("cannot read Liberty " + path);
    std::stringstream buffer;
    buffer << in.rdbuf();
    std::string text = buffer.str();
    Lexer lexer(text, path);
    Parser parser(lexer);
    Group top = parser.parse_file();
    files.push_back(path);

    for (const Group &library : top.groups) {
        if (library.type != "library") continue;
        std::map<std::string, std::pair<int, int>> bus_types;
        for (const Group &g : library.groups) {
            if (g.type != "type" || g.args.empty()) continue;
            bus_types[g.args[0]] = {std::atoi(g.get("bit_from").c_str()), std::atoi(g.get("bit_to").c_str())};
        }
        for (const Group &c : library.groups) {
            if (c.type != "cell" || c.args.empty()) continue;
            LibCell cell;
            cell.name = c.args[0];
            cell.library = library.args.empty() ? path : library.args[0];
            cell.pad_cell = is_true(c.get("pad_cell"));
            cell.filler = is_true(c.get("is_filler_cell"));
            cell.gating_style = c.get("clock_gating_integrated_cell");
            for (const Group &g : c.groups) {
                if (g.type == "pin" && !g.args.empty()) {
                    LibPin pin;
                    read_pin(g, g.args[0], pin, path);
                    if (pin.direction != Direction::Internal) add_pin(cell, pin);
                } else if (g.type == "bus" && !g.args.empty()) {
                    LibBus bus;
                    bus.name = g.args[0];
                    auto type = bus_types.find(g.get("bus_type"));
                    if (type == bus_types.end())
                        fail(format("Liberty %s line %d: bus %s has no known bus_type", path.c_str(), g.line,
                                    bus.name.c_str()));
                    bus.from = type->second.first;
                    bus.to = type->second.second;
                    cell.buses.push_back(bus);
                    LibPin base;
                    read_pin(g, bus.name, base, path);
                    int step = bus.from <= bus.to ? 1 : -1;
                    for (int bit = bus.from;; bit += step) {
                        LibPin pin = base;
                        pin.name = bus.name + "[" + std::to_string(bit) + "]";
                        add_pin(cell, pin);
                        if (bit == bus.to) break;
                    }
                    // Per-bit pin groups refine the bus direction
                    for (const Group &p : g.groups) {
                        if (p.type != "pin" || p.args.empty() || !p.has("direction")) continue;
                        const std::string &pname = p.args[0];
                        if (pname.find(':') != std::string::npos) continue;
                        int idx = cell.find_pin(pname);
                        if (idx >= 0) cell.pins[idx].direction = parse_direction(p.get("direction"), p.line, path);
                    }
                } else if (g.type == "test_cell") {
                    for (const Group &p : g.groups) {
                        if (p.type != "pin" || p.args.empty()) continue;
                        std::string type = p.get("signal_type");
                        if (type == "test_scan_in") cell.scan_in_pin = p.args[0];
                        if (type == "test_scan_enable") cell.scan_enable_pin = p.args[0];
                    }
                } else if (g.type == "ff" || g.type == "latch") {
                    if (g.args.size() < 1) fail(format("Liberty %s line %d: %s without state names", path.c_str(), g.line, g.type.c_str()));
                    cell.state_name = g.args[0];
                    cell.state_name_inverted = g.args.size() > 1 ? g.args[1] : "";
                    cell.clear = g.get("clear");
                    cell.preset = g.get("preset");
                    cell.clear_preset_var1 = g.get("clear_preset_var1");
                    cell.clear_preset_var2 = g.get("clear_preset_var2");
                    if (g.type == "ff") {
                        cell.has_ff = true;
                        cell.next_state = g.get("next_state");
                        cell.clocked_on = g.get("clocked_on");
                    } else {
                        cell.has_latch = true;
                        cell.data_in = g.get("data_in");
                        cell.enable = g.get("enable");
                    }
                }
            }
            cells_[cell.name] = cell;
        }
    }
}

}  // namespace atpg
