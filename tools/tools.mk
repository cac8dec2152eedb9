# Tool commands and their options, included by the Makefile

# Synthesis: a Tcl script, with its settings in the environment
SYNTH_CMD = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Place and route: OpenROAD's command line and Tcl
PNR_CMD = laypnr -exit -no_init -no_splash -threads $(THREADS)

# Equivalence: a level's last netlist, from its database or a Verilog file given as NETLIST_<level>, against
# its RTL. The scan outputs leave both sides, and the scan inputs of a black box are left open. The copies of
# clock gates that the top's clock-tree stage makes are folded onto their originals first.
NETLIST_frp_partition ?= $(B)/frp_partition/route.odb
NETLIST_frp_top ?= $(B)/frp_top/route.odb
EQUIVALENCE_CMD = $(PYTHON) tools/equivalence.py --threads $(THREADS) --remove-port scan_out --open-box-pin scan_in \
  --fold-gate-copies sg13g2_slgcp_1
EQUIVALENCE_CHECKS = equivalence-frp_partition equivalence-frp_top
# The job of each level's check, by level name
EQUIVALENCE_JOB = tools/eqcheck_$(1).yaml

define equivalence_check
equivalence-$(1): $$(NETLIST_$(1))
	$$(EQUIVALENCE_CMD) --job $$(call EQUIVALENCE_JOB,$(1)) --netlist $$< --work $$(B)/$(1)/equivalence \
	  $$(foreach lib,$$(SLOW_LIB_FILES),--lib $$(lib)) $$(foreach box,$$(BLACKBOXES_$(1)),--blackbox $$(box)) -- $$(RTL_$(1))
endef

.PHONY: $(EQUIVALENCE_CHECKS)
$(foreach level,frp_partition frp_top,$(eval $(call equivalence_check,$(level))))

# Netlist simulation: one bench on the final netlists, in four states from X, with the kit's cell models
NETSIM_CMD = tools/netsim.sh

# Global-route overflow, read from a level's route log
ROUTE_OVERFLOW_CMD = $(PYTHON) tools/route_overflow.py

# Activity of a netlist run's steady window, as SAIF, from a second run of the same bench
ACTIVITY_CMD = tools/activity.sh
