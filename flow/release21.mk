# release 2.1, rebuilt from its commit in a clone of this repository with a build folder of
# its own, its hand-off views compared with the manifest of run r021, each GDS by its
# layout hash where the bytes differ

R21_COMMIT := d6b34a3e3a8187a35b9dc9c65fb757ddd825f6f5
R21_DIR := build/release-2.1
R21_SRC := $(R21_DIR)/src
R21_BUILD := $(R21_DIR)/build
R21_MANIFEST := runs/handoff/r021-MANIFEST.txt

$(R21_DIR)/release.stamp.sha: flow-always
	$(call flow_stamp,$@,,$(R21_COMMIT))

$(R21_DIR)/release.stamp: $(R21_DIR)/release.stamp.sha
	rm -rf $(R21_SRC) $(R21_BUILD)
	mkdir -p $(R21_BUILD)
	git clone --quiet --no-checkout . $(R21_SRC)
	git -C $(R21_SRC) checkout --quiet --detach $(R21_COMMIT)
	ln -s $(abspath $(R21_BUILD)) $(R21_SRC)/build
	@echo "release 2.1: make handoff in $(R21_SRC) (log $(R21_DIR)/make.log)"
	@start=$$(date +%s); \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(R21_SRC) handoff > $(R21_DIR)/make.log 2>&1 \
	  || { tail -30 $(R21_DIR)/make.log; exit 1; }; \
	echo "release 2.1: built in $$(( $$(date +%s) - start )) s"
	touch $@
	$(flow_record)

.PHONY: release-2.1 release-2.1-compare
release-2.1: $(R21_DIR)/release.stamp

# every view of the rebuilt release equals r021's, a GDS at least by its layout hash
release-2.1-compare: $(R21_DIR)/release.stamp
	python3 scripts/release_compare.py --manifest $(R21_MANIFEST) --report $(R21_DIR)/compare.txt $(R21_BUILD)/handoff
