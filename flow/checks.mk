# ----------------------------------------------------------------------------
# checks.mk
# The project's own checks on the final layouts, and make signoff
# ----------------------------------------------------------------------------

CHECKS := $(BUILD)/checks

.PHONY: check-flat check-clocks check-bus check-scan check-fourstate check-vt check-ir check-route-range check-trunk \
        check-reset-offsets own-checks signoff

FINAL_VIEWS := $(ENGINE)/6_final.odb $(ENGINE)/6_final.spef $(CLUSTER)/6_final.odb $(CLUSTER)/6_final.spef

# Flat timing, both netlists and every engine copy by its path, per mode
# and corner, and the clock insertion and skew across the hierarchy
check-flat: $(FINAL_VIEWS)
	FLAT_OUT_ROOT=$(CURDIR)/$(CHECKS)/flat scripts/flat_timing.sh timing

check-clocks: $(FINAL_VIEWS)
	FLAT_OUT_ROOT=$(CURDIR)/$(CHECKS)/flat scripts/flat_timing.sh clocks

check-bus: $(CLUSTER)/6_final.odb
	@mkdir -p $(CHECKS)/bus
	OUT_DIR=$(CURDIR)/$(CHECKS)/bus BUS_DESIGN=$(CLUSTER)/6_final.odb EXTRA_LIBS=$(CURDIR)/$(ENGINE)/rae_engine_ss.lib \
	  ENGINE_CLOCK_REPORT=$(CURDIR)/$(ENGINE_CLOCK_REPORT) $(OPENROAD) -no_splash -exit scripts/bus_plan.tcl \
	  > $(CHECKS)/bus/bus_plan.log 2>&1 || { tail -5 $(CHECKS)/bus/bus_plan.log; exit 1; }

check-scan: $(ENGINE)/6_final.v $(CLUSTER)/6_final.v
	OUT_DIR=$(CURDIR)/$(CHECKS)/scan/rae_engine scripts/scan_flush.sh rae_engine $(ENGINE)/6_final.v
	OUT_DIR=$(CURDIR)/$(CHECKS)/scan/rae_cluster scripts/scan_flush.sh rae_cluster $(CLUSTER)/6_final.v $(ENGINE)/6_final.v

check-fourstate: $(ENGINE)/6_final.v $(CLUSTER)/6_final.v
	OUT_DIR=$(CURDIR)/$(CHECKS)/fourstate scripts/fourstate.sh $(CLUSTER)/6_final.v $(ENGINE)/6_final.v

check-vt: $(ENGINE)/6_final.odb $(CLUSTER)/6_final.odb
	VT_DESIGN=$(ENGINE)/6_final.odb $(OPENROAD) -no_splash -exit scripts/vt_share.tcl
	VT_DESIGN=$(CLUSTER)/6_final.odb EXTRA_LEFS=$(CURDIR)/$(ENGINE_LEF) $(OPENROAD) -no_splash -exit scripts/vt_share.tcl

# Static drop of each level against its share of the 3% budget: the engine
# fed over its top straps, the cluster from its bumps with each engine drawing
# the power of the engine's own sign-off run
ENGINE_POWER_MW ?= 55.8

check-ir: $(ENGINE)/6_final.odb $(CLUSTER)/6_final.odb
	@mkdir -p $(CHECKS)/ir/rae_engine $(CHECKS)/ir/rae_cluster
	OUT_DIR=$(CURDIR)/$(CHECKS)/ir/rae_engine IR_DESIGN=$(ENGINE)/6_final.odb IR_SHARE=1.0 \
	  IR_SDC=$(CURDIR)/$(ENGINE_SDC) IR_REPORT=$(CURDIR)/$(CHECKS)/ir/rae_engine/ir.txt \
	  $(OPENROAD) -no_splash -exit scripts/ir_drop.tcl > $(CHECKS)/ir/rae_engine/ir.log 2>&1 \
	  || { tail -5 $(CHECKS)/ir/rae_engine/ir.log; exit 1; }
	OUT_DIR=$(CURDIR)/$(CHECKS)/ir/rae_cluster IR_DESIGN=$(CLUSTER)/6_final.odb IR_SHARE=2.0 \
	  IR_SDC=$(CURDIR)/$(CLUSTER_SDC) IR_SOURCES=$(CURDIR)/$(CLUSTER)/reports IR_ENGINE_MW=$(ENGINE_POWER_MW) \
	  IR_EXTRA_LIBS=$(CURDIR)/$(ENGINE)/rae_engine_tt.lib IR_REPORT=$(CURDIR)/$(CHECKS)/ir/rae_cluster/ir.txt \
	  $(OPENROAD) -no_splash -exit scripts/ir_drop.tcl > $(CHECKS)/ir/rae_cluster/ir.log 2>&1 \
	  || { tail -5 $(CHECKS)/ir/rae_cluster/ir.log; exit 1; }

# The global router's top layer over the engine: the flow's M8 ceiling is
# still needed and still works (tests/route/top_layer.sh)
check-route-range: $(ENGINE_LEF)
	ENGINE_LEF=$(ENGINE_LEF) tests/route/top_layer.sh $(CHECKS)/route_range

# The trunk, branches and taps keep their double-spacing rule on M6 and M7 in
# the routed layout (the router may drop it on congestion, GRT-0273)
check-trunk: $(CLUSTER)/6_final.def
	@mkdir -p $(CHECKS)
	tests/route/trunk_rule.sh $(CHECKS)/trunk_rule_test
	scripts/trunk_rule.py $(CLUSTER)/6_final.def $(CHECKS)/trunk_rule.txt

# Staggered release of the spine's and the engines' resets, offsets -4 to
# +4 at the synchronizers, on the RTL and on the final netlists of both levels
check-reset-offsets: $(ENGINE)/6_final.v $(CLUSTER)/6_final.v
	tb/reset_offsets.sh $(CURDIR)/$(CHECKS)/reset_offsets/rtl
	tb/reset_offsets.sh $(CURDIR)/$(CHECKS)/reset_offsets/final $(CURDIR)/$(CLUSTER)/6_final.v $(CURDIR)/$(ENGINE)/6_final.v

# Three streams side by side: the flat timing sessions, the simulations,
# and the layout reads. make signoff's own checks took two hours one after
# the other (make-signoff-9), the flat sessions 50 minutes and the scan
# flush of the cluster 40.
OWN_CHECKS_TIMING     := check-flat check-clocks
OWN_CHECKS_SIMULATION := check-scan check-fourstate check-reset-offsets
OWN_CHECKS_LAYOUT     := check-bus check-vt check-ir check-route-range check-trunk
OWN_CHECKS            := $(OWN_CHECKS_TIMING) $(OWN_CHECKS_SIMULATION) $(OWN_CHECKS_LAYOUT)

# Each step runs whatever failed before it in its stream; the target fails
# at the end if any step did, and lists them
own-checks:
	@mkdir -p $(CHECKS); rm -f $(CHECKS)/own_failed.txt; \
	for stream in "$(OWN_CHECKS_TIMING)" "$(OWN_CHECKS_SIMULATION)" "$(OWN_CHECKS_LAYOUT)"; do \
	  ( for step in $$stream; do \
	      $(MAKE) --no-print-directory $$step > $(CHECKS)/$$step.log 2>&1 || echo $$step >> $(CHECKS)/own_failed.txt; \
	      cat $(CHECKS)/$$step.log; \
	    done ) & \
	done; \
	wait; \
	failed=$$(cat $(CHECKS)/own_failed.txt 2>/dev/null | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "own checks failed: $$failed"; exit 1; fi

# Files that the own checks read, made before they start so that no two
# make processes build the same file
OWN_CHECK_INPUTS := $(FINAL_VIEWS) $(ENGINE)/6_final.v $(CLUSTER)/6_final.v $(CLUSTER)/6_final.def $(ENGINE_LEF) \
                    $(foreach corner,ss tt ff,$(ENGINE)/rae_engine_$(corner).lib)

# Both levels from the committed files to GDS, sign-off at both levels and
# the project's own checks. The engine's sign-off runs beside the cluster's
# flow, which needs only the engine's views, and the own checks beside the
# cluster's sign-off, once the files that they read are made. A failed
# layout stops what needs it, since the steps beside each other would
# otherwise build it again in one folder at the same time. Every other step
# runs whatever failed before it; the target fails at the end if any step
# did, and lists them.
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory engine-final engine-views || { echo "make signoff: failed: engine-final"; exit 1; }; \
	mkdir -p $(BUILD); \
	$(MAKE) --no-print-directory engine-signoff > $(BUILD)/engine_signoff.log 2>&1 & engine=$$!; \
	if $(MAKE) --no-print-directory cluster-final $(OWN_CHECK_INPUTS); then \
	  $(MAKE) --no-print-directory own-checks > $(BUILD)/own_checks.log 2>&1 & own=$$!; \
	  $(MAKE) --no-print-directory cluster-signoff || failed="$$failed cluster-signoff"; \
	  wait $$own || failed="$$failed own-checks"; \
	  cat $(BUILD)/own_checks.log; \
	else \
	  failed="$$failed cluster-final"; \
	fi; \
	wait $$engine || failed="$$failed engine-signoff"; \
	cat $(BUILD)/engine_signoff.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi
