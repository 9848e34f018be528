# proofs that each reworked unit equals its release 2.0 version, by k-induction in SymbiYosys
UNIT_PROOFS := $(patsubst tests/units/%_equiv.sby,%,$(wildcard tests/units/*_equiv.sby))

.PHONY: unit-proofs $(addprefix unit-proof-,$(UNIT_PROOFS))

unit-proofs: $(addprefix unit-proof-,$(UNIT_PROOFS))

$(addprefix unit-proof-,$(UNIT_PROOFS)): unit-proof-%: tests/units/%_equiv.sby
	@mkdir -p build/units
	@rm -rf build/units/$*_equiv
	@sby -f tests/units/$*_equiv.sby -d build/units/$*_equiv > build/units/$*_equiv.log 2>&1; \
	status=$$?; \
	grep -h 'DONE' build/units/$*_equiv.log | tail -1; \
	[ $$status -eq 0 ] && grep -q 'DONE (PASS' build/units/$*_equiv.log
