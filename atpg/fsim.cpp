// Three-valued, 64-wide simulation of the test model: one bit per pattern (or per faulty
// machine in the shift simulation), each node held as a pair of words, one meaning "is 1"
// and one "is 0", with neither set for an unknown.
#include <cstdint>
#include <cstring>
#include <thread>
#include <vector>
#include <algorithm>

typedef uint64_t word;

enum { INPUT, CONST0, CONST1, CONSTX, BUF, NOT, AND, OR, NAND, NOR, XOR, XNOR };

struct Circuit {
    int count;
    const uint8_t *kind;
    const int *fanin_start;
    const int *fanin;
    const int *fanout_start;
    const int *fanout;
    const int *level;
    int levels;
};

template <typename Value>
static inline void gate(const Circuit &c, int node, Value value, word &one, word &zero) {
    const int *first = c.fanin + c.fanin_start[node];
    const int *last = c.fanin + c.fanin_start[node + 1];
    word h, l, ah, al;
    switch (c.kind[node]) {
    case CONST0: one = 0; zero = ~0ULL; return;
    case CONST1: one = ~0ULL; zero = 0; return;
    case CONSTX: one = 0; zero = 0; return;
    case BUF: value(*first, one, zero); return;
    case NOT: value(*first, zero, one); return;
    case AND: case NAND:
        h = ~0ULL; l = 0;
        for (const int *p = first; p != last; ++p) { value(*p, ah, al); h &= ah; l |= al; }
        if (c.kind[node] == AND) { one = h; zero = l; } else { one = l; zero = h; }
        return;
    case OR: case NOR:
        h = 0; l = ~0ULL;
        for (const int *p = first; p != last; ++p) { value(*p, ah, al); h |= ah; l &= al; }
        if (c.kind[node] == OR) { one = h; zero = l; } else { one = l; zero = h; }
        return;
    case XOR: case XNOR:
        value(*first, h, l);
        for (const int *p = first + 1; p != last; ++p) {
            value(*p, ah, al);
            word nh = (h & al) | (l & ah);
            word nl = (h & ah) | (l & al);
            h = nh; l = nl;
        }
        if (c.kind[node] == XOR) { one = h; zero = l; } else { one = l; zero = h; }
        return;
    default: return;
    }
}

static void evaluate(const Circuit &c, word *one, word *zero, const int *forced, const word *force_one,
                     const word *force_zero, int forced_count) {
    int next = 0;
    auto value = [&](int n, word &h, word &l) { h = one[n]; l = zero[n]; };
    for (int node = 0; node < c.count; ++node) {
        if (c.kind[node] != INPUT) gate(c, node, value, one[node], zero[node]);
        while (next < forced_count && forced[next] == node) {
            word keep = ~(force_one[next] | force_zero[next]);
            one[node] = (one[node] & keep) | force_one[next];
            zero[node] = (zero[node] & keep) | force_zero[next];
            ++next;
        }
    }
}

extern "C" {

void simulate(int count, const uint8_t *kind, const int *fanin_start, const int *fanin, word *one, word *zero) {
    Circuit c{count, kind, fanin_start, fanin, nullptr, nullptr, nullptr, 0};
    evaluate(c, one, zero, nullptr, nullptr, nullptr, 0);
}

// FAULT SIMULATION OF CAPTURE PATTERNS
// Each fault is propagated alone from its sites through its fanout, level by level, against
// the good values of the block; detect[f] gets the patterns where an observed node is known
// in both machines and differs.
void fault_simulate(int count, const uint8_t *kind, const int *fanin_start, const int *fanin,
                    const int *fanout_start, const int *fanout, const int *level, int levels,
                    const word *good_one, const word *good_zero, word valid,
                    int faults, const int *site_start, const int *sites, const uint8_t *stuck,
                    const uint8_t *observe, const uint8_t *active, word *detect, int threads) {
    Circuit c{count, kind, fanin_start, fanin, fanout_start, fanout, level, levels};
    std::vector<std::thread> workers;
    for (int t = 0; t < threads; ++t) {
        workers.emplace_back([&, t]() {
            std::vector<word> one(count), zero(count);
            std::vector<int> mark(count, -1), queued(count, -1), forced(count, -1);
            std::vector<std::vector<int>> bucket(levels + 1);
            for (int f = t; f < faults; f += threads) {
                detect[f] = 0;
                if (!active[f]) continue;
                word det = 0;
                auto value = [&](int n, word &h, word &l) {
                    if (mark[n] == f) { h = one[n]; l = zero[n]; } else { h = good_one[n]; l = good_zero[n]; }
                };
                auto push = [&](int n) {
                    for (int p = fanout_start[n]; p < fanout_start[n + 1]; ++p) {
                        int u = fanout[p];
                        if (queued[u] != f && forced[u] != f) { queued[u] = f; bucket[level[u]].push_back(u); }
                    }
                };
                int low = levels + 1;
                for (int s = site_start[f]; s < site_start[f + 1]; ++s) forced[sites[s]] = f;
                for (int s = site_start[f]; s < site_start[f + 1]; ++s) {
                    int n = sites[s];
                    word h = stuck[f] ? ~0ULL : 0, l = stuck[f] ? 0 : ~0ULL;
                    if (h == good_one[n] && l == good_zero[n]) continue;
                    one[n] = h; zero[n] = l; mark[n] = f;
                    if (observe[n]) det |= (good_one[n] & l) | (good_zero[n] & h);
                    push(n);
                    low = std::min(low, level[n]);
                }
                for (int lv = 0; lv <= levels; ++lv) {
                    std::vector<int> &items = bucket[lv];
                    for (size_t i = 0; i < items.size(); ++i) {
                        int u = items[i];
                        word h, l;
                        gate(c, u, value, h, l);
                        if (h == good_one[u] && l == good_zero[u]) continue;
                        one[u] = h; zero[u] = l; mark[u] = f;
                        if (observe[u]) det |= (good_one[u] & l) | (good_zero[u] & h);
                        push(u);
                    }
                    items.clear();
                }
                (void)low;
                detect[f] = det & valid;
            }
        });
    }
    for (auto &w : workers) w.join();
}

// SHIFT SIMULATION WITH FAULTS
// Up to 64 faulty machines run side by side through a sequence of shift cycles. Each cycle
// sets the inputs, evaluates the frames, compares the observed nodes with the good machine's
// values and moves every next-state node into its state node. detect_cycle[f] is the first
// cycle that shows fault f, or -1.
void shift_simulate(int count, const uint8_t *kind, const int *fanin_start, const int *fanin,
                    int cycles, int inputs, const int *input_nodes, const uint8_t *input_values,
                    int states, const int *state_nodes, const int *next_nodes, const uint8_t *initial,
                    int observed, const int *observe_nodes, const uint8_t *expected,
                    int faults, const int *site_start, const int *sites, const uint8_t *stuck,
                    const int *override_state, const uint8_t *override_value,
                    int *detect_cycle, int threads) {
    Circuit c{count, kind, fanin_start, fanin, nullptr, nullptr, nullptr, 0};
    int groups = (faults + 63) / 64;
    std::vector<std::thread> workers;
    for (int t = 0; t < threads; ++t) {
        workers.emplace_back([&, t]() {
            std::vector<word> one(count), zero(count), state_one(states), state_zero(states);
            for (int g = t; g < groups; g += threads) {
                int first = g * 64, last = std::min(faults, first + 64);
                std::vector<std::pair<int, std::pair<word, word>>> injections;
                for (int f = first; f < last; ++f) {
                    word bit = 1ULL << (f - first);
                    for (int s = site_start[f]; s < site_start[f + 1]; ++s)
                        injections.push_back({sites[s], {stuck[f] ? bit : 0, stuck[f] ? 0 : bit}});
                    detect_cycle[f] = -1;
                }
                std::sort(injections.begin(), injections.end(),
                          [](const auto &a, const auto &b) { return a.first < b.first; });
                std::vector<int> forced;
                std::vector<word> force_one, force_zero;
                for (auto &item : injections) {
                    if (!forced.empty() && forced.back() == item.first) {
                        force_one.back() |= item.second.first;
                        force_zero.back() |= item.second.second;
                    } else {
                        forced.push_back(item.first);
                        force_one.push_back(item.second.first);
                        force_zero.push_back(item.second.second);
                    }
                }
                word lanes = (last - first == 64) ? ~0ULL : ((1ULL << (last - first)) - 1);
                word pending = lanes;
                for (int s = 0; s < states; ++s) {
                    state_one[s] = initial[s] == 1 ? ~0ULL : 0;
                    state_zero[s] = initial[s] == 0 ? ~0ULL : 0;
                }
                // a machine may start with one unknown state bit set to a value
                for (int f = first; f < last; ++f) {
                    int s = override_state[f];
                    if (s < 0) continue;
                    word bit = 1ULL << (f - first);
                    state_one[s] = override_value[f] ? (state_one[s] | bit) : (state_one[s] & ~bit);
                    state_zero[s] = override_value[f] ? (state_zero[s] & ~bit) : (state_zero[s] | bit);
                }
                for (int cycle = 0; cycle < cycles && pending; ++cycle) {
                    const uint8_t *in = input_values + (size_t)cycle * inputs;
                    for (int i = 0; i < inputs; ++i) {
                        one[input_nodes[i]] = in[i] == 1 ? ~0ULL : 0;
                        zero[input_nodes[i]] = in[i] == 0 ? ~0ULL : 0;
                    }
                    for (int s = 0; s < states; ++s) {
                        one[state_nodes[s]] = state_one[s];
                        zero[state_nodes[s]] = state_zero[s];
                    }
                    evaluate(c, one.data(), zero.data(), forced.data(), force_one.data(), force_zero.data(),
                             (int)forced.size());
                    const uint8_t *want = expected + (size_t)cycle * observed;
                    word seen = 0;
                    for (int o = 0; o < observed; ++o) {
                        int n = observe_nodes[o];
                        if (want[o] == 1) seen |= zero[n];
                        else if (want[o] == 0) seen |= one[n];
                    }
                    seen &= pending;
                    for (int f = first; f < last; ++f)
                        if (seen >> (f - first) & 1) detect_cycle[f] = cycle;
                    pending &= ~seen;
                    for (int s = 0; s < states; ++s) {
                        state_one[s] = one[next_nodes[s]];
                        state_zero[s] = zero[next_nodes[s]];
                    }
                }
            }
        });
    }
    for (auto &w : workers) w.join();
}

}
