FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow
FLOW_CORES   ?= $(or $(THREADS),4)
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/castle_elp/$(FLOW_VARIANT)
FLOW_STAMPS  := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_SDC     ?= constraints/castle_elp_func.sdc

# ORFS runs from the project root to resolve paths inside the constraints as sign-off does.
FLOW_ORFS = cd $(FLOW_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_CORES) SDC_FILE=$(FLOW_ROOT)/$(FLOW_SDC)

# STAGE INPUTS
# Paths are relative to the project root. A stage reruns when the content of an input changes or
# its result is missing. Its stamp holds the hash of its inputs and is rewritten only when the hash
# differs, to keep the later stages from rerunning after a stage that found nothing new.
FLOW_RTL := $(shell cd $(FLOW_ROOT) && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

FLOW_SYNTH_INPUTS = $(FLOW_RTL) $(EXTRA_VERILOG_FILES) flow/config.mk flow/synth_keep.tcl flow/synth.tcl

FLOW_FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth $(FLOW_SDC) $(wildcard $(FLOW_ROOT)/constraints/*.tcl) \
  flow/config.mk flow/make_tracks.tcl flow/route_layers.tcl flow/post_floorplan.tcl \
  flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl $(wildcard $(FLOW_ROOT)/flow/scan_replace.tcl)

FLOW_PLACE_INPUTS = $(FLOW_STAMPS)/floorplan flow/config.mk flow/pins.tcl flow/pre_resize.tcl \
  flow/post_global_place_skip_io.tcl flow/post_resize.tcl flow/reset_tree.tcl flow/layer_rc.tcl $(wildcard $(FLOW_ROOT)/flow/scan_stitch.tcl)

FLOW_REPORT_INPUTS = $(FLOW_STAMPS)/place flow/report_place.tcl flow/route_layers.tcl flow/layout_image.py

FLOW_CTS_INPUTS = $(FLOW_STAMPS)/place flow/config.mk flow/pre_cts.tcl flow/post_cts.tcl

FLOW_GRT_INPUTS = $(FLOW_STAMPS)/cts flow/config.mk flow/route_layers.tcl flow/grt_layers.tcl

FLOW_ROUTE_INPUTS = $(FLOW_STAMPS)/grt flow/config.mk

FLOW_FINAL_INPUTS = $(FLOW_STAMPS)/route flow/config.mk flow/layout_image.py

empty :=
space := $(empty) $(empty)

# Settings of flow/config.mk that make's command line may override, hashed into every stage
FLOW_SETTINGS = $(foreach name,CLOCK_GATE_MIN_BANK CLOCK_GATE_CLOCKS CLOCK_LEAF_SLEW CLOCK_SLEW_TARGET SRAM_CLOCK_LEAD BANK_GATE_SPAN BANK_GATE_FLOPS BANK_GATE_LEAF CLOCK_LATE_SHARE \
  ALWAYS_ON_HEIGHT ALWAYS_ON_EDGE_GAP ALWAYS_ON_DENSITY ALWAYS_ON_LOGIC_DEPTH,\
  $(if $(filter command line,$(origin $(name))),$(name)=$(subst $(space),_,$($(name)))))

# flow_stage NAME, INPUTS, RESULT, COMMANDS
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@cd $(FLOW_ROOT) && hash=$$( { sha256sum $(patsubst $(FLOW_ROOT)/%,%,$(2)); \
	  echo "$(CORE_AREA) $(EXTRA_VERILOG_FILES) $(FLOW_SETTINGS)"$(if $(strip $(ABC_AREA)$(PLACE_DENSITY)), "$(ABC_AREA) $(PLACE_DENSITY)"); } \
	  | sha256sum | cut -c1-64 ) && \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  echo "$(1): running" && { $(4); } && echo $$hash > $(FLOW_STAMPS)/$(1); \
	fi
endef

# STAGES
.PHONY: synth floorplan place place_report cts grt route final check-floorplan

synth:
	$(call flow_stage,synth,$(FLOW_SYNTH_INPUTS),$(FLOW_RESULTS)/1_2_yosys.v,\
	  rm -f $(FLOW_RESULTS)/1_* && $(FLOW_ORFS) do-yosys-canonicalize do-yosys)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb,\
	  cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc && rm -f $(FLOW_RESULTS)/2_* && \
	  $(FLOW_ORFS) do-1_synth do-floorplan)

place: floorplan
	$(call flow_stage,place,$(FLOW_PLACE_INPUTS),$(FLOW_RESULTS)/3_place.odb,\
	  rm -f $(FLOW_RESULTS)/3_* && $(FLOW_ORFS) do-place)

# Timing, congestion and a picture of the placed design
FLOW_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/castle_elp/$(FLOW_VARIANT)

place_report: place
	$(call flow_stage,place_report,$(FLOW_REPORT_INPUTS),$(FLOW_REPORTS)/3_place.png,\
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_report && \
	  $(PYTHON_EXE) flow/layout_image.py $(FLOW_RESULTS)/3_place.def $(FLOW_REPORTS)/3_place.png \
	    $(addprefix --lef ,$(FLOW_LEFS)))

cts: place
	$(call flow_stage,cts,$(FLOW_CTS_INPUTS),$(FLOW_RESULTS)/4_cts.odb,\
	  rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* && $(FLOW_ORFS) do-cts)

grt: cts
	$(call flow_stage,grt,$(FLOW_GRT_INPUTS),$(FLOW_RESULTS)/5_1_grt.odb,\
	  rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* && $(FLOW_ORFS) do-5_1_grt)

route: grt
	$(call flow_stage,route,$(FLOW_ROUTE_INPUTS),$(FLOW_RESULTS)/5_route.odb,\
	  rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/6_* && \
	  $(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Final database, GDS and a picture of the routed design
final: route
	$(call flow_stage,final,$(FLOW_FINAL_INPUTS),$(FLOW_RESULTS)/6_final.gds,\
	  rm -f $(FLOW_RESULTS)/6_* && $(FLOW_ORFS) do-finish do-gds && \
	  $(PYTHON_EXE) flow/layout_image.py $(FLOW_RESULTS)/6_final.def $(FLOW_REPORTS)/6_final.png \
	    $(addprefix --lef ,$(FLOW_LEFS)))

# FLOORPLAN CHECK
check-floorplan: place
	cd $(FLOW_ROOT) && python3 scripts/check_floorplan.py --odb $(FLOW_RESULTS)/3_place.odb \
	  --synth-odb $(FLOW_RESULTS)/1_synth.odb
	cd $(FLOW_ROOT) && python3 scripts/check_floorplan.py --self-test --odb $(FLOW_RESULTS)/3_place.odb \
	  --synth-odb $(FLOW_RESULTS)/1_synth.odb
