# Top-level testbench, four-state run, gate-level smoke test and line coverage

TB_TOP := build/tb_top
TB_TOP_JOBS ?= 4
TB_TOP_SOURCES := tests/top/harness.cpp tests/top/line_code.cpp tests/top/case_files.cpp
TB_TOP_DEPENDS := tests/top/mdt_top_tb.v tests/units/sdram/sdram_model.v $(TB_TOP_SOURCES) $(wildcard tests/top/*.h) $(RTL) $(MODELS)
TB_TOP_VERILATOR := verilator --cc --exe --build --timing --timescale 1ps/1ps \
	-Wno-fatal -Wno-lint -Wno-style --top-module mdt_top_tb -CFLAGS -O1

.PHONY: tb-top tb-fourstate tb-gate tb-coverage

# Verilator harness, every case from one binary
$(TB_TOP)/verilator/Vmdt_top_tb: $(TB_TOP_DEPENDS)
	@mkdir -p $(TB_TOP)
	$(TB_TOP_VERILATOR) -j $(TB_TOP_JOBS) -Mdir $(TB_TOP)/verilator \
		tests/top/mdt_top_tb.v $(MODELS) $(RTL) $(abspath $(TB_TOP_SOURCES)) > $(TB_TOP)/verilator_build.log

tb-top: $(TB_TOP)/verilator/Vmdt_top_tb
	$< --jobs $(TB_TOP_JOBS) --cases tests/cases --late tests/top/late_frames.txt | tee $(TB_TOP)/tb_top.log
	tail -1 $(TB_TOP)/tb_top.log | grep -q ' 0 failed$$'

# Four-state run in Icarus
tb-fourstate:
	@mkdir -p $(TB_TOP)/fourstate
	iverilog -g2005 -o $(TB_TOP)/fourstate/tb.vvp tests/top/fourstate_tb.v $(MODELS) $(RTL)
	vvp -n $(TB_TOP)/fourstate/tb.vvp | tee $(TB_TOP)/fourstate/icarus.log
	grep -q '^PASS four-state' $(TB_TOP)/fourstate/icarus.log

# Line coverage of the RTL over every case, outside CI
$(TB_TOP)/coverage/Vmdt_top_tb: $(TB_TOP_DEPENDS)
	@mkdir -p $(TB_TOP)
	$(TB_TOP_VERILATOR) --coverage-line -j $(TB_TOP_JOBS) -Mdir $(TB_TOP)/coverage \
		tests/top/mdt_top_tb.v $(MODELS) $(RTL) $(abspath $(TB_TOP_SOURCES)) > $(TB_TOP)/coverage_build.log

tb-coverage: $(TB_TOP)/coverage/Vmdt_top_tb
	rm -rf $(TB_TOP)/coverage/data
	mkdir -p $(TB_TOP)/coverage/data
	$< --jobs $(TB_TOP_JOBS) --coverage $(TB_TOP)/coverage/data --late tests/top/late_frames.txt > $(TB_TOP)/coverage/tb_top.log || true
	tail -1 $(TB_TOP)/coverage/tb_top.log
	verilator_coverage --write-info $(TB_TOP)/coverage/lines.info $(TB_TOP)/coverage/data/*.dat
	python3 tests/top/line_coverage.py $(TB_TOP)/coverage/lines.info rtl 90 | tee $(TB_TOP)/coverage/summary.txt

# Gate-level smoke test of the synthesized netlist on single_region, outside CI.
# The cell library is read from the yosys installation. DP16KD and MULT18X18D
# are only black boxes there, so gate_models.py writes models of both for the
# parameter values the netlist uses, and refuses any other value.
TB_GATE := $(TB_TOP)/gate
YOSYS_LATTICE = $(shell yosys-config --datdir)/lattice

$(TB_GATE)/mdt_top_gate.v: tests/top/gate.ys flow/arith_map.v $(RTL)
	@mkdir -p $(TB_GATE)
	yosys -q -l $(TB_GATE)/yosys.log -p "script tests/top/gate.ys; write_verilog -noattr $@"

$(TB_GATE)/cells.v: $(TB_GATE)/mdt_top_gate.v tests/top/gate_models.py
	python3 tests/top/gate_models.py $< $(YOSYS_LATTICE) $@ $(MODELS)

# The netlist model is compiled at -O0, which comes after the -O1 of the RTL
# build and wins. At -O1 gcc had spent 5.5 minutes and 8 GB on the largest of
# its files (18.7 MB) when it was stopped.
TB_GATE_CFLAGS := -CFLAGS -O0

tb-gate: $(TB_GATE)/cells.v
	$(TB_TOP_VERILATOR) $(TB_GATE_CFLAGS) -j $(TB_TOP_JOBS) -Mdir $(TB_GATE)/verilator -I$(YOSYS_LATTICE) \
		tests/top/mdt_top_tb.v $(MODELS) $(TB_GATE)/cells.v $(TB_GATE)/mdt_top_gate.v \
		$(abspath $(TB_TOP_SOURCES)) > $(TB_GATE)/verilator_build.log 2>&1 \
		|| { tail -30 $(TB_GATE)/verilator_build.log; exit 1; }
	$(TB_GATE)/verilator/Vmdt_top_tb --late tests/top/late_frames.txt single_region | tee $(TB_GATE)/tb_gate.log || true

# The netlist must also send the frames that the RTL sends, bit for bit and
# at the same time
	$(MAKE) --no-print-directory $(TB_TOP)/verilator/Vmdt_top_tb
	$(TB_TOP)/verilator/Vmdt_top_tb --late tests/top/late_frames.txt single_region > $(TB_GATE)/tb_rtl.log || true
	grep -q '^  lane' $(TB_GATE)/tb_rtl.log
	diff <(grep '^  lane' $(TB_GATE)/tb_rtl.log) <(grep '^  lane' $(TB_GATE)/tb_gate.log)
	@echo "segment frames of the netlist equal to those of the RTL"
	tail -1 $(TB_GATE)/tb_gate.log | grep -q ' 0 failed$$'
