# fill spacing of both levels' finished GDS, run from the repository's root

FILL_SELFTEST := $(FLOW_BUILD)/selftest/fill

.PHONY: check-fill-rx check-fill-top fill-selftest
check-fill-rx:
	$(PYTHON_EXE) scripts/check_fill_spacing.py --top chiton_rx $(FLOW_BUILD)/chiton_rx/final.gds

check-fill-top:
	$(PYTHON_EXE) scripts/check_fill_spacing.py --top chiton_top $(FLOW_BUILD)/chiton_top/final.gds

# The check must fail two TopMetal1 fill boxes 1.9 um apart across a tile edge. On the
# four-tile case it must fail the fill spaced within each tile alone and pass the fill as
# the flow makes it.
fill-selftest:
	rm -rf $(FILL_SELFTEST) && mkdir -p $(FILL_SELFTEST)
	$(PYTHON_EXE) tests/cases/fill/make_case.py $(FILL_SELFTEST)

	if $(PYTHON_EXE) scripts/check_fill_spacing.py --top fill_case $(FILL_SELFTEST)/close_pair.gds \
	  > $(FILL_SELFTEST)/close_pair.log 2>&1; then \
	  cat $(FILL_SELFTEST)/close_pair.log; echo "the fill check passed two TopMetal1 fill boxes 1.9 um apart"; exit 1; fi
	cat $(FILL_SELFTEST)/close_pair.log
	grep -q 'FAIL TM1Fil.b: TopMetal1 fill shapes closer than 3.00 um at 1 place' $(FILL_SELFTEST)/close_pair.log
	grep -q '1.900 um apart at x 249.600 to 251.500' $(FILL_SELFTEST)/close_pair.log

	$(PYTHON_EXE) scripts/gds_fill.py --top fill_case --threads 4 --tile-local-spacing \
	  $(FILL_SELFTEST)/tiles.gds $(FILL_SELFTEST)/tiles_local.gds > $(FILL_SELFTEST)/tiles_local_fill.log 2>&1 \
	  || { cat $(FILL_SELFTEST)/tiles_local_fill.log; exit 1; }
	if $(PYTHON_EXE) scripts/check_fill_spacing.py --top fill_case $(FILL_SELFTEST)/tiles_local.gds \
	  > $(FILL_SELFTEST)/tiles_local.log 2>&1; then \
	  cat $(FILL_SELFTEST)/tiles_local.log; echo "the fill check passed fill spaced within each tile alone"; exit 1; fi
	cat $(FILL_SELFTEST)/tiles_local.log
	grep -q '^FAIL TM1Fil.b: ' $(FILL_SELFTEST)/tiles_local.log
	grep -q '^FAIL M2Fil.b: ' $(FILL_SELFTEST)/tiles_local.log

	$(PYTHON_EXE) scripts/gds_fill.py --top fill_case --threads 4 \
	  $(FILL_SELFTEST)/tiles.gds $(FILL_SELFTEST)/tiles_filled.gds > $(FILL_SELFTEST)/tiles_fill.log 2>&1 \
	  || { cat $(FILL_SELFTEST)/tiles_fill.log; exit 1; }
	grep 'dropped at tile edges' $(FILL_SELFTEST)/tiles_fill.log
	$(PYTHON_EXE) scripts/check_fill_spacing.py --top fill_case $(FILL_SELFTEST)/tiles_filled.gds
