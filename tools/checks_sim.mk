# SIMULATION FOR THE PROJECT'S OWN CHECKS
# Poppy compiles and runs in one call, in four states. Netlists start from X with the kit's cell models, whose
# specify blocks are left out, so cells have no delay.
CHECK_SIM_TIMEOUT ?= 900

check_sim_libraries = $(addprefix -v ,$(1))

# $(1) work folder, $(2) testbench top, $(3) sources, $(4) plusargs and further options, $(5) log
define check_sim
	timeout $(CHECK_SIM_TIMEOUT) poppy sim --threads $(THREADS) --build-threads $(THREADS) --cache $(1)/cache_$(2) \
	    --timescale 1ns/1ps -nospecify --top $(2) $(4) $(3) > $(5) 2>&1
endef

# Activity of every net under the instance $(2) (dotted path), from $(3) ps on, written as SAIF to $(1)
check_sim_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)
