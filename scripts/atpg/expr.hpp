// ------------------------------------------------------------------------------
// expr.hpp    Liberty Boolean expressions and gate programs
// ------------------------------------------------------------------------------

#pragma once

#include "common.hpp"

#include <functional>
#include <string>
#include <vector>

namespace atpg {

struct Expr {
    enum Kind : uint8_t { Zero, One, Var, Not, And, Or, Xor, Mux };
    Kind kind = Zero;
    int var = -1;
    std::vector<Expr> args;  // Mux: select, value when 1, value when 0

    static Expr constant(int value) { Expr e; e.kind = value ? One : Zero; return e; }
    static Expr variable(int index) { Expr e; e.kind = Var; e.var = index; return e; }
    static Expr make(Kind kind, std::vector<Expr> args) { Expr e; e.kind = kind; e.args = std::move(args); return e; }
    static Expr invert(Expr a) { return make(Not, {std::move(a)}); }
};

// Parse a Liberty function string; names resolve to variable indices (-1 rejects)
bool parse_expr(const std::string &text, const std::function<int(const std::string &)> &lookup,
                Expr &result, std::string &error);

Expr substitute(const Expr &e, int var, const Expr &value);
void collect_vars(const Expr &e, std::vector<int> &vars);
bool uses_var(const Expr &e, int var);

// Two-valued truth table over variables 0 .. count-1, bit k is assignment k
std::vector<uint64_t> truth_table(const Expr &e, int count);

// Gate program: registers 0 .. inputs-1 hold the inputs, each op writes one register
enum OpCode : uint8_t { OpZero, OpOne, OpNot, OpAnd, OpOr, OpXor, OpMux, OpCopy };

struct Op {
    uint8_t code;
    uint8_t dst;
    uint8_t a, b, c;
};

struct Program {
    int inputs = 0;
    int registers = 0;
    int result = 0;
    std::vector<Op> ops;
};

Program compile(const Expr &e, int inputs);

inline Word eval_program(const Program &program, Word *reg) {
    for (const Op &op : program.ops) {
        Word &d = reg[op.dst];
        const Word &a = reg[op.a];
        switch (op.code) {
        case OpZero: d = Word{0, ~0ull}; break;
        case OpOne: d = Word{~0ull, 0}; break;
        case OpNot: d = Word{a.zero, a.one}; break;
        case OpCopy: d = a; break;
        case OpAnd: {
            const Word &b = reg[op.b];
            d = Word{a.one & b.one, a.zero | b.zero};
            break;
        }
        case OpOr: {
            const Word &b = reg[op.b];
            d = Word{a.one | b.one, a.zero & b.zero};
            break;
        }
        case OpXor: {
            const Word &b = reg[op.b];
            d = Word{(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
            break;
        }
        case OpMux: {
            const Word &b = reg[op.b];
            const Word &c = reg[op.c];
            d = Word{(a.one & b.one) | (a.zero & c.one), (a.one & b.zero) | (a.zero & c.zero)};
            break;
        }
        }
    }
    return reg[program.result];
}

}  // namespace atpg
