# programs that the flow, the simulations and the checks call; make and python3 are
# installed before make reads this

ifndef TOOLS_PRESENT_MK
TOOLS_PRESENT_MK := 1

TOOLS_NEEDED := git verilator yosys sby yosys-smtbmc yices-smt2 openroad klayout signoff gatesyn laypnr poppy eqcheck

.PHONY: tools-present
tools-present:
	@missing=; \
	for tool in $(TOOLS_NEEDED); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	if [ -n "$$missing" ]; then echo "missing tools:$$missing"; exit 1; fi

endif
