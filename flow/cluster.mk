# ----------------------------------------------------------------------------
# cluster.mk
# Cluster floorplan, power grid and placement stages
# ----------------------------------------------------------------------------

CLUSTER     := $(BUILD)/rae_cluster
CLUSTER_SDC := constraints/rae_cluster.sdc

# Engine timing view at SS, read once the engine flow has written one
CLUSTER_ENGINE_LIB ?= $(firstword $(wildcard $(ENGINE)/rae_engine_ss.lib $(ENGINE)/rae_engine_slow.lib))

CLUSTER_ENV = OUT_DIR=$(CURDIR)/$(CLUSTER) SDC_FILE=$(CURDIR)/$(CLUSTER_SDC) \
              EXTRA_LEFS=$(CURDIR)/$(ENGINE_LEF) EXTRA_LIBS="$(CLUSTER_ENGINE_LIB)"

CLUSTER_COMMON := flow/common/setup.tcl flow/common/scan.tcl flow/cluster/setup.tcl

.PHONY: cluster-synth cluster-floorplan cluster-pdn cluster-place cluster-image cluster-congestion \
        cluster-early

# One OpenROAD stage of the cluster: script, log name
define cluster_stage
	@mkdir -p $(CLUSTER)/logs
	@echo "$(2) of rae_cluster"
	@start=$$(date +%s); \
	$(CLUSTER_ENV) $(OPENROAD) -no_splash -exit $(1) > $(CLUSTER)/logs/$(2).log 2>&1 \
	  || { tail -20 $(CLUSTER)/logs/$(2).log; exit 1; }; \
	echo "elapsed $$(( $$(date +%s) - start )) s" | tee -a $(CLUSTER)/logs/$(2).log
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(CLUSTER)/floorplan.stamp: FORCE
	@$(STAMP) $@ "" flow/cluster/floorplan.tcl $(CLUSTER_COMMON)

$(CLUSTER)/2_floorplan.odb: $(CLUSTER)/floorplan.stamp $(CLUSTER)/1_synth.v $(ENGINE_LEF) $(LIBS)
	$(call cluster_stage,flow/cluster/floorplan.tcl,2_floorplan)

$(CLUSTER)/pdn.stamp: FORCE
	@$(STAMP) $@ "" flow/cluster/pdn.tcl $(CLUSTER_COMMON)

$(CLUSTER)/3_pdn.odb: $(CLUSTER)/pdn.stamp $(CLUSTER)/2_floorplan.odb
	$(call cluster_stage,flow/cluster/pdn.tcl,3_pdn)

$(CLUSTER)/place.stamp: FORCE
	@$(STAMP) $@ "$(CLUSTER_ENGINE_LIB)" flow/cluster/place.tcl $(CLUSTER_COMMON) $(CLUSTER_SDC) \
	  $(CLUSTER_ENGINE_LIB)

$(CLUSTER)/4_place.odb: $(CLUSTER)/place.stamp $(CLUSTER)/3_pdn.odb
	$(call cluster_stage,flow/cluster/place.tcl,4_place)

$(CLUSTER)/reports/place.png: flow/cluster/image.tcl $(CLUSTER)/4_place.odb
	OUT_DIR=$(CURDIR)/$(CLUSTER) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -gui -exit flow/cluster/image.tcl > $(CLUSTER)/logs/image.log 2>&1

# The route estimate takes longer than placement, so it has its own target
$(CLUSTER)/reports/place_congestion.rpt: flow/cluster/congestion.tcl $(CLUSTER)/4_place.odb
	$(call cluster_stage,flow/cluster/congestion.tcl,congestion)

cluster-synth:     $(CLUSTER)/1_synth.v
cluster-floorplan: $(CLUSTER)/2_floorplan.odb
cluster-pdn:       $(CLUSTER)/3_pdn.odb
cluster-place:     $(CLUSTER)/4_place.odb
cluster-image:     $(CLUSTER)/reports/place.png
cluster-congestion: $(CLUSTER)/reports/place_congestion.rpt

cluster-early: $(CLUSTER)/4_place.odb
	$(SIGNOFF) run signoff/rae_cluster.toml --early $(CLUSTER)/4_place.odb --out $(CLUSTER)/early
