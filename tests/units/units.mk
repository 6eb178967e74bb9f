# Unit testbenches of the Ethernet, register, matcher, monitor, spy, spy FIFO, SDRAM, flash and trigger units, and
# a check of the cell models of the gate-level smoke test, in Icarus

TB_UNITS ?= build/tb_units
TB_UNITS_LIST := eth regs matcher monitors spy spy-fifo sdram flash cells trigger
TB_UNITS_VERDICT = python3 tests/units/verdict.py $@ $(TB_UNITS_EXPECT)

.PHONY: tb-units tb-units-bad $(foreach unit,$(TB_UNITS_LIST),tb-$(unit) tb-$(unit)-bad)

# All of them, two at a time
tb-units:
	$(MAKE) --no-print-directory --output-sync=target -j 2 $(addprefix tb-,$(TB_UNITS_LIST))

# Each testbench runs once more with its planted fault and must fail on a
# check line of its own. This target fails when all of them did, and passes
# when a planted fault went through or a run did not finish.
tb-units-bad:
	@caught=0; for unit in $(TB_UNITS_LIST); do \
		$(MAKE) --no-print-directory tb-$$unit-bad > /dev/null 2>&1; \
		tail -n 2 $(TB_UNITS)/$$unit-bad/verdict.txt; \
		grep -q '(expected)$$' $(TB_UNITS)/$$unit-bad/verdict.txt && caught=$$((caught + 1)); \
	done; \
	echo "$$caught of $(words $(TB_UNITS_LIST)) planted faults caught"; \
	test $$caught -ne $(words $(TB_UNITS_LIST))

# Run folder and options of the good and the planted-fault runs
$(foreach unit,$(TB_UNITS_LIST),$(eval tb-$(unit): TB_UNIT_DIR = $(TB_UNITS)/$(unit)))
$(foreach unit,$(TB_UNITS_LIST),$(eval tb-$(unit)-bad: TB_UNIT_DIR = $(TB_UNITS)/$(unit)-bad))
$(foreach unit,$(TB_UNITS_LIST),$(eval tb-$(unit)-bad: TB_UNITS_FAULT = -DPLANT_FAULT))
$(foreach unit,$(TB_UNITS_LIST),$(eval tb-$(unit)-bad: TB_UNITS_EXPECT = --expect-fail))

# Ethernet MAC and register protocol, with the register file behind it
TB_ETH_SOURCES := tests/units/eth/eth_tb.v $(sort $(wildcard rtl/mdt_eth*.v)) rtl/mdt_regs.v rtl/mdt_regs_proc.v \
	sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX1F.v

tb-eth tb-eth-bad:
	rm -rf $(TB_UNIT_DIR) && mkdir -p $(TB_UNIT_DIR)
	python3 tests/units/eth/frames.py gen $(TB_UNIT_DIR)/stimulus.hex
	iverilog -g2005 $(TB_UNITS_FAULT) -o $(TB_UNIT_DIR)/tb.vvp $(TB_ETH_SOURCES)
	cd $(TB_UNIT_DIR) && vvp -n tb.vvp > sim.log || true
	python3 tests/units/eth/frames.py check $(TB_UNIT_DIR)/replies.txt > $(TB_UNIT_DIR)/replies.log || true
	$(TB_UNITS_VERDICT) $(TB_UNIT_DIR)/sim.log $(TB_UNIT_DIR)/replies.log | tee $(TB_UNIT_DIR)/verdict.txt

# Register file
tb-regs tb-regs-bad:
	rm -rf $(TB_UNIT_DIR) && mkdir -p $(TB_UNIT_DIR)
	iverilog -g2005 $(TB_UNITS_FAULT) -o $(TB_UNIT_DIR)/tb.vvp tests/units/regs/regs_tb.v rtl/mdt_regs.v rtl/mdt_regs_proc.v
	vvp -n $(TB_UNIT_DIR)/tb.vvp > $(TB_UNIT_DIR)/sim.log || true
	$(TB_UNITS_VERDICT) $(TB_UNIT_DIR)/sim.log | tee $(TB_UNIT_DIR)/verdict.txt

# Hit matcher, one run per line: name and plusargs
TB_MATCHER_RUNS := \
	rand_nominal:+seed=21:+rate=90:+L=24:+cross=3000 \
	rand_l63:+seed=22:+rate=90:+cross=3000 \
	rand_wrap:+seed=23:+rate=80:+g0=3500:+cross=3000 \
	rand_wrap_skip:+seed=32:+rate=80:+g0=21000:+cross=3000 \
	rand_low:+seed=24:+rate=10:+cross=3000 \
	rand_d30_w2047:+seed=25:+rate=90:+D=30:+W=2047:+cross=3000 \
	four_l63:+scenario=2:+seed=26:+rate=90:+cross=2500 \
	four_l63_d30:+scenario=2:+seed=27:+rate=90:+D=30:+cross=2500 \
	four_stress:+scenario=2:+seed=28:+rate=90:+stress=1:+cross=2500 \
	resets:+scenario=3:+seed=29:+rate=90:+cross=2000 \
	resets_b:+scenario=3:+seed=30:+rate=60:+cross=2000 \
	wide_overload:+seed=31:+rate=90:+wide=20:+cross=3000 \
	edge_d30:+scenario=4:+seed=40:+rate=0:+L=24:+D=30:+cross=1500 \
	edge_d30_busy:+scenario=4:+seed=41:+rate=60:+D=30:+cross=1500 \
	dead_d8:+scenario=5:+seed=42:+rate=90:+L=8:+D=8:+dead=8:+cross=1000 \
	err_run_d8:+scenario=5:+seed=43:+rate=90:+L=8:+D=8:+errburst=1:+cross=1000 \
	reopen_history:+scenario=6:+seed=44:+rate=0:+D=6:+cross=1000 \
	reopen_l24:+scenario=7:+seed=45:+rate=100:+L=24:+wide=20:+cross=2000 \
	reopen_l40:+scenario=7:+seed=45:+rate=100:+L=40:+cross=2000 \
	sync_after_end:+scenario=8:+seed=50:+rate=30:+L=8:+D=6:+g0=3800:+loss=-7:+join=7 \
	sync_in_window:+scenario=8:+seed=51:+rate=30:+L=8:+D=6:+g0=3800:+loss=-7:+join=3 \
	sync_d14:+scenario=8:+seed=52:+rate=30:+L=8:+D=14:+g0=3800:+loss=-7:+join=7 \
	sync_before:+scenario=8:+seed=53:+rate=30:+L=8:+D=6:+g0=3800:+loss=-40:+join=-20 \
	sync_at_start:+scenario=8:+seed=54:+rate=30:+L=8:+D=6:+g0=3800:+loss=-30:+join=-8 \
	sync_twice:+scenario=8:+seed=55:+rate=30:+L=8:+D=6:+g0=3800:+loss1=-5:+join1=2:+loss=7:+join=10 \
	sync_lost_after:+scenario=8:+seed=56:+rate=30:+L=8:+D=6:+g0=3800:+loss=7:+join=11 \
	sync_rand:+scenario=8:+seed=57:+rate=60:+L=8:+D=6:+L2=24:+D2=14:+g0=3800:+lossrand=1:+cross=4100

tb-matcher tb-matcher-bad:
	rm -rf $(TB_UNIT_DIR) && mkdir -p $(TB_UNIT_DIR)
	iverilog -g2005 $(TB_UNITS_FAULT) -o $(TB_UNIT_DIR)/tb.vvp tests/units/matcher/matcher_tb.v $(sort $(wildcard rtl/mdt_matcher*.v))
	for run in $(TB_MATCHER_RUNS); do \
		vvp -n $(TB_UNIT_DIR)/tb.vvp $$(echo $$run | cut -d: -f2- | tr : ' ') > $(TB_UNIT_DIR)/$${run%%:*}.log; \
		echo "$${run%%:*}: $$(grep '^words' $(TB_UNIT_DIR)/$${run%%:*}.log)"; \
	done
	$(TB_UNITS_VERDICT) $(foreach run,$(TB_MATCHER_RUNS),$(TB_UNIT_DIR)/$(firstword $(subst :, ,$(run))).log) \
		| tee $(TB_UNIT_DIR)/verdict.txt

# Rate and error monitors, read through the register file
tb-monitors tb-monitors-bad:
	rm -rf $(TB_UNIT_DIR) && mkdir -p $(TB_UNIT_DIR)
	iverilog -g2005 $(TB_UNITS_FAULT) -o $(TB_UNIT_DIR)/tb.vvp tests/units/monitors/monitors_tb.v \
		$(sort $(wildcard rtl/mdt_monitor*.v)) rtl/mdt_regs.v rtl/mdt_regs_proc.v
	vvp -n $(TB_UNIT_DIR)/tb.vvp > $(TB_UNIT_DIR)/sim.log || true
	$(TB_UNITS_VERDICT) $(TB_UNIT_DIR)/sim.log | tee $(TB_UNIT_DIR)/verdict.txt

# Spy capture on the SDRAM controller and the SDRAM model
TB_SDRAM_SOURCES := tests/units/sdram/sdram_model.v rtl/mdt_sdram.v sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX1F.v

# Spy runs, name and plusargs
TB_SPY_RUNS := sim late_fits:+late load_1:+load=1 load_2:+load=2 load_3:+load=3 load_4:+load=4 clock_loss:+clock_loss

tb-spy tb-spy-bad:
	rm -rf $(TB_UNIT_DIR) && mkdir -p $(TB_UNIT_DIR)
	iverilog -g2012 $(TB_UNITS_FAULT) -o $(TB_UNIT_DIR)/tb.vvp tests/units/spy/spy_tb.v \
		$(sort $(wildcard rtl/mdt_spy*.v)) $(TB_SDRAM_SOURCES)
	for run in $(TB_SPY_RUNS); do \
		vvp -n $(TB_UNIT_DIR)/tb.vvp $$(echo $$run: | cut -d: -f2- | tr : ' ') > $(TB_UNIT_DIR)/$${run%%:*}.log || true; \
	done
	$(TB_UNITS_VERDICT) $(foreach run,$(TB_SPY_RUNS),$(TB_UNIT_DIR)/$(firstword $(subst :, ,$(run))).log) \
		| tee $(TB_UNIT_DIR)/verdict.txt

# Spy record FIFO with the staged RAM write, at clk_proc and clk_sys, with a slow read clock and
# with clk_write stopped right after a write
TB_SPY_FIFO_RUNS := board:+seed=1 board_b:+seed=2:+entries=30000 slow_read:+seed=3:+read_mhz=40 \
	clock_loss:+seed=4:+losses=40

tb-spy-fifo tb-spy-fifo-bad:
	rm -rf $(TB_UNIT_DIR) && mkdir -p $(TB_UNIT_DIR)
	iverilog -g2005 $(TB_UNITS_FAULT) -o $(TB_UNIT_DIR)/tb.vvp tests/units/spy/spy_fifo_tb.v rtl/mdt_spy_fifo.v
	for run in $(TB_SPY_FIFO_RUNS); do \
		vvp -n $(TB_UNIT_DIR)/tb.vvp $$(echo $$run: | cut -d: -f2- | tr : ' ') > $(TB_UNIT_DIR)/$${run%%:*}.log || true; \
	done
	$(TB_UNITS_VERDICT) $(foreach run,$(TB_SPY_FIFO_RUNS),$(TB_UNIT_DIR)/$(firstword $(subst :, ,$(run))).log) \
		| tee $(TB_UNIT_DIR)/verdict.txt

# SDRAM controller, then its reads with the delays of the longest board trace
tb-sdram tb-sdram-bad:
	rm -rf $(TB_UNIT_DIR) && mkdir -p $(TB_UNIT_DIR)
	iverilog -g2012 $(TB_UNITS_FAULT) -o $(TB_UNIT_DIR)/tb.vvp tests/units/sdram/sdram_tb.v $(TB_SDRAM_SOURCES)
	vvp -n $(TB_UNIT_DIR)/tb.vvp > $(TB_UNIT_DIR)/sim.log || true
	vvp -n $(TB_UNIT_DIR)/tb.vvp +trace_mm=150 > $(TB_UNIT_DIR)/trace_150mm.log || true
	$(TB_UNITS_VERDICT) $(TB_UNIT_DIR)/sim.log $(TB_UNIT_DIR)/trace_150mm.log | tee $(TB_UNIT_DIR)/verdict.txt

# Configuration flash access, with its own USRMCLK model in the testbench
tb-flash tb-flash-bad:
	rm -rf $(TB_UNIT_DIR) && mkdir -p $(TB_UNIT_DIR)
	iverilog -g2005 $(TB_UNITS_FAULT) -o $(TB_UNIT_DIR)/tb.vvp tests/units/flash/flash_tb.v rtl/mdt_flash.v
	vvp -n $(TB_UNIT_DIR)/tb.vvp > $(TB_UNIT_DIR)/sim.log || true
	$(TB_UNITS_VERDICT) $(TB_UNIT_DIR)/sim.log | tee $(TB_UNIT_DIR)/verdict.txt

# DP16KD and MULT18X18D bodies of tests/top/gate_models.py against the RTL they stand for
TB_CELLS_RTL := tests/units/cells/cells_dut.v rtl/mdt_matcher_ram.v rtl/mdt_engine_ram.v
TB_CELLS_LATTICE = $(shell yosys-config --datdir)/lattice

tb-cells tb-cells-bad:
	rm -rf $(TB_UNIT_DIR) && mkdir -p $(TB_UNIT_DIR)
	yosys -q -l $(TB_UNIT_DIR)/yosys.log -p "read_verilog $(TB_CELLS_RTL); synth_ecp5 -nowidelut -top cells_dut; \
		rename cells_dut cells_dut_gate; write_verilog -noattr $(TB_UNIT_DIR)/gate.v"
	python3 tests/top/gate_models.py $(TB_UNIT_DIR)/gate.v $(TB_CELLS_LATTICE) $(TB_UNIT_DIR)/cells.v
	iverilog -g2005 $(TB_UNITS_FAULT) -I$(TB_CELLS_LATTICE) -o $(TB_UNIT_DIR)/tb.vvp tests/units/cells/cells_tb.v \
		$(TB_CELLS_RTL) $(TB_UNIT_DIR)/gate.v $(TB_UNIT_DIR)/cells.v 2> $(TB_UNIT_DIR)/build.log
	vvp -n $(TB_UNIT_DIR)/tb.vvp > $(TB_UNIT_DIR)/sim.log || true
	$(TB_UNITS_VERDICT) $(TB_UNIT_DIR)/sim.log | tee $(TB_UNIT_DIR)/verdict.txt

# Pretrigger decoder, scheduler and segment output, on bit streams through the
# ECP5 cell models. The first run keeps the unit's own simulation checks, the
# second is built without them (SYNTHESIS) and takes half the time. The run
# with engines that change their outputs after res_valid is reported, not judged.
TB_TRIGGER_SOURCES := tests/units/trigger/trigger_tb.v $(sort $(wildcard rtl/mdt_trigger*.v)) rtl/mdt_lane_rx.v \
	rtl/mdt_8b10b_dec.v rtl/mdt_8b10b_enc.v sim/ecp5/CLKDIVF.v sim/ecp5/DELAYF.v sim/ecp5/IDDRX2F.v sim/ecp5/ODDRX2F.v

tb-trigger tb-trigger-bad:
	rm -rf $(TB_UNIT_DIR) && mkdir -p $(TB_UNIT_DIR)
	iverilog -g2005 $(TB_UNITS_FAULT) -o $(TB_UNIT_DIR)/tb.vvp $(TB_TRIGGER_SOURCES) 2> $(TB_UNIT_DIR)/build.log \
		|| { cat $(TB_UNIT_DIR)/build.log; exit 1; }
	iverilog -g2005 -DSYNTHESIS $(TB_UNITS_FAULT) -o $(TB_UNIT_DIR)/tb_fast.vvp $(TB_TRIGGER_SOURCES) \
		2> $(TB_UNIT_DIR)/build_fast.log || { cat $(TB_UNIT_DIR)/build_fast.log; exit 1; }
	vvp -n $(TB_UNIT_DIR)/tb.vvp +phase=0 +skew=0 +skew_after=1400 > $(TB_UNIT_DIR)/delay_0_1400.log || true
	vvp -n $(TB_UNIT_DIR)/tb_fast.vvp +phase=1 +lane1=3 +skew=700 +skew_after=2000 +cfg_first=1 \
		> $(TB_UNIT_DIR)/delay_700_2000.log || true
	vvp -n $(TB_UNIT_DIR)/tb_fast.vvp +short=1 +unstable=1 > $(TB_UNIT_DIR)/unstable.log || true
	grep -h '^unstable engine outputs' $(TB_UNIT_DIR)/unstable.log || echo "unstable engine outputs: run did not finish"
	$(TB_UNITS_VERDICT) $(TB_UNIT_DIR)/delay_0_1400.log $(TB_UNIT_DIR)/delay_700_2000.log | tee $(TB_UNIT_DIR)/verdict.txt
