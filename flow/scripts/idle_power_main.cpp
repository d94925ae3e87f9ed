// Bench driver for the activity simulation: one SAIF window a run
// +saif=FILE +saif_from_ns=T +saif_to_ns=T. With T equal, the run stops after a snapshot.

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vbench.h"

static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string match = context->commandArgsPlusMatch(name.c_str());
    return match.empty() ? match : match.substr(name.size() + 1);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vbench>(context.get());
    auto saif = std::make_unique<VerilatedSaifC>();
    bench->trace(saif.get(), 99);

    const std::string file = plusarg(context.get(), "saif=");
    const double from_ns = atof(plusarg(context.get(), "saif_from_ns=").c_str());
    const double to_ns = atof(plusarg(context.get(), "saif_to_ns=").c_str());
    const uint64_t from = static_cast<uint64_t>(from_ns * 1000.0 + 0.5);
    const uint64_t to = static_cast<uint64_t>(to_ns * 1000.0 + 0.5);
    const bool snapshot = from == to;

    // Times go to the trace relative to the window's start, so that its duration and high times
    // cover the window alone.
    uint64_t start = 0;
    bool done = file.empty();
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (!done && !saif->isOpen() && now >= from) {
            saif->open(file.c_str());
            start = now;
        }
        if (saif->isOpen()) {
            saif->dump(now - start);
            if (now >= to) {
                saif->close();
                done = true;
                printf("SAIF window %.3f %.3f ns\n", start / 1000.0, now / 1000.0);
                fflush(stdout);
                if (snapshot) break;
            }
        }
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    if (saif->isOpen()) {
        saif->close();
        printf("SAIF window %.3f %.3f ns, cut short by the end of the run\n", start / 1000.0,
               context->time() / 1000.0);
    }
    if (!snapshot) bench->final();
    return 0;
}
