# ------------------------------------------------------------------------------
# atpg.mk    Build of the stuck-at ATPG engine
# ------------------------------------------------------------------------------

ATPG_BUILD    ?= build/atpg
ATPG_SOURCES  := $(wildcard scripts/atpg/*.cpp)
ATPG_HEADERS  := $(wildcard scripts/atpg/*.hpp)
ATPG_OBJECTS  := $(patsubst scripts/atpg/%.cpp,$(ATPG_BUILD)/%.o,$(ATPG_SOURCES))
ATPG_CXX      ?= g++
ATPG_CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Wno-unused-parameter
ATPG_LIBS     := -lcadical -lpthread

$(ATPG_BUILD)/%.o: scripts/atpg/%.cpp $(ATPG_HEADERS)
	@mkdir -p $(@D)
	$(ATPG_CXX) $(ATPG_CXXFLAGS) -c $< -o $@

$(ATPG_BUILD)/atpg: $(ATPG_OBJECTS)
	$(ATPG_CXX) $(ATPG_CXXFLAGS) -o $@ $^ $(ATPG_LIBS)
