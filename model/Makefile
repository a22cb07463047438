BUILD ?= ../build/model
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
CPPFLAGS += -Iinclude

SOURCES := $(wildcard src/*.cpp)
OBJECTS := $(patsubst src/%.cpp,$(BUILD)/obj/%.o,$(SOURCES))
HEADERS := $(wildcard include/rdoq/*.h)
LIBRARY := $(BUILD)/librdoq_model.a
TOOL := $(BUILD)/rdoq_model
SMOKE := $(BUILD)/smoke

.PHONY: all clean check

all: $(LIBRARY) $(TOOL)

$(BUILD)/obj/%.o: src/%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(LIBRARY): $(OBJECTS)
	@mkdir -p $(dir $@)
	rm -f $@
	ar rcs $@ $^

$(TOOL): tools/rdoq_model.cpp $(LIBRARY) $(HEADERS)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) $< $(LIBRARY) -o $@

$(SMOKE): tests/smoke.cpp $(LIBRARY) $(HEADERS)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) $< $(LIBRARY) -o $@

check: $(TOOL) $(SMOKE)
	sh tests/check.sh $(TOOL) $(SMOKE) $(BUILD)/check

clean:
	rm -rf $(BUILD)
