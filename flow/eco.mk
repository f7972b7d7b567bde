# POST-ROUTE ECO
# ECO_SOURCE is a routed variant, ECO_VARIANT the repaired one that the ECO writes. ECO_FLOW names the
# target that builds the source; leave it empty to start from a database that is already built.
ECO_SOURCE  ?= $(FLOW_VARIANT)
ECO_VARIANT ?= $(ECO_SOURCE)_eco
ECO_FLOW    ?= $(if $(filter $(ECO_SOURCE),$(FLOW_VARIANT)),final)

ECO_FROM    := $(FLOW_WORK)/results/ihp-sg13g2/castle_elp/$(ECO_SOURCE)
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/castle_elp/$(ECO_VARIANT)
ECO_LOGS    := $(FLOW_WORK)/logs/ihp-sg13g2/castle_elp/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/castle_elp/$(ECO_VARIANT)
ECO_STAMPS  := $(ECO_RESULTS)/stamps

ECO_OPENROAD = openroad -no_init -no_splash -threads $(FLOW_CORES) -exit
ECO_ORFS = cd $(FLOW_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
  NUM_CORES=$(FLOW_CORES) SDC_FILE=$(FLOW_ROOT)/$(FLOW_SDC)
ECO_ROUTING = FLOW_DIR=$(FLOW_ROOT)/flow MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

# ECO_EXTRACT DATABASE, FOLDER, LOG
ECO_EXTRACT = VIEWS_ODB=$(1) VIEWS_DIR=$(2) VIEWS_PARASITICS=extract \
  VIEWS_RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules \
  VIEWS_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(ECO_OPENROAD) flow/extract.tcl > $(3) 2>&1

# The stages of the ECO keep their stamps with its results.
eco_stage = $(subst $(FLOW_STAMPS),$(ECO_STAMPS),$(call flow_stage,$(1),$(2),$(3),$(4)))

.PHONY: eco eco-source eco-extract eco-repair eco-route eco-final eco-report

eco: eco-report

eco-source: $(ECO_FLOW)
	@test -f $(ECO_FROM)/6_final.odb || { echo "eco: no database $(ECO_FROM)/6_final.odb"; exit 1; }
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)

# Parasitics of the routed source
eco-extract: eco-source
	$(call eco_stage,eco_extract,$(ECO_FROM)/6_final.odb flow/extract.tcl,$(ECO_RESULTS)/source_spef/castle_elp_fast.spef,\
	  rm -rf $(ECO_RESULTS)/source_spef && mkdir -p $(ECO_RESULTS)/source_spef && \
	  $(call ECO_EXTRACT,$(ECO_FROM)/6_final.odb,$(ECO_RESULTS)/source_spef,$(ECO_LOGS)/6_0_extract_source.log))

# Repair on global routes, with the extracted parasitics on all nets that it leaves alone
eco-repair: eco-extract
	$(call eco_stage,eco_repair,$(ECO_STAMPS)/eco_extract $(ECO_FROM)/6_final.odb $(FLOW_SDC) \
	  $(wildcard $(FLOW_ROOT)/constraints/*.tcl) flow/eco.tcl flow/grt_layers.tcl flow/route_layers.tcl flow/eco.mk,\
	  $(ECO_RESULTS)/6_0_eco_changes.tcl,\
	  rm -f $(ECO_RESULTS)/6_* && \
	  ECO_SOURCE_ODB=$(ECO_FROM)/6_final.odb ECO_SPEF_DIR=$(ECO_RESULTS)/source_spef ECO_SDC=$(FLOW_SDC) \
	  ECO_CHANGES=$(ECO_RESULTS)/6_0_eco_changes.tcl ECO_SDC_OUT=$(ECO_RESULTS)/6_1_fill.sdc $(ECO_ROUTING) \
	  $(ECO_OPENROAD) flow/eco.tcl > $(ECO_LOGS)/6_0_eco_repair.log 2>&1)

# The changes on the routed source, incremental routing and fill
eco-route: eco-repair
	$(call eco_stage,eco_route,$(ECO_STAMPS)/eco_repair flow/eco_route.tcl flow/grt_layers.tcl flow/route_layers.tcl,\
	  $(ECO_RESULTS)/6_1_fill.odb,\
	  rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_eco_failed.odb $(ECO_RESULTS)/6_final.* && \
	  ECO_SOURCE_ODB=$(ECO_FROM)/6_final.odb ECO_CHANGES=$(ECO_RESULTS)/6_0_eco_changes.tcl \
	  ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) $(ECO_ROUTING) \
	  $(ECO_OPENROAD) flow/eco_route.tcl > $(ECO_LOGS)/6_0_eco_route.log 2>&1)

# The flow's final report and GDS. Sign-off also reads the synthesis netlist, and the scan check the chains.
eco-final: eco-route
	$(call eco_stage,eco_final,$(ECO_STAMPS)/eco_route,$(ECO_RESULTS)/6_final.gds,\
	  rm -f $(ECO_RESULTS)/6_final.* && $(ECO_ORFS) do-6_report do-gds && \
	  cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && \
	  cp $(ECO_FROM)/1_2_yosys.v $(ECO_FROM)/1_2_yosys.sdc $(ECO_RESULTS)/ && \
	  cp $(FLOW_WORK)/reports/ihp-sg13g2/castle_elp/$(ECO_SOURCE)/scan_chains.txt $(ECO_REPORTS)/)

# Timing of the result on a new extraction, one corner a session
eco-report: eco-final
	$(call eco_stage,eco_report,$(ECO_STAMPS)/eco_final flow/extract.tcl flow/eco_report.tcl $(FLOW_SDC),\
	  $(ECO_REPORTS)/6_eco_timing_fast.rpt,\
	  rm -rf $(ECO_RESULTS)/spef && mkdir -p $(ECO_RESULTS)/spef && \
	  $(call ECO_EXTRACT,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/spef,$(ECO_LOGS)/6_0_extract_result.log) && \
	  $(foreach corner,slow fast,ECO_CORNER=$(corner) ECO_ODB=$(ECO_RESULTS)/6_final.odb \
	    ECO_SPEF=$(ECO_RESULTS)/spef/castle_elp_$(corner).spef ECO_SDC=$(FLOW_SDC) ECO_LIBS="$(VIEWS_LIBS_$(corner))" \
	    $(ECO_OPENROAD) flow/eco_report.tcl > $(ECO_REPORTS)/6_eco_timing_$(corner).rpt 2>&1 &&) \
	  grep -h -E '^(slow|fast) ' $(ECO_REPORTS)/6_eco_timing_slow.rpt $(ECO_REPORTS)/6_eco_timing_fast.rpt)
