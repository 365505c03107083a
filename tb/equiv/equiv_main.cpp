// ============================================================================
// equiv_main.cpp   stimulus and cycle compare of two unit versions
// ============================================================================
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <algorithm>
#include <random>
#include <vector>

#include "Vequiv_top.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_vcd_c.h"
#endif

struct Clock {
    const char *name;
    int64_t period;
    int64_t phase;
};

struct Field {
    const char *name;
    int offset;
    int width;
    int kind;
    int domain;
    uint64_t value;
    int group;
    int lag, lead, flags;
    uint64_t low, high;
    int gate;
};

enum { DATA, COUNT, RARE, CONST, PULSE, RESET, VALID, INDEX, FRAME, START, SLOW, LOW, HIGH };
enum { QUIET, ONES, BUSY, MIXED, STREAM };

#include "equiv_ports.h"

typedef std::vector<uint32_t> Bits;

// ----------------------------------------------------------------------------
// Bit fields of the wide ports
// ----------------------------------------------------------------------------
template <typename W> static uint32_t word_of(const W &wide, int index) { return wide[index]; }

template <typename W> static Bits read_bits(const W &wide, int width) {
    Bits bits((width + 31) / 32);
    for (size_t i = 0; i < bits.size(); i++) bits[i] = word_of(wide, i);
    return bits;
}

static Bits field_of(const Bits &bits, int offset, int width) {
    Bits value((width + 31) / 32, 0);
    for (int i = 0; i < width; i++)
        if (bits[(offset + i) / 32] >> ((offset + i) % 32) & 1) value[i / 32] |= 1u << (i % 32);
    return value;
}

static void put_field(Bits &bits, int offset, int width, const Bits &value) {
    for (int i = 0; i < width; i++) {
        uint32_t mask = 1u << ((offset + i) % 32);
        if (value[i / 32] >> (i % 32) & 1) bits[(offset + i) / 32] |= mask;
        else bits[(offset + i) / 32] &= ~mask;
    }
}

static void print_field(const Bits &value, int width) {
    for (int i = (width + 31) / 32 - 1; i >= 0; i--) {
        int digits = i == (width - 1) / 32 ? ((width - 1) % 32) / 4 + 1 : 8;
        printf("%0*x", digits, value[i]);
    }
}

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------
// A stream gives 32 consecutive valid cycles a frame, index 0 to 31 in order
// or permuted. Each port of a stream may see it a number of cycles late
// (lag), and a frame port may lead its valid and index ports.
struct Stream {
    int domain = 0;
    bool any = false, jumps = true, steady = false, zero = false;
    int position = -1, gap = 0, depth = 1, ahead = 0;
    uint64_t number = 0;
    int order[32];
    struct Entry {
        bool valid, first, marked;
        int index;
        uint64_t frame;
    };
    std::deque<Entry> history;     // back() is the entry of cycle t + ahead
};

struct Stimulus {
    std::mt19937_64 random;
    Bits bits;
    int segment_type = QUIET;
    int64_t segment_left = 0;
    int segments = 0;
    std::vector<uint32_t> rate;     // change chance per cycle, in 1/65536
    std::vector<int> period;        // counter step period
    std::vector<uint32_t> pulse_rate;
    std::vector<int> span = std::vector<int>(FIELDS, 0);
    std::vector<int64_t> phase;
    std::vector<Bits> pool;         // shared values, four per field
    std::vector<Stream> streams;

    explicit Stimulus(uint64_t seed) : random(seed), bits((STIM_WIDTH + 31) / 32 + 1, 0) {
        for (int i = 0; i < FIELDS; i++) {
            const Field &field = fields[i];
            if (field.group < 0) continue;
            if ((int)streams.size() <= field.group) streams.resize(field.group + 1);
            Stream &stream = streams[field.group];
            stream.domain = field.domain;
            if (field.kind == INDEX && field.flags & 1) stream.any = true;
            if (field.flags & 2) stream.jumps = false;
            if (field.flags & 8) stream.steady = true;
            if (field.flags & 16) stream.zero = true, stream.jumps = false;
            stream.ahead = std::max(stream.ahead, field.lead);
            stream.depth = std::max(stream.depth, field.lag + field.lead + 1);
        }
        for (auto &stream : streams) stream.history.assign(stream.depth + stream.ahead, Stream::Entry{false, false, false, 0, 0});
    }

    uint32_t below(uint32_t limit) { return limit ? random() % limit : 0; }
    bool chance(uint32_t per65536) { return below(65536) < per65536; }

    Bits masked(Bits value, int width) {
        value.resize((width + 31) / 32);
        if (width % 32) value.back() &= (1u << (width % 32)) - 1;
        return value;
    }

    Bits counter_value(int width) {
        for (int i = 0; i < FIELDS; i++) {
            int index = below(FIELDS);
            if ((fields[index].kind == COUNT || fields[index].kind == FRAME) && fields[index].width == width) {
                // A frame a little ahead of or behind a counter or stream frame
                Bits value = field_of(bits, fields[index].offset, width);
                value[0] += below(48) - 8;
                return masked(value, width);
            }
        }
        return Bits((width + 31) / 32, 0);
    }

    Bits new_value(int index) {
        int width = fields[index].width;
        Bits value((width + 31) / 32, 0);
        uint32_t pick = below(100);
        if (pick < 45) {
            for (auto &word : value) word = random();
        } else if (pick < 60) {
            value = pool[index * 4 + below(4)];
        } else if (pick < 70) {
        } else if (pick < 75) {
            for (auto &word : value) word = ~0u;
        } else if (pick < 85) {
            value[0] = below(8);
        } else if (pick < 95) {
            int bit = below(width);
            value[bit / 32] = 1u << (bit % 32);
        } else {
            value = counter_value(width);
        }
        return masked(value, width);
    }

    // A segment sets how often each input changes; the first ones are directed.
    void start_segment() {
        static const int directed[] = {QUIET, ONES, STREAM, BUSY};
        static const int drawn[] = {MIXED, MIXED, MIXED, BUSY, STREAM, STREAM, QUIET, ONES};
        segment_type = segments < 4 ? directed[segments] : drawn[below(8)];
        segment_left = segments < 4 ? 200 : 64 + below(4000);
        segments++;
        static const uint32_t rates[] = {0, 256, 4096, 32768, 65536};
        static const int periods[] = {1, 1, 2, 4, 32, 512};
        static const uint32_t pulses[] = {0, 16, 256, 4096};
        rate.assign(FIELDS, 0);
        pulse_rate.assign(FIELDS, 0);
        period.assign(FIELDS, 1);
        phase.assign(FIELDS, 0);
        pool.assign(FIELDS * 4, Bits());
        std::vector<Bits> by_width(512 * 4);
        for (int i = 0; i < FIELDS; i++) {
            int width = fields[i].width;
            for (int k = 0; k < 4; k++) {
                // Fields of one width share their pool, so that compares of two inputs can hit.
                Bits &shared = by_width[(width % 512) * 4 + k];
                if (shared.empty()) {
                    shared.assign((width + 31) / 32, 0);
                    for (auto &word : shared) word = random();
                    shared = masked(shared, width);
                }
                pool[i * 4 + k] = shared;
            }
            switch (segment_type) {
            case BUSY: rate[i] = 65536; break;
            case MIXED: rate[i] = rates[below(5)]; break;
            case STREAM: rate[i] = rates[2 + below(3)]; break;
            default: rate[i] = 0;
            }
            period[i] = periods[below(6)];
            pulse_rate[i] = segment_type == QUIET ? 0 : pulses[below(4)];
            phase[i] = below(period[i]);
        }
    }

    void reset_field(int index, bool value) {
        Bits bit(1, value);
        put_field(bits, fields[index].offset, 1, bit);
    }

    int gap_length() {
        switch (segment_type) {
        case QUIET: return 200 + below(2000);
        case MIXED: return below(4) == 0 ? below(600) : below(40);
        default: return below(8) == 0 ? below(4) : 0;
        }
    }

    void step_stream(Stream &stream, bool held) {
        Stream::Entry entry{false, false, false, (int)below(32), stream.number};
        if (held) {
            // A reset clears the units upstream too, so nothing is in flight.
            stream.position = -1;
            stream.gap = stream.steady ? 0 : below(40);
            if (stream.jumps && below(4) == 0) stream.number = random();
            entry.frame = stream.number;
            for (auto &old : stream.history) old = entry;
        } else if (stream.zero && stream.position > 0 && below(8192) == 0) {
            // A zero stream restarts at slot 0 of frame 0 from any slot, as the
            // timeline does at a global alignment.
            stream.number = 0;
            for (int k = 0; k < 32; k++) stream.order[k] = k;
            entry = Stream::Entry{true, true, false, 0, 0};
            stream.position = 1;
        } else if (stream.position < 0 && stream.gap > 0) {
            stream.gap--;
        } else {
            if (stream.position < 0) {
                stream.position = 0;
                stream.number = stream.jumps && below(64) == 0 ? random() : stream.number + 1;
                for (int k = 0; k < 32; k++) stream.order[k] = k;
                if (stream.any && below(2))
                    for (int k = 31; k > 0; k--) std::swap(stream.order[k], stream.order[below(k + 1)]);
            }
            entry = Stream::Entry{true, stream.position == 0, false, stream.order[stream.position], stream.number};
            if (++stream.position == 32) {
                stream.position = -1;
                stream.gap = stream.steady ? 0 : gap_length();
            }
        }
        stream.history.push_back(entry);
        stream.history.pop_front();
    }

    // Entry of cycle t - lag + lead
    const Stream::Entry &stream_entry(const Stream &stream, int lag, int lead) {
        return stream.history[stream.history.size() - 1 - stream.ahead - lag + lead];
    }

    uint64_t limited(int index, uint64_t value) {
        const Field &field = fields[index];
        if (field.high > field.low) value = field.low + value % (field.high - field.low + 1);
        return value;
    }

    // Inputs of one domain after its clock edge
    void step(int domain, int64_t cycle, bool held) {
        for (auto &stream : streams)
            if (stream.domain == domain) step_stream(stream, held);
        for (int i = 0; i < FIELDS; i++) {
            const Field &field = fields[i];
            if (field.domain != domain || field.group < 0) continue;
            const Stream::Entry &entry = stream_entry(streams[field.group], field.lag, field.lead);
            // A start port marked some pulses at one frame start in value.
            uint64_t mark = ((entry.frame + 1) * 0x9e3779b97f4a7c15ULL * (i + 1)) >> 32;
            bool first = field.flags & 4 ? entry.first && mark % field.value == 0 : entry.first;
            uint64_t value = field.kind == VALID ? entry.valid : field.kind == START ? first
                             : field.kind == INDEX ? entry.index : entry.frame;
            Bits word((field.width + 31) / 32, 0);
            word[0] = value;
            if (word.size() > 1) word[1] = value >> 32;
            put_field(bits, field.offset, field.width, masked(word, field.width));
        }

        // Gated fields last, so that they see the gate of this cycle
        for (int pass = 0; pass < 2; pass++)
        for (int i = 0; i < FIELDS; i++) {
            const Field &field = fields[i];
            if (field.domain != domain || field.kind == RESET || field.group >= 0) continue;
            if ((field.gate >= 0) != (pass == 1)) continue;
            if (field.gate >= 0) {
                // A gated field changes only in a cycle in which its gate is set.
                const Field &gate = fields[field.gate];
                Bits open = field_of(bits, gate.offset, gate.width);
                bool any = false;
                for (auto word : open) any |= word != 0;
                if (!any || below(2)) continue;
                Bits value = new_value(i);
                uint64_t number = limited(i, value[0] | (value.size() > 1 ? (uint64_t)value[1] << 32 : 0));
                value[0] = number;
                if (value.size() > 1) value[1] = number >> 32;
                put_field(bits, field.offset, field.width, masked(value, field.width));
                continue;
            }
            Bits value = field_of(bits, field.offset, field.width);
            switch (field.kind) {
            case CONST:
                value.assign(value.size(), 0);
                value[0] = field.value;
                if (value.size() > 1) value[1] = field.value >> 32;
                break;
            case COUNT:
                if (segment_type == QUIET || segment_type == ONES) break;
                if (chance(16)) value = new_value(i);
                else if ((cycle + phase[i]) % period[i] == 0) {
                    for (auto &word : value)
                        if (++word != 0) break;
                }
                break;
            case RARE:
                if (segment_type == QUIET) value.assign(value.size(), 0);
                else if (chance(32)) value = new_value(i);
                break;
            case SLOW:
                if (chance(4)) value = new_value(i);
                break;
            case LOW:
            case HIGH:
                // Baseline all zeros or all ones, left now and then for a span
                if (span[i] > 0) {
                    if (--span[i] == 0) value.assign(value.size(), field.kind == HIGH ? ~0u : 0);
                } else {
                    value.assign(value.size(), field.kind == HIGH ? ~0u : 0);
                    if (chance(2)) {
                        span[i] = 1 + below(below(2) ? 32 : 4000);
                        value = new_value(i);
                        if (field.width == 1) value[0] = field.kind == LOW;
                    }
                }
                break;
            case PULSE:
                value.assign(value.size(), 0);
                if (segment_type == ONES || chance(pulse_rate[i])) value[0] = 1;
                break;
            default:
                if (segment_type == QUIET) value.assign(value.size(), 0);
                else if (segment_type == ONES) value.assign(value.size(), ~0u);
                else if (chance(rate[i])) value = new_value(i);
            }
            if (field.high > field.low) {
                uint64_t number = value[0] | (value.size() > 1 ? (uint64_t)value[1] << 32 : 0);
                if (number < field.low || number > field.high) number = limited(i, number);
                value.assign(value.size(), 0);
                value[0] = number;
                if (value.size() > 1) value[1] = number >> 32;
            }
            put_field(bits, field.offset, field.width, masked(value, field.width));
        }
    }
};

// ----------------------------------------------------------------------------
// Run
// ----------------------------------------------------------------------------
int main(int argc, char **argv) {
    VerilatedContext *context = new VerilatedContext;
    context->commandArgs(argc, argv);
    const char *arg;
    int64_t cycles = 1000;
    uint64_t seed = 1;
    if ((arg = context->commandArgsPlusMatch("cycles=")) && *arg) cycles = atoll(arg + 8);
    if ((arg = context->commandArgsPlusMatch("seed=")) && *arg) seed = strtoull(arg + 6, nullptr, 0);
    int64_t trace = 0;
    if ((arg = context->commandArgsPlusMatch("trace=")) && *arg) trace = atoll(arg + 7);

    Vequiv_top *top = new Vequiv_top{context};
#if VM_TRACE
    // Waves of the first trace cycles, for a difference to be looked at
    context->traceEverOn(true);
    VerilatedVcdC *waves = new VerilatedVcdC;
    top->trace(waves, 99);
    waves->open("equiv.vcd");
#endif
    Stimulus stimulus(seed * 0x9e3779b97f4a7c15ULL + 1);
    std::mt19937_64 &random = stimulus.random;

    int main_clock = 0;
    std::vector<int64_t> next_edge(CLOCKS), domain_cycles(CLOCKS, 0);
    std::vector<int> level(CLOCKS, 0);
    for (int c = 0; c < CLOCKS; c++) next_edge[c] = clocks[c].phase + clocks[c].period / 2;

    // Resets: held from the start, then at random times in every domain
    std::vector<int> reset_field(CLOCKS, -1);
    for (int i = 0; i < FIELDS; i++)
        if (fields[i].kind == RESET) reset_field[fields[i].domain] = i;
    std::vector<int64_t> reset_change(CLOCKS, -1);
    std::vector<int> reset_on(CLOCKS, 1);
    std::vector<int64_t> reset_left(CLOCKS, 0);
    for (int c = 0; c < CLOCKS; c++) {
        stimulus.reset_field(reset_field[c], true);
        reset_left[c] = 10;
    }
    int64_t resets = 1;
    bool comparing = false;

    // Compare state
    std::vector<Bits> history;
    Bits last_new, toggled((OUT_WIDTH + 31) / 32, 0);
    int64_t compares = 0, differences = 0, masked_until = 0, now = 0;
    int64_t main_cycles = 0;
    std::vector<int64_t> release_mark(CLOCKS, 0);

    auto apply = [&]() {
        for (size_t i = 0; i < stimulus.bits.size() && i < (size_t)((STIM_WIDTH < 65 ? 65 : STIM_WIDTH) + 31) / 32; i++)
            top->stim[i] = stimulus.bits[i];
        top->eval();
    };

    auto compare = [&](bool at_edge, unsigned edges) {
        if (!comparing) return;
        Bits out_new = read_bits(top->out_new, OUT_WIDTH);
        Bits out_prev = read_bits(top->out_prev, OUT_WIDTH);
        if (!last_new.empty())
            for (size_t i = 0; i < toggled.size(); i++) toggled[i] |= last_new[i] ^ out_new[i];
        last_new = out_new;

        Bits expected, actual;
        if (SHIFT == 0) {
            expected = out_prev;
            actual = out_new;
        } else {
            if (!at_edge) return;
            history.push_back(SHIFT > 0 ? out_prev : out_new);
            int depth = SHIFT > 0 ? SHIFT : -SHIFT;
            if ((int)history.size() <= depth) return;
            Bits delayed = history[history.size() - 1 - depth];
            if (history.size() > 64) history.erase(history.begin());
            bool held = false;
            for (int c = 0; c < CLOCKS; c++) held |= reset_on[c];
            if (held || main_cycles < masked_until) return;
            expected = SHIFT > 0 ? delayed : out_prev;
            actual = SHIFT > 0 ? out_new : delayed;
        }
        compares++;
        if (expected == actual) return;
        bool differs = false;
        bool held = false;
        for (int c = 0; c < CLOCKS; c++) held |= reset_on[c];
        for (int o = 0; o < OUTPUTS; o++) {
            Bits a = field_of(actual, outputs[o].offset, outputs[o].width);
            Bits e = field_of(expected, outputs[o].offset, outputs[o].width);
            if (a == e) continue;
            // An output delayed in the wrapper (lag) is compared once a cycle
            // of its clock, after the inputs, and not while a reset is held or
            // its delay line still holds values from before the last one.
            if (outputs[o].lag > 0) {
                int d = outputs[o].domain;
                if (!(edges >> d & 1) || held || domain_cycles[d] <= release_mark[d] + outputs[o].lag) continue;
            }
            // A qualified output is compared only while its qualifier, itself
            // compared, is set (gate 1) or clear (gate 2).
            if (outputs[o].gate >= 0) {
                const Field &qualifier = outputs[outputs[o].gate];
                Bits q = field_of(expected, qualifier.offset, qualifier.width);
                bool set = false;
                for (auto word : q) set |= word != 0;
                if (set != (outputs[o].flags == 1)) continue;
            }
            differs = true;
            if (differences < 20) {
                printf("difference at %.3f ns, cycle %lld: %s new ", now / 1000.0, (long long)main_cycles, outputs[o].name);
                print_field(a, outputs[o].width);
                printf(", previous ");
                print_field(e, outputs[o].width);
                printf("\n");
            }
        }
        if (differs) differences++;
    };

    stimulus.start_segment();
    apply();

    while (main_cycles < cycles) {
        // Next event: a clock edge or a reset change
        int64_t when = INT64_MAX;
        for (int c = 0; c < CLOCKS; c++) {
            if (next_edge[c] < when) when = next_edge[c];
            if (reset_change[c] >= 0 && reset_change[c] < when) when = reset_change[c];
        }
        // Delays inside the primitive models run up to the event
        while (top->eventsPending() && top->nextTimeSlot() < (uint64_t)when) {
            context->time(top->nextTimeSlot());
            top->eval();
            compare(false, 0);
        }
        now = when;
        context->time(now);

        // Asynchronous reset changes come between edges
        bool changed = false;
        for (int c = 0; c < CLOCKS; c++) {
            if (reset_change[c] != when) continue;
            reset_change[c] = -1;
            reset_on[c] = !reset_on[c];
            stimulus.reset_field(reset_field[c], reset_on[c]);
            if (reset_on[c]) resets++;
            else {
                if (SHIFT != 0) masked_until = main_cycles + (SHIFT > 0 ? SHIFT : -SHIFT) + 1;
                for (int d = 0; d < CLOCKS; d++) release_mark[d] = domain_cycles[d];
            }
            changed = true;
        }
        if (changed) {
            apply();
            compare(false, 0);
        }

        std::vector<int> rising;
        for (int c = 0; c < CLOCKS; c++) {
            if (next_edge[c] != when) continue;
            level[c] = !level[c];
            set_clock(top, c, level[c]);
            next_edge[c] += clocks[c].period / 2;
            if (level[c]) rising.push_back(c);
        }
        top->eval();
        compare(false, 0);
        if (rising.empty()) continue;

        for (int c : rising) {
            domain_cycles[c]++;
            if (c == main_clock) {
                main_cycles++;
                if (--stimulus.segment_left <= 0) stimulus.start_segment();
            }

            // Reset timing of this domain
            if (reset_change[c] < 0) {
                int64_t mid = when + 1 + (int64_t)(random() % (clocks[c].period - 2));
                if (reset_on[c] && --reset_left[c] <= 0) {
                    reset_change[c] = mid;
                } else if (!reset_on[c] && comparing && random() % RESET_RATE == 0) {
                    reset_change[c] = mid;
                    reset_left[c] = 1 + random() % (random() % 8 == 0 ? 200 : 24);
                    // Now and then every domain at once
                    if (random() % 4 == 0)
                        for (int d = 0; d < CLOCKS; d++)
                            if (d != c && !reset_on[d] && reset_change[d] < 0) {
                                reset_change[d] = when + 1 + (int64_t)(random() % (clocks[d].period - 2));
                                reset_left[d] = reset_left[c];
                            }
                }
            }
            stimulus.step(c, domain_cycles[c], reset_on[c]);
        }
        if (!comparing) {
            bool held = false;
            for (int c = 0; c < CLOCKS; c++) held |= reset_on[c];
            comparing = !held;
        }
        apply();
#if VM_TRACE
        if (main_cycles <= trace) waves->dump((uint64_t)now);
#endif
        bool main_edge = std::find(rising.begin(), rising.end(), main_clock) != rising.end();
        if (main_edge && main_cycles <= trace) {
            printf("cycle %lld stim ", (long long)main_cycles);
            print_field(stimulus.bits, STIM_WIDTH);
            printf(" new ");
            print_field(read_bits(top->out_new, OUT_WIDTH), OUT_WIDTH);
            printf("\n");
        }
        unsigned edges = 0;
        for (int c : rising) edges |= 1u << c;
        compare(main_edge, edges);
        if (differences > 20) break;
    }

    int bits = 0;
    for (int i = 0; i < OUT_WIDTH; i++) bits += toggled[i / 32] >> (i % 32) & 1;
    printf("outputs that never changed:");
    int quiet = 0;
    for (int o = 0; o < OUTPUTS; o++) {
        bool moved = false;
        for (int i = 0; i < outputs[o].width; i++) moved |= toggled[(outputs[o].offset + i) / 32] >> ((outputs[o].offset + i) % 32) & 1;
        if (!moved) printf(" %s", outputs[o].name), quiet++;
    }
    printf(quiet ? "\n" : " none\n");
    printf("equiv %s: %lld cycles, %lld compares, %lld resets, %d of %d output bits toggled, %lld differences\n", UNIT,
           (long long)main_cycles, (long long)compares, (long long)resets, bits, OUT_WIDTH, (long long)differences);
#if VM_TRACE
    waves->close();
#endif
    top->final();
    delete top;
    delete context;
    return differences ? 1 : 0;
}
