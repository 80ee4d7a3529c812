// Simulation loop of power_bench: switching activity before and inside the window
#include <verilated.h>
#include <verilated_saif_c.h>

#include <cstdio>
#include <memory>
#include <string>

#include "Vpower_bench.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vpower_bench> top{new Vpower_bench{context.get(), "power_bench"}};

    std::string prefix = context->commandArgsPlusMatch("power_saif=");
    if (prefix.empty()) {
        std::fprintf(stderr, "POWER error: +power_saif=PREFIX is missing\n");
        return 2;
    }
    prefix = prefix.substr(std::string("+power_saif=").size());

    // The SAIF writer counts every signal from zero when a file opens, so the window file
    // gets one extra toggle on each bit that is high at its start. The file before the
    // window ends with the same bits odd, which lets the window's counts be corrected.
    VerilatedSaifC* trace = new VerilatedSaifC;
    top->trace(trace, 99);
    trace->open((prefix + ".before.saif").c_str());

    int state = 0;
    uint64_t open_time = 0;
    uint64_t close_time = 0;
    while (!context->gotFinish()) {
        top->eval();
        if (state == 0 && top->window) {
            trace->dump(context->time());
            trace->close();
            delete trace;
            trace = new VerilatedSaifC;
            top->trace(trace, 99);
            trace->open((prefix + ".window.saif").c_str());
            open_time = context->time();
            state = 1;
        } else if (state == 1 && !top->window) {
            trace->dump(context->time());
            trace->close();
            delete trace;
            trace = nullptr;
            close_time = context->time();
            state = 2;
        }
        if (trace) trace->dump(context->time());
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    if (trace) {
        trace->close();
        delete trace;
    }

    if (state != 2) {
        std::fprintf(stderr, "POWER error: the window %s\n",
                     state == 0 ? "never opened" : "did not close before the run ended");
        return 1;
    }
    if (top->window_fault) {
        std::fprintf(stderr, "POWER error: the window saw host or register activity\n");
        return 1;
    }
    std::printf("POWER window %llu %llu ps\n", static_cast<unsigned long long>(open_time),
                static_cast<unsigned long long>(close_time));
    return 0;
}
