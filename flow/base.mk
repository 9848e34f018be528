# release 1.0, rebuilt from its commit: the base layers of release 1.1 and the start of its
# metal-only ECO. The release's own make builds it in a clone of this repository, with a
# build folder of its own, and its hand-off views are compared with the release's manifest.

BASE_COMMIT := 885f2459b2f256017d03ca0875a17248d55df71e
BASE_DIR := build/base-1.0
BASE_SRC := $(BASE_DIR)/src
BASE_BUILD := $(BASE_DIR)/build
BASE_TOP_DIR := $(BASE_BUILD)/flow/chiton_top
BASE_TOP_FINAL := $(BASE_TOP_DIR)/results/ihp-sg13g2/chiton_top/eco/6_final
BASE_HANDOFF := $(BASE_BUILD)/handoff
BASE_MANIFEST := runs/handoff/r011-MANIFEST.txt
BASE_LAYOUTS := runs/handoff/r011-layouts.txt

# the stamp holds the commit alone: the release's sources are fixed by it
$(BASE_DIR)/base.stamp.sha: flow-always
	$(call flow_stamp,$@,,$(BASE_COMMIT))

$(BASE_DIR)/base.stamp: $(BASE_DIR)/base.stamp.sha
	rm -rf $(BASE_SRC) $(BASE_BUILD)
	mkdir -p $(BASE_BUILD)
	git clone --quiet --no-checkout . $(BASE_SRC)
	git -C $(BASE_SRC) checkout --quiet --detach $(BASE_COMMIT)
	ln -s $(abspath $(BASE_BUILD)) $(BASE_SRC)/build
	@echo "release 1.0: make handoff in $(BASE_SRC) (log $(BASE_DIR)/make.log)"
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(BASE_SRC) handoff place-top > $(BASE_DIR)/make.log 2>&1 \
	  || { tail -30 $(BASE_DIR)/make.log; exit 1; }
	touch $@
	$(flow_record)

.PHONY: base-1.0 base-compare
base-1.0: $(BASE_DIR)/base.stamp

# every view of the rebuilt release equals the release's, a GDS at least by its layout hash
base-compare: $(BASE_DIR)/base.stamp
	python3 scripts/release_compare.py --manifest $(BASE_MANIFEST) --layouts $(BASE_LAYOUTS) \
	  --report $(BASE_DIR)/compare.txt $(BASE_HANDOFF)

# the partition's views equal release 1.0's, its GDS at least by its layout hash
.PHONY: partition-compare
partition-compare:
	@mkdir -p $(HANDOFF_WORK)
	python3 scripts/release_compare.py --manifest $(BASE_MANIFEST) --layouts $(BASE_LAYOUTS) --only 'chiton_rx*' \
	  --only 'constraints/chiton_rx/*' --report $(HANDOFF_WORK)/partition_compare.txt $(HANDOFF)

# the compare must fail on a view that differs and on a GDS whose layout differs
.PHONY: base-compare-selftest
base-compare-selftest:
	mkdir -p $(FLOW_BUILD)/selftest/compare
	$(PYTHON_EXE) tests/cases/compare/make_case.py $(FLOW_BUILD)/selftest/compare
	if python3 scripts/release_compare.py --manifest $(FLOW_BUILD)/selftest/compare/MANIFEST.txt \
	  --layouts $(FLOW_BUILD)/selftest/compare/layouts.txt --report $(FLOW_BUILD)/selftest/compare.txt \
	  $(FLOW_BUILD)/selftest/compare/views > $(FLOW_BUILD)/selftest/compare.log; then \
	  cat $(FLOW_BUILD)/selftest/compare.log; echo "the compare passed a changed view and a changed layout"; exit 1; fi
	cat $(FLOW_BUILD)/selftest/compare.log
	grep -q 'same layout  dated.gds' $(FLOW_BUILD)/selftest/compare.log
	grep -q 'FAIL moved.gds: layout hash' $(FLOW_BUILD)/selftest/compare.log
	grep -q 'FAIL view.lib: SHA-256' $(FLOW_BUILD)/selftest/compare.log
	grep -q 'FAIL missing.v: missing' $(FLOW_BUILD)/selftest/compare.log
