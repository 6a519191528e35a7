// ============================================================================
// power_main.cpp  Bench main with a SAIF measurement window
// ============================================================================

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include <verilated.h>
#include <verilated_saif_c.h>

#include "Vcdf_top_tb.h"

static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string match = context.commandArgsPlusMatch(name.c_str());
    if (match.empty()) return "";
    return match.substr(name.size() + 1);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vcdf_top_tb>(context.get(), "");

    // Window in simulation time units
    const std::string saif_file = plusarg(*context, "power_saif=");
    const std::string scope = plusarg(*context, "power_scope=");
    const double units_per_ns = std::pow(10.0, -9 - context->timeprecision());
    uint64_t from = 0;
    uint64_t to = 0;
    if (!saif_file.empty()) {
        const std::string from_text = plusarg(*context, "power_from_ns=");
        const std::string to_text = plusarg(*context, "power_to_ns=");
        if (from_text.empty() || to_text.empty()) {
            std::fprintf(stderr, "power_main: +power_saif needs +power_from_ns and +power_to_ns\n");
            return 2;
        }
        from = static_cast<uint64_t>(std::llround(std::stod(from_text) * units_per_ns));
        to = static_cast<uint64_t>(std::llround(std::stod(to_text) * units_per_ns));
        if (to <= from) {
            std::fprintf(stderr, "power_main: empty window %s to %s ns\n", from_text.c_str(), to_text.c_str());
            return 2;
        }
    }

    // Simulation loop
    std::unique_ptr<VerilatedSaifC> saif;
    bool window_done = saif_file.empty();
    while (!context->gotFinish()) {
        bench->eval();
        if (!window_done && !saif && context->time() >= from) {
            saif = std::make_unique<VerilatedSaifC>();
            if (!scope.empty()) saif->dumpvars(99, scope);
            bench->trace(saif.get(), 99);
            saif->open(saif_file.c_str());
            std::printf("POWER window_open %llu\n", static_cast<unsigned long long>(context->time()));
        }
        if (saif) saif->dump(context->time());
        if (!bench->eventsPending()) break;
        const uint64_t next = bench->nextTimeSlot();
        if (saif && next > to) {
            saif->dump(to);
            saif->close();
            saif.reset();
            window_done = true;
            std::printf("POWER window_close %llu\n", static_cast<unsigned long long>(to));
        }
        context->time(next);
    }
    bench->final();

    // A window that the run never reached leaves no file
    if (!window_done) {
        std::fprintf(stderr, "power_main: the run ended before the window closed\n");
        return 3;
    }
    return 0;
}
