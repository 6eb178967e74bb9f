// Small test registry for the model's unit tests
#pragma once

#include <sstream>
#include <string>

namespace test {

using Body = void (*)();
int add(const char* name, Body body);
void fail(const char* file, int line, const std::string& message);

template <typename A, typename B>
void check_equal(const A& a, const B& b, const char* text, const char* file, int line) {
    if (a == b)
        return;
    std::ostringstream message;
    message << text << " (" << +a << " against " << +b << ")";
    fail(file, line, message.str());
}

}  // namespace test

#define TEST_CASE(name)                                          \
    static void name();                                          \
    static const int name##_entry = ::test::add(#name, name);    \
    static void name()

#define CHECK(condition) \
    ((condition) ? void() : ::test::fail(__FILE__, __LINE__, #condition))

#define CHECK_EQ(a, b) ::test::check_equal((a), (b), #a " == " #b, __FILE__, __LINE__)
