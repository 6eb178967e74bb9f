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
