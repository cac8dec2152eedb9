# Revision 2 of the top: a metal-only change on the routed, filled layout of release 1.1

# Patched sources
# The revision's RTL and testbench changes are patches, applied to a copy of rtl/ and tb/. The released
# files stay as they are, so the 1.1 layout is still built from them.
REV2 = $(B)/revision2
REV2_SRC = $(REV2)/src
REV2_PATCHES = eco/revision2_rtl.patch $(wildcard eco/revision2_bench.patch)

$(REV2)/src.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(REV2_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*)

$(REV2_SRC)/applied: $(REV2)/src.sha
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_SRC)
	cp -r rtl tb $(REV2_SRC)/
	for patch in $(REV2_PATCHES); do patch --quiet --batch -p1 -d $(REV2_SRC) -i $(CURDIR)/$$patch || exit 1; done
	touch $@

revision2-src: $(REV2_SRC)/applied ;

# Base layers of release 1.1
# The change is made on a rebuilt 1.1 database, which can differ from the taped-out layout (one cell placed
# elsewhere at another thread count or tool version) and holds no Activ fill. Each level's GDS must therefore
# match the release's layer digests before the change starts from it.
REV2_BASE_GDS = $(B)/frp_partition/final.gds $(B)/frp_top/final.gds

$(REV2)/base_layers.txt: $(REV2_BASE_GDS) eco/release_1_1_layers.txt scripts/layer_digest.py
	@mkdir -p $(@D)
	@rm -f $@
	$(PYTHON) scripts/layer_digest.py compare eco/release_1_1_layers.txt $(REV2_BASE_GDS) -o $@

.PHONY: revision2-base
revision2-base: $(REV2)/base_layers.txt ;

# Synthesis of the patched RTL with the frozen synthesis script. Sign-off compares the revision's netlist with it.
REV2_TOP = $(B)/frp_top_rev2
RTL_frp_top_rev2 = $(patsubst rtl/%,$(REV2_SRC)/rtl/%,$(RTL_frp_top))

$(REV2_TOP)/synth.sha: $(REV2_SRC)/applied FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(SYNTH_SCRIPT) $(RTL_frp_top_rev2) $(SDC_frp_top) $(wildcard constraints/frp_top/*.sdc) \
	  $(SLOW_LIB_FILES) $(TECH_LEF) -- "$(SYNTH_CMD)" "$(SYNTH_DONT_USE)" "$(BLACKBOXES_frp_top)"

$(REV2_TOP)/synth.v: $(REV2_TOP)/synth.sha
	@mkdir -p $(@D)/logs
	printf '%s\n' $(RTL_frp_top_rev2) > $(@D)/rtl.f
	DESIGN_NAME=frp_top RESULTS_DIR=$(@D) RTL_LIST=$(@D)/rtl.f SDC_FILE=$(SDC_frp_top) \
	  LIB_FILES="$(SLOW_LIB_FILES)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$(BLACKBOXES_frp_top)" \
	  $(SYNTH_CMD) $(SYNTH_SCRIPT) > $(@D)/logs/synth.log 2>&1

frp_top_rev2-synth: $(REV2_TOP)/synth.v ;

# The change on the routed, filled 1.1 top, in four steps: the netlist edit on the 1.1 database, the wiring of
# the changed nets stripped from its DEF, those nets routed with every other wire held, and the spliced layout
# filled again, extracted and timed. It starts only once both levels' GDS match the release's layer digests.
REV2_STAGE = flow/top/revision2_netlist.tcl flow/top/revision2_route.tcl flow/top/revision2_final.tcl \
  flow/common.tcl flow/top/clock_arrivals.tcl flow/fill.tcl flow/fill_rules.json flow/spef.tcl scripts/eco_def.py
REV2_TOP_LAYER = Metal4

$(REV2_TOP)/route.sha: $(REV2)/base_layers.txt $(B)/frp_top/route.odb $(B)/frp_top/mode_cases.txt \
    $(VIEWS)/frp_partition_fast.lib FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(REV2_STAGE) $(B)/frp_top/route.odb $(B)/frp_top/mode_cases.txt $(LEFS_frp_top) \
	  $(SLOW_LIB_FILES) $(TOP_FAST_LIB_FILES) $(VIEW_LIBS_frp_top) $(SDC_frp_top) $(wildcard constraints/frp_top/*.sdc) \
	  -- "$(PNR_CMD)" "$(REV2_TOP_LAYER)"

$(REV2_TOP)/route.odb: $(REV2_TOP)/route.sha
	@mkdir -p $(@D)/logs $(@D)/reports
	cp $(B)/frp_top/mode_cases.txt $(@D)/mode_cases.txt
	BASE_DB=$(B)/frp_top/route.odb CHANGE_RECORD=$(@D)/change.txt PATCHED_DEF=$(@D)/patched.def \
	  $(PNR_CMD) flow/top/revision2_netlist.tcl > $(@D)/logs/netlist.log 2>&1 || (tail -20 $(@D)/logs/netlist.log; exit 1)
	$(PYTHON) scripts/eco_def.py unroute --patched $(@D)/patched.def --record $(@D)/change.txt --out $(@D)/unrouted.def \
	  --route $(@D)/route_nets.txt
	LEF_FILES="$(LEFS_frp_top)" PATCHED_DEF=$(@D)/unrouted.def ROUTE_LIST=$(@D)/route_nets.txt RESULTS_DIR=$(@D) \
	  REPORTS_DIR=$(@D)/reports TOP_LAYER=$(REV2_TOP_LAYER) ROUTED_DEF=$(@D)/routed.def \
	  $(PNR_CMD) flow/top/revision2_route.tcl > $(@D)/logs/route.log 2>&1 || (tail -20 $(@D)/logs/route.log; exit 1)
	$(PYTHON) scripts/eco_def.py splice --base $(@D)/unrouted.def --routed $(@D)/routed.def --route $(@D)/route_nets.txt \
	  --out $(@D)/spliced.def
	DESIGN_NAME=frp_top LEF_FILES="$(LEFS_frp_top)" SPLICED_DEF=$(@D)/spliced.def FILL_REMOVED=$(@D)/fill_removed.txt \
	  ROUTE_LIST=$(@D)/route_nets.txt \
	  RESULTS_DIR=$(@D) REPORTS_DIR=$(@D)/reports SDC_FILE=$(SDC_frp_top) \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(VIEW_LIBS_frp_top)" FAST_LIB_FILES="$(TOP_FAST_LIB_FILES)" \
	  $(PNR_CMD) flow/top/revision2_final.tcl > $(@D)/logs/final.log 2>&1 || (tail -20 $(@D)/logs/final.log; exit 1)

frp_top_rev2-route: $(REV2_TOP)/route.odb ;

# Revision 2's GDS, with the 1.1 partition's, and its Activ fill drawn as in 1.1 off every cell outline
$(REV2_TOP)/final.gds: $(REV2_TOP)/route.odb $(B)/frp_partition/final.gds scripts/stream_gds.py scripts/fill_gds.py
	$(PYTHON) scripts/stream_gds.py $@ $(@D)/final.def $(PLATFORM_DIR)/sg13g2.map $(LEFS_frp_top) -- $(GDS_FILES) \
	  $(B)/frp_partition/final.gds > $(@D)/logs/gds.log 2>&1 || (tail -5 $(@D)/logs/gds.log; exit 1)
	$(PYTHON) scripts/fill_gds.py $@ >> $(@D)/logs/gds.log 2>&1 || (tail -5 $(@D)/logs/gds.log; exit 1)

frp_top_rev2-gds: $(REV2_TOP)/final.gds ;

# Hand-off views of revision 2, made as the top's are
REV2_HANDOFF = $(REV2_TOP)/handoff
REV2_HANDOFF_SLOW = $(REV2_HANDOFF)/frp_top.lef $(REV2_HANDOFF)/frp_top.v $(REV2_HANDOFF)/frp_top_slow.lib \
  $(foreach mode,$(MODES),$(REV2_HANDOFF)/frp_top_$(mode).sdc)

$(REV2_HANDOFF)/frp_top_%.spef: $(REV2_TOP)/route.odb flow/spef.tcl
	@mkdir -p $(@D)
	tclsh flow/spef.tcl $* $(REV2_TOP)/final.spef $@

define rev2_handoff_run
	@mkdir -p $(REV2_HANDOFF)
	DESIGN_NAME=frp_top RESULTS_DIR=$(REV2_TOP) HANDOFF_DIR=$(REV2_HANDOFF) SDC_FILE=$(SDC_frp_top) CORNER=$(1) \
	  CORNER_LIB_FILES="$(VIEW_LIBS_$(1)) $(VIEWS)/frp_partition_$(1).lib" SPEF_FILE=$(REV2_HANDOFF)/frp_top_$(1).spef \
	  $(PNR_CMD) flow/top/handoff.tcl > $(REV2_TOP)/logs/handoff_$(1).log 2>&1 \
	  || (tail -20 $(REV2_TOP)/logs/handoff_$(1).log; exit 1)
endef

$(REV2_HANDOFF_SLOW) &: $(REV2_TOP)/route.odb $(REV2_HANDOFF)/frp_top_slow.spef $(VIEWS)/frp_partition_slow.lib \
    flow/top/handoff.tcl
	$(call rev2_handoff_run,slow)

$(REV2_HANDOFF)/frp_top_%.lib: $(REV2_TOP)/route.odb $(REV2_HANDOFF)/frp_top_%.spef $(VIEWS)/frp_partition_%.lib \
    flow/top/handoff.tcl
	$(call rev2_handoff_run,$*)

$(REV2_HANDOFF)/frp_top.gds: $(REV2_TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

frp_top_rev2-handoff: $(REV2_HANDOFF_SLOW) $(REV2_HANDOFF)/frp_top.gds \
  $(foreach corner,slow typ fast,$(REV2_HANDOFF)/frp_top_$(corner).spef) \
  $(foreach corner,typ fast,$(REV2_HANDOFF)/frp_top_$(corner).lib) ;

# Checks of revision 2's layout, as 1.1's are made, each against the change's record where the change may
# differ from 1.1: route checks and overflow, spares, identity bits, fill clearance and the fill's bound
REV2_RTL_IDENTITY = $(REV2_SRC)/rtl/tap_controller.sv $(REV2_SRC)/rtl/register_block.sv

route-checks-frp_top_rev2: $(REV2_TOP)/route.odb $(VIEW_FAST_LIBS_frp_top)
	@rm -f $(REV2_TOP)/reports/route_checks.txt
	@status=0; for mode in "" $(MODES); do \
	  DESIGN_NAME=frp_top RESULTS_DIR=$(REV2_TOP) REPORTS_DIR=$(REV2_TOP)/reports MODE=$$mode \
	    SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(VIEW_LIBS_frp_top)" FAST_LIB_FILES="$(FAST_LIB_FILES) $(VIEW_FAST_LIBS_frp_top)" \
	    $(PNR_CMD) flow/route_checks.tcl >> $(REV2_TOP)/reports/route_checks.txt 2>&1 || status=1; \
	done; \
	$(PYTHON) scripts/flow_gate.py frp_top_rev2 $(REV2_TOP)/reports/route_checks.txt signoff/pending $(MODES) || status=1; \
	$(ROUTE_OVERFLOW_CMD) frp_top_rev2 $(REV2_TOP)/logs/route.log > $(REV2_TOP)/reports/route_overflow.txt || status=1; \
	cat $(REV2_TOP)/reports/route_overflow.txt; exit $$status

spare-check-frp_top_rev2: $(REV2_TOP)/route.odb
	@$(PYTHON) scripts/spare_check.py frp_top_rev2 $(REV2_TOP)/final.def $(B)/frp_top/reports/spares.txt \
	  --change $(REV2_TOP)/change.txt -- $(LEFS_frp_top) > $(REV2_TOP)/reports/spare_check.txt; status=$$?; \
	  sed -n '/ clusters, \|cannot check/,$$p' $(REV2_TOP)/reports/spare_check.txt; exit $$status

identity-check-frp_top_rev2: $(REV2_TOP)/route.odb $(REV2_SRC)/applied
	@$(PYTHON) scripts/identity_check.py $(foreach file,$(REV2_RTL_IDENTITY),--package $(file)) \
	  --change $(REV2_TOP)/change.txt $(REV2_TOP)/final.def -- $(SC_LEF) > $(REV2_TOP)/reports/identity_check.txt; \
	  status=$$?; cat $(REV2_TOP)/reports/identity_check.txt; exit $$status

fill-clearance-frp_top_rev2: $(REV2_TOP)/route.odb scripts/fill_clearance.py
	$(PYTHON) scripts/fill_clearance.py $(REV2_TOP)/final.def $(PLATFORM_DIR)/sg13g2.map $(LEFS_frp_top) \
	  | tee $(REV2_TOP)/reports/fill_clearance.txt
	@tail -1 $(REV2_TOP)/reports/fill_clearance.txt | grep -qx PASS

fill-bound-frp_top_rev2: $(REV2_TOP)/route.odb $(VIEW_FAST_LIBS_frp_top) scripts/fill_bound.py flow/fill_bound.tcl
	ADDITIONAL_LEFS="$(ADDITIONAL_LEFS) $(VIEW_LEFS_frp_top)" $(PYTHON) scripts/fill_bound.py --level frp_top \
	  --constraints constraints/frp_top --def $(REV2_TOP)/final.def --modes $(MODES) --jobs $(THREADS) \
	  --out $(REV2_TOP)/fill_bound --slow-libs $(SLOW_LIB_FILES) $(VIEW_LIBS_frp_top) \
	  --fast-libs $(FAST_LIB_FILES) $(VIEW_FAST_LIBS_frp_top)

# The rerouted nets keep the clock tree's non-default spacing from its wires, as the router keeps it in a whole
# route (the change's router holds the clock wires as special wires, which carry no such rule)
ndr-clearance-frp_top_rev2: $(REV2_TOP)/route.odb scripts/ndr_clearance.py
	$(PYTHON) scripts/ndr_clearance.py $(REV2_TOP)/final.def $(PLATFORM_DIR)/sg13g2.map $(LEFS_frp_top) \
	  --route $(REV2_TOP)/route_nets.txt | tee $(REV2_TOP)/reports/ndr_clearance.txt
	@tail -1 $(REV2_TOP)/reports/ndr_clearance.txt | grep -qx PASS

REV2_LAYOUT_CHECKS = route-checks-frp_partition route-checks-frp_top_rev2 spare-check-frp_partition \
  spare-check-frp_top_rev2 identity-check-frp_top_rev2 mode-leftovers fill-clearance-frp_partition \
  fill-clearance-frp_top_rev2 fill-bound-frp_partition fill-bound-frp_top_rev2 revision2-changed-paths \
  ndr-clearance-frp_top_rev2
.PHONY: revision2-layout-checks $(REV2_LAYOUT_CHECKS)
revision2-layout-checks: $(REV2_LAYOUT_CHECKS)

# The changed paths' slack, before and after: the DUMP_COUNT register's inputs on 1.1's top and on revision 2,
# and revision 2's worst paths through the new logic, on the flow's extraction of each final layout; and the
# wire of the nets that the change routes again, in each layout
CHANGED_PATHS = $(REV2_TOP)/reports/changed_paths.txt
define changed_paths_run
	DATABASE=$(B)/$(1)/route.odb SPEF_SLOW=$(B)/$(1)/final_slow.spef SPEF_FAST=$(B)/$(1)/final_fast.spef \
	  CHANGE_RECORD=$(2) ROUTE_LIST=$(REV2_TOP)/route_nets.txt SDC_FILE=$(SDC_frp_top) SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(VIEW_LIBS_frp_top)" \
	  FAST_LIB_FILES="$(TOP_FAST_LIB_FILES)" $(PNR_CMD) flow/top/changed_paths.tcl > $(REV2_TOP)/logs/changed_paths_$(1).log 2>&1 \
	  || { tail -5 $(REV2_TOP)/logs/changed_paths_$(1).log; exit 1; }
	sed -n 's/^changed_paths /$(1) /p' $(REV2_TOP)/logs/changed_paths_$(1).log >> $(CHANGED_PATHS)
endef

.PHONY: revision2-changed-paths
revision2-changed-paths: $(B)/frp_top/route.odb $(REV2_TOP)/route.odb flow/top/changed_paths.tcl
	@mkdir -p $(REV2_TOP)/reports $(REV2_TOP)/logs
	@rm -f $(CHANGED_PATHS)
	$(call changed_paths_run,frp_top,)
	$(call changed_paths_run,frp_top_rev2,$(REV2_TOP)/change.txt)
	@cat $(CHANGED_PATHS)
	@test $$(grep -c ' \(setup\|hold\) ' $(CHANGED_PATHS)) -eq 6 || { echo "changed paths: FAIL, 6 slack lines expected"; exit 1; }
	@if awk '$$3 == "setup" || $$3 == "hold" { if ($$4 < 0) bad = 1 } END { exit !bad }' $(CHANGED_PATHS); then \
	  echo "changed paths: FAIL, negative slack"; exit 1; else echo "changed paths: PASS"; fi

# Picture of the change: the spare cells' area with the rerouted nets highlighted (runs/17_revision2_change.png)
$(REV2_TOP)/change.png: $(REV2_TOP)/route.odb flow/top/revision2_image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(REV2_TOP)/final.def CHANGE_RECORD=$(REV2_TOP)/change.txt \
	  ROUTE_LIST=$(REV2_TOP)/route_nets.txt MARGIN=40 IMAGE_WIDTH=300 IMAGE_FILE=$@ \
	  ADDITIONAL_LEFS="$(ADDITIONAL_LEFS) $(VIEW_LEFS_frp_top)" \
	  openroad -gui -exit -no_init -no_splash flow/top/revision2_image.tcl > $(REV2_TOP)/logs/change_image.log 2>&1 \
	  || (tail -5 $(REV2_TOP)/logs/change_image.log; exit 1)

revision2-image: $(REV2_TOP)/change.png ;

# Sign-off of revision 2 with the 1.1 partition (make signoff): its checks, and the files that the netlist
# simulations, flat timing and metrics read
SIGNOFF_CHECKS_frp_top_rev2 = revision2-layout-checks
SIGNOFF_FILES_frp_top_rev2 = FINAL_NETLIST_frp_top=$(REV2_HANDOFF)/frp_top.v NETSIM_TB_PKG=$(REV2_SRC)/tb/frp_tb_pkg.sv \
  METRICS_TOP_DB=$(REV2_TOP)/route.odb \
  METRICS_TOP_DEF=$(REV2_TOP)/final.def METRICS_TOP_SPEF=$(REV2_TOP)/final.spef \
  METRICS_TOP_POWER=$(SIGNOFF_OUT)/frp_top_rev2/power/instances.tsv

# Scan definitions of revision 2, traced from its hand-off netlist with the partition's
$(REV2_HANDOFF)/scan_definitions_frp_top.txt: $(REV2_HANDOFF)/frp_top.v $(HANDOFF)/frp_partition.v scripts/scan_definitions.py
	@mkdir -p $(REV2)/scan_handoff
	$(PYTHON) scripts/scan_definitions.py --top $(REV2_HANDOFF)/frp_top.v --partition $(HANDOFF)/frp_partition.v \
	  --cells $(CELL_MODELS) $(PLATFORM_DIR)/verilog/$(MACRO).v --out $(REV2)/scan_handoff --report $(REV2)/scan_handoff/chains.txt
	cp $(REV2)/scan_handoff/scan_definitions_frp_top.txt $@

revision2-scan-handoff: $(REV2_HANDOFF)/scan_definitions_frp_top.txt $(HANDOFF)/scan_definitions_frp_partition.txt
	@mkdir -p $(B)/reports
	$(PYTHON) scripts/handoff_check.py $(B)/reports/handoff_rev2.txt frp_partition:$(HANDOFF):8 frp_top:$(REV2_HANDOFF):32

# Equivalence of revision 2's routed netlist with the patched RTL, by the top's job
.PHONY: equivalence-frp_top_rev2
equivalence-frp_top_rev2: $(REV2_TOP)/route.odb $(REV2_SRC)/applied
	$(EQUIVALENCE_CMD) --job $(call EQUIVALENCE_JOB,frp_top) --netlist $< --work $(REV2_TOP)/equivalence \
	  $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) $(foreach box,$(BLACKBOXES_frp_top),--blackbox $(box)) -- $(RTL_frp_top_rev2)

function-frp_top_rev2: $(REV2_SRC)/applied
