# simulation and netlist writing for the own post-layout checks in tests/checks.mk

ifndef CHECKS_TOOLS_MK
CHECKS_TOOLS_MK := 1

CHECK_THREADS := 4
CHECK_SIM_TIMEOUT := 600

# $(call check_simulate,FILES,TOP,LOG,PLUSARGS) runs a netlist from X with the kit's cell
# models; -nospecify leaves the models without delays or timing checks
define check_simulate
	timeout $(CHECK_SIM_TIMEOUT) poppy sim -f $(1) --top $(2) -nospecify --threads $(CHECK_THREADS) --seed 1 $(4) > $(3) 2>&1
endef

# $(call check_write_netlist,ODB,NETLIST); the routed and placed databases are laypnr's, which
# openroad can't read
define check_write_netlist
	env CHECK_ODB=$(1) CHECK_NETLIST=$(2) timeout 300 laypnr -exit -no_init -threads $(CHECK_THREADS) \
	  tests/scan/write_netlist.tcl > $(2).log 2>&1 || { tail $(2).log; exit 1; }
endef

endif
