# Chamber receiver unit testbench: serial lanes in Verilator, streams and checks in Python

TB_LANE := build/tb_lane
TB_LANE_RTL := rtl/mdt_chamber_rx.v rtl/mdt_lane_rx.v rtl/mdt_8b10b_dec.v
TB_LANE_MODELS := sim/ecp5/DELAYF.v sim/ecp5/IDDRX2F.v sim/ecp5/CLKDIVF.v
TB_LANE_PARK_RTL := rtl/mdt_lane_rx.v rtl/mdt_8b10b_dec.v

.PHONY: tb-lane

$(TB_LANE)/verilator/Vlane_tb: tests/lane/lane_tb.v $(TB_LANE_RTL) $(TB_LANE_MODELS)
	@mkdir -p $(TB_LANE)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps --top-module lane_tb \
		-Mdir $(TB_LANE)/verilator -CFLAGS -O1 $^ > $(TB_LANE)/build.log 2>&1 \
		|| { tail -30 $(TB_LANE)/build.log; exit 1; }

# Single lanes with their own tap mover, parked after the power-up scan
$(TB_LANE)/park/Vlane_park_tb: tests/lane/lane_park_tb.v $(TB_LANE_PARK_RTL) $(TB_LANE_MODELS)
	@mkdir -p $(TB_LANE)/park
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps --top-module lane_park_tb \
		-Mdir $(TB_LANE)/park -CFLAGS -O1 $^ > $(TB_LANE)/park/build.log 2>&1 \
		|| { tail -30 $(TB_LANE)/park/build.log; exit 1; }

# Every case is generated, simulated and checked in its own folder
TB_LANE_CASES := lane_chamber lane_drift

tb-lane: $(TB_LANE)/verilator/Vlane_tb $(TB_LANE)/park/Vlane_park_tb
	@rm -f $(TB_LANE)/totals.txt; status=0; for case in $(TB_LANE_CASES); do \
		rm -rf $(TB_LANE)/$$case; \
		python3 tests/lane/lane_case.py generate tests/cases/$$case/case.json $(TB_LANE)/$$case || status=1; \
		(cd $(TB_LANE)/$$case && $(abspath $<) > sim.log); \
		grep -q '^END' $(TB_LANE)/$$case/rx.log || { echo "$$case: simulation did not finish"; status=1; }; \
		echo "== $$case"; \
		python3 tests/lane/lane_case.py check tests/cases/$$case/case.json $(TB_LANE)/$$case \
			| tee $(TB_LANE)/$$case/check.log | tail -30; \
		tail -1 $(TB_LANE)/$$case/check.log | grep -q ' 0 failed$$' || status=1; \
		tail -1 $(TB_LANE)/$$case/check.log >> $(TB_LANE)/totals.txt; \
	done; \
	echo "== lane_park"; \
	$(TB_LANE)/park/Vlane_park_tb > $(TB_LANE)/park/sim.log; grep -v '^- ' $(TB_LANE)/park/sim.log; \
	grep -q ' 0 failed$$' $(TB_LANE)/park/sim.log || status=1; \
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TB_LANE)/park/sim.log >> $(TB_LANE)/totals.txt || echo "lane_park: no closing line" >> $(TB_LANE)/totals.txt; \
	python3 tests/lane/lane_case.py total $(TB_LANE)/totals.txt $(words $(TB_LANE_CASES) lane_park) || status=1; rm -f $(TB_LANE)/totals.txt; exit $$status
