#pragma once

#include <cstdio>
#include <functional>
#include <string>
#include <vector>

struct UnitTest {
    const char* name;
    std::function<void()> body;
};

std::vector<UnitTest>& unit_tests();
void check_failed(const char* file, int line, const std::string& text);

struct UnitTestRegistration {
    UnitTestRegistration(const char* name, std::function<void()> body) { unit_tests().push_back({name, body}); }
};

#define TEST(name)                                                  \
    static void test_##name();                                      \
    static UnitTestRegistration registration_##name(#name, test_##name); \
    static void test_##name()

#define CHECK(condition)                                                          \
    do {                                                                          \
        if (!(condition)) check_failed(__FILE__, __LINE__, "CHECK(" #condition ")"); \
    } while (0)

#define CHECK_EQ(actual, expected)                                                                       \
    do {                                                                                                 \
        auto actual_value = (actual);                                                                    \
        auto expected_value = (expected);                                                                \
        if (!(actual_value == expected_value))                                                           \
            check_failed(__FILE__, __LINE__,                                                             \
                         std::string(#actual " == " #expected ": got ") + std::to_string(actual_value) + \
                             ", expected " + std::to_string(expected_value));                            \
    } while (0)
