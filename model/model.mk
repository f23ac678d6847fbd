MODEL_BUILD := $(BUILD)/model
MODEL_CXX ?= g++
MODEL_CXXFLAGS ?= -std=c++17 -O2 -g -Wall -Wextra -Werror
MODEL_INCLUDE := model/include
MODEL_LIB := $(MODEL_BUILD)/libtracker_model.a

MODEL_SOURCES := $(wildcard model/src/*.cpp)
MODEL_HEADERS := $(wildcard model/include/*.h)
MODEL_OBJECTS := $(patsubst model/src/%.cpp,$(MODEL_BUILD)/obj/%.o,$(MODEL_SOURCES))
MODEL_TEST_SOURCES := $(wildcard model/tests/*.cpp)
MODEL_TEST_BIN := $(MODEL_BUILD)/model_tests

.PHONY: model-lib model-test model-faults

model-lib: $(MODEL_LIB)

$(MODEL_BUILD)/obj/%.o: model/src/%.cpp $(MODEL_HEADERS)
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -I$(MODEL_INCLUDE) -c $< -o $@

$(MODEL_LIB): $(MODEL_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(MODEL_TEST_BIN): $(MODEL_TEST_SOURCES) $(wildcard model/tests/*.h) $(MODEL_LIB)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -I$(MODEL_INCLUDE) $(MODEL_TEST_SOURCES) $(MODEL_LIB) -o $@

model-test: $(MODEL_TEST_BIN)
	$(MODEL_TEST_BIN)

# Each planted fault must make at least the unit tests listed with it fail.
model-faults:
	python3 model/tests/plant_faults.py --build $(MODEL_BUILD)/faults
