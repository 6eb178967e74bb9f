# Bit-exact model, its unit tests and tools

BUILD ?= ../build/model
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -g -Wall -Wextra -Wpedantic -Wshadow -Wconversion -Wno-sign-conversion
CPPFLAGS += -Isrc
AR ?= ar

SOURCES := $(wildcard src/*.cpp)
TESTS := $(wildcard tests/*.cpp)
TOOLS := $(wildcard tools/*.cpp)

OBJECTS := $(SOURCES:src/%.cpp=$(BUILD)/obj/src/%.o)
TEST_OBJECTS := $(TESTS:tests/%.cpp=$(BUILD)/obj/tests/%.o)
TOOL_BINARIES := $(TOOLS:tools/%.cpp=$(BUILD)/%)
LIBRARY := $(BUILD)/libmdt.a
RUNNER := $(BUILD)/model_tests

# Study seed and sizes
SEED ?= 20261
STUDY_QUICK ?= --tracks 200000 --seed $(SEED)
STUDY_FULL ?= --tracks 2000000 --seed $(SEED)
CASES ?= ../tests/cases

.PHONY: all lib tests tools test study study-full cases check-cases clean
.DELETE_ON_ERROR:
.SECONDARY:

all: lib tests tools

lib: $(LIBRARY)
tests: $(RUNNER)
tools: $(TOOL_BINARIES)

$(BUILD)/obj/src/%.o: src/%.cpp $(wildcard src/*.h) | $(BUILD)/obj/src
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(BUILD)/obj/tests/%.o: tests/%.cpp $(wildcard src/*.h) $(wildcard tests/*.h) | $(BUILD)/obj/tests
	$(CXX) $(CPPFLAGS) -Itests $(CXXFLAGS) -c $< -o $@

$(BUILD)/obj/tools/%.o: tools/%.cpp $(wildcard src/*.h) | $(BUILD)/obj/tools
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(LIBRARY): $(OBJECTS)
	rm -f $@
	$(AR) rcs $@ $^

# An empty test folder must not look like a passing run.
$(RUNNER): $(TEST_OBJECTS) $(LIBRARY)
	@test -n "$(TEST_OBJECTS)" || { echo "model: no unit tests in tests/" >&2; exit 1; }
	$(CXX) $(CXXFLAGS) $(TEST_OBJECTS) $(LIBRARY) -o $@

$(BUILD)/%: $(BUILD)/obj/tools/%.o $(LIBRARY)
	$(CXX) $(CXXFLAGS) $< $(LIBRARY) -o $@

$(BUILD)/obj/src $(BUILD)/obj/tests $(BUILD)/obj/tools:
	mkdir -p $@

test: $(RUNNER)
	$(RUNNER)

# Reduced sample for CI, about a minute
study: $(BUILD)/study
	$(BUILD)/study $(STUDY_QUICK)

# Full statistics, outside CI
study-full: $(BUILD)/study
	$(BUILD)/study $(STUDY_FULL)

# Rewrites the committed testbench cases
cases: $(BUILD)/stimulus
	$(BUILD)/stimulus --out $(CASES)

check-cases: $(BUILD)/check_cases
	$(BUILD)/check_cases $(dir $(wildcard $(CASES)/*/case.txt))

clean:
	rm -rf $(BUILD)
