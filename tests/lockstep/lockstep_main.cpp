#include "Vmerano_tb.h"
#include "verilated.h"
#include "verilated_syms.h"

#include <cstdio>
#include <cstring>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

namespace {

const std::string built_name = ".built_chip";
const std::string open_name = ".open_chip";

int variables = 0;
int started_apart = 0;

bool plain_value(const VerilatedVar& variable) {
    if (variable.isParam()) return false;
    switch (variable.vltype()) {
    case VLVT_UINT8:
    case VLVT_UINT16:
    case VLVT_UINT32:
    case VLVT_UINT64:
    case VLVT_WDATA: return true;
    default: return false;
    }
}

// calls visit(name, built, open) for every variable of a built_chip scope and its twin in open_chip,
// and returns the number of variables without a twin
template <typename Visit>
int each_pair(Visit visit) {
    const VerilatedScopeNameMap* scopes = Verilated::threadContextp()->scopeNameMap();
    int unmatched = 0;
    for (const auto& entry : *scopes) {
        const std::string scope_name = entry.first;
        const size_t at = scope_name.find(built_name);
        if (at == std::string::npos) continue;
        const size_t after = at + built_name.size();
        if (after != scope_name.size() && scope_name[after] != '.') continue;
        const VerilatedVarNameMap* names = entry.second->varsp();
        if (!names) continue;
        const std::string twin_name = scope_name.substr(0, at) + open_name + scope_name.substr(after);
        const auto twin = scopes->find(twin_name.c_str());
        for (const auto& item : *names) {
            const VerilatedVar& built = item.second;
            if (!plain_value(built)) continue;
            const VerilatedVar* open = twin == scopes->end() ? nullptr : twin->second->varFind(item.first);
            if (!open || !plain_value(*open) || open->vltype() != built.vltype()
                || open->totalSize() != built.totalSize()) {
                std::printf("no twin for %s.%s\n", scope_name.c_str(), item.first);
                ++unmatched;
                continue;
            }
            visit(scope_name.substr(after) + "." + item.first, built, *open);
        }
    }
    return unmatched;
}

}  // namespace

extern "C" int lockstep_start_state(int* count) {
    *count = variables;
    return started_apart;
}

// variables in which the copies differ, leaving out names that hold one of the words of expected
extern "C" int lockstep_differing_state(const char* expected, int shown) {
    std::vector<std::string> words;
    std::istringstream list(expected);
    for (std::string word; list >> word;) words.push_back(word);
    int differing = 0;
    each_pair([&](const std::string& name, const VerilatedVar& built, const VerilatedVar& open) {
        if (std::memcmp(built.datap(), open.datap(), built.totalSize()) == 0) return;
        for (const std::string& word : words) {
            if (name.find(word) != std::string::npos) return;
        }
        if (differing < shown) std::printf("copies differ in %s\n", name.c_str());
        ++differing;
    });
    return differing;
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vmerano_tb> top{new Vmerano_tb{context.get(), ""}};

    // same start state in both copies
    // the start values are drawn from each variable's full name, so the copies start apart. They are
    // copied before the first eval, which takes the edge history of every clock from them.
    // +separate_start leaves each copy its own values.
    const bool separate = std::strlen(context->commandArgsPlusMatch("separate_start")) > 0;
    const int unmatched = each_pair([&](const std::string&, const VerilatedVar& built, const VerilatedVar& open) {
        ++variables;
        if (std::memcmp(built.datap(), open.datap(), built.totalSize()) != 0) ++started_apart;
        if (!separate) std::memcpy(open.datap(), built.datap(), built.totalSize());
    });
    if (unmatched != 0 || variables == 0) {
        std::printf("LOCKSTEP FAIL: %d variables of the copy as built have no twin, %d copied\n", unmatched, variables);
        return 1;
    }

    while (!context->gotFinish()) {
        top->eval();
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    return 0;
}
