#include <cstdint>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext* context, const std::string& name) {
    std::string match = context->commandArgsPlusMatch(name.c_str());
    return match.empty() ? "" : match.substr(name.size() + 1);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vbench>(context.get(), "TOP");

    std::string file = plusarg(context.get(), "saif=");
    uint64_t from = std::strtoull(plusarg(context.get(), "from_ps=").c_str(), nullptr, 10);
    uint64_t to = std::strtoull(plusarg(context.get(), "to_ps=").c_str(), nullptr, 10);
    VerilatedSaifC saif;
    bool dumping = false;
    uint64_t start = 0;

    while (!context->gotFinish()) {
        bench->eval();
        uint64_t now = context->time();
        if (!file.empty() && !dumping && now >= from && now < to) {
            bench->trace(&saif, 99);
            saif.open(file.c_str());
            dumping = true;
            start = now;
        }
        if (dumping) {
            saif.dump(now - start);
            if (now >= to) {
                saif.close();
                dumping = false;
                file.clear();
            }
        }
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    if (dumping) saif.close();
    bench->final();
    return 0;
}
