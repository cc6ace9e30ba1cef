// Gate-level power harness
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

namespace {

struct Mark {
    std::string text;
    int wanted = 1;
    int seen = 0;
    bool reached() const { return !text.empty() && seen >= wanted; }
};

Mark window_start;
Mark window_end;
std::string pending;

// count marks in whole lines
void scan_line(const std::string& line) {
    for (Mark* mark : {&window_start, &window_end}) {
        if (!mark->text.empty() && line.find(mark->text) != std::string::npos) mark->seen++;
    }
}

std::string plusarg(VerilatedContext* context, const std::string& name, const std::string& fallback) {
    const std::string match = context->commandArgsPlusMatch((name + "=").c_str());
    if (match.empty()) return fallback;
    return match.substr(name.size() + 2);
}

}  // namespace

int power_print(const char* format, ...) {
    char* text = nullptr;
    va_list args;
    va_start(args, format);
    const int length = vasprintf(&text, format, args);
    va_end(args);
    if (length < 0) return length;
    std::fputs(text, stdout);

    pending += text;
    std::free(text);
    std::string::size_type end;
    while ((end = pending.find('\n')) != std::string::npos) {
        scan_line(pending.substr(0, end));
        pending.erase(0, end + 1);
    }
    return length;
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);

    // window marks and output
    const std::string saif_file = plusarg(context.get(), "power_saif", "");
    window_start.text = plusarg(context.get(), "power_from", "");
    window_end.text = plusarg(context.get(), "power_to", "");
    window_start.wanted = std::atoi(plusarg(context.get(), "power_from_count", "1").c_str());
    window_end.wanted = std::atoi(plusarg(context.get(), "power_to_count", "1").c_str());
    const bool stop_after = plusarg(context.get(), "power_stop", "0") == "1";
    if (saif_file.empty() || window_start.text.empty() || window_end.text.empty()) {
        std::fprintf(stderr, "power harness: +power_saif, +power_from and +power_to are required\n");
        return 2;
    }

    const std::unique_ptr<Vbench> top{new Vbench{context.get(), "TOP"}};
    const std::unique_ptr<VerilatedSaifC> saif{new VerilatedSaifC};

    // The SAIF writer counts from time 0, so the window is dumped in times relative to its start.
    bool tracing = false;
    bool done = false;
    uint64_t start = 0;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (!tracing && !done && window_start.reached()) {
            // Register the trace only now, after the initial blocks have created the models of the hierarchical
            // blocks. The context traces just the models it holds at this call, so an earlier call misses them.
            top->trace(saif.get(), 99);
            saif->open(saif_file.c_str());
            tracing = true;
            start = now;
            std::printf("POWER window open at %.3f ns\n", now / 1000.0);
        }
        if (tracing) saif->dump(now - start);
        if (tracing && window_end.reached()) {
            saif->close();
            tracing = false;
            done = true;
            std::printf("POWER window closed at %.3f ns, %.3f ns long\n", now / 1000.0, (now - start) / 1000.0);
            if (stop_after) break;
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (tracing) {
        saif->close();
        std::printf("POWER window cut by the end of the run\n");
        return 1;
    }
    if (!done) {
        std::printf("POWER window never opened (%d of %d start marks, %d of %d end marks)\n", window_start.seen,
                    window_start.wanted, window_end.seen, window_end.wanted);
        return 1;
    }
    top->final();
    context->statsPrintSummary();
    std::fflush(stdout);
    return 0;
}
