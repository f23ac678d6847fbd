#include <cstring>

#include "check.h"

static int failures_in_test;

std::vector<UnitTest>& unit_tests()
{
    static std::vector<UnitTest> tests;
    return tests;
}

void check_failed(const char* file, int line, const std::string& text)
{
    if (failures_in_test++ < 5) fprintf(stderr, "  %s:%d: %s\n", file, line, text.c_str());
}

int main(int argc, char** argv)
{
    int failed = 0, run = 0;
    for (const UnitTest& test : unit_tests()) {
        if (argc > 1) {
            bool wanted = false;
            for (int i = 1; i < argc; i++) wanted |= strcmp(argv[i], test.name) == 0;
            if (!wanted) continue;
        }
        failures_in_test = 0;
        test.body();
        run++;
        printf("%s %s\n", failures_in_test ? "FAIL" : "pass", test.name);
        if (failures_in_test) failed++;
    }
    printf("%d of %d model tests failed\n", failed, run);
    if (run == 0) {
        printf("no test matched\n");
        return 2;
    }
    return failed ? 1 : 0;
}
