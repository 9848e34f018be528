# release 1.1, rebuilt from its commit. The release's own make builds it in a clone of this
# repository, with a build folder of its own; its make in turn rebuilds release 1.0 from
# 885f245, the start of 1.1's metal-only ECO. Its hand-off views are then compared with the
# release's manifest, each GDS by its layout hash where the bytes differ.

BASE_COMMIT := 8de1cf2911d5a01adacdd8cee0b9d664391cba5d
BASE_DIR := build/release-1.1
BASE_SRC := $(BASE_DIR)/src
BASE_BUILD := $(BASE_DIR)/build
BASE_HANDOFF := $(BASE_BUILD)/handoff
BASE_MANIFEST := runs/handoff/r013-MANIFEST.txt

# the stamp holds the commit alone: the release's sources are fixed by it
$(BASE_DIR)/base.stamp.sha: flow-always
	$(call flow_stamp,$@,,$(BASE_COMMIT))

$(BASE_DIR)/base.stamp: $(BASE_DIR)/base.stamp.sha
	rm -rf $(BASE_SRC) $(BASE_BUILD)
	mkdir -p $(BASE_BUILD)
	git clone --quiet --no-checkout . $(BASE_SRC)
	git -C $(BASE_SRC) checkout --quiet --detach $(BASE_COMMIT)
	ln -s $(abspath $(BASE_BUILD)) $(BASE_SRC)/build
	@echo "release 1.1: make handoff in $(BASE_SRC) (log $(BASE_DIR)/make.log)"
	@start=$$(date +%s); \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(BASE_SRC) handoff > $(BASE_DIR)/make.log 2>&1 \
	  || { tail -30 $(BASE_DIR)/make.log; exit 1; }; \
	echo "release 1.1: built in $$(( $$(date +%s) - start )) s"
	touch $@
	$(flow_record)

.PHONY: release-1.1 release-1.1-compare
release-1.1: $(BASE_DIR)/base.stamp

# every view of the rebuilt release equals the release's, a GDS at least by its layout hash
release-1.1-compare: $(BASE_DIR)/base.stamp
	python3 scripts/release_compare.py --manifest $(BASE_MANIFEST) --report $(BASE_DIR)/compare.txt $(BASE_HANDOFF)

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
