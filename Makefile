# Build flow of the segment-trigger board

SEED ?= 1

RTL := $(sort $(wildcard rtl/*.v))
MODELS := $(sort $(wildcard sim/ecp5/*.v))
LPF := constraints/mdt_top.lpf
DEVICE := --85k --package CABGA554 --speed 8

SYNTH := build/synth
PACK := build/pack
PNR := build/pnr/seed$(SEED)
BIT := build/bit/seed$(SEED)

STAMP := python3 flow/stamp.py

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: all test release lint models tb-clocks pincheck synth pack arith-check pnr hold-bad bit mutants clean FORCE
.DELETE_ON_ERROR:

all: lint models tb-clocks pincheck synth pack

test:
	python3 tests/run_checks.py

# Lint
lint:
	verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module mdt_top $(RTL) $(MODELS)

# Cell models
models:
	@mkdir -p build/models
	iverilog -g2005 -Wall -o build/models/ecp5_models.vvp sim/ecp5/tb/ecp5_models_tb.v $(MODELS)
	vvp -n build/models/ecp5_models.vvp | tee build/models/icarus.log
	grep -q '^PASS' build/models/icarus.log
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ecp5_models_tb \
		-Mdir build/models/verilator sim/ecp5/tb/ecp5_models_tb.v $(MODELS) > build/models/verilator_build.log
	build/models/verilator/Vecp5_models_tb | tee build/models/verilator.log
	grep -q '^PASS' build/models/verilator.log

# Clock start-up, bunch-clock loss and relock of the top level, Icarus and Verilator
tb-clocks:
	@mkdir -p build/tb_clocks
	iverilog -g2005 -o build/tb_clocks/tb.vvp sim/ecp5/tb/mdt_top_clocks_tb.v $(MODELS) $(RTL)
	vvp -n build/tb_clocks/tb.vvp | tee build/tb_clocks/icarus.log
	grep -q '^PASS' build/tb_clocks/icarus.log
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -j 2 \
		--top-module mdt_top_clocks_tb -Mdir build/tb_clocks/verilator \
		sim/ecp5/tb/mdt_top_clocks_tb.v $(MODELS) $(RTL) > build/tb_clocks/verilator_build.log
	build/tb_clocks/verilator/Vmdt_top_clocks_tb | tee build/tb_clocks/verilator.log
	grep -q '^PASS' build/tb_clocks/verilator.log

# Pin plan
pincheck:
	python3 flow/pincheck.py $(LPF) rtl/mdt_top.v
	python3 flow/pincheck_bad.py $(LPF) rtl/mdt_top.v build/pins

# Synthesis
synth: $(SYNTH)/resources.txt

$(SYNTH)/inputs.sha256: FORCE
	@$(STAMP) $@ $(RTL) flow/synth.ys flow/arith_map.v flow/carry_ends.py -- "$$(yosys -V)"

# Unused carry-outs and don't-care carry-ins are disconnected after mapping,
# or nextpnr gives each a CCU2C of its own
$(SYNTH)/mdt_top.json: $(SYNTH)/inputs.sha256
	yosys -q -l $(SYNTH)/yosys.log -s flow/synth.ys
	python3 flow/carry_ends.py $(SYNTH)/mapped.json $@ | tee $(SYNTH)/carry_ends.txt

$(SYNTH)/resources.txt: $(SYNTH)/mdt_top.json
	python3 flow/resources.py $(SYNTH)/stat.json $(SYNTH)/stubs.txt | tee $@

# Packing
pack: $(PACK)/pack.log

$(PACK)/inputs.sha256: $(SYNTH)/mdt_top.json FORCE
	@$(STAMP) $@ $(SYNTH)/mdt_top.json $(LPF) rtl/mdt_top.v -- "$$(nextpnr-ecp5 --version 2>&1)"

$(PACK)/pack.log: $(PACK)/inputs.sha256
	python3 flow/pincheck.py $(LPF) rtl/mdt_top.v
	nextpnr-ecp5 $(DEVICE) --json $(SYNTH)/mdt_top.json --lpf $(LPF) --pack-only -l $@.tmp
	! grep 'ignoring clock constraint' $@.tmp
	python3 flow/utilisation.py $@.tmp | tee $(PACK)/utilisation.txt
	mv $@.tmp $@

# Equivalence of the carry-chain map with the operators it replaces, and a
# map with a wrong generated carry that must fail it
arith-check:
	@mkdir -p build/arith
	yosys -q -l build/arith/gate.log -p "read_verilog tests/flow/arith_ops.v; synth_ecp5 -nowidelut -top arith_ops -run :map_gates; \
		techmap -map +/techmap.v -map flow/arith_map.v; opt -fast; synth_ecp5 -nowidelut -top arith_ops -run map_ffs:; \
		rename arith_ops gate; write_verilog -noattr build/arith/gate.v"
	yosys -q -l build/arith/equiv.log -p "read_verilog tests/flow/arith_ops.v; rename arith_ops gold; read_verilog build/arith/gate.v; \
		script tests/flow/arith_equiv.ys"
	sed "s/16'h000F : 16'h0000/16'h0000 : 16'h0000/" flow/arith_map.v > build/arith/bad_map.v
	yosys -q -l build/arith/gate_bad.log -p "read_verilog tests/flow/arith_ops.v; synth_ecp5 -nowidelut -top arith_ops -run :map_gates; \
		techmap -map +/techmap.v -map build/arith/bad_map.v; opt -fast; synth_ecp5 -nowidelut -top arith_ops -run map_ffs:; \
		rename arith_ops gate; write_verilog -noattr build/arith/gate_bad.v"
	! yosys -q -l build/arith/equiv_bad.log -p "read_verilog tests/flow/arith_ops.v; rename arith_ops gold; read_verilog build/arith/gate_bad.v; \
		script tests/flow/arith_equiv.ys" > /dev/null 2>&1
	grep -q "unproven \$$equiv cells in 'equiv_status -assert'" build/arith/equiv_bad.log
	grep -q "Equivalence successfully proven" build/arith/equiv.log
	@echo "arith-check: map proven equal to the operators, planted wrong carry caught"

# Place and route. router1: on 84% of the device router2's overuse grew
# after its 19th pass while router1 routed the same placement.
PNR_THREADS ?= 3

pnr: $(PNR)/mdt_top.config

$(PNR)/inputs.sha256: $(SYNTH)/mdt_top.json FORCE
	@$(STAMP) $@ $(SYNTH)/mdt_top.json $(LPF) rtl/mdt_top.v flow/hold.py flow/hold_exceptions.txt -- "$$(nextpnr-ecp5 --version 2>&1)" "seed $(SEED)" "threads $(PNR_THREADS)"

$(PNR)/mdt_top.config: $(PNR)/inputs.sha256 $(PACK)/pack.log
	rm -f $(PNR)/hold.txt
	HOLD_SPEED=8 HOLD_REPORT=$(PNR)/hold.txt HOLD_EXCEPTIONS=flow/hold_exceptions.txt \
	nextpnr-ecp5 $(DEVICE) --json $(SYNTH)/mdt_top.json --lpf $(LPF) --placer static --seed $(SEED) \
		--router router1 --threads $(PNR_THREADS) --report $(PNR)/report.json --placed-svg $(PNR)/placed.svg --textcfg $@.tmp --write $(PNR)/routed.json \
		--post-route flow/hold.py -l $(PNR)/nextpnr.log > /dev/null 2>&1; echo $$? > $(PNR)/nextpnr.rc
	python3 flow/placement_map.py $(PNR)/placed.svg $(PNR)/placed_map.svg
	rsvg-convert $(PNR)/placed_map.svg -o $(PNR)/placed.png
	test $$(stat -c %s $(PNR)/placed.png) -lt 300000
	if test -f $(PNR)/routed.json; then \
		python3 flow/placement_units.py $(PNR)/routed.json $(PNR)/units.svg $(PNR)/units.txt && \
		rsvg-convert $(PNR)/units.svg -o $(PNR)/units.png && test $$(stat -c %s $(PNR)/units.png) -lt 300000; fi
	python3 flow/timing.py $(PNR)/nextpnr.log $(PNR)/report.json | tee $(PNR)/timing.txt
	test "$$(cat $(PNR)/nextpnr.rc)" = 0
	grep -q '^hold: PASS' $(PNR)/hold.txt
	! grep 'ignoring clock constraint' $(PNR)/nextpnr.log
	mv $@.tmp $@

# Hold check seen failing on a register pair clocked through fabric delay
hold-bad:
	@mkdir -p build/hold/bad
	rm -f build/hold/bad/hold.txt
	yosys -q -p "read_verilog flow/hold_bad/hold_bad.v; synth_ecp5 -nowidelut -top hold_bad -json build/hold/bad/hold_bad.json"
	HOLD_SPEED=8 HOLD_REPORT=build/hold/bad/hold.txt HOLD_EXCEPTIONS=flow/hold_bad/exceptions.txt \
		nextpnr-ecp5 $(DEVICE) --json build/hold/bad/hold_bad.json --lpf flow/hold_bad/hold_bad.lpf \
		--placer static --seed 1 --post-route flow/hold.py -l build/hold/bad/nextpnr.log > /dev/null 2>&1
	grep -q '^hold: FAIL' build/hold/bad/hold.txt
	grep -q '^fail: hold slack' build/hold/bad/hold.txt
	! grep -q '^fail: untimed' build/hold/bad/hold.txt

# Bitstream
bit: $(BIT)/mdt_top.bit

$(BIT)/inputs.sha256: $(PNR)/mdt_top.config FORCE
	@$(STAMP) $@ $(PNR)/mdt_top.config -- "$$(ecppack --help 2>&1 | head -1)"

$(BIT)/mdt_top.bit: $(BIT)/inputs.sha256
	ecppack --compress --input $(PNR)/mdt_top.config --bit $@

# Full-size runs outside CI: four seeds, the full physics study, coverage, gate level
RELEASE_SEEDS := 1 2 3 4

release:
	$(MAKE) test
	for seed in $(RELEASE_SEEDS); do $(MAKE) pnr SEED=$$seed & done; wait
	for seed in $(RELEASE_SEEDS); do test -f build/pnr/seed$$seed/mdt_top.config || exit 1; done
	$(MAKE) bit SEED=1
	$(MAKE) -C model study-full
	$(MAKE) tb-coverage
	$(MAKE) tb-gate

# Planted faults, each caught by its check in a copy of the tree
mutants:
	python3 tests/mutation/run.py

clean:
	rm -rf build/synth build/pack build/pnr build/bit build/models build/pins

FORCE:

# Testbench targets of the units
include $(wildcard tests/*/*.mk)
