# Mankato-FRP: synthesis and layout of each level

THREADS ?= 8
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

# Synthesis maps no scan flops (the scan swap places them), no delay cells (hold repair),
# and no clock gate of its own (the clock gate wrapper instantiates the test-enabled one)
SYNTH_DONT_USE = sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold
DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold

export PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES DONT_USE_CELLS THREADS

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
	@echo "  synth floorplan macros pins scan_swap pdn place image"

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

# Layout: each stage reads the database of the one before and writes its own
define layout_stage
$(B)/%/$(1).sha: $(B)/%/$(2) FORCE
	@$$(STAMP) $$@ $$(LAYOUT_$$*)/$(1).tcl flow/open_stage.tcl $$< $$(SDC_$$*) $$(wildcard constraints/$$*/*.sdc) \
	  $$(TECH_LEF) $$(SC_LEF) $$(ADDITIONAL_LEFS) $$(SLOW_LIB_FILES) -- "$$(PNR_CMD)" "$$(DONT_USE_CELLS)"

$(B)/%/$(1).odb: $(B)/%/$(1).sha
	@mkdir -p $$(@D)/logs $$(@D)/reports
	DESIGN_NAME=$$* RESULTS_DIR=$$(@D) REPORTS_DIR=$$(@D)/reports SDC_FILE=$$(SDC_$$*) \
	  $$(PNR_CMD) $$(LAYOUT_$$*)/$(1).tcl > $$(@D)/logs/$(1).log 2>&1 || (tail -20 $$(@D)/logs/$(1).log; exit 1)

%-$(1): $(B)/%/$(1).odb ;
endef

$(eval $(call layout_stage,floorplan,synth.v))
$(eval $(call layout_stage,macros,floorplan.odb))
$(eval $(call layout_stage,pins,macros.odb))
$(eval $(call layout_stage,scan_swap,pins.odb))
$(eval $(call layout_stage,pdn,scan_swap.odb))
$(eval $(call layout_stage,place,pdn.odb))

%-synth: $(B)/%/synth.v $(B)/%/synth_counts.txt ;

# Placement picture, drawn by OpenROAD from the placed DEF
%-image: $(B)/%/place.png ;
$(B)/%/place.png: $(B)/%/place.odb
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(@D)/place.def IMAGE_FILE=$@ \
	  openroad -exit -no_init -no_splash flow/image.tcl > $(@D)/logs/image.log 2>&1
