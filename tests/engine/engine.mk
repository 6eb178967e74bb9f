# Segment engine unit testbench, Verilator harness against the model library

TB_ENGINE ?= build/tb_engine
TB_ENGINE_MODEL ?= build/tb_engine/model
TB_ENGINE_RTL := $(sort $(wildcard rtl/mdt_engine*.v))
TB_ENGINE_ROAD ?= 4000
TB_ENGINE_REGIONS ?= 3000
TB_ENGINE_LEVER ?= 2000

.PHONY: tb-engine tb-engine-replay FORCE

# The model library is rebuilt by its own makefile, which knows its sources
$(TB_ENGINE_MODEL)/libmdt.a: FORCE
	$(MAKE) -C model lib BUILD=$(abspath $(TB_ENGINE_MODEL)) > /dev/null

$(TB_ENGINE)/verilator/Vmdt_engine: tests/engine/engine_tb.cpp $(TB_ENGINE_RTL) $(TB_ENGINE_MODEL)/libmdt.a
	@mkdir -p $(TB_ENGINE)
	verilator --cc --exe --build -j 2 -Wno-fatal --public-flat-rw --top-module mdt_engine -Mdir $(TB_ENGINE)/verilator \
		-CFLAGS "-O1 -std=c++17 -I$(abspath model/src)" -LDFLAGS $(abspath $(TB_ENGINE_MODEL)/libmdt.a) \
		$(TB_ENGINE_RTL) $(abspath tests/engine/engine_tb.cpp) > $(TB_ENGINE)/build.log 2>&1 \
		|| { tail -30 $(TB_ENGINE)/build.log; exit 1; }

tb-engine: $(TB_ENGINE)/verilator/Vmdt_engine
	$< --road $(TB_ENGINE_ROAD) --regions $(TB_ENGINE_REGIONS) --lever-regions $(TB_ENGINE_LEVER) --out $(TB_ENGINE) --doc doc/spec/engine.rst | tee $(TB_ENGINE)/tb_engine.log
	tail -1 $(TB_ENGINE)/tb_engine.log | grep -q ' 0 failed$$'

# Runs the region that failed first again, from its replay file
tb-engine-replay: $(TB_ENGINE)/verilator/Vmdt_engine
	$< --road $(TB_ENGINE_ROAD) --replay $(TB_ENGINE)/first_mismatch.txt --out $(TB_ENGINE)

# Peak search and divider alone: arrival orders, resets in mid-region and
# latency of the peak; every quotient kind against round-half-up division
TB_ENGINE_PARTS ?= build/tb_engine_parts
TB_PEAK_SOURCES := rtl/mdt_engine_peak.v rtl/mdt_engine_peak_bank.v

.PHONY: tb-engine-parts

$(TB_ENGINE_PARTS)/peak/Vmdt_engine_peak: tests/engine/peak_tb.cpp $(TB_PEAK_SOURCES)
	@mkdir -p $(TB_ENGINE_PARTS)
	verilator --cc --exe --build -j 2 -Wno-fatal --top-module mdt_engine_peak -Mdir $(TB_ENGINE_PARTS)/peak \
		-CFLAGS "-O1 -std=c++17" $(TB_PEAK_SOURCES) $(abspath tests/engine/peak_tb.cpp) > $(TB_ENGINE_PARTS)/peak_build.log 2>&1 \
		|| { tail -30 $(TB_ENGINE_PARTS)/peak_build.log; exit 1; }

$(TB_ENGINE_PARTS)/div/Vmdt_engine_div: tests/engine/div_tb.cpp rtl/mdt_engine_div.v
	@mkdir -p $(TB_ENGINE_PARTS)
	verilator --cc --exe --build -j 2 -Wno-fatal --top-module mdt_engine_div -Mdir $(TB_ENGINE_PARTS)/div \
		-CFLAGS "-O1 -std=c++17" rtl/mdt_engine_div.v $(abspath tests/engine/div_tb.cpp) > $(TB_ENGINE_PARTS)/div_build.log 2>&1 \
		|| { tail -30 $(TB_ENGINE_PARTS)/div_build.log; exit 1; }

tb-engine-parts: $(TB_ENGINE_PARTS)/peak/Vmdt_engine_peak $(TB_ENGINE_PARTS)/div/Vmdt_engine_div
	$(TB_ENGINE_PARTS)/peak/Vmdt_engine_peak --sets 3000 --orders 8 --reset-regions 3000 | tee $(TB_ENGINE_PARTS)/tb_peak.log
	tail -1 $(TB_ENGINE_PARTS)/tb_peak.log | grep -q ' 0 failed$$'
	$(TB_ENGINE_PARTS)/div/Vmdt_engine_div --runs 300000 | tee $(TB_ENGINE_PARTS)/tb_div.log
	tail -1 $(TB_ENGINE_PARTS)/tb_div.log | grep -q ' 0 failed$$'
