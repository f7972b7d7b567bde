VIEWS_DIR        ?= $(FLOW_ROOT)/build/views
VIEWS_STAGE      ?= 6_final
VIEWS_ODB        := $(FLOW_RESULTS)/$(VIEWS_STAGE).odb
VIEWS_PARASITICS ?= extract
# Empty to write the views of a database that is already built, without checking the flow's stages
VIEWS_FLOW       ?= $(if $(filter 6_final,$(VIEWS_STAGE)),final)
VIEWS_CORNERS    := slow typ fast

# CORNER LIBRARIES
VIEWS_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEWS_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEWS_SRAMS    := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export VIEWS_LIBS_slow = $(VIEWS_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_SRAM_LIB)/$(sram)_slow_1p08V_125C.lib)
export VIEWS_LIBS_typ = $(VIEWS_CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_SRAM_LIB)/$(sram)_typ_1p20V_25C.lib)
export VIEWS_LIBS_fast = $(VIEWS_CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_SRAM_LIB)/$(sram)_fast_1p32V_m55C.lib)

VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(FLOW_CORES) -exit

# The stages of the views keep their stamps with the views, not with the flow's stages.
views_stage = $(subst $(FLOW_STAMPS),$(VIEWS_DIR)/stamps,$(call flow_stage,$(1),$(2),$(3),$(4)))

# VIEWS
.PHONY: views views-database views-gds views-netlist views-spef views-sdc views-liberty \
  $(addprefix views-sdc-,func shift) $(addprefix views-liberty-,$(VIEWS_CORNERS))

views: views-netlist views-spef views-sdc views-liberty views-gds

views-database: $(VIEWS_FLOW)
	@test -f $(VIEWS_ODB) || { echo "views: no database $(VIEWS_ODB)"; exit 1; }
	@mkdir -p $(VIEWS_DIR)

views-gds: views-database
	$(call views_stage,views_gds,$(FLOW_RESULTS)/6_final.gds flow/views.mk,$(VIEWS_DIR)/castle_elp.gds,\
	  cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/castle_elp.gds)

# Netlists with and without supply pins, and the abstract LEF
views-netlist: views-database
	$(call views_stage,views_netlist,$(VIEWS_ODB) flow/write_views.tcl flow/views.mk,$(VIEWS_DIR)/castle_elp.lef,\
	  VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) \
	  $(VIEWS_OPENROAD) flow/write_views.tcl > $(VIEWS_DIR)/write_views.log)

# One extraction with the platform's rules, written for the three corners
views-spef: views-database
	$(call views_stage,views_spef,$(VIEWS_ODB) flow/extract.tcl flow/views.mk,$(VIEWS_DIR)/castle_elp_fast.spef,\
	  rm -f $(VIEWS_DIR)/castle_elp_*.spef && \
	  VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
	  VIEWS_RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules \
	  VIEWS_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  $(VIEWS_OPENROAD) flow/extract.tcl > $(VIEWS_DIR)/extract.log)

# Mode constraints as read with the built tree, one session each
views-sdc: $(addprefix views-sdc-,func shift)

$(addprefix views-sdc-,func shift): views-sdc-%: views-spef
	$(call views_stage,views_sdc_$*,$(VIEWS_DIR)/stamps/views_spef constraints/castle_elp_$*.sdc \
	  flow/write_sdc.tcl flow/views.mk,$(VIEWS_DIR)/castle_elp_$*.sdc,\
	  VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF_slow=$(VIEWS_DIR)/castle_elp_slow.spef \
	  VIEWS_SDC=constraints/castle_elp_$*.sdc VIEWS_OUTPUT=$(VIEWS_DIR)/castle_elp_$*.sdc \
	  $(VIEWS_OPENROAD) flow/write_sdc.tcl > $(VIEWS_DIR)/write_sdc_$*.log)

# Timing models, one session per corner
# With several corners loaded, the fast model takes the slow corner's clock-to-output. The SDC's
# driving cell and output load are left out, because write_timing_model counts them into each arc.
# The derates are left out too, because a model keeps one table per arc and would give the late derate
# to its early paths. The chip derates the models with its OCV.
views-liberty: $(addprefix views-liberty-,$(VIEWS_CORNERS))

$(addprefix views-liberty-,$(VIEWS_CORNERS)): views-liberty-%: views-spef
	$(call views_stage,views_liberty_$*,$(VIEWS_DIR)/stamps/views_spef constraints/castle_elp_func.sdc \
	  flow/write_liberty.tcl flow/views.mk,$(VIEWS_DIR)/castle_elp_$*.lib,\
	  grep -v -e '^set_driving_cell' -e '^set_load' -e '^set_timing_derate' constraints/castle_elp_func.sdc \
	    > $(VIEWS_DIR)/model_$*.sdc && \
	  VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_DIR)/castle_elp_$*.spef VIEWS_LIBS="$(VIEWS_LIBS_$*)" \
	  VIEWS_SDC=$(VIEWS_DIR)/model_$*.sdc VIEWS_LIBRARY=castle_elp_$* \
	  VIEWS_OUTPUT=$(VIEWS_DIR)/castle_elp_$*.lib \
	  $(VIEWS_OPENROAD) flow/write_liberty.tcl > $(VIEWS_DIR)/write_liberty_$*.log)

# SIGN-OFF
# SIGNOFF_FLAGS passes options to the whole run, such as --record after a change that moves its figures.
# Each step runs even when an earlier one failed, so that all results are written. The target
# fails at the end unless all steps gave PASS.
SIGNOFF_OWN      := $(FLOW_ROOT)/build/signoff/own
SIGNOFF_VERDICTS := $(FLOW_ROOT)/build/signoff/own_checks.txt

# signoff_step NAME, COMMAND
define signoff_step
	@cd $(FLOW_ROOT) && { $(2); } 2>&1 | tee $(SIGNOFF_OWN)/$(1).log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict="FAIL (exit $$status)"; fi; \
	printf '%-18s %s\n' $(1) "$$verdict" | tee -a $(SIGNOFF_VERDICTS)
endef

# signoff run also exits 0 for SIGNOFF OPEN and PARTIAL. Its step records the word of the verdict line.
# signoff_verdict NAME, COMMAND
define signoff_verdict
	@cd $(FLOW_ROOT) && { $(2); } 2>&1 | tee $(SIGNOFF_OWN)/$(1).log; \
	status=$${PIPESTATUS[0]}; \
	verdict=$$(sed -n 's/^SIGNOFF \([A-Z]*\) .*/\1/p' $(SIGNOFF_OWN)/$(1).log | tail -n 1); \
	[ -n "$$verdict" ] || verdict="FAIL (exit $$status, no verdict line)"; \
	printf '%-18s %s\n' $(1) "$$verdict" | tee -a $(SIGNOFF_VERDICTS)
endef

# The sign-off layout is the routed one after ECO_ROUNDS rounds of the post-route ECO. Each round
# estimates the nets that it changes on global routes, which read optimistic, and one round leaves a
# few of the misses that it repaired.
ECO_ROUNDS      ?= 2
SIGNOFF_VARIANT := $(FLOW_VARIANT)_eco$(ECO_ROUNDS)

.PHONY: signoff signoff-layout eco-rounds

signoff: eco-rounds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-layout \
	  FLOW_VARIANT=$(SIGNOFF_VARIANT) VIEWS_FLOW=

eco-rounds: final
	@for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  source=$$([ $$round -eq 1 ] && echo $(FLOW_VARIANT) || echo $(FLOW_VARIANT)_eco$$((round - 1))); \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco ECO_FLOW= \
	    ECO_SOURCE=$$source ECO_VARIANT=$(FLOW_VARIANT)_eco$$round || exit 1; \
	done

# EXTRA DRC RULES
# Sign-off leaves out the kit's extra DRC rules at this size, so this target runs them on the sign-off
# layout from a copy of the configuration with extra_rules on. Run it after make signoff. Above two
# cores signoff splits the extra deck into parts that run side by side; on two it runs the deck whole.
.PHONY: drc-extra

drc-extra:
	sed 's/^extra_rules = false$$/extra_rules = true/' $(CONFIG) > $(BUILD)/castle_elp_extra.toml
	grep -q '^extra_rules = true$$' $(BUILD)/castle_elp_extra.toml
	signoff run $(BUILD)/castle_elp_extra.toml -D variant=$(SIGNOFF_VARIANT) -j $(THREADS) --only drc \
	  --out $(BUILD)/signoff/drc_extra

signoff-layout:
	@rm -rf $(SIGNOFF_OWN) $(SIGNOFF_VERDICTS) && mkdir -p $(SIGNOFF_OWN)
	$(call signoff_step,views,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views)
	$(call signoff_verdict,signoff_run,signoff run $(CONFIG) -D variant=$(FLOW_VARIANT) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full)
	$(call signoff_step,clock_report_slow,python3 scripts/clock_report.py --odb $(VIEWS_ODB) \
	  --spef $(VIEWS_DIR)/castle_elp_slow.spef --corners slow --threads $(THREADS) --work $(SIGNOFF_OWN)/clock_slow)
	$(call signoff_step,clock_report_fast,python3 scripts/clock_report.py --odb $(VIEWS_ODB) \
	  --spef $(VIEWS_DIR)/castle_elp_fast.spef --corners fast --threads $(THREADS) --work $(SIGNOFF_OWN)/clock_fast)
	$(call signoff_step,scan_shift,python3 scripts/scan_shift.py --netlist $(VIEWS_DIR)/castle_elp.v \
	  --chains $(FLOW_REPORTS)/scan_chains.txt --work $(SIGNOFF_OWN)/scan_shift)
	$(call signoff_step,four_state_reset,python3 scripts/four_state_reset.py --work $(SIGNOFF_OWN)/four_state)
	$(call signoff_step,reset_assertion,python3 scripts/reset_assertion.py --netlist $(VIEWS_DIR)/castle_elp.v)
	$(call signoff_step,idle_regions,python3 scripts/idle_regions.py --work $(SIGNOFF_OWN)/idle_regions)
	$(call signoff_step,views_check,python3 scripts/check_views.py --views $(VIEWS_DIR) --odb $(VIEWS_ODB) \
	  --libs "$(VIEWS_LIBS_slow)" "$(VIEWS_LIBS_typ)" "$(VIEWS_LIBS_fast)" --threads $(THREADS) --work $(SIGNOFF_OWN)/views)
	$(call signoff_step,random_start,python3 scripts/random_start.py --work $(SIGNOFF_OWN)/random_start)
	$(call signoff_step,video_power,python3 scripts/video_power.py --variant $(FLOW_VARIANT) \
	  --threads $(THREADS) --work $(SIGNOFF_OWN)/video_power && python3 scripts/video_power.py \
	  --variant $(FLOW_VARIANT) --work $(SIGNOFF_OWN)/video_power --self-test)
	$(call signoff_step,utilization,UTILIZATION_ODB=$(VIEWS_ODB) $(VIEWS_OPENROAD) flow/utilization.tcl)
	$(call signoff_step,topmetal2,python3 scripts/check_topmetal2.py $(FLOW_RESULTS)/6_final.gds \
	  --work $(SIGNOFF_OWN)/topmetal2)
	@echo "own checks: $(SIGNOFF_VERDICTS)"
	@test -s $(SIGNOFF_VERDICTS) && awk '$$2 != "PASS" { failed = 1 } END { exit failed }' $(SIGNOFF_VERDICTS)
