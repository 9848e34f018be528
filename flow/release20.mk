# release 2.0, rebuilt from its commit in a clone of this repository with a build folder of
# its own, its hand-off views compared with the manifest of run r018, each GDS by its
# layout hash where the bytes differ

R20_COMMIT := 63fe5779d971e47056c00c139c00e949d17fd0a2
R20_DIR := build/release-2.0
R20_SRC := $(R20_DIR)/src
R20_BUILD := $(R20_DIR)/build
R20_MANIFEST := runs/handoff/r018-MANIFEST.txt

$(R20_DIR)/release.stamp.sha: flow-always
	$(call flow_stamp,$@,,$(R20_COMMIT))

$(R20_DIR)/release.stamp: $(R20_DIR)/release.stamp.sha
	rm -rf $(R20_SRC) $(R20_BUILD)
	mkdir -p $(R20_BUILD)
	git clone --quiet --no-checkout . $(R20_SRC)
	git -C $(R20_SRC) checkout --quiet --detach $(R20_COMMIT)
	ln -s $(abspath $(R20_BUILD)) $(R20_SRC)/build
	@echo "release 2.0: make handoff in $(R20_SRC) (log $(R20_DIR)/make.log)"
	@start=$$(date +%s); \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(R20_SRC) handoff > $(R20_DIR)/make.log 2>&1 \
	  || { tail -30 $(R20_DIR)/make.log; exit 1; }; \
	echo "release 2.0: built in $$(( $$(date +%s) - start )) s"
	touch $@
	$(flow_record)

.PHONY: release-2.0 release-2.0-compare
release-2.0: $(R20_DIR)/release.stamp

# every view of the rebuilt release equals r018's, a GDS at least by its layout hash
release-2.0-compare: $(R20_DIR)/release.stamp
	python3 scripts/release_compare.py --manifest $(R20_MANIFEST) --report $(R20_DIR)/compare.txt $(R20_BUILD)/handoff
