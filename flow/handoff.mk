# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off set for chip integration and flat reports
# ----------------------------------------------------------------------------

.PHONY: handoff flat-reports

HANDOFF      := $(BUILD)/handoff
HANDOFF_LOGS := $(BUILD)/handoff_logs
CLUSTER_DB   := $(CLUSTER)/6_final.odb
ENGINE_DB    := $(ENGINE)/6_final.odb

# The set names the run its results come from, and takes the engine's
# abstract of the final layout only. The flat excerpt names its file.
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(strip $(HANDOFF_RUN)),)
$(error make handoff needs HANDOFF_RUN, the name of the run whose results it takes)
endif
ifneq ($(ENGINE_ABSTRACT_SOURCE),6_final)
$(error make handoff needs the engine abstract of 6_final, not of $(ENGINE_ABSTRACT_SOURCE))
endif
endif
ifneq ($(filter flat-reports,$(MAKECMDGOALS)),)
ifeq ($(strip $(FLAT_EXCERPT)),)
$(error make flat-reports needs FLAT_EXCERPT, the file of its excerpt (for example runs/NAME-flat.txt))
endif
endif

# ----------------------------------------------------------------------------
# Hand-off set
# ----------------------------------------------------------------------------

# Each entry is the file in the set, the final result it is made from and
# the final database behind that result
HANDOFF_ENTRIES := \
  rae_cluster/rae_cluster.v:$(CLUSTER)/6_final.v:$(CLUSTER_DB) \
  rae_cluster/rae_cluster.gds:$(CLUSTER)/6_final.gds:$(CLUSTER_DB) \
  $(foreach corner,ss tt ff,rae_cluster/rae_cluster_$(corner).spef:$(CLUSTER)/6_final.spef:$(CLUSTER_DB)) \
  $(foreach mode,func shift,rae_cluster/rae_cluster_$(mode).sdc:$(CLUSTER_SDC):$(CLUSTER_DB)) \
  rae_cluster/rae_cluster.lef:$(CLUSTER)/rae_cluster.lef:$(CLUSTER_DB) \
  $(foreach corner,ss tt ff,rae_cluster/rae_cluster_$(corner).lib:$(CLUSTER)/rae_cluster_$(corner).lib:$(CLUSTER_DB)) \
  rae_engine/rae_engine.v:$(ENGINE)/6_final.v:$(ENGINE_DB) \
  rae_engine/rae_engine.lef:$(ENGINE_LEF):$(ENGINE_DB) \
  $(foreach corner,ss tt ff,rae_engine/rae_engine_$(corner).lib:$(ENGINE)/rae_engine_$(corner).lib:$(ENGINE_DB)) \
  $(foreach mode,func shift,rae_engine/rae_engine_$(mode).sdc:$(ENGINE_SDC):$(ENGINE_DB))

HANDOFF_FILES := $(foreach entry,$(HANDOFF_ENTRIES),$(HANDOFF)/$(firstword $(subst :, ,$(entry))))

define handoff_copy
	@mkdir -p $(@D)
	cp $< $@
endef

# The engine's final stage writes its netlist with the database
$(ENGINE)/6_final.v: $(ENGINE_DB)

$(HANDOFF)/rae_cluster/rae_cluster.v: $(CLUSTER)/6_final.v
	$(handoff_copy)

$(HANDOFF)/rae_cluster/rae_cluster.gds: $(CLUSTER)/6_final.gds
	$(handoff_copy)

# The kit has one set of extraction rules, so the final stage writes one
# SPEF and times every corner on it (extract_corners). It is copied once for
# each corner name, and the manifest says so.
$(HANDOFF)/rae_cluster/rae_cluster_%.spef: $(CLUSTER)/6_final.spef
	$(handoff_copy)

$(HANDOFF)/rae_cluster/rae_cluster.lef: $(CLUSTER)/rae_cluster.lef
	$(handoff_copy)

$(HANDOFF)/rae_cluster/rae_cluster_%.lib: $(CLUSTER)/rae_cluster_%.lib
	$(handoff_copy)

$(HANDOFF)/rae_engine/rae_engine.v: $(ENGINE)/6_final.v
	$(handoff_copy)

$(HANDOFF)/rae_engine/rae_engine.lef: $(ENGINE_LEF)
	$(handoff_copy)

$(HANDOFF)/rae_engine/rae_engine_%.lib: $(ENGINE)/rae_engine_%.lib
	$(handoff_copy)

# Constraints by mode. The source SDC sources the sign-off helpers and
# places its port budgets at the layout's mean clock arrival, so each mode is
# written out by OpenROAD on the final layout with the mode set.
# Arguments: level, database, SPEF, source SDC
define handoff_sdc
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "$(@F) of $(1)"
	@LEVEL=$(1) SDC_MODE=$* DESIGN=$(CURDIR)/$(2) SPEF=$(CURDIR)/$(3) SDC_FILE=$(CURDIR)/$(4) SDC_OUT=$(CURDIR)/$@ \
	ENGINE_VIEW_SS=$(CURDIR)/$(ENGINE)/rae_engine_ss.lib ENGINE_VIEW_TT=$(CURDIR)/$(ENGINE)/rae_engine_tt.lib \
	ENGINE_VIEW_FF=$(CURDIR)/$(ENGINE)/rae_engine_ff.lib \
	$(OPENROAD) -no_splash -exit scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(@F:.sdc=.log) 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(@F:.sdc=.log); exit 1; }
endef

$(HANDOFF)/rae_cluster/rae_cluster_%.sdc: scripts/handoff_sdc.tcl flow/engine/corners.tcl $(CLUSTER_SDC) \
                                          $(CLUSTER_DB) $(CLUSTER)/6_final.spef $(ENGINE_VIEWS)
	$(call handoff_sdc,rae_cluster,$(CLUSTER_DB),$(CLUSTER)/6_final.spef,$(CLUSTER_SDC))

$(HANDOFF)/rae_engine/rae_engine_%.sdc: scripts/handoff_sdc.tcl flow/engine/corners.tcl $(ENGINE_SDC) \
                                        $(ENGINE_DB) $(ENGINE)/6_final.spef
	$(call handoff_sdc,rae_engine,$(ENGINE_DB),$(ENGINE)/6_final.spef,$(ENGINE_SDC))

# The manifest is written again on every call, since the run's name and the
# commit are not files.
$(HANDOFF)/manifest.txt: scripts/handoff_manifest.sh $(HANDOFF_FILES) FORCE
	scripts/handoff_manifest.sh $(HANDOFF) "$(HANDOFF_RUN)" $(HANDOFF_ENTRIES)

# After make signoff in the same checkout the final results are up to date,
# and the set is only copied and written. The results of a run made in
# another checkout carry stamps of their own, so make would run the flow
# again. Naming every final result with -o takes it as it is: both
# 6_final.odb, the cluster's 6_final.gds, both LEF abstracts and the six
# Liberty views.
handoff: $(HANDOFF)/manifest.txt

# ----------------------------------------------------------------------------
# Flat reports
# ----------------------------------------------------------------------------

FLAT_TIMING  := $(CHECKS)/flat/timing
FLAT_CASES   := func_SS func_FF shift_SS shift_FF
FLAT_REPORTS := $(foreach case,$(FLAT_CASES),$(addprefix $(FLAT_TIMING)/$(case)/,setup_paths.rpt hold_paths.rpt summary.txt))

# One session of the flat timing check for each mode and corner. A session
# exits non-zero when timing fails, which is a result here, so its status is
# ignored. A session that stops on a missing or unreadable input writes no
# result line, and that fails the rule.
$(FLAT_TIMING)/%/setup_paths.rpt $(FLAT_TIMING)/%/hold_paths.rpt $(FLAT_TIMING)/%/summary.txt: \
    $(FINAL_VIEWS) $(ENGINE)/6_final.v $(CLUSTER)/6_final.v
	rm -f $(@D)/setup_paths.rpt $(@D)/hold_paths.rpt $(@D)/summary.txt
	-MODES=$(firstword $(subst _, ,$*)) TIMING_CORNERS=$(lastword $(subst _, ,$*)) FLAT_OUT_ROOT=$(CURDIR)/$(CHECKS)/flat \
	  CLUSTER_NETLIST=$(CURDIR)/$(CLUSTER)/6_final.v CLUSTER_SPEF=$(CURDIR)/$(CLUSTER)/6_final.spef \
	  ENGINE_NETLIST=$(CURDIR)/$(ENGINE)/6_final.v ENGINE_SPEF=$(CURDIR)/$(ENGINE)/6_final.spef \
	  scripts/flat_timing.sh timing
	@tail -n 1 $(@D)/summary.txt | grep -q "^flat timing $(subst _, ,$*): " \
	  || { echo "flat-reports: no result for $*, see $(@D)/session.log"; exit 1; }
	@test -s $(@D)/setup_paths.rpt && test -s $(@D)/hold_paths.rpt

flat-reports: $(FLAT_REPORTS)
	python3 scripts/flat_excerpt.py $(FLAT_TIMING) $(FLAT_EXCERPT)
