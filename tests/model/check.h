#pragma once

#include <cstdint>
#include <cstdio>
#include <string>
#include <type_traits>
#include <vector>

namespace check {

using Body = void (*)();

struct Case {
    const char *name;
    Body body;
};

std::vector<Case> &cases();
void miss(const char *file, int line, const std::string &what);

struct Add {
    Add(const char *name, Body body) { cases().push_back({name, body}); }
};

template <typename T>
std::string show(const T &value)
{
    if constexpr (std::is_same_v<T, bool>) {
        return value ? "true" : "false";
    } else if constexpr (std::is_integral_v<T> && std::is_signed_v<T>) {
        return std::to_string(static_cast<long long>(value));
    } else if constexpr (std::is_integral_v<T>) {
        char text[48];
        std::snprintf(text, sizeof text, "%llu (0x%llx)", static_cast<unsigned long long>(value),
                      static_cast<unsigned long long>(value));
        return text;
    } else {
        return "(value)";
    }
}

template <typename A, typename B>
bool same(const A &actual, const B &expected)
{
    if constexpr (std::is_integral_v<A> && std::is_integral_v<B>) {
        if constexpr (std::is_signed_v<A> == std::is_signed_v<B>)
            return actual == expected;
        else if constexpr (std::is_signed_v<A>)
            return actual >= 0 && static_cast<std::make_unsigned_t<A>>(actual) == expected;
        else
            return expected >= 0 && actual == static_cast<std::make_unsigned_t<B>>(expected);
    } else {
        return actual == expected;
    }
}

template <typename A, typename B>
void equal(const A &actual, const B &expected, const char *text, const char *file, int line)
{
    if (!same(actual, expected))
        miss(file, line, std::string(text) + " is " + show(actual) + ", expected " + show(expected));
}

}  // namespace check

#define TEST(name)                                    \
    static void name();                               \
    static const check::Add name##_case(#name, name); \
    static void name()

#define EXPECT_EQ(actual, expected) check::equal((actual), (expected), #actual, __FILE__, __LINE__)
#define EXPECT_TRUE(condition) check::equal(static_cast<bool>(condition), true, #condition, __FILE__, __LINE__)
