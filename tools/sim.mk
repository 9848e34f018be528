# testbench runs: Verilator for the sign-off bench, Poppy for four-state runs

ifndef SIM_MK
SIM_MK := 1

BENCH_DIR := build/bench
BENCH_TOP := chiton_tb
BENCH_FILES := model/chiton_model_pkg.sv tb/chiton_tb.sv
BENCH_RUNS := workload resets mbist longest shortest windows triggers stall deskew reenable testmode dropped
# the period of clk, from design.json (its first clock)
BENCH_PERIOD ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_SEED ?=
BENCH_THREADS ?= 4

SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                tb/models/sg13g2_slgcp_1.v
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_SIM := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

.PHONY: bench bench-poppy bench-random sim-x

$(BENCH_SIM): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS) design.json tools/sim.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) +define+FUNCTIONAL \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator -o V$(BENCH_TOP) \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/verilator.log; exit 1; }

# a run passes when it exits 0 and its last line of its own is BENCH PASS
bench: $(BENCH_SIM)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s%N); \
	  $(BENCH_SIM) +test=$$run $(if $(BENCH_SEED),+seed=$(BENCH_SEED)) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
	  printf '%-9s %4d.%d s  %s\n' $$run $$((tenths / 10)) $$((tenths % 10)) "$$last"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

$(BENCH_DIR)/files.f: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS) design.json tools/sim.mk
	mkdir -p $(BENCH_DIR)
	printf '%s\n' +define+FUNCTIONAL $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $@

bench-poppy: $(BENCH_DIR)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  poppy sim -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --threads $(BENCH_THREADS) --seed 1 \
	    +test=$$run $(if $(BENCH_SEED),+seed=$(BENCH_SEED)) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/poppy_$$run.log 2>&1; \
	  status=$$?; \
	  last=$$(grep 'BENCH' $(BENCH_DIR)/poppy_$$run.log | tail -1); \
	  printf '%-9s %s\n' $$run "$$last"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	done; \
	exit $$failed

# every run with each chiton_rx instance in two states from a random start of each seed,
# so that a register whose reset matters fails a run
BENCH_RANDOM_SEEDS ?= 1 2 3

bench-random: $(BENCH_DIR)/files.f
	@failed=0; \
	for start in $(BENCH_RANDOM_SEEDS); do \
	  for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/random_$${start}_$$run.log; \
	    poppy sim -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --threads $(BENCH_THREADS) --seed 1 \
	      --two-state=random:$$start --two-state-module chiton_rx \
	      +test=$$run $(if $(BENCH_SEED),+seed=$(BENCH_SEED)) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    last=$$(grep 'BENCH' $$log | tail -1); \
	    printf 'start %-3s %-9s %s\n' $$start $$run "$$last"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then failed=1; fi; \
	  done; \
	done; \
	exit $$failed

# four-state run: no control output of chiton_top is X or Z once reset has been applied for 10 cycles
sim-x: $(BENCH_DIR)/files.f
	@poppy sim -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --threads $(BENCH_THREADS) --seed 1 \
	  +test=xcheck $(if $(BENCH_SEED),+seed=$(BENCH_SEED)) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/sim_x.log 2>&1; \
	status=$$?; \
	grep -m 5 'check failed' $(BENCH_DIR)/sim_x.log; \
	last=$$(grep 'BENCH' $(BENCH_DIR)/sim_x.log | tail -1); \
	echo "sim-x: $$last"; \
	[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]

# unit benches: tests/units/NAME.f lists the sources, tests/units/NAME_tb.sv holds module
# NAME_tb; each runs four-state in the simulator and two-state in Verilator, and passes
# when both exit 0 and print UNIT PASS as their last bench line
UNIT_DIR := build/units
UNIT_BENCHES := $(patsubst tests/units/%.f,%,$(wildcard tests/units/*.f))

.PHONY: units $(addprefix unit-,$(UNIT_BENCHES))

units: $(addprefix unit-,$(UNIT_BENCHES))

$(addprefix unit-,$(UNIT_BENCHES)): unit-%: tests/units/%.f tests/units/%_tb.sv
	@mkdir -p $(UNIT_DIR)/$*
	@poppy sim -f tests/units/$*.f tests/units/$*_tb.sv --top $*_tb --threads $(BENCH_THREADS) --seed 1 > $(UNIT_DIR)/$*/four_state.log 2>&1; \
	status=$$?; \
	last=$$(grep 'UNIT' $(UNIT_DIR)/$*/four_state.log | tail -1); \
	echo "$* four-state: $$last"; \
	[ $$status -eq 0 ] && [ "$$last" = "UNIT PASS" ]
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) +define+FUNCTIONAL \
	  --top-module $*_tb -Mdir $(UNIT_DIR)/$*/verilator -o V$*_tb \
	  -f tests/units/$*.f tests/units/$*_tb.sv > $(UNIT_DIR)/$*/verilator.log 2>&1 \
	  || { tail -30 $(UNIT_DIR)/$*/verilator.log; exit 1; }
	@$(UNIT_DIR)/$*/verilator/V$*_tb > $(UNIT_DIR)/$*/two_state.log 2>&1; \
	status=$$?; \
	last=$$(grep 'UNIT' $(UNIT_DIR)/$*/two_state.log | tail -1); \
	echo "$* two-state: $$last"; \
	[ $$status -eq 0 ] && [ "$$last" = "UNIT PASS" ]

# each unit bench must fail with +inject, which feeds one wrong input to the new unit
.PHONY: units-selftest
units-selftest:
	@mkdir -p $(UNIT_DIR)
	@for unit in $(UNIT_BENCHES); do \
	  log=$(UNIT_DIR)/$$unit/inject.log; mkdir -p $(UNIT_DIR)/$$unit; \
	  if poppy sim -f tests/units/$$unit.f tests/units/$${unit}_tb.sv --top $${unit}_tb --threads $(BENCH_THREADS) --seed 1 +inject > $$log 2>&1; then \
	    echo "$$unit: the bench passed a wrong input"; exit 1; fi; \
	  grep -q '^UNIT FAIL' $$log || { echo "$$unit: no UNIT FAIL line with +inject"; exit 1; }; \
	  echo "$$unit: +inject fails as it must"; \
	done

endif
