// ------------------------------------------------------------------------------
// netlist.cpp    Flat structural Verilog reader
// ------------------------------------------------------------------------------

#include "netlist.hpp"

#include <cctype>
#include <fstream>
#include <map>
#include <sstream>

namespace atpg {

namespace {

const char *const physical_cells[] = {"sg13g2_fill_",     "sg13g2_decap_",     "sg13g2_antennanp",
                                      "sg13g2_Filler",    "sg13g2_Corner",     "sg13g2_IOPadVdd",
                                      "sg13g2_IOPadVss",  "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss",
                                      "sg13g2_IOPadAnalog", "sg13g2_sighold"};

struct Token {
    enum Kind { Name, Number, Punct, End } kind;
    std::string text;
    int line;
};

class Lexer {
  public:
    Lexer(const std::string &text, const std::string &path) : text_(text), path_(path) {}

    Token next() {
        for (;;) {
            if (pos_ >= text_.size()) return Token{Token::End, "", line_};
            char c = text_[pos_];
            if (c == '\n') {
                ++line_;
                ++pos_;
            } else if (std::isspace((unsigned char)c)) {
                ++pos_;
            } else if (c == '/' && pos_ + 1 < text_.size() && text_[pos_ + 1] == '/') {
                while (pos_ < text_.size() && text_[pos_] != '\n') ++pos_;
            } else if (c == '/' && pos_ + 1 < text_.size() && text_[pos_ + 1] == '*') {
                size_t end = text_.find("*/", pos_ + 2);
                if (end == std::string::npos) error("comment not closed");
                for (size_t i = pos_; i < end; ++i)
                    if (text_[i] == '\n') ++line_;
                pos_ = end + 2;
            } else if (c == '(' && pos_ + 1 < text_.size() && text_[pos_ + 1] == '*') {
                size_t end = text_.find("*)", pos_ + 2);
                if (end == std::string::npos) error("attribute not closed");
                for (size_t i = pos_; i < end; ++i)
                    if (text_[i] == '\n') ++line_;
                pos_ = end + 2;
            } else {
                break;
            }
        }
        char c = text_[pos_];
        int line = line_;
        if (c == '\\') {
            size_t start = ++pos_;
            while (pos_ < text_.size() && !std::isspace((unsigned char)text_[pos_])) ++pos_;
            return Token{Token::Name, text_.substr(start, pos_ - start), line};
        }
        if (std::isalpha((unsigned char)c) || c == '_' || c == '$') {
            size_t start = pos_;
            while (pos_ < text_.size() &&
                   (std::isalnum((unsigned char)text_[pos_]) || text_[pos_] == '_' || text_[pos_] == '$'))
                ++pos_;
            return Token{Token::Name, text_.substr(start, pos_ - start), line};
        }
        if (std::isdigit((unsigned char)c) || c == '\'') {
            size_t start = pos_;
            while (pos_ < text_.size() && (std::isalnum((unsigned char)text_[pos_]) || text_[pos_] == '\'' || text_[pos_] == '_'))
                ++pos_;
            return Token{Token::Number, text_.substr(start, pos_ - start), line};
        }
        if (std::string("()[]{};:,.").find(c) != std::string::npos) {
            ++pos_;
            return Token{Token::Punct, std::string(1, c), line};
        }
        error(std::string("unexpected character '") + c + "'");
    }

    [[noreturn]] void error(const std::string &what) {
        fail(format("netlist %s line %d: %s", path_.c_str(), line_, what.c_str()));
    }

  private:
    const std::string &text_;
    std::string path_;
    size_t pos_ = 0;
    int line_ = 1;
};

struct Range {
    bool bus = false;
    int msb = 0, lsb = 0;
};

}  // namespace

bool physical_cell(const std::string &cell) {
    for (const char *prefix : physical_cells)
        if (cell.compare(0, std::char_traits<char>::length(prefix), prefix) == 0) return true;
    return false;
}

int Netlist::net(const std::string &name) {
    auto it = net_index_.find(name);
    if (it != net_index_.end()) return it->second;
    int id = (int)net_names.size();
    net_names.push_back(name);
    net_index_[name] = id;
    return id;
}

void Netlist::read(const std::string &file, const Library &library) {
    path = file;
    std::ifstream in(file, std::ios::binary);
    if (!in) fail("cannot read netlist " + file);
    std::stringstream buffer;
    buffer << in.rdbuf();
    std::string text = buffer.str();
    Lexer lexer(text, file);
    Token tok = lexer.next();
    auto advance = [&] { tok = lexer.next(); };
    auto is = [&](const char *p) { return tok.kind == Token::Punct && tok.text == p; };
    auto expect = [&](const char *p) {
        if (!is(p)) lexer.error(std::string("expected '") + p + "' before '" + tok.text + "'");
        advance();
    };
    auto number = [&]() {
        if (tok.kind != Token::Number) lexer.error("expected a number before '" + tok.text + "'");
        int value = std::atoi(tok.text.c_str());
        advance();
        return value;
    };

    std::map<std::string, Range> ranges;
    std::vector<std::string> port_order;
    std::map<std::string, Direction> port_direction;

    if (tok.kind != Token::Name || tok.text != "module") lexer.error("expected 'module'");
    advance();
    module = tok.text;
    advance();
    if (is("(")) {
        advance();
        while (!is(")")) {
            if (tok.kind != Token::Name) lexer.error("bad port list at '" + tok.text + "'");
            port_order.push_back(tok.text);
            advance();
            if (is(",")) advance();
        }
        advance();
    }
    expect(";");

    // Expression of a connection: net, bit select, part select, concatenation or constant
    std::function<void(std::vector<int> &)> parse_expr = [&](std::vector<int> &bits) {
        if (is("{")) {
            advance();
            for (;;) {
                parse_expr(bits);
                if (is(",")) {
                    advance();
                    continue;
                }
                expect("}");
                break;
            }
            return;
        }
        if (tok.kind == Token::Number) {
            std::string value = tok.text;
            advance();
            size_t quote = value.find('\'');
            if (quote == std::string::npos) lexer.error("unsized constant " + value);
            int width = std::atoi(value.substr(0, quote).c_str());
            char base = (char)std::tolower(value[quote + 1]);
            std::string digits = value.substr(quote + 2);
            unsigned long long v = std::stoull(digits, nullptr, base == 'b' ? 2 : base == 'h' ? 16 : base == 'o' ? 8 : 10);
            for (int i = width - 1; i >= 0; --i) bits.push_back((v >> i) & 1 ? ConstOneNet : ConstZeroNet);
            return;
        }
        if (tok.kind != Token::Name) lexer.error("bad connection at '" + tok.text + "'");
        std::string name = tok.text;
        advance();
        if (is("[")) {
            advance();
            int msb = number();
            int lsb = msb;
            if (is(":")) {
                advance();
                lsb = number();
            }
            expect("]");
            int step = msb >= lsb ? -1 : 1;
            for (int i = msb;; i += step) {
                bits.push_back(net(name + "[" + std::to_string(i) + "]"));
                if (i == lsb) break;
            }
            return;
        }
        auto r = ranges.find(name);
        if (r != ranges.end() && r->second.bus) {
            int step = r->second.msb >= r->second.lsb ? -1 : 1;
            for (int i = r->second.msb;; i += step) {
                bits.push_back(net(name + "[" + std::to_string(i) + "]"));
                if (i == r->second.lsb) break;
            }
            return;
        }
        bits.push_back(net(name));
    };

    for (;;) {
        if (tok.kind == Token::End) lexer.error("missing 'endmodule'");
        if (tok.kind != Token::Name) lexer.error("unexpected '" + tok.text + "'");
        std::string word = tok.text;
        if (word == "endmodule") break;
        if (word == "input" || word == "output" || word == "inout" || word == "wire") {
            advance();
            Range range;
            if (is("[")) {
                advance();
                range.bus = true;
                range.msb = number();
                expect(":");
                range.lsb = number();
                expect("]");
            }
            for (;;) {
                if (tok.kind != Token::Name) lexer.error("bad declaration at '" + tok.text + "'");
                std::string name = tok.text;
                advance();
                if (word != "wire" || ranges.find(name) == ranges.end()) ranges[name] = range;
                if (word != "wire")
                    port_direction[name] = word == "input" ? Direction::Input
                                         : word == "output" ? Direction::Output : Direction::Inout;
                if (range.bus) {
                    int step = range.msb >= range.lsb ? -1 : 1;
                    for (int i = range.msb;; i += step) {
                        net(name + "[" + std::to_string(i) + "]");
                        if (i == range.lsb) break;
                    }
                } else {
                    net(name);
                }
                if (is(",")) {
                    advance();
                    continue;
                }
                expect(";");
                break;
            }
            continue;
        }
        if (word == "assign") lexer.error("assign statements are not supported");

        // Cell instance
        Instance inst;
        inst.cell_name = word;
        inst.cell = library.find(word);
        bool bare = !inst.cell && physical_cell(word);
        if (!inst.cell && !bare) lexer.error("unknown cell " + word);
        advance();
        if (tok.kind != Token::Name) lexer.error("instance name expected after " + word);
        inst.name = tok.text;
        advance();
        expect("(");
        if (bare && !is(")")) lexer.error("physical cell " + inst.name + " without Liberty has connections");
        while (!is(")")) {
            expect(".");
            if (tok.kind != Token::Name) lexer.error("pin name expected in " + inst.name);
            std::string pin = tok.text;
            advance();
            expect("(");
            std::vector<int> bits;
            if (!is(")")) parse_expr(bits);
            expect(")");
            if (is(",")) advance();
            const LibBus *bus = inst.cell->find_bus(pin);
            if (bus) {
                int width = std::abs(bus->from - bus->to) + 1;
                if ((int)bits.size() != width)
                    lexer.error(format("%s pin %s has %zu bits, the cell %d", inst.name.c_str(), pin.c_str(), bits.size(), width));
                int step = bus->from >= bus->to ? -1 : 1;
                for (int k = 0; k < width; ++k) {
                    int bit = bus->from + k * step;
                    if (bits[k] != NoNet) inst.connections.push_back(Connection{pin + "[" + std::to_string(bit) + "]", bits[k]});
                }
            } else {
                if (inst.cell->find_pin(pin) < 0) lexer.error("cell " + word + " has no pin " + pin);
                if (bits.size() > 1) lexer.error("pin " + pin + " of " + inst.name + " gets a bus");
                if (bits.size() == 1) inst.connections.push_back(Connection{pin, bits[0]});
            }
        }
        advance();
        expect(";");
        instances.push_back(std::move(inst));
    }

    for (const auto &name : port_order) {
        auto dir = port_direction.find(name);
        if (dir == port_direction.end()) fail("port " + name + " of " + module + " has no direction");
        const Range &range = ranges[name];
        if (!range.bus) {
            ports.push_back(Port{name, dir->second, net(name)});
            continue;
        }
        int step = range.msb >= range.lsb ? -1 : 1;
        for (int i = range.msb;; i += step) {
            std::string bit = name + "[" + std::to_string(i) + "]";
            ports.push_back(Port{bit, dir->second, net(bit)});
            if (i == range.lsb) break;
        }
    }
}

}  // namespace atpg
