// ------------------------------------------------------------------------------
// expr.cpp    Liberty Boolean expressions and gate programs
// ------------------------------------------------------------------------------

#include "expr.hpp"

#include <cctype>

namespace atpg {

namespace {

// Precedence, loosest first: + |, ^, * & and juxtaposition, then ! and postfix '
class ExprParser {
  public:
    ExprParser(const std::string &text, const std::function<int(const std::string &)> &lookup)
        : text_(text), lookup_(lookup) {}

    bool run(Expr &result, std::string &error) {
        if (!parse_or(result)) {
            error = error_;
            return false;
        }
        skip();
        if (pos_ != text_.size()) {
            error = "unexpected '" + text_.substr(pos_, 1) + "'";
            return false;
        }
        return true;
    }

  private:
    const std::string &text_;
    const std::function<int(const std::string &)> &lookup_;
    size_t pos_ = 0;
    std::string error_;

    void skip() {
        while (pos_ < text_.size() && std::isspace((unsigned char)text_[pos_])) ++pos_;
    }
    bool peek(char c) {
        skip();
        return pos_ < text_.size() && text_[pos_] == c;
    }
    bool starts_operand() {
        skip();
        if (pos_ >= text_.size()) return false;
        char c = text_[pos_];
        return c == '(' || c == '!' || std::isalnum((unsigned char)c) || c == '_';
    }

    bool parse_or(Expr &out) {
        std::vector<Expr> terms(1);
        if (!parse_xor(terms[0])) return false;
        while (peek('+') || peek('|')) {
            ++pos_;
            terms.emplace_back();
            if (!parse_xor(terms.back())) return false;
        }
        out = terms.size() == 1 ? std::move(terms[0]) : Expr::make(Expr::Or, std::move(terms));
        return true;
    }
    bool parse_xor(Expr &out) {
        std::vector<Expr> terms(1);
        if (!parse_and(terms[0])) return false;
        while (peek('^')) {
            ++pos_;
            terms.emplace_back();
            if (!parse_and(terms.back())) return false;
        }
        out = terms.size() == 1 ? std::move(terms[0]) : Expr::make(Expr::Xor, std::move(terms));
        return true;
    }
    bool parse_and(Expr &out) {
        std::vector<Expr> terms(1);
        if (!parse_unary(terms[0])) return false;
        for (;;) {
            if (peek('*') || peek('&')) {
                ++pos_;
            } else if (!starts_operand()) {
                break;
            }
            terms.emplace_back();
            if (!parse_unary(terms.back())) return false;
        }
        out = terms.size() == 1 ? std::move(terms[0]) : Expr::make(Expr::And, std::move(terms));
        return true;
    }
    bool parse_unary(Expr &out) {
        if (peek('!')) {
            ++pos_;
            Expr inner;
            if (!parse_unary(inner)) return false;
            out = Expr::invert(std::move(inner));
            return true;
        }
        if (!parse_primary(out)) return false;
        while (peek('\'')) {
            ++pos_;
            out = Expr::invert(std::move(out));
        }
        return true;
    }
    bool parse_primary(Expr &out) {
        skip();
        if (pos_ >= text_.size()) {
            error_ = "expression ends early";
            return false;
        }
        if (text_[pos_] == '(') {
            ++pos_;
            if (!parse_or(out)) return false;
            if (!peek(')')) {
                error_ = "missing ')'";
                return false;
            }
            ++pos_;
            return true;
        }
        size_t start = pos_;
        while (pos_ < text_.size() &&
               (std::isalnum((unsigned char)text_[pos_]) || text_[pos_] == '_' || text_[pos_] == '[' ||
                text_[pos_] == ']' || text_[pos_] == '.'))
            ++pos_;
        if (pos_ == start) {
            error_ = "unexpected '" + text_.substr(pos_, 1) + "'";
            return false;
        }
        std::string name = text_.substr(start, pos_ - start);
        if (name == "0" || name == "1") {
            out = Expr::constant(name == "1");
            return true;
        }
        int index = lookup_(name);
        if (index < 0) {
            error_ = "unknown name " + name;
            return false;
        }
        out = Expr::variable(index);
        return true;
    }
};

void table_eval(const Expr &e, int count, size_t word, std::vector<uint64_t> &scratch, uint64_t &out) {
    switch (e.kind) {
    case Expr::Zero: out = 0; return;
    case Expr::One: out = ~0ull; return;
    case Expr::Var: {
        int v = e.var;
        if (v < 6) {
            static const uint64_t masks[6] = {0xaaaaaaaaaaaaaaaaull, 0xccccccccccccccccull, 0xf0f0f0f0f0f0f0f0ull,
                                              0xff00ff00ff00ff00ull, 0xffff0000ffff0000ull, 0xffffffff00000000ull};
            out = masks[v];
        } else {
            out = ((word >> (v - 6)) & 1) ? ~0ull : 0;
        }
        return;
    }
    case Expr::Not: table_eval(e.args[0], count, word, scratch, out); out = ~out; return;
    case Expr::Mux: {
        uint64_t s, a, b;
        table_eval(e.args[0], count, word, scratch, s);
        table_eval(e.args[1], count, word, scratch, a);
        table_eval(e.args[2], count, word, scratch, b);
        out = (s & a) | (~s & b);
        return;
    }
    default: break;
    }
    uint64_t acc;
    table_eval(e.args[0], count, word, scratch, acc);
    for (size_t i = 1; i < e.args.size(); ++i) {
        uint64_t v;
        table_eval(e.args[i], count, word, scratch, v);
        if (e.kind == Expr::And) acc &= v;
        else if (e.kind == Expr::Or) acc |= v;
        else acc ^= v;
    }
    out = acc;
}

class Compiler {
  public:
    explicit Compiler(Program &program) : p_(program) {}
    int emit(const Expr &e) {
        switch (e.kind) {
        case Expr::Zero: return op(OpZero, 0, 0, 0);
        case Expr::One: return op(OpOne, 0, 0, 0);
        case Expr::Var: return e.var;
        case Expr::Not: return op(OpNot, emit(e.args[0]), 0, 0);
        case Expr::Mux: {
            int s = emit(e.args[0]);
            int a = emit(e.args[1]);
            int b = emit(e.args[2]);
            return op(OpMux, s, a, b);
        }
        default: break;
        }
        OpCode code = e.kind == Expr::And ? OpAnd : e.kind == Expr::Or ? OpOr : OpXor;
        int acc = emit(e.args[0]);
        for (size_t i = 1; i < e.args.size(); ++i) acc = op(code, acc, emit(e.args[i]), 0);
        return acc;
    }

  private:
    Program &p_;
    int op(OpCode code, int a, int b, int c) {
        if (p_.registers >= 255) fail("gate program too large");
        int dst = p_.registers++;
        p_.ops.push_back(Op{(uint8_t)code, (uint8_t)dst, (uint8_t)a, (uint8_t)b, (uint8_t)c});
        return dst;
    }
};

}  // namespace

bool parse_expr(const std::string &text, const std::function<int(const std::string &)> &lookup,
                Expr &result, std::string &error) {
    std::string trimmed = text;
    ExprParser parser(trimmed, lookup);
    return parser.run(result, error);
}

Expr substitute(const Expr &e, int var, const Expr &value) {
    if (e.kind == Expr::Var) return e.var == var ? value : e;
    Expr copy = e;
    for (auto &arg : copy.args) arg = substitute(arg, var, value);
    return copy;
}

void collect_vars(const Expr &e, std::vector<int> &vars) {
    if (e.kind == Expr::Var) {
        for (int v : vars)
            if (v == e.var) return;
        vars.push_back(e.var);
        return;
    }
    for (const auto &arg : e.args) collect_vars(arg, vars);
}

bool uses_var(const Expr &e, int var) {
    if (e.kind == Expr::Var) return e.var == var;
    for (const auto &arg : e.args)
        if (uses_var(arg, var)) return true;
    return false;
}

std::vector<uint64_t> truth_table(const Expr &e, int count) {
    if (count > 20) fail("expression with too many inputs for a truth table");
    size_t words = count <= 6 ? 1 : (size_t)1 << (count - 6);
    std::vector<uint64_t> table(words), scratch;
    for (size_t w = 0; w < words; ++w) table_eval(e, count, w, scratch, table[w]);
    if (count < 6) table[0] &= (1ull << (1u << count)) - 1;
    return table;
}

Program compile(const Expr &e, int inputs) {
    Program program;
    program.inputs = inputs;
    program.registers = inputs;
    Compiler compiler(program);
    int result = compiler.emit(e);
    if (result < inputs) {
        // A bare input still needs a register of its own for the fault injection
        int dst = program.registers++;
        program.ops.push_back(Op{OpCopy, (uint8_t)dst, (uint8_t)result, 0, 0});
        result = dst;
    }
    program.result = result;
    return program;
}

}  // namespace atpg
