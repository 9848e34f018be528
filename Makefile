SHELL := /bin/bash
JOBS ?= 7
SIGNOFF_FLAGS ?=

include tools/tools.mk
include tools/sim.mk
include tools/present.mk
include flow/base.mk
include flow/release20.mk
include flow/release21.mk
include flow/flow.mk
include flow/handoff.mk
include tests/checks.mk
include tests/fill.mk
include tests/wires.mk
include tests/units.mk

SIGNOFF_OUT := build/signoff
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-function function-top function-rx early-rx early-top lock

lock:
	signoff lock

function-top:
	signoff run signoff/chiton_top.toml -j $(JOBS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function_top

function-rx:
	signoff run signoff/chiton_rx.toml -j $(JOBS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function_rx

early-rx: ci-flow
	signoff run signoff/chiton_rx.toml -j $(JOBS) --early build/flow/chiton_rx/placed.def --out $(SIGNOFF_OUT)/early_rx

early-top: ci-flow
	signoff run signoff/chiton_top.toml -j $(JOBS) --early build/flow/chiton_top/synth.v --out $(SIGNOFF_OUT)/early_top

# both levels' function checks side by side, then the flow and the early runs
ci-function:
	$(MAKE) -j 2 function-top function-rx

ci: ci-function
	$(MAKE) units units-selftest unit-proofs
	$(MAKE) ci-flow
	$(MAKE) early-rx early-top check-floorplan-selftest

# every level from its sources to GDS, the whole sign-off of each, then the project's own
# checks; -k runs them all and fails at the end if any failed
OWN_CHECKS := check-floorplan-rx check-floorplan-top check-clocks-rx check-clocks-top check-spares-rx check-spares-top \
  check-decap-rx check-decap-top check-offgrid-top \
  check-scan-rx check-scan-top check-mbist-rx check-mbist-top flat-timing sim-x \
  tap-currents check-fill-rx check-fill-top column-wires-top \
  check-selftest check-own-selftest handoff-check-selftest base-compare-selftest tap-currents-selftest drc-extra-selftest fill-selftest column-wires-selftest

.PHONY: signoff signoff-rx signoff-top own-checks

signoff-rx: final-rx
	signoff run signoff/chiton_rx.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/chiton_rx

# the top's run reads the partition's report, so make signoff-rx first
signoff-top: final-top
	signoff run signoff/chiton_top.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/chiton_top

own-checks:
	$(MAKE) -k $(OWN_CHECKS)

# each level's run goes on whatever the other's verdict; the target fails at the end if any
# run or own check failed. Flat timing reads the runs' parasitics. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv.
signoff: handoff
	rx=0; top=0; own=0; \
	$(MAKE) signoff-rx || rx=$$?; \
	$(MAKE) signoff-top || top=$$?; \
	$(MAKE) own-checks CHECK_SIGNOFF_RX=$(SIGNOFF_OUT)/chiton_rx CHECK_SIGNOFF_TOP=$(SIGNOFF_OUT)/chiton_top || own=$$?; \
	echo "signoff: chiton_rx $$rx, chiton_top $$top, own checks $$own (exit codes)"; \
	test $$rx -eq 0 -a $$top -eq 0 -a $$own -eq 0
