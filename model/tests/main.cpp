// Runner: every registered case, or those whose name contains the argument
#include <cstdio>
#include <exception>
#include <string>
#include <vector>

#include "harness.h"

namespace test {

namespace {

struct Entry {
    const char* name;
    Body body;
};

std::vector<Entry>& registry() {
    static std::vector<Entry> entries;
    return entries;
}

int failures = 0;

}  // namespace

int add(const char* name, Body body) {
    registry().push_back({name, body});
    return int(registry().size());
}

void fail(const char* file, int line, const std::string& message) {
    std::printf("  %s:%d: %s\n", file, line, message.c_str());
    ++failures;
}

}  // namespace test

int main(int argc, char** argv) {
    std::string filter = argc > 1 ? argv[1] : "";
    int passed = 0;
    int failed = 0;
    for (const test::Entry& entry : test::registry()) {
        if (filter.size() && std::string(entry.name).find(filter) == std::string::npos)
            continue;

        test::failures = 0;
        try {
            entry.body();
        } catch (const std::exception& error) {
            test::fail(entry.name, 0, std::string("exception: ") + error.what());
        }
        std::printf("%s %s\n", test::failures ? "FAIL" : "ok  ", entry.name);
        if (test::failures)
            ++failed;
        else
            ++passed;
    }

    // Nothing run is a failure, so a bad filter or an empty build cannot pass
    if (passed + failed == 0) {
        std::printf("no test case ran\n");
        failed = 1;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
