# Mankato-FRP: synthesis and layout of each level

THREADS ?= 4
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
B = build

include tools/tools.mk

# Kit views, slow corner
MACRO = RM_IHPSG13_1P_256x64_c2_bm_bist
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(MACRO).lef
SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(PLATFORM_DIR)/lib/$(MACRO)_slow_1p08V_125C.lib
FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(PLATFORM_DIR)/lib/$(MACRO)_fast_1p32V_m55C.lib

# Synthesis maps no scan flops (the scan swap places them), no delay cells (hold repair),
# and no clock gate of its own (the clock gate wrapper instantiates the test-enabled one)
SYNTH_DONT_USE = sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold
DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold

export PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS THREADS

# Levels
RTL_PACKAGE = rtl/frp_pkg.sv
RTL_ALL = $(RTL_PACKAGE) $(sort $(filter-out $(RTL_PACKAGE),$(wildcard rtl/*.sv)))
RTL_frp_partition ?= $(filter-out rtl/frp_top.sv,$(RTL_ALL))
RTL_frp_top ?= $(RTL_ALL)
SDC_frp_partition ?= constraints/frp_partition/func.sdc
SDC_frp_top ?= constraints/frp_top/func.sdc
BLACKBOXES_frp_top = frp_partition
LAYOUT_frp_partition = flow/partition
LAYOUT_frp_top = flow/top

STAMP = $(PYTHON) scripts/stamp.py

.PHONY: all help
all: frp_partition-place

help:
	@echo "make LEVEL-STAGE, with LEVEL frp_partition or frp_top and STAGE one of"
	@echo "  synth floorplan macros (partition) partitions (top) pins scan_swap pdn place image,"
	@echo "  cts route gds (partition),"
	@echo "or frp_partition-abstract for the partition's LEF and timing views, frp_partition-handoff for all its hand-off views"

FORCE:
.NOTINTERMEDIATE:
.DELETE_ON_ERROR:

# Each stage has a digest of its inputs (.sha), which changes only with their content,
# so a stage runs again when what it reads has changed, whatever the files' dates.
# A level's SDC files all count, since one sources another.

# Synthesis
$(B)/%/synth.sha: FORCE
	@$(STAMP) $@ $(SYNTH_SCRIPT) $(RTL_$*) $(SDC_$*) $(wildcard constraints/$*/*.sdc) $(SLOW_LIB_FILES) $(TECH_LEF) \
	  -- "$(SYNTH_CMD)" "$(SYNTH_DONT_USE)" "$(BLACKBOXES_$*)"

$(B)/%/synth.v: $(B)/%/synth.sha
	@mkdir -p $(@D)/logs
	printf '%s\n' $(RTL_$*) > $(@D)/rtl.f
	DESIGN_NAME=$* RESULTS_DIR=$(@D) RTL_LIST=$(@D)/rtl.f SDC_FILE=$(SDC_$*) \
	  LIB_FILES="$(SLOW_LIB_FILES)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" \
	  $(SYNTH_CMD) $(SYNTH_SCRIPT) > $(@D)/logs/synth.log 2>&1

# Cell counts of the netlist, by kind
$(B)/%/synth_counts.txt: $(B)/%/synth.v scripts/cell_counts.py
	$(PYTHON) scripts/cell_counts.py $< $(SLOW_LIB_FILES) > $@
	@sed '/^$$/q' $@

# Layout: each stage reads the database of the one before and writes its own. The top also reads
# the partition's LEF and its slow timing view.
VIEWS = $(B)/frp_partition/views
VIEW_LEFS_frp_top = $(VIEWS)/frp_partition.lef
VIEW_LIBS_frp_top = $(VIEWS)/frp_partition_slow.lib

define layout_stage
$(B)/$(1)/$(2).sha: $(B)/$(1)/$(3) $(VIEW_LEFS_$(1)) $(VIEW_LIBS_$(1)) FORCE
	@$$(STAMP) $$@ $$(LAYOUT_$(1))/$(2).tcl flow/open_stage.tcl flow/scan.tcl flow/common.tcl flow/spares.tcl \
	  flow/clock_gates.tcl $$< \
	  $$(SDC_$(1)) $$(wildcard constraints/$(1)/*.sdc) \
	  $$(TECH_LEF) $$(SC_LEF) $$(ADDITIONAL_LEFS) $$(SLOW_LIB_FILES) $$(VIEW_LEFS_$(1)) $$(VIEW_LIBS_$(1)) \
	  $$(STAGE_INPUTS_$(2)) -- "$$(PNR_CMD)" "$$(DONT_USE_CELLS)"

$(B)/$(1)/$(2).odb: $(B)/$(1)/$(2).sha
	@mkdir -p $$(@D)/logs $$(@D)/reports
	DESIGN_NAME=$(1) RESULTS_DIR=$$(@D) REPORTS_DIR=$$(@D)/reports SDC_FILE=$$(SDC_$(1)) \
	  ADDITIONAL_LEFS="$$(ADDITIONAL_LEFS) $$(VIEW_LEFS_$(1))" SLOW_LIB_FILES="$$(SLOW_LIB_FILES) $$(VIEW_LIBS_$(1))" \
	  $$(PNR_CMD) $$(LAYOUT_$(1))/$(2).tcl > $$(@D)/logs/$(2).log 2>&1 || (tail -20 $$(@D)/logs/$(2).log; exit 1)

$(1)-$(2): $(B)/$(1)/$(2).odb ;
endef

$(eval $(call layout_stage,frp_partition,floorplan,synth.v))
$(eval $(call layout_stage,frp_partition,macros,floorplan.odb))
$(eval $(call layout_stage,frp_partition,pins,macros.odb))
$(eval $(call layout_stage,frp_partition,scan_swap,pins.odb))
$(eval $(call layout_stage,frp_partition,pdn,scan_swap.odb))
$(B)/frp_partition/place.sha: private STAGE_INPUTS_place = flow/partition/mouths.tcl
$(eval $(call layout_stage,frp_partition,place,pdn.odb))

# Clock tree and routing, after the stages that continuous integration runs. Hold is repaired at the fast
# corner too, and the routed layout is streamed with the kit's cell and macro layouts.
STAGE_INPUTS_cts = $(FAST_LIB_FILES) flow/partition/clock_arrivals.tcl flow/partition/mouths.tcl \
  $(B)/frp_partition/mode_cases.txt
$(eval $(call layout_stage,frp_partition,cts,place.odb))
STAGE_INPUTS_route = $(FAST_LIB_FILES) flow/partition/clock_arrivals.tcl flow/partition/mouths.tcl \
  $(B)/frp_partition/mode_cases.txt flow/fill.tcl flow/fill_rules.json
$(eval $(call layout_stage,frp_partition,route,cts.odb))
$(B)/frp_partition/cts.sha $(B)/frp_partition/route.sha: $(B)/frp_partition/mode_cases.txt

# Each level's GDS gets its Activ and GatPoly fill in its own top cell, off every cell outline
GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(MACRO).gds
$(B)/frp_partition/final.gds: $(B)/frp_partition/route.odb scripts/stream_gds.py scripts/fill_gds.py
	$(PYTHON) scripts/stream_gds.py $@ $(@D)/final.def $(PLATFORM_DIR)/sg13g2.map $(LEFS_frp_partition) -- $(GDS_FILES) \
	  > $(@D)/logs/gds.log 2>&1 || (tail -5 $(@D)/logs/gds.log; exit 1)
	$(PYTHON) scripts/fill_gds.py $@ >> $(@D)/logs/gds.log 2>&1 || (tail -5 $(@D)/logs/gds.log; exit 1)

frp_partition-gds: $(B)/frp_partition/final.gds ;

$(eval $(call layout_stage,frp_top,floorplan,synth.v))
$(eval $(call layout_stage,frp_top,partitions,floorplan.odb))
$(eval $(call layout_stage,frp_top,pins,partitions.odb))
$(eval $(call layout_stage,frp_top,scan_swap,pins.odb))
$(eval $(call layout_stage,frp_top,pdn,scan_swap.odb))
$(B)/frp_top/place.sha: private STAGE_INPUTS_place = flow/identity.tcl
$(eval $(call layout_stage,frp_top,place,pdn.odb))

# Top clock tree and routing, with the partition's fast view at the fast corner
TOP_FAST_LIB_FILES := $(FAST_LIB_FILES) $(VIEWS)/frp_partition_fast.lib
$(B)/frp_top/cts.sha: private STAGE_INPUTS_cts = $(TOP_FAST_LIB_FILES) flow/top/clock_arrivals.tcl \
  $(B)/frp_top/mode_cases.txt
$(B)/frp_top/route.sha: private STAGE_INPUTS_route = $(TOP_FAST_LIB_FILES) flow/top/clock_arrivals.tcl flow/spef.tcl \
  $(B)/frp_top/mode_cases.txt flow/fill.tcl flow/fill_rules.json
$(B)/frp_top/cts.odb $(B)/frp_top/route.odb: private FAST_LIB_FILES = $(TOP_FAST_LIB_FILES)
$(eval $(call layout_stage,frp_top,cts,place.odb))
$(eval $(call layout_stage,frp_top,route,cts.odb))
$(B)/frp_top/cts.sha $(B)/frp_top/route.sha: $(VIEWS)/frp_partition_fast.lib $(B)/frp_top/mode_cases.txt

# Case analysis of each mode alone, each read in a session of its own from the placed layout, which the
# clock tree and route stages hold every mode round to
$(B)/%/mode_cases.txt: $(B)/%/place.odb flow/mode_cases.tcl
	@rm -f $@.part
	@for mode in $(MODES); do \
	  DESIGN_NAME=$* RESULTS_DIR=$(@D) MODE=$$mode RECORD=$@.part SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(VIEW_LIBS_$*)" \
	    $(PNR_CMD) flow/mode_cases.tcl > $(@D)/logs/mode_cases_$$mode.log 2>&1 \
	    || { tail -20 $(@D)/logs/mode_cases_$$mode.log; exit 1; }; \
	  grep '^mode ' $(@D)/logs/mode_cases_$$mode.log; \
	done
	@mv $@.part $@

# The check of the mode rounds, seen to fail on shift read straight over func and to pass with read_mode
.PHONY: mode-leftovers
mode-leftovers: $(B)/frp_partition/mode_cases.txt
	@mkdir -p $(B)/frp_partition/mode_leftovers
	DESIGN_NAME=frp_partition RESULTS_DIR=$(B)/frp_partition REPORTS_DIR=$(B)/frp_partition/mode_leftovers \
	  $(PNR_CMD) tests/flow/mode_leftovers.tcl > $(B)/frp_partition/mode_leftovers/run.log 2>&1 \
	  || { tail -20 $(B)/frp_partition/mode_leftovers/run.log; exit 1; }
	@grep -E '^(uncleared|cleared):' $(B)/frp_partition/mode_leftovers/run.log

# The top's layout takes in the partition's own routed layout
$(B)/frp_top/final.gds: $(B)/frp_top/route.odb $(B)/frp_partition/final.gds scripts/stream_gds.py scripts/fill_gds.py
	$(PYTHON) scripts/stream_gds.py $@ $(@D)/final.def $(PLATFORM_DIR)/sg13g2.map $(LEFS_frp_top) -- $(GDS_FILES) \
	  $(B)/frp_partition/final.gds > $(@D)/logs/gds.log 2>&1 || (tail -5 $(@D)/logs/gds.log; exit 1)
	$(PYTHON) scripts/fill_gds.py $@ >> $(@D)/logs/gds.log 2>&1 || (tail -5 $(@D)/logs/gds.log; exit 1)

frp_top-gds: $(B)/frp_top/final.gds ;

# Hand-off views of the top: parasitics at each corner from the route stage's one extraction, scaled as the
# partition's are, a timing model in one session a corner on that corner's parasitics, and from the slow
# session the LEF, the netlist and the constraints of every mode
TOP_HANDOFF = $(B)/frp_top/handoff
TOP_HANDOFF_SLOW = $(TOP_HANDOFF)/frp_top.lef $(TOP_HANDOFF)/frp_top.v $(TOP_HANDOFF)/frp_top_slow.lib \
  $(foreach mode,$(MODES),$(TOP_HANDOFF)/frp_top_$(mode).sdc)

$(TOP_HANDOFF)/frp_top_%.spef: $(B)/frp_top/route.odb flow/spef.tcl
	@mkdir -p $(@D)
	tclsh flow/spef.tcl $* $(B)/frp_top/final.spef $@

define top_handoff_run
	@mkdir -p $(TOP_HANDOFF)
	DESIGN_NAME=frp_top RESULTS_DIR=$(B)/frp_top HANDOFF_DIR=$(TOP_HANDOFF) SDC_FILE=$(SDC_frp_top) CORNER=$(1) \
	  CORNER_LIB_FILES="$(VIEW_LIBS_$(1)) $(VIEWS)/frp_partition_$(1).lib" SPEF_FILE=$(TOP_HANDOFF)/frp_top_$(1).spef \
	  $(PNR_CMD) flow/top/handoff.tcl > $(B)/frp_top/logs/handoff_$(1).log 2>&1 \
	  || (tail -20 $(B)/frp_top/logs/handoff_$(1).log; exit 1)
endef

$(TOP_HANDOFF_SLOW) &: $(B)/frp_top/route.odb $(TOP_HANDOFF)/frp_top_slow.spef $(VIEWS)/frp_partition_slow.lib \
    flow/top/handoff.tcl
	$(call top_handoff_run,slow)

$(TOP_HANDOFF)/frp_top_%.lib: $(B)/frp_top/route.odb $(TOP_HANDOFF)/frp_top_%.spef $(VIEWS)/frp_partition_%.lib \
    flow/top/handoff.tcl
	$(call top_handoff_run,$*)

$(TOP_HANDOFF)/frp_top.gds: $(B)/frp_top/final.gds
	@mkdir -p $(@D)
	cp $< $@

frp_top-handoff: $(TOP_HANDOFF_SLOW) $(TOP_HANDOFF)/frp_top.gds \
  $(foreach corner,slow typ fast,$(TOP_HANDOFF)/frp_top_$(corner).spef) \
  $(foreach corner,typ fast,$(TOP_HANDOFF)/frp_top_$(corner).lib) ;

# Partition views for the top: one session a corner, since with several corners loaded a view takes
# the slow corner's clock-to-output; the slow session also writes the LEF
VIEW_LIBS_slow = $(SLOW_LIB_FILES)
VIEW_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/$(MACRO)_typ_1p20V_25C.lib
VIEW_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/$(MACRO)_fast_1p32V_m55C.lib

# Parasitics at each corner, from the route stage's one extraction (see flow/spef.tcl)
PARASITICS = $(B)/frp_partition/parasitics
$(PARASITICS)/frp_partition_%.spef: $(B)/frp_partition/route.odb flow/spef.tcl
	@mkdir -p $(@D)
	tclsh flow/spef.tcl $* $(B)/frp_partition/final.spef $@

$(B)/frp_partition/abstract_%.sha: $(B)/frp_partition/route.odb $(PARASITICS)/frp_partition_%.spef FORCE
	@$(STAMP) $@ flow/partition/abstract.tcl $(filter-out FORCE,$^) $(SDC_frp_partition) \
	  $(wildcard constraints/frp_partition/*.sdc) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(VIEW_LIBS_$*) -- "$(PNR_CMD)"

define abstract_run
	@mkdir -p $(B)/frp_partition/logs $(VIEWS)
	DESIGN_NAME=frp_partition RESULTS_DIR=$(B)/frp_partition SDC_FILE=$(SDC_frp_partition) VIEWS_DIR=$(VIEWS) \
	  CORNER=$(1) CORNER_LIB_FILES="$(VIEW_LIBS_$(1))" SPEF_FILE=$(PARASITICS)/frp_partition_$(1).spef $(2) \
	  $(PNR_CMD) flow/partition/abstract.tcl > $(B)/frp_partition/logs/abstract_$(1).log 2>&1 \
	  || (tail -20 $(B)/frp_partition/logs/abstract_$(1).log; exit 1)
endef

$(VIEWS)/frp_partition.lef $(VIEWS)/frp_partition_slow.lib &: $(B)/frp_partition/abstract_slow.sha
	$(call abstract_run,slow,LEF_FILE=$(VIEWS)/frp_partition.lef)

$(VIEWS)/frp_partition_%.lib: $(B)/frp_partition/abstract_%.sha
	$(call abstract_run,$*)

frp_partition-abstract: $(VIEWS)/frp_partition.lef $(foreach corner,slow typ fast,$(VIEWS)/frp_partition_$(corner).lib) ;

%-synth: $(B)/%/synth.v $(B)/%/synth_counts.txt ;

# Placement and routing pictures, drawn by OpenROAD from the placed and the routed DEF
%-image: $(B)/%/place.png ;
%-route-image: $(B)/%/route.png ;
$(B)/%/place.png: $(B)/%/place.odb
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(@D)/place.def IMAGE_FILE=$@ ADDITIONAL_LEFS="$(ADDITIONAL_LEFS) $(VIEW_LEFS_$*)" \
	  openroad -exit -no_init -no_splash flow/image.tcl > $(@D)/logs/image.log 2>&1

$(B)/%/route.png: $(B)/%/route.odb
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(@D)/final.def IMAGE_FILE=$@ ADDITIONAL_LEFS="$(ADDITIONAL_LEFS) $(VIEW_LEFS_$*)" \
	  IMAGE_WIDTH=700 openroad -exit -no_init -no_splash flow/image.tcl > $(@D)/logs/route_image.log 2>&1

# Global-route congestion map of the clocked partition, with the route stage's layer settings. Another
# clocked database can be drawn with CONGESTION_DB and CONGESTION_DIR.
CONGESTION_DB ?= $(B)/frp_partition/cts.odb
CONGESTION_DIR ?= $(B)/frp_partition/congestion
$(CONGESTION_DIR)/map.png: $(CONGESTION_DB) flow/congestion.tcl scripts/congestion_map.py
	@mkdir -p $(@D)
	DATABASE=$< CONGESTION_DIR=$(@D) $(PNR_CMD) flow/congestion.tcl > $(@D)/congestion.log 2>&1 \
	  || (tail -20 $(@D)/congestion.log; exit 1)
	$(PYTHON) scripts/congestion_map.py $(@D)/congestion.guide $(@D)/congestion.def $(@D)/layers.txt \
	  $(@D)/congestion.rpt $@ -- $(ADDITIONAL_LEFS) > $(@D)/summary.txt && cat $(@D)/summary.txt

frp_partition-congestion: $(CONGESTION_DIR)/map.png ;

# Checks
# Model and script tests, the bench at each level, the flow through placement, the floorplan
# check and the early sign-off on each placed layout. `make ci` is what continuous integration runs.
LEFS_frp_partition = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
LEFS_frp_top = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(VIEWS)/frp_partition.lef
CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF = signoff run

.PHONY: ci test-python check-clocks check-floorplan-% function-% early-% identity-check spare-check-%
test-python:
	PNR_CMD="$(PNR_CMD)" $(PYTHON) -m pytest -q -p no:cacheprovider model/tests tests/scripts tests/netlist tools

# Root pulses of both clock controllers in func, shift and capture, against the tester's protocol
CLOCK_BENCH = rtl/sync_cell.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/clock_controller.sv tb/kit_cells.sv \
              tests/clock/clock_controller_tb.sv
check-clocks:
	@mkdir -p $(B)/clock_bench
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module clock_controller_tb \
	  --Mdir $(B)/clock_bench $(CLOCK_BENCH) > $(B)/clock_bench/build.log 2>&1 || (tail -20 $(B)/clock_bench/build.log; exit 1)
	$(B)/clock_bench/Vclock_controller_tb | tee $(B)/clock_bench/run.log
	@grep -v '^-' $(B)/clock_bench/run.log | tail -1 | grep -qx 'BENCH PASS'

# Crossings of the top against resets with stoppable clocks, on the RTL: one run a scenario, each of which must
# end with its PASS line
CROSSING_BENCH = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  tb/kit_cells.sv tb/sram_fault_pkg.sv tb/sram_model.sv tests/crossings/crossing_tb.sv
CROSSING_RUNS = register_reset_core_stopped:+prior=0 register_reset_core_stopped:+prior=1 \
  register_reset_slow_core:+period=6.45 register_reset_slow_core:+period=58 register_reset_slow_core:+period=100 \
  register_reset_slow_core:+period=100,+prior=1 mbist_tap_reset_core_stopped_mid mbist_tap_reset_core_stopped_end \
  acknowledge_against_core_reset acknowledge_register_clock_stopped start_against_core_reset \
  start_against_long_core_reset cut_access_register_clock_stopped cut_request_core_clock_stopped \
  tap_reset_tck_stopped
.PHONY: crossing-bench
crossing-bench:
	@mkdir -p $(B)/crossing_bench
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -DFUNCTIONAL --top-module crossing_tb \
	  --Mdir $(B)/crossing_bench/obj -o crossing_tb -CFLAGS -O1 $(CROSSING_BENCH) > $(B)/crossing_bench/build.log 2>&1 \
	  || (tail -20 $(B)/crossing_bench/build.log; exit 1)
	@status=0; for run in $(CROSSING_RUNS); do \
	  scenario=$${run%%:*}; arguments=$$(echo "$${run#$$scenario}" | tr ',:' '  '); \
	  log=$(B)/crossing_bench/$$(echo $$run | tr ':,+=' '____').log; \
	  $(B)/crossing_bench/obj/crossing_tb +scenario=$$scenario $$arguments > $$log 2>&1; \
	  line=$$(grep '^PASS \|^FAIL ' $$log | tail -1); \
	  echo "$$run: $${line:-no result}"; \
	  case "$$line" in "PASS $$scenario: 0 failing checks") ;; *) status=1 ;; esac; \
	done; exit $$status

check-floorplan-%: $(B)/%/place.odb
	$(PYTHON) scripts/check_floorplan.py flow/$(subst frp_,,$*)/targets.toml $(B)/$*/place.def \
	  $(LAYOUT_$*)/floorplan.tcl $(LEFS_$*) | tee $(B)/$*/reports/floorplan_check.txt

function-%:
	$(SIGNOFF) signoff/$*.toml --only $(CHECKS) --out $(B)/signoff/function_$*

# Identity bits of the top, on its placed and routed layouts: each bit's tie cell and its partner of the other value
identity-check: $(B)/frp_top/place.odb $(B)/frp_top/route.odb
	@mkdir -p $(B)/frp_top/reports
	@$(PYTHON) scripts/identity_check.py --rtl rtl/tap_controller.sv --rtl rtl/register_block.sv \
	  $(B)/frp_top/place.def $(B)/frp_top/final.def \
	  -- $(TECH_LEF) $(SC_LEF) > $(B)/frp_top/reports/identity_check.txt; status=$$?; cat $(B)/frp_top/reports/identity_check.txt; exit $$status

early-%: $(B)/%/place.odb
	$(SIGNOFF) signoff/$*.toml --early $(B)/$*/place.def --out $(B)/signoff/early_$*

# Spare cells of the placed and the routed layout against the record that placement wrote
spare-check-%: $(B)/%/place.odb $(B)/%/route.odb
	@for layout in place final; do \
	  $(PYTHON) scripts/spare_check.py $* $(B)/$*/$$layout.def $(B)/$*/reports/spares.txt -- $(LEFS_$*) \
	    > $(B)/$*/reports/spare_check_$$layout.txt; status=$$?; \
	  sed -n '/ clusters, \|cannot check/,$$p' $(B)/$*/reports/spare_check_$$layout.txt; [ $$status = 0 ] || exit 1; \
	done

ci: test-python check-clocks crossing-bench function-frp_partition function-frp_top frp_partition-place frp_partition-abstract \
    partition-abstract-check frp_top-place \
    frp_partition-modes frp_top-modes check-floorplan-frp_partition check-floorplan-frp_top early-frp_partition early-frp_top \
    mode-leftovers route-checks-frp_partition route-checks-frp_top identity-check spare-check-frp_partition \
    spare-check-frp_top fill-clearance-frp_partition fill-clearance-frp_top $(EQUIVALENCE_CHECKS) netlist-checks
	@echo "ci: $(words $^) passed, 0 failed"

# Sign-off of every level from its GDS, then the project's own scripts on the final netlists and layouts.
# Each part runs even where one before it failed, and the target fails if any did. The scripts read sign-off's
# own extraction and power report.
SIGNOFF_OUT = $(B)/signoff
SIGNOFF_SPEF = $(SIGNOFF_OUT)/frp_partition/parasitics
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: handoff
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	for level in frp_partition frp_top; do \
	  $(SIGNOFF) signoff/$$level.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level > $(SIGNOFF_OUT)/$$level.log 2>&1 || status=1; \
	  tail -3 $(SIGNOFF_OUT)/$$level.log; \
	done; \
	$(MAKE) --no-print-directory -k layout-checks || status=1; \
	$(MAKE) --no-print-directory wide-spacing || status=1; \
	$(MAKE) --no-print-directory netlist-checks || status=1; \
	$(MAKE) --no-print-directory crossing-bench || status=1; \
	$(MAKE) --no-print-directory power-baseline || status=1; \
	$(MAKE) --no-print-directory power-correlation || status=1; \
	$(MAKE) --no-print-directory -k flat-timing metrics \
	  METRICS_PARTITION_SPEF_slow=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef \
	  METRICS_PARTITION_SPEF_fast=$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef \
	  METRICS_TOP_SPEF_slow=$(SIGNOFF_OUT)/frp_top/parasitics/slow_1p08V_125C.spef \
	  METRICS_TOP_SPEF_fast=$(SIGNOFF_OUT)/frp_top/parasitics/fast_1p32V_m40C.spef || status=1; \
	echo "signoff: $$( [ $$status = 0 ] && echo every part passed || echo some parts failed, see above)"; exit $$status

# The project's checks of both routed layouts: route checks with the router's overflow, spare cells,
# identity bits, the mode rounds' case analysis, and the metal fill's clearance and its bound on timing
LAYOUT_CHECKS = route-checks-frp_partition route-checks-frp_top spare-check-frp_partition spare-check-frp_top \
  identity-check mode-leftovers fill-clearance-frp_partition fill-clearance-frp_top fill-bound-frp_partition \
  fill-bound-frp_top read-clear-paths abstract-check
.PHONY: layout-checks
layout-checks: $(LAYOUT_CHECKS)

# Final netlists: the chains traced and shifted, MBIST through the TAP, the control outputs from an
# unknown start, and a scan capture across the three domains. The top's netlist is read with each
# partition instance filled in by the partition's.
# Each check writes a report under $(B)/reports that ends in PASS or FAIL. MBIST_FAULT=13:255:37:1 puts
# a stuck cell into macro 13 (macro:address:bit:value), and the run then passes only if that macro alone
# fails (mbist-fault, with MBIST_EXPECT to name another macro). CAPTURE_FAULT=extra_pulse puts a third pulse
# onto the core root in capture, a run that must fail.
FINAL_NETLIST_frp_top ?= $(TOP_HANDOFF)/frp_top.v
FINAL_NETLIST_frp_partition ?= $(B)/frp_partition/handoff/frp_partition.v
NETSIM = $(B)/netsim
SCAN_DIR = $(B)/scan
CELL_MODELS = $(PLATFORM_DIR)/verilog/sg13g2_stdcell.v
NETSIM_FILES = $(CELL_MODELS) tb/sram_fault_pkg.sv tb/sram_model.sv $(FINAL_NETLIST_frp_partition) $(FINAL_NETLIST_frp_top) \
  tests/netlist/netlist_harness.sv
SCAN_DEFINITIONS = $(PYTHON) scripts/scan_definitions.py --top $(FINAL_NETLIST_frp_top) \
  --partition $(FINAL_NETLIST_frp_partition) --cells $(CELL_MODELS) $(PLATFORM_DIR)/verilog/$(MACRO).v
MBIST_FAULT ?=
CAPTURE_FAULT ?=
# Revision fields of the identity that the MBIST runs read over the TAP, by default those that the bench runs
# of design.json give. A netlist of another revision needs its own, e.g. IDCODE_VERSION=2 ID_REVISION=0101.
IDCODE_VERSION ?= $(firstword $(shell grep -o '+idcode_version=[0-9A-Fa-f]*' design.json | cut -d= -f2))
ID_REVISION ?= $(firstword $(shell grep -o '+id_revision=[0-9A-Fa-f]*' design.json | cut -d= -f2))
IDENTITY_PLUSARGS = +idcode_version=$(IDCODE_VERSION) +id_revision=$(ID_REVISION)

.PHONY: scan-shift mbist-netlist mbist-fault xcheck scan-capture netlist-checks
scan-shift:
	@mkdir -p $(SCAN_DIR) $(B)/reports
	@$(SCAN_DEFINITIONS) --out $(SCAN_DIR) --report $(B)/reports/scan_shift.txt \
	  || { echo "scan-shift: FAIL" | tee -a $(B)/reports/scan_shift.txt; exit 1; }
	@$(NETSIM_CMD) scan-shift $(NETSIM)/scan_shift $(B)/reports/scan_shift.txt scan_shift_tb $(NETSIM_FILES) \
	  tests/netlist/scan_shift_tb.sv +lengths=$(SCAN_DIR)/scan_lengths.hex

mbist-netlist:
	@mkdir -p $(B)/reports
	@echo "MBIST through the TAP on $(FINAL_NETLIST_frp_top) with $(FINAL_NETLIST_frp_partition)" > $(B)/reports/mbist_netlist.txt
	@$(NETSIM_CMD) mbist-netlist $(NETSIM)/mbist $(B)/reports/mbist_netlist.txt mbist_tb $(NETSIM_FILES) \
	  tb/frp_tb_pkg.sv tb/tap_host.sv tests/netlist/mbist_tb.sv $(IDENTITY_PLUSARGS) $(if $(MBIST_FAULT),+fault=$(MBIST_FAULT))

MBIST_FAULT_CASE = 13:255:37:1
MBIST_EXPECT ?= $(firstword $(subst :, ,$(MBIST_FAULT_CASE)))
mbist-fault:
	@mkdir -p $(B)/reports
	@echo "MBIST with a stuck cell at $(MBIST_FAULT_CASE), macro $(MBIST_EXPECT) alone expected to fail, on" \
	  "$(FINAL_NETLIST_frp_top) with $(FINAL_NETLIST_frp_partition)" > $(B)/reports/mbist_fault.txt
	@$(NETSIM_CMD) mbist-fault $(NETSIM)/mbist_fault $(B)/reports/mbist_fault.txt mbist_tb $(NETSIM_FILES) \
	  tb/frp_tb_pkg.sv tb/tap_host.sv tests/netlist/mbist_tb.sv $(IDENTITY_PLUSARGS) +fault=$(MBIST_FAULT_CASE) \
	  +expect_fail=$$(printf '%06x' $$((1 << $(MBIST_EXPECT))))

# The X check shifts zeros through the longest traced chain before it reads scan_out
xcheck:
	@mkdir -p $(NETSIM)/xcheck $(B)/reports
	@echo "Control outputs from an unknown start on $(FINAL_NETLIST_frp_top) with $(FINAL_NETLIST_frp_partition)" \
	  > $(B)/reports/xcheck.txt
	@$(SCAN_DEFINITIONS) --out $(NETSIM)/xcheck --report $(NETSIM)/xcheck/chains.txt > /dev/null \
	  || { echo "chains not traced" >> $(B)/reports/xcheck.txt; echo "xcheck: FAIL" | tee -a $(B)/reports/xcheck.txt; exit 1; }
	@$(NETSIM_CMD) xcheck $(NETSIM)/xcheck $(B)/reports/xcheck.txt xcheck_tb $(NETSIM_FILES) \
	  tests/netlist/xcheck_tb.sv +lengths=$(NETSIM)/xcheck/scan_lengths.hex

# Load, capture and unload, with the flops that the bench loads or checks found by name in the traced chains
scan-capture:
	@mkdir -p $(NETSIM)/capture $(B)/reports
	@echo "Scan capture across the three domains on $(FINAL_NETLIST_frp_top) with $(FINAL_NETLIST_frp_partition)" \
	  > $(B)/reports/scan_capture.txt
	@$(SCAN_DEFINITIONS) --out $(NETSIM)/capture --report $(NETSIM)/capture/chains.txt > /dev/null \
	  && $(PYTHON) scripts/capture_flops.py $(NETSIM)/capture/scan_chains.json $(NETSIM)/capture/flops.txt \
	  $(NETSIM)/capture/domains.txt \
	  >> $(B)/reports/scan_capture.txt \
	  || { echo "chains not traced or flops not found" >> $(B)/reports/scan_capture.txt; echo "scan-capture: FAIL" | tee -a $(B)/reports/scan_capture.txt; exit 1; }
	@$(NETSIM_CMD) scan-capture $(NETSIM)/capture $(B)/reports/scan_capture.txt capture_tb $(NETSIM_FILES) \
	  tests/netlist/capture_tb.sv +lengths=$(NETSIM)/capture/scan_lengths.hex +flops=$(NETSIM)/capture/flops.txt \
	  +domains=$(NETSIM)/capture/domains.txt \
	  $(if $(CAPTURE_FAULT),+fault=$(CAPTURE_FAULT))

scan-shift mbist-netlist mbist-fault xcheck scan-capture: $(FINAL_NETLIST_frp_top) $(FINAL_NETLIST_frp_partition)

netlist-checks:
	@status=0; for check in scan-shift mbist-netlist mbist-fault xcheck scan-capture; do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# Antenna check of the top's GDS with a stricter copy of the kit's deck, outside CI since it takes over half an
# hour. It reads whatever GDS the build holds and never builds one.
ANTENNA_GDS ?= $(B)/frp_top/final.gds
ANTENNA_ALLOW ?= 220
ANTENNA_TOP_DEF ?= $(B)/frp_top/final.def
.PHONY: antenna-strict
antenna-strict:
	@mkdir -p $(B)/reports
	nice $(PYTHON) scripts/antenna_strict.py --gds $(ANTENNA_GDS) --top frp_top --work $(B)/antenna_strict \
	  --summary $(B)/reports/antenna_strict.txt --threads $(THREADS) --allow $(ANTENNA_ALLOW) \
	  --top-def $(ANTENNA_TOP_DEF) --block-def $(B)/frp_partition/final.def --lef $(LEFS_frp_top)

# Space between two wide lines under the kit's wide-line spacing rules, on the top's merged GDS. The kit's deck,
# which sign-off runs, reports these rules only beside a narrow line. It reads whatever GDS the build holds.
WIDE_SPACING_GDS ?= $(B)/frp_top/final.gds
KIT_DRC_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json \
  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
.PHONY: wide-spacing
wide-spacing:
	@mkdir -p $(B)/reports
	$(PYTHON) scripts/wide_spacing.py $(WIDE_SPACING_GDS) --top frp_top --rules $(KIT_DRC_RULES) \
	  --threads $(THREADS) --summary $(B)/reports/wide_spacing.txt

# The netlist simulations on the final netlists, each run even where one before it failed, and their key lines
# in $(B)/reports/test_results.txt. The old reports go first, so that a check that stops early leaves none.
TEST_REPORTS = scan_shift scan_capture mbist_netlist mbist_fault xcheck
.PHONY: test-results
test-results:
	@mkdir -p $(B)/reports
	@rm -f $(foreach report,$(TEST_REPORTS),$(B)/reports/$(report).txt) $(B)/reports/test_results.txt
	@status=0; $(MAKE) --no-print-directory netlist-checks MBIST_FAULT= CAPTURE_FAULT= || status=1; \
	$(PYTHON) scripts/test_results.py $(B)/reports/test_results.txt $(B)/reports || status=1; exit $$status

# Timing in every mode, each in a session of its own: of the placement, or of a later stage with
# MODES_STAGE=cts or MODES_STAGE=route
MODES = func shift capture mbist
MODES_STAGE ?= place
%-modes: $(B)/%/$(MODES_STAGE).odb
	@for mode in $(MODES); do \
	  DESIGN_NAME=$* RESULTS_DIR=$(B)/$* MODE=$$mode STAGE=$(MODES_STAGE) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS) $(VIEW_LEFS_$*)" \
	    SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(VIEW_LIBS_$*)" \
	    $(PNR_CMD) flow/mode_timing.tcl > $(B)/$*/reports/$(MODES_STAGE)_$$mode.txt 2>&1 || exit 1; \
	  grep '^mode ' $(B)/$*/reports/$(MODES_STAGE)_$$mode.txt || { tail -5 $(B)/$*/reports/$(MODES_STAGE)_$$mode.txt; exit 1; }; \
	done

# Hand-off views of the partition: GDS, LEF, timing views and parasitics at each corner, the netlist, and
# the constraints of each mode as the built tree gives them
HANDOFF = $(B)/frp_partition/handoff
HANDOFF_INPUTS = $(B)/frp_partition/route.odb $(PARASITICS)/frp_partition_slow.spef flow/partition/handoff.tcl \
  $(wildcard constraints/frp_partition/*.sdc)

define handoff_run
	@mkdir -p $(HANDOFF) $(B)/frp_partition/logs
	DESIGN_NAME=frp_partition RESULTS_DIR=$(B)/frp_partition HANDOFF_DIR=$(HANDOFF) MODE=$(1) \
	  SPEF_FILE=$(PARASITICS)/frp_partition_slow.spef $(2) \
	  $(PNR_CMD) flow/partition/handoff.tcl > $(B)/frp_partition/logs/handoff_$(1).log 2>&1 \
	  || (tail -20 $(B)/frp_partition/logs/handoff_$(1).log; exit 1)
endef

$(HANDOFF)/frp_partition.v $(HANDOFF)/frp_partition_func.sdc &: $(HANDOFF_INPUTS)
	$(call handoff_run,func,NETLIST_FILE=$(HANDOFF)/frp_partition.v)

$(HANDOFF)/frp_partition_%.sdc: $(HANDOFF_INPUTS)
	$(call handoff_run,$*)

$(HANDOFF)/frp_partition.gds: $(B)/frp_partition/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/frp_partition.lef: $(VIEWS)/frp_partition.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/frp_partition_%.lib: $(VIEWS)/frp_partition_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/frp_partition_%.spef: $(PARASITICS)/frp_partition_%.spef
	@mkdir -p $(@D)
	cp $< $@

frp_partition-handoff: $(HANDOFF)/frp_partition.gds $(HANDOFF)/frp_partition.lef $(HANDOFF)/frp_partition.v \
  $(foreach corner,slow typ fast,$(HANDOFF)/frp_partition_$(corner).lib $(HANDOFF)/frp_partition_$(corner).spef) \
  $(foreach mode,$(MODES),$(HANDOFF)/frp_partition_$(mode).sdc) ;

# Scan definitions of both levels for the hand-off, traced from the hand-off netlists
SCAN_HANDOFF = $(TOP_HANDOFF)/scan_definitions_frp_top.txt $(HANDOFF)/scan_definitions_frp_partition.txt
$(SCAN_HANDOFF) &: $(TOP_HANDOFF)/frp_top.v $(HANDOFF)/frp_partition.v scripts/scan_definitions.py
	@mkdir -p $(B)/scan_handoff
	$(PYTHON) scripts/scan_definitions.py --top $(TOP_HANDOFF)/frp_top.v --partition $(HANDOFF)/frp_partition.v \
	  --cells $(CELL_MODELS) $(PLATFORM_DIR)/verilog/$(MACRO).v --out $(B)/scan_handoff --report $(B)/scan_handoff/chains.txt
	cp $(B)/scan_handoff/scan_definitions_frp_top.txt $(TOP_HANDOFF)/
	cp $(B)/scan_handoff/scan_definitions_frp_partition.txt $(HANDOFF)/

scan-handoff: $(SCAN_HANDOFF) ;

# Every hand-off view of both levels, each checked for what it must hold, into $(B)/reports/handoff.txt
.PHONY: handoff
handoff: frp_partition-handoff frp_top-handoff scan-handoff
	@mkdir -p $(B)/reports
	$(PYTHON) scripts/handoff_check.py $(B)/reports/handoff.txt frp_partition:$(HANDOFF):8 frp_top:$(TOP_HANDOFF):32

# Checks of a routed level for continuous integration: the layout in one session, then each mode in its own,
# into one report that the gate holds to signoff/pending, and the global router's overflow from the route log
VIEW_FAST_LIBS_frp_top = $(VIEWS)/frp_partition_fast.lib
route-checks-frp_top: $(VIEW_FAST_LIBS_frp_top)
route-checks-%: $(B)/%/route.odb
	@rm -f $(B)/$*/reports/route_checks.txt
	@status=0; for mode in "" $(MODES); do \
	  DESIGN_NAME=$* RESULTS_DIR=$(B)/$* REPORTS_DIR=$(B)/$*/reports MODE=$$mode \
	    SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(VIEW_LIBS_$*)" FAST_LIB_FILES="$(FAST_LIB_FILES) $(VIEW_FAST_LIBS_$*)" \
	    $(PNR_CMD) flow/route_checks.tcl >> $(B)/$*/reports/route_checks.txt 2>&1 || status=1; \
	done; \
	$(PYTHON) scripts/flow_gate.py $* $(B)/$*/reports/route_checks.txt signoff/pending $(MODES) || status=1; \
	$(ROUTE_OVERFLOW_CMD) $* $(B)/$*/logs/route.log signoff/pending > $(B)/$*/reports/route_overflow.txt || status=1; \
	cat $(B)/$*/reports/route_overflow.txt; exit $$status

# Each level's abstract against release 1.1's: outline, pins, pin shapes and pin order, so that the chip sees the
# same block and the top's floorplan the same partition
.PHONY: abstract-check partition-abstract-check top-abstract-check
abstract-check: partition-abstract-check top-abstract-check

# The partition's passing comparison is kept, and the top's floorplan waits for it, since every top stage reads the
# partition's LEF
PARTITION_ABSTRACT = doc/releases/release_1_1_partition_abstract.txt
$(B)/frp_partition/abstract_check.txt: $(VIEWS)/frp_partition.lef $(PARTITION_ABSTRACT) scripts/abstract_compare.py
	@rm -f $@
	@mkdir -p $(B)/frp_partition/reports
	@$(PYTHON) scripts/abstract_compare.py compare $(PARTITION_ABSTRACT) $< > $(B)/frp_partition/reports/abstract_check.txt; \
	  status=$$?; cat $(B)/frp_partition/reports/abstract_check.txt; [ $$status = 0 ] && cp $(B)/frp_partition/reports/abstract_check.txt $@

partition-abstract-check: $(B)/frp_partition/abstract_check.txt
	@tail -1 $<
$(B)/frp_top/floorplan.sha: | $(B)/frp_partition/abstract_check.txt

top-abstract-check: $(TOP_HANDOFF)/frp_top.lef scripts/abstract_compare.py
	@mkdir -p $(B)/frp_top/reports
	@$(PYTHON) scripts/abstract_compare.py compare doc/releases/release_1_1_top_abstract.txt $< \
	  > $(B)/frp_top/reports/abstract_check.txt; status=$$?; cat $(B)/frp_top/reports/abstract_check.txt; exit $$status

# The read-clear path: setup and hold at the DUMP_COUNT register's data inputs on the flow's extraction of the
# routed top. A metal change's record (CHANGE_RECORD, ROUTE_LIST) adds the paths through its new nets.
.PHONY: read-clear-paths
read-clear-paths: $(B)/frp_top/route.odb flow/top/changed_paths.tcl
	@mkdir -p $(B)/frp_top/reports
	DATABASE=$< SPEF_SLOW=$(B)/frp_top/final_slow.spef SPEF_FAST=$(B)/frp_top/final_fast.spef \
	  CHANGE_RECORD=$(CHANGE_RECORD) ROUTE_LIST=$(ROUTE_LIST) SDC_FILE=$(SDC_frp_top) \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(VIEW_LIBS_frp_top)" FAST_LIB_FILES="$(TOP_FAST_LIB_FILES)" \
	  $(PNR_CMD) flow/top/changed_paths.tcl > $(B)/frp_top/logs/read_clear_paths.log 2>&1 \
	  || { tail -5 $(B)/frp_top/logs/read_clear_paths.log; exit 1; }
	@sed -n 's/^changed_paths //p' $(B)/frp_top/logs/read_clear_paths.log | tee $(B)/frp_top/reports/read_clear_paths.txt
	@if awk '$$2 == "setup" || $$2 == "hold" { if ($$3 < 0) bad = 1 } END { exit !bad }' $(B)/frp_top/reports/read_clear_paths.txt; \
	  then echo "read-clear paths: FAIL, negative slack"; exit 1; else echo "read-clear paths: PASS"; fi

# Bound on what the metal fill, which sign-off's extraction does not read, costs the worst paths: every mode
# at both corners, with the fill left out and with it grounded. The partition's bound also takes the top's
# TopMetal1 and TopMetal2 fill over all its copies.
fill-bound-frp_partition: $(B)/frp_top/route.odb
fill-bound-frp_top: $(VIEW_FAST_LIBS_frp_top)
fill-bound-%: $(B)/%/route.odb scripts/fill_bound.py flow/fill_bound.tcl
	ADDITIONAL_LEFS="$(ADDITIONAL_LEFS) $(VIEW_LEFS_$*)" $(PYTHON) scripts/fill_bound.py --level $* \
	  --def $(B)/$*/final.def --modes $(MODES) --jobs $(THREADS) --out $(B)/$*/fill_bound \
	  --slow-libs $(SLOW_LIB_FILES) $(VIEW_LIBS_$*) --fast-libs $(FAST_LIB_FILES) $(VIEW_FAST_LIBS_$*) \
	  $(if $(filter frp_partition,$*),--above $(B)/frp_top/final.def)

# Clearance of the metal fill in a level's DEF from other metal and from the clock wires
fill-clearance-%: $(B)/%/route.odb scripts/fill_clearance.py
	$(PYTHON) scripts/fill_clearance.py $(B)/$*/final.def $(PLATFORM_DIR)/sg13g2.map $(LEFS_$*) | tee $(B)/$*/reports/fill_clearance.txt
	@tail -1 $(B)/$*/reports/fill_clearance.txt | grep -qx PASS

# Flat timing and the targets that sign-off doesn't measure, on the routed partition and on the top's
# latest layout: routed once it has its SPEF, else placed, with wires estimated from the placement. Each
# prints its figures and a PASS or FAIL line; `make -k metrics` runs them all. Any input can be given on the
# command line, such as METRICS_PARTITION_SPEF_slow with sign-off's extraction at that corner.
METRICS = $(B)/metrics
METRICS_TOP_ROUTED = $(wildcard $(B)/frp_top/final.spef)
METRICS_PARTITION_DB ?= $(B)/frp_partition/route.odb
METRICS_PARTITION_DEF ?= $(B)/frp_partition/final.def
METRICS_PARTITION_SPEF ?= $(B)/frp_partition/final.spef
METRICS_TOP_DB ?= $(if $(METRICS_TOP_ROUTED),$(B)/frp_top/route.odb,$(B)/frp_top/place.odb)
METRICS_TOP_DEF ?= $(if $(METRICS_TOP_ROUTED),$(B)/frp_top/final.def,$(B)/frp_top/place.def)
METRICS_TOP_SPEF ?= $(if $(METRICS_TOP_ROUTED),$(B)/frp_top/final.spef,$(METRICS)/frp_top_estimated.spef)
METRICS_PARTITION_SPEF_slow ?= $(METRICS_PARTITION_SPEF)
METRICS_PARTITION_SPEF_fast ?= $(METRICS_PARTITION_SPEF)
METRICS_TOP_SPEF_slow ?= $(METRICS_TOP_SPEF)
METRICS_TOP_SPEF_fast ?= $(METRICS_TOP_SPEF)
METRICS_LEFS = $(LEFS_frp_top)
CORNER_LIBS_slow = $(SLOW_LIB_FILES)
CORNER_LIBS_fast = $(FAST_LIB_FILES)

.PHONY: flat-timing metrics metrics-hold metrics-scan-chains metrics-scan-wiring metrics-utilization metrics-clocks metrics-ir
# The netlists are written afresh each time (a few seconds), and the layout stages are never remade from here
$(METRICS)/frp_partition.v: FORCE
	@mkdir -p $(@D)
	SLOW_LIB_FILES="$(SLOW_LIB_FILES)" DATABASE=$(METRICS_PARTITION_DB) NETLIST_FILE=$@ \
	  $(PNR_CMD) flow/flat_netlist.tcl > $(METRICS)/netlist_partition.log 2>&1 || (tail -5 $(METRICS)/netlist_partition.log; exit 1)

$(METRICS)/frp_top.v: FORCE
	@mkdir -p $(@D)
	SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(VIEW_LIBS_frp_top)" DATABASE=$(METRICS_TOP_DB) NETLIST_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(if $(METRICS_TOP_ROUTED),,ESTIMATED_SPEF=$(METRICS)/frp_top_estimated.spef) \
	  $(PNR_CMD) flow/flat_netlist.tcl > $(METRICS)/netlist_top.log 2>&1 || (tail -5 $(METRICS)/netlist_top.log; exit 1)

$(METRICS)/frp_top_estimated.spef: $(METRICS)/frp_top.v ;

# One session a mode and corner
FLAT_RUNS = $(foreach corner,slow fast,$(foreach mode,$(MODES),$(METRICS)/flat/$(mode)_$(corner).txt))
$(METRICS)/flat/%.txt: $(METRICS)/frp_partition.v $(METRICS)/frp_top.v $(METRICS_TOP_SPEF) FORCE
	@mkdir -p $(@D)
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	  CORNER_LIB_FILES="$(CORNER_LIBS_$(lastword $(subst _, ,$*)))" \
	  PARTITION_NETLIST=$(METRICS)/frp_partition.v TOP_NETLIST=$(METRICS)/frp_top.v \
	  PARTITION_SPEF=$(METRICS_PARTITION_SPEF_$(lastword $(subst _, ,$*))) TOP_SPEF=$(METRICS_TOP_SPEF_$(lastword $(subst _, ,$*))) \
	  $(PNR_CMD) flow/flat_timing.tcl > $@ 2>&1 || (tail -5 $@; exit 1)

flat-timing: $(FLAT_RUNS)
	@echo "partition $(METRICS_PARTITION_DB) with $(METRICS_PARTITION_SPEF_slow) (slow) and $(METRICS_PARTITION_SPEF_fast) (fast)"
	@echo "top $(METRICS_TOP_DB) with $(METRICS_TOP_SPEF_slow) (slow) and $(METRICS_TOP_SPEF_fast) (fast)"
	@$(PYTHON) scripts/flat_summary.py $^ > $(METRICS)/flat_timing.txt; status=$$?; cat $(METRICS)/flat_timing.txt; exit $$status

metrics-hold:
	$(PYTHON) scripts/hold_cells.py $(METRICS_PARTITION_DEF) $(METRICS_TOP_DEF) -- $(METRICS_LEFS)

metrics-scan-chains:
	$(PYTHON) scripts/scan_metrics.py chains $(METRICS_PARTITION_DEF) $(METRICS_TOP_DEF) -- $(METRICS_LEFS)

metrics-scan-wiring:
	$(PYTHON) scripts/scan_metrics.py wiring $(METRICS_PARTITION_DEF) $(METRICS_TOP_DEF) -- $(METRICS_LEFS)

metrics-utilization:
	$(PYTHON) scripts/utilization.py flow/partition/targets.toml $(METRICS_PARTITION_DEF) -- $(LEFS_frp_partition)

metrics-clocks:
	@mkdir -p $(METRICS)
	@for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIB_FILES)"; spef=$(METRICS_PARTITION_SPEF_slow); \
	  else libs="$(FAST_LIB_FILES)"; spef=$(METRICS_PARTITION_SPEF_fast); fi; \
	  CORNER=$$corner CORNER_LIB_FILES="$$libs" DATABASE=$(METRICS_PARTITION_DB) SPEF_FILE=$$spef \
	    SDC_FILE=constraints/frp_partition/func.sdc $(PNR_CMD) flow/clock_metrics.tcl > $(METRICS)/clocks_$$corner.txt 2>&1 \
	    || { tail -5 $(METRICS)/clocks_$$corner.txt; exit 1; }; \
	done
	$(PYTHON) scripts/clock_summary.py $(METRICS)/clocks_slow.txt $(METRICS)/clocks_fast.txt

# IR drop at both levels in scan shift and in the correlation workload. A level's workload power is its
# sign-off power report (power/instances.tsv of its sign-off run); without one, a stated estimate stands in and
# the check fails. Each partition instance at the top draws the partition's total of the same case. OpenROAD
# itself runs these steps, since the place-and-route tool can't take an instance's power.
METRICS_PARTITION_POWER ?= $(B)/signoff/frp_partition/power/instances.tsv
METRICS_TOP_POWER ?= $(B)/signoff/frp_top/power/instances.tsv
IR_TABLE_frp_partition_shift = $(METRICS)/ir/frp_partition_shift.tsv
IR_TABLE_frp_top_shift = $(METRICS)/ir/frp_top_shift.tsv
IR_TABLE_frp_partition_correlation = $(or $(wildcard $(METRICS_PARTITION_POWER)),$(METRICS)/ir/frp_partition_estimate.tsv)
IR_TABLE_frp_top_correlation = $(or $(wildcard $(METRICS_TOP_POWER)),$(METRICS)/ir/frp_top_estimate.tsv)
IR_ENV_frp_partition = DEF_FILE=$(METRICS_PARTITION_DEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)"
IR_ENV_frp_top = DEF_FILE=$(METRICS_TOP_DEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS) $(VIEWS)/frp_partition.lef"
POWER_ENV_frp_partition = SPEF_FILE=$(METRICS_PARTITION_SPEF) TYPICAL_LIB_FILES="$(VIEW_LIBS_typ)"
POWER_ENV_frp_top = SPEF_FILE=$(if $(METRICS_TOP_ROUTED),$(METRICS_TOP_SPEF)) \
  TYPICAL_LIB_FILES="$(VIEW_LIBS_typ) $(VIEWS)/frp_partition_typ.lib"
OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)

define power_table
$(METRICS)/ir/$(1)_%.tsv: FORCE
	@mkdir -p $$(@D)
	DESIGN_NAME=$(1) POWER_CASE=$$* POWER_TABLE=$$@ $(IR_ENV_$(1)) $(POWER_ENV_$(1)) \
	  $(OPENROAD) flow/cell_power.tcl > $$(@:.tsv=.log) 2>&1 || (tail -5 $$(@:.tsv=.log); exit 1)
endef
$(foreach level,frp_partition frp_top,$(eval $(call power_table,$(level))))

define ir_run
$(METRICS)/ir/$(1)_$(2).txt: $(IR_TABLE_$(1)_$(2)) $(if $(filter frp_top,$(1)),$(IR_TABLE_frp_partition_$(2))) FORCE
	DESIGN_NAME=$(1) POWER_CASE=$(2) POWER_TABLE=$(IR_TABLE_$(1)_$(2)) $(IR_ENV_$(1)) \
	  $(if $(filter frp_top,$(1)),PARTITION_POWER=$$$$(awk -F'\t' 'NR > 1 {sum += $$$$NF} END {print sum}' $(IR_TABLE_frp_partition_$(2)))) \
	  $(OPENROAD) flow/ir_drop.tcl > $$@ 2>&1 || (tail -5 $$@; exit 1)
endef
$(foreach level,frp_partition frp_top,$(foreach case,shift correlation,$(eval $(call ir_run,$(level),$(case)))))

metrics-ir: $(foreach level,frp_partition frp_top,$(foreach case,shift correlation,$(METRICS)/ir/$(level)_$(case).txt))
	$(PYTHON) scripts/ir_summary.py $^

metrics: metrics-hold metrics-scan-chains metrics-scan-wiring metrics-utilization metrics-clocks metrics-ir

# Power baseline
# The sustained-correlation workload at PAIR_RATE_MSPS MS/s (empty for the full rate), paced by absolute time, on the RTL
# and on the final netlists, each failing unless the bench passes. The netlist run is repeated up to the end of
# the steady window that it printed, for the activity of that window, and each level's power is taken from it
# at sign-off's power corner, in the functional mode, on sign-off's own layout and parasitics. The top counts
# each partition with the partition's power from the same run. `make power-baseline` runs three rates, and
# `make power-correlation` holds the full rate to sign-off's power.
PAIR_RATE_MSPS ?= 5
POWER_RATE = $(if $(PAIR_RATE_MSPS),$(PAIR_RATE_MSPS)msps,full)
POWER = $(B)/power/$(POWER_RATE)
POWER_CORNER ?= typ_1p20V_25C
POWER_SIGNOFF_frp_partition ?= $(SIGNOFF_OUT)/frp_partition
POWER_SIGNOFF_frp_top ?= $(SIGNOFF_OUT)/frp_top
POWER_VIEWS ?= $(VIEWS)
MACRO_LIB = $(PLATFORM_DIR)/lib/$(MACRO)_$(POWER_CORNER).lib
POWER_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(POWER_CORNER).lib $(MACRO_LIB)
POWER_LIBS_frp_partition = $(POWER_LIBS)
POWER_LIBS_frp_top = $(POWER_LIBS) $(POWER_VIEWS)/frp_partition_$(firstword $(subst _, ,$(POWER_CORNER))).lib
POWER_LEFS_frp_partition = $(LEFS_frp_partition)
POWER_LEFS_frp_top = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(POWER_VIEWS)/frp_partition.lef

# The workload run as design.json gives it, and the partition instance whose activity sign-off takes. The
# netlist runs take the identity from make, as the other netlist runs do.
WORKLOAD_RUN := $(shell $(PYTHON) -c 'import json; print(next((run for run in json.load(open("design.json"))["bench"]["plusargs"] if run.split()[0] == "+test=workload"), ""))')
WORKLOAD_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
POWER_PARTITION := $(shell $(PYTHON) -c 'import json; print(json.load(open("designs/frp_partition.json"))["bench"]["instance"].split(".")[-1])')
WORKLOAD_PLUSARGS = $(strip $(WORKLOAD_RUN) $(if $(PAIR_RATE_MSPS),+pair_rate_msps=$(PAIR_RATE_MSPS)))
WORKLOAD_NETLIST_PLUSARGS = $(filter-out +idcode_version=% +id_revision=%,$(WORKLOAD_PLUSARGS)) $(IDENTITY_PLUSARGS)
POWER_SCOPE_frp_partition = frp_tb/dut/$(POWER_PARTITION)
POWER_SCOPE_frp_top = frp_tb/dut
WORKLOAD_FILES = $(CELL_MODELS) tb/sram_fault_pkg.sv tb/sram_model.sv $(FINAL_NETLIST_frp_partition) \
  $(FINAL_NETLIST_frp_top) tb/frp_tb_pkg.sv tb/reg_host.sv tb/tap_host.sv tb/frp_tb.sv
WORKLOAD_LOG = $(POWER)/netsim/workload-netlist.log
WINDOW = $$(sed -n 's/^FIGURE steady_start_ns //p' $(1)) $$(sed -n 's/^FIGURE steady_end_ns //p' $(1))

.PHONY: workload-rtl workload-netlist macro-power block-power power power-baseline power-correlation
workload-rtl:
	@mkdir -p $(POWER)
	@test -n "$(WORKLOAD_RUN)" || { echo "design.json has no workload run"; exit 1; }
	@BUILD_DIR=$(CURDIR)/$(B)/workload_rtl tb/run_verilator.sh "$(WORKLOAD_PLUSARGS)" > $(POWER)/workload_rtl.txt; \
	  status=$$?; cat $(POWER)/workload_rtl.txt; exit $$status

# One netlist run of the workload into folder $(1), from the sources $(2) with the netlists $(3), and the
# activity of its steady window. The run is redone when the netlists, the bench or its runs change, so that
# power-correlation after power-baseline reuses the full-rate run instead of simulating it again.
define workload_activity
$(1)/workload.saif: $(2) design.json tools/activity.sh tools/netsim.sh
	@mkdir -p $(1)/netsim
	@test -n "$(WORKLOAD_RUN)" || { echo "design.json has no workload run"; exit 1; }
	@echo "Workload $(WORKLOAD_NETLIST_PLUSARGS) on $(3)" > $(1)/workload_netlist.txt
	@$(NETSIM_CMD) workload-netlist $(1)/netsim $(1)/workload_netlist.txt frp_tb $(2) \
	  $(WORKLOAD_NETLIST_PLUSARGS) +period_ns=$(WORKLOAD_PERIOD)
	@grep '^FIGURE' $(1)/netsim/workload-netlist.log | tee -a $(1)/workload_netlist.txt
	@$(ACTIVITY_CMD) $(1)/netsim/workload-netlist.log $$@ $(subst /,.,$(POWER_SCOPE_frp_top)) $(1)/netsim frp_tb $(2) \
	  $(WORKLOAD_NETLIST_PLUSARGS) +period_ns=$(WORKLOAD_PERIOD) >> $(1)/workload_netlist.txt; \
	  status=$$$$?; tail -1 $(1)/workload_netlist.txt; exit $$$$status
endef
$(eval $(call workload_activity,$(POWER),$(WORKLOAD_FILES),$(FINAL_NETLIST_frp_top) with $(FINAL_NETLIST_frp_partition)))

workload-netlist: $(POWER)/workload.saif ;

$(POWER)/activity_%.tsv: $(POWER)/workload.saif scripts/saif_activity.py
	@$(PYTHON) scripts/saif_activity.py $< $(POWER_SCOPE_$*) $@ --window-ns $(call WINDOW,$(WORKLOAD_LOG))

# Each level in two sessions: the mode's port settings and clock network with its clocks, then the power
# without them, so that every pin keeps the run's own activity
POWER_ENV = LEF_FILES="$(POWER_LEFS_$*)" CORNER_LIB_FILES="$(POWER_LIBS_$*)" CORNER=$(POWER_CORNER) \
  DEF_FILE=$(POWER_SIGNOFF_$*)/layout/final.def SPEF_FILE=$(POWER_SIGNOFF_$*)/parasitics/$(POWER_CORNER).spef \
  DESIGN_NAME=$* POWER_DIR=$(@D)
define power_sessions
	@mkdir -p $(@D)
	@echo "power of $* at $(POWER_CORNER) from $< into $(@D)"
	@$(1) SDC_FILE=$(SDC_$*) $(OPENROAD) flow/power_groups.tcl > $(@D)/groups.log 2>&1 \
	  || { tail -5 $(@D)/groups.log; exit 1; }
	@$(1) ACTIVITY_FILE=$< RUN_LOG=$(2) BLOCK_RUNS="$(BLOCK_RUNS)" \
	  $(OPENROAD) flow/workload_power.tcl > $(@D)/power.log 2>&1 || { tail -5 $(@D)/power.log; exit 1; }
	@grep '^activity on\|^power \|^groups:' $(@D)/power.log
endef
$(POWER)/frp_top/report.json: $(POWER)/frp_partition/report.json
$(POWER)/frp_top/report.json: private BLOCK_RUNS = frp_partition $(POWER)/frp_partition/report.json
$(foreach level,frp_partition frp_top,$(eval $(POWER)/$(level)/report.json: $(POWER_SIGNOFF_$(level))/report.json))
$(POWER)/%/report.json: $(POWER)/activity_%.tsv flow/power_groups.tcl flow/workload_power.tcl
	$(call power_sessions,$(POWER_ENV),$(WORKLOAD_LOG))

power-%: $(POWER)/%/report.json scripts/power_split.py
	@$(PYTHON) scripts/power_split.py $(POWER)/$* --netlist $(POWER)/$*/netlist.v --out $(POWER)/$*/units.tsv \
	  > $(POWER)/$*/split.txt; status=$$?; cat $(POWER)/$*/split.txt; exit $$status

# Macro reads and writes, counted on each macro's enable pins over the steady window, against the bench's
# figures, and their power at the Liberty's energy per read and write
define macro_accesses
	@$(PYTHON) scripts/macro_power.py $(MACRO_LIB) $(1) $< --netlist $(2) --period-ns $(WORKLOAD_PERIOD) --out $@ \
	  > $(@D)/macro_power.txt; status=$$?; cat $(@D)/macro_power.txt; exit $$status
endef
$(POWER)/accesses.json: $(POWER)/workload.saif scripts/macro_power.py scripts/saif_activity.py
	$(call macro_accesses,$(WORKLOAD_LOG),$(FINAL_NETLIST_frp_partition))

macro-power: $(POWER)/accesses.json ;

# Block power: each level's power with its macros at the counted accesses, held to the targets at full rate
# and at 5 MS/s. Sign-off's own power_mw is counted the same way beside it at full rate.
BLOCK_MAX_full = frp_partition=86 frp_top=365
BLOCK_MAX_5msps = frp_partition=29 frp_top=130
block-power: $(POWER)/accesses.json $(POWER)/frp_partition/report.json $(POWER)/frp_top/report.json scripts/block_power.py
	@$(PYTHON) scripts/block_power.py $< --partition-run $(POWER)/frp_partition --top-run $(POWER)/frp_top \
	  --instance $(POWER_PARTITION) $(foreach bound,$(BLOCK_MAX_$(POWER_RATE)),--max $(bound)) \
	  $(if $(PAIR_RATE_MSPS),,--signoff frp_partition=$(POWER_SIGNOFF_frp_partition) --signoff frp_top=$(POWER_SIGNOFF_frp_top)) \
	  --out $(POWER)/block.json > $(POWER)/block.txt; status=$$?; cat $(POWER)/block.txt; exit $$status

power: workload-rtl power-frp_partition power-frp_top block-power

# The third rate gives the idle floor and the energy per pair from a straight line through the three. The
# bench's watchdog ends the workload at 200 us, which it reaches below about 2.02 MS/s, so the lowest round
# rate with some margin is 2.5 MS/s.
BASELINE_RATES = 5 2.5
power-baseline:
	@mkdir -p $(B)/power
	@rm -f $(foreach rate,$(BASELINE_RATES),$(B)/power/$(rate)msps/block.json) $(B)/power/full/block.json
	@status=0; for rate in $(BASELINE_RATES) ""; do $(MAKE) --no-print-directory power PAIR_RATE_MSPS=$$rate || status=1; done; \
	  $(PYTHON) scripts/power_fit.py $(foreach rate,$(BASELINE_RATES),$(B)/power/$(rate)msps/block.json) \
	    $(B)/power/full/block.json --out $(B)/power/fit.json > $(B)/power/fit.txt || status=1; \
	  cat $(B)/power/fit.txt; exit $$status

power-correlation:
	@$(MAKE) --no-print-directory power-frp_partition power-frp_top PAIR_RATE_MSPS=
	@$(PYTHON) scripts/power_compare.py $(B)/power/full/frp_partition $(POWER_SIGNOFF_frp_partition) \
	  $(B)/power/full/frp_top $(POWER_SIGNOFF_frp_top) > $(B)/power/full/correlation.txt; \
	  status=$$?; cat $(B)/power/full/correlation.txt; exit $$status

# Placement-stage power
# The same power and block count on each level's placed layout in B, with the parasitics estimated from the
# placement, so that each change to the RTL is measured alone before the clock tree. The partition's placed
# netlist runs with the top's RTL of the checkout in PLACE_RTL, and the top's placed netlist with the
# partition's placed one. PLACE_POWER takes the results where B cannot, so that builds of different RTL are
# measured side by side, for example B=../other/build PLACE_POWER=build/other_place.
PLACE_RTL ?= .
PLACE_POWER ?= $(B)/power/place
PLACE_RATE = $(PLACE_POWER)/$(POWER_RATE)
PLACE_LEVELS ?= frp_partition frp_top
PLACE_DB_frp_partition ?= $(B)/frp_partition/place.odb
PLACE_DB_frp_top ?= $(B)/frp_top/place.odb
PLACE_DEF_frp_partition ?= $(B)/frp_partition/place.def
PLACE_DEF_frp_top ?= $(B)/frp_top/place.def
PLACE_NETLIST_LIBS_frp_partition = $(SLOW_LIB_FILES)
PLACE_NETLIST_LIBS_frp_top = $(SLOW_LIB_FILES) $(POWER_VIEWS)/frp_partition_slow.lib
PLACE_PARTITION_NETLIST ?= $(PLACE_POWER)/frp_partition/netlist.v
PLACE_MACRO_NETLIST_frp_partition = $(PLACE_POWER)/frp_partition/netlist.v
PLACE_MACRO_NETLIST_frp_top = $(PLACE_PARTITION_NETLIST)
PLACE_BENCH := $(shell $(PYTHON) -c 'import json; print(" ".join("$(PLACE_RTL)/" + name for name in json.load(open("$(PLACE_RTL)/designs/frp_partition.json"))["bench"]["files"]))')
# The top's RTL uses the gated register, which the partition's design files hold and its bench files leave out
PLACE_FILES_frp_partition = $(CELL_MODELS) tb/sram_fault_pkg.sv tb/sram_model.sv $(PLACE_POWER)/frp_partition/netlist.v \
  $(wildcard $(PLACE_RTL)/rtl/gated_register.sv) \
  $(PLACE_BENCH)
PLACE_FILES_frp_top = $(CELL_MODELS) tb/sram_fault_pkg.sv tb/sram_model.sv $(PLACE_PARTITION_NETLIST) \
  $(PLACE_POWER)/frp_top/netlist.v tb/frp_tb_pkg.sv tb/reg_host.sv tb/tap_host.sv tb/frp_tb.sv
PLACE_ENV = LEF_FILES="$(POWER_LEFS_$*)" CORNER_LIB_FILES="$(POWER_LIBS_$*)" CORNER=$(POWER_CORNER) \
  DEF_FILE=$(PLACE_DEF_$*) DESIGN_NAME=$* POWER_DIR=$(@D)

# A placed database and the DEF that its stage wrote beside it are read, never remade from here, and the
# netlist is written again only when they changed. Fill and decap cells are left out of the netlist, which
# the simulator alone reads. The power sessions read the DEF, since the OpenROAD release that runs them
# cannot read a database that the router wrote.
define place_netlist
$(PLACE_POWER)/$(1)/place.sha: FORCE
	@test -f $(PLACE_DB_$(1)) -a -f $(PLACE_DEF_$(1)) || { echo "no placed layout $(PLACE_DB_$(1)) with its DEF"; exit 1; }
	@$(STAMP) $$@ $(PLACE_DB_$(1)) $(PLACE_DEF_$(1))

$(PLACE_POWER)/$(1)/netlist.v: $(PLACE_POWER)/$(1)/place.sha flow/flat_netlist.tcl
	SLOW_LIB_FILES="$(PLACE_NETLIST_LIBS_$(1))" DATABASE=$(PLACE_DB_$(1)) NETLIST_FILE=$$@ \
	  $(PNR_CMD) flow/flat_netlist.tcl > $$(@D)/netlist.log 2>&1 || (tail -5 $$(@D)/netlist.log; exit 1)

$(PLACE_RATE)/$(1)/activity.tsv: $(PLACE_RATE)/$(1)/workload.saif scripts/saif_activity.py
	@$(PYTHON) scripts/saif_activity.py $$< $(POWER_SCOPE_$(1)) $$@ \
	  --window-ns $$(call WINDOW,$(PLACE_RATE)/$(1)/netsim/workload-netlist.log)

$(PLACE_RATE)/$(1)/accesses.json: $(PLACE_RATE)/$(1)/workload.saif scripts/macro_power.py scripts/saif_activity.py
	$$(call macro_accesses,$(PLACE_RATE)/$(1)/netsim/workload-netlist.log,$(PLACE_MACRO_NETLIST_$(1)))
endef
$(foreach level,frp_partition frp_top,$(eval $(call place_netlist,$(level))))
$(eval $(call workload_activity,$(PLACE_RATE)/frp_partition,$(PLACE_FILES_frp_partition),$(PLACE_POWER)/frp_partition/netlist.v with the top's RTL in $(PLACE_RTL)))
$(eval $(call workload_activity,$(PLACE_RATE)/frp_top,$(PLACE_FILES_frp_top),$(PLACE_POWER)/frp_top/netlist.v with $(PLACE_PARTITION_NETLIST)))

$(PLACE_RATE)/frp_top/report.json: $(PLACE_RATE)/frp_partition/report.json
$(PLACE_RATE)/frp_top/report.json: private BLOCK_RUNS = frp_partition $(PLACE_RATE)/frp_partition/report.json
$(PLACE_RATE)/%/report.json: $(PLACE_RATE)/%/activity.tsv $(PLACE_POWER)/%/place.sha flow/power_groups.tcl \
    flow/workload_power.tcl
	$(call power_sessions,$(PLACE_ENV),$(@D)/netsim/workload-netlist.log)

# Each level's split and block figure at the current rate; the top counts each partition at the partition's
# placement-stage figure
.PHONY: place-power
place-power-%: $(PLACE_RATE)/%/accesses.json $(PLACE_RATE)/%/report.json scripts/power_split.py scripts/block_power.py
	@$(PYTHON) scripts/power_split.py $(PLACE_RATE)/$* --netlist $(PLACE_RATE)/$*/netlist.v \
	  --out $(PLACE_RATE)/$*/units.tsv > $(PLACE_RATE)/$*/split.txt; status=$$?; cat $(PLACE_RATE)/$*/split.txt; \
	  [ $$status = 0 ] || exit 1
	@$(PYTHON) scripts/block_power.py $< --partition-run $(PLACE_RATE)/frp_partition --instance $(POWER_PARTITION) \
	  $(if $(filter frp_top,$*),--top-run $(PLACE_RATE)/frp_top) --out $(PLACE_RATE)/$*/block.json \
	  > $(PLACE_RATE)/$*/block.txt; status=$$?; cat $(PLACE_RATE)/$*/block.txt; exit $$status

place-power:
	@status=0; for rate in 5 ""; do for level in $(PLACE_LEVELS); do \
	  $(MAKE) --no-print-directory place-power-$$level PAIR_RATE_MSPS=$$rate || status=1; done; done; exit $$status
