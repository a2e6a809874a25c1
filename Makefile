# ----------------------------------------------------------------------------
# Makefile
# Build flow of the engine partition and the cluster
# ----------------------------------------------------------------------------

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

# ----------------------------------------------------------------------------
# Tools and platform
# ----------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
YOSYS        ?= yosys
OPENROAD     ?= openroad
KLAYOUT      ?= klayout
SIGNOFF      ?= signoff

# Every OpenROAD session runs this many threads, so that runs repeat
# exactly. Yosys and ABC run on one thread.
THREADS ?= 4

BUILD    := build
LIB_DIR  := $(CURDIR)/$(BUILD)/lib
FLOW_DIR := $(CURDIR)/flow
STAMP    := sh flow/common/stamp.sh

export FLOW_HOME PLATFORM_DIR THREADS LIB_DIR FLOW_DIR

.PRECIOUS: $(BUILD)/%/synth.stamp $(BUILD)/%/1_synth.v

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------

# Synthesis, both levels
SYNTH_VT         ?= LVT
CLOCK_PERIOD_PS  ?= 1000

# Engine floorplan (um). The outline is sized for about 54% routed
# utilization, cells taken 15% above the scan netlist.
ENGINE_WIDTH          ?= 183.0
ENGINE_HEIGHT         ?= 124.74
ENGINE_CENTER_COLUMN  ?= 56.0
ENGINE_SOUTH_STRIP    ?= 23.0
MACRO_HALO            ?= 2.0
PIN_PITCH_SOUTH       ?= 0.192
PIN_PITCH_NORTH       ?= 0.240

# Engine power grid (um)
PDN_M5_PITCH ?= 2.7
PDN_M6_PITCH ?= 5.4

# Engine placement
PLACE_DENSITY       ?= 0.62
PLACE_REPAIR_TIMING ?= 1
MAX_ROUTING_LAYER   ?= M6

# Engine clock tree. The SRAMs hang on branches of their own (cts.tcl).
CTS_ROOT_BUFFER      ?= BUFx16f_ASAP7_75t_L
CTS_BUFFERS          ?= BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
CTS_SRAM_BUFFER      ?= BUFx8_ASAP7_75t_L
CTS_CLUSTER_SIZE     ?= 30
CTS_CLUSTER_DIAMETER ?= 30
# A tree buffer this far (um) from the centre of its loads, as legalisation
# beside a macro leaves it, moves next to them (cts.tcl)
CTS_DISPLACED_UM     ?= 25

# The banks lead the flops' mean clock by this much (ps at SS), for the
# atomic loop from rd_out: with a lead of 45 ps it had 31 ps of setup slack
# (run rae_engine-backend-4), with 25 ps it missed by 22.6 ps (run
# rae_engine-backend-5). The tables go to the flops' mean.
SRAM_BANK_LEAD       ?= 45
CTS_SRAM_DELAY       ?= BUFx2_ASAP7_75t_L

# Hold margin (ps) of every repair after the tree, for the 4 to 6 ps that
# flat timing with the cluster reads worse than the engine alone
HOLD_MARGIN ?= 10

# Setup headroom (ps) that the engine's hold repairs leave at the core
# inputs, for what the cluster loses between the levels there: 18 ps of
# port buffer and wire, 40 ps of derates, 14 ps of clock offset (run
# rae_engine-backend-8), rounded up (flow/engine/corners.tcl)
CORE_HOLD_HEADROOM ?= 75
# A core input that reaches more registers than this drives enables or
# state: its nets up to its first gate are held during the repair stage's
# hold repair (flow/engine/corners.tcl); 0 holds none
CORE_HOLD_FANOUT ?= 0
# The ECO bypasses hold buffers on the core inputs' setup paths under the
# headroom where the hold through them at FF keeps this much (ps) without
# them: the hold margin of 10 ps and 5 ps for the reroute of the joined
# nets (flow/engine/corners.tcl); 0 bypasses none
CORE_HOLD_FLOOR ?= 15

# Engine routing. The repair after routing keeps a setup margin (ps) for
# the difference between the flow's extraction and sign-off's.
ROUTE_ADJUSTMENT   ?= 0.25
# Global routing takes the top layer of its range as blocked over a macro.
# With M6 as the top, no horizontal layer crossed the banks, and the clock
# net clknet_3_7_0_clk went round them (320 um of wire, 500 flops 40 ps late
# in run make-signoff-3). M7 as the ceiling at no capacity keeps M6 over the
# macros: on make-signoff-3's tree, the flops' spread at SS on global routes
# fell from 75.4 to 52.7 ps and setup from -147.1 to -63.8 ps before repair.
ENGINE_ROUTE_CEILING ?= M7
ROUTE_SETUP_MARGIN ?= 5

# The ECO on the routed database aims higher, since its reroute moves
# slack by up to 25 ps
ECO_SETUP_MARGIN ?= 15

# Outputs whose pin the port buffer's cell drives after the hold repair
# (flow/engine/corners.tcl)
ENGINE_PORT_DRIVERS ?= link_* cfg_*

# The abstract is written from this database. 3_pdn lets the cluster start
# before the engine is routed, and has the same outline, pins and straps.
ENGINE_ABSTRACT_SOURCE ?= 6_final

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

SPINE_RTL       := rtl/rae_cluster.sv rtl/rae_hub%.sv rtl/rae_net_port.sv rtl/rae_apb_%.sv rtl/rae_reset_stage.sv
ALL_RTL         := rtl/rae_pkg.sv $(filter-out rtl/rae_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_rae_engine  := $(filter-out $(SPINE_RTL),$(ALL_RTL))
RTL_rae_cluster := $(ALL_RTL)

BLACKBOXES_rae_engine  :=
BLACKBOXES_rae_cluster := rae_engine

ENGINE     := $(BUILD)/rae_engine
ENGINE_SDC := constraints/rae_engine.sdc
ENGINE_LEF := $(ENGINE)/rae_engine.lef
export ENGINE_LEF

OPENROAD_COMMON := flow/common/setup.tcl flow/common/scan.tcl

.PHONY: all engine engine-synth engine-floorplan engine-pdn engine-place engine-abstract \
        engine-cts engine-route engine-eco engine-touch engine-mend engine-final engine-views engine-signoff engine-image engine-check engine-early ci ci-flow ci-function cluster-early-synth model clean FORCE

all: engine

engine: engine-place engine-check engine-final engine-views

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Liberty files are unpacked at run time into build/lib
LIB_GROUPS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF TT, \
                AO_$(vt)_$(corner)_nldm_211120 INVBUF_$(vt)_$(corner)_nldm_220122 \
                OA_$(vt)_$(corner)_nldm_211120 SIMPLE_$(vt)_$(corner)_nldm_211120))
LIBS := $(foreach group,$(LIB_GROUPS),$(BUILD)/lib/asap7sc7p5t_$(group).lib)

$(BUILD)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# ----------------------------------------------------------------------------
# Synthesis, for either level
# ----------------------------------------------------------------------------

$(BUILD)/%/synth.stamp: FORCE
	@$(STAMP) $@ "$* $(SYNTH_VT) $(CLOCK_PERIOD_PS) $(BLACKBOXES_$*)" flow/common/synth.tcl $(RTL_$*)

$(BUILD)/%/1_synth.v: $(BUILD)/%/synth.stamp $(LIBS)
	@mkdir -p $(@D)/logs
	@echo "synthesis of $*"
	@start=$$(date +%s); \
	LEVEL=$* OUT_DIR=$(CURDIR)/$(@D) RTL_FILES="$(addprefix $(CURDIR)/,$(RTL_$*))" \
	SYNTH_VT="$(SYNTH_VT)" SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	$(YOSYS) -c flow/common/synth.tcl > $(@D)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(@D)/logs/1_synth.log; exit 1; }; \
	echo "elapsed $$(( $$(date +%s) - start )) s" | tee -a $(@D)/logs/1_synth.log

engine-synth: $(ENGINE)/1_synth.v

# ----------------------------------------------------------------------------
# Engine stages
# ----------------------------------------------------------------------------

FLOORPLAN_SETTINGS = ENGINE_WIDTH=$(ENGINE_WIDTH) ENGINE_HEIGHT=$(ENGINE_HEIGHT) \
                     ENGINE_CENTER_COLUMN=$(ENGINE_CENTER_COLUMN) ENGINE_SOUTH_STRIP=$(ENGINE_SOUTH_STRIP) \
                     MACRO_HALO=$(MACRO_HALO) PIN_PITCH_SOUTH=$(PIN_PITCH_SOUTH) PIN_PITCH_NORTH=$(PIN_PITCH_NORTH)
PDN_SETTINGS       = PDN_M5_PITCH=$(PDN_M5_PITCH) PDN_M6_PITCH=$(PDN_M6_PITCH)
PLACE_SETTINGS     = PLACE_DENSITY=$(PLACE_DENSITY) PLACE_REPAIR_TIMING=$(PLACE_REPAIR_TIMING) \
                     MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)
CTS_SETTINGS       = CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_BUFFERS='$(CTS_BUFFERS)' \
                     CTS_SRAM_BUFFER=$(CTS_SRAM_BUFFER) CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) \
                     CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) CTS_DISPLACED_UM=$(CTS_DISPLACED_UM) HOLD_MARGIN=$(HOLD_MARGIN) \
                     CORE_HOLD_HEADROOM=$(CORE_HOLD_HEADROOM) \
                     SRAM_BANK_LEAD=$(SRAM_BANK_LEAD) CTS_DELAY_BUFFER=$(CTS_SRAM_DELAY)
ROUTE_SETTINGS     = ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) ROUTE_CEILING=$(ENGINE_ROUTE_CEILING) ROUTE_CLOCK_BOTTOM=M4 HOLD_MARGIN=$(HOLD_MARGIN) \
                     CORE_HOLD_HEADROOM=$(CORE_HOLD_HEADROOM) CORE_HOLD_FANOUT=$(CORE_HOLD_FANOUT) \
                     CORE_HOLD_FLOOR=$(CORE_HOLD_FLOOR) \
                     MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) GLOBAL_ROUTE_ARGS= \
                     ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
                     ECO_PORT_DRIVERS='$(ENGINE_PORT_DRIVERS)'

ENGINE_ENV = LEVEL=rae_engine OUT_DIR=$(CURDIR)/$(ENGINE) SDC_FILE=$(CURDIR)/$(ENGINE_SDC) EXTRA_LEFS= EXTRA_LIBS= \
             $(FLOORPLAN_SETTINGS) $(PDN_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS)

# One OpenROAD stage: script, log name, settings of this stage alone
define openroad_stage
	@mkdir -p $(ENGINE)/logs
	@echo "$(2) of rae_engine"
	@start=$$(date +%s); \
	$(ENGINE_ENV) $(3) $(OPENROAD) -no_splash -exit $(1) > $(ENGINE)/logs/$(2).log 2>&1 \
	  || { tail -20 $(ENGINE)/logs/$(2).log; exit 1; }; \
	echo "elapsed $$(( $$(date +%s) - start )) s" | tee -a $(ENGINE)/logs/$(2).log
endef

$(ENGINE)/floorplan.stamp: FORCE
	@$(STAMP) $@ "$(FLOORPLAN_SETTINGS)" flow/engine/floorplan.tcl $(OPENROAD_COMMON) $(ENGINE_SDC)

$(ENGINE)/2_floorplan.odb: $(ENGINE)/floorplan.stamp $(ENGINE)/1_synth.v
	$(call openroad_stage,flow/engine/floorplan.tcl,2_floorplan)

$(ENGINE)/pdn.stamp: FORCE
	@$(STAMP) $@ "$(PDN_SETTINGS)" flow/engine/pdn.tcl $(OPENROAD_COMMON)

$(ENGINE)/3_pdn.odb: $(ENGINE)/pdn.stamp $(ENGINE)/2_floorplan.odb
	$(call openroad_stage,flow/engine/pdn.tcl,3_pdn)

$(ENGINE)/place.stamp: FORCE
	@$(STAMP) $@ "$(PLACE_SETTINGS)" flow/engine/place.tcl $(OPENROAD_COMMON) $(ENGINE_SDC)

$(ENGINE)/4_place.odb: $(ENGINE)/place.stamp $(ENGINE)/3_pdn.odb
	$(call openroad_stage,flow/engine/place.tcl,4_place)

BACKEND_COMMON := flow/common/setup.tcl flow/engine/corners.tcl flow/common/backend.tcl

$(ENGINE)/cts.stamp: FORCE
	@$(STAMP) $@ "$(CTS_SETTINGS)" flow/engine/cts.tcl $(BACKEND_COMMON) $(ENGINE_SDC)

$(ENGINE)/5_cts.odb: $(ENGINE)/cts.stamp $(ENGINE)/4_place.odb
	$(call openroad_stage,flow/engine/cts.tcl,5_cts)

$(ENGINE)/route.stamp: FORCE
	@$(STAMP) $@ "$(ROUTE_SETTINGS)" flow/common/route.tcl $(BACKEND_COMMON) $(ENGINE_SDC)

$(ENGINE)/5_2_route.odb: $(ENGINE)/route.stamp $(ENGINE)/5_cts.odb
	$(call openroad_stage,flow/common/route.tcl,5_route)

$(ENGINE)/route_repair.stamp: FORCE
	@$(STAMP) $@ "$(ROUTE_SETTINGS)" flow/common/route_repair.tcl $(BACKEND_COMMON) $(ENGINE_SDC)

$(ENGINE)/5_3_repair.odb: $(ENGINE)/route_repair.stamp $(ENGINE)/5_2_route.odb
	$(call openroad_stage,flow/common/route_repair.tcl,5_repair)

$(ENGINE)/eco.stamp: FORCE
	@$(STAMP) $@ "$(ROUTE_SETTINGS)" flow/common/eco.tcl flow/common/route_again.tcl flow/common/extract.tcl $(BACKEND_COMMON) $(ENGINE_SDC)

$(ENGINE)/5_4_eco.odb: $(ENGINE)/eco.stamp $(ENGINE)/5_3_repair.odb
	$(call openroad_stage,flow/common/eco.tcl,5_eco)

# A second, smaller round on the ECO's routed result, on its own extracted
# parasitics, as at the cluster. In the clean run of commit aa026e8 the
# ECO's reroute left one completion-queue net of 104 loads, driven by a
# BUFx24, at 343 ps of slew at FF (limit 320 ps), which a faster threshold
# of its driver took only to 340 ps (run rae_engine-mend-1). The port
# drivers' swap is left to the ECO, since a second swap undoes the first.
ENGINE_TOUCH_SETTINGS = ECO_FROM=5_4_eco ECO_TO=5_5_touch ECO_TAG=touch ECO_PORT_DRIVERS=

$(ENGINE)/touch.stamp: FORCE
	@$(STAMP) $@ "$(ROUTE_SETTINGS) $(ENGINE_TOUCH_SETTINGS)" flow/common/eco.tcl flow/common/route_again.tcl flow/common/extract.tcl $(BACKEND_COMMON) $(ENGINE_SDC)

$(ENGINE)/5_5_touch.odb: $(ENGINE)/touch.stamp $(ENGINE)/5_4_eco.odb
	$(call openroad_stage,flow/common/eco.tcl,5_touch,$(ENGINE_TOUCH_SETTINGS))

# Threshold swaps on the routed database, for what the legalization and
# reroute of the repairs took back: on the engine of the clean run of commit
# aa026e8, two swaps took setup at SS from -3.3 to +6.3 ps, hold unchanged
# (run rae_engine-mend-1)
MEND_SETUP_MARGIN ?= 5
MEND_HOLD_FLOOR   ?= 5
MEND_SETTINGS = MEND_SETUP_MARGIN=$(MEND_SETUP_MARGIN) MEND_HOLD_FLOOR=$(MEND_HOLD_FLOOR)

$(ENGINE)/mend.stamp: FORCE
	@$(STAMP) $@ "$(ROUTE_SETTINGS) $(MEND_SETTINGS)" flow/common/vt_mend.tcl flow/common/extract.tcl $(BACKEND_COMMON) $(ENGINE_SDC)

$(ENGINE)/5_6_mend.odb: $(ENGINE)/mend.stamp $(ENGINE)/5_5_touch.odb
	$(call openroad_stage,flow/common/vt_mend.tcl,5_mend,MEND_FROM=5_5_touch MEND_TO=5_6_mend $(MEND_SETTINGS))

# The final stage takes the ECO on the routed database (run rae_engine-eco-1),
# its touch round and the threshold swaps
ENGINE_FINISH_FROM ?= 5_6_mend

$(ENGINE)/finish.stamp: FORCE
	@$(STAMP) $@ "$(ENGINE_FINISH_FROM) $(CTS_TRUNK_BUFFER)" flow/common/finish.tcl $(BACKEND_COMMON) $(ENGINE_SDC)

# The final clock report also times the flops with the clk pin driven by
# the cluster's column tap, a trunk buffer (flow/cluster.mk)
$(ENGINE)/6_final.odb: $(ENGINE)/finish.stamp $(ENGINE)/$(ENGINE_FINISH_FROM).odb
	$(call openroad_stage,flow/common/finish.tcl,6_final,FINISH_FROM=$(ENGINE_FINISH_FROM) ENGINE_CLOCK_DRIVER=$(CTS_TRUNK_BUFFER))

$(ENGINE)/6_final.def $(ENGINE)/6_final.spef: $(ENGINE)/6_final.odb

# KLayout finds the LEFs relative to the DEF's folder, so the technology
# file is written for the real path of that folder. The cells come from the
# platform's GDS, and the SRAMs, which have no layout, stay empty.
$(ENGINE)/objects/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(CURDIR)/$(ENGINE) --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

$(ENGINE)/6_final.gds: $(ENGINE)/6_final.def $(ENGINE)/objects/klayout.lyt
	@echo "6_final.gds of rae_engine"
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=rae_engine -rd in_def=$$(realpath $(ENGINE)/6_final.def) \
	  -rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(ENGINE)/objects/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ENGINE)/logs/6_gds.log 2>&1 || { tail -20 $(ENGINE)/logs/6_gds.log; exit 1; }

# Timing views, one corner a session
$(ENGINE)/rae_engine_%.lib: flow/common/views.tcl flow/engine/corners.tcl $(ENGINE_SDC) $(ENGINE)/6_final.odb
	$(call openroad_stage,flow/common/views.tcl,views_$*,VIEW_CORNER=$(shell echo $* | tr a-z A-Z))

# The abstract is replaced only when its content changes, so that a new
# final stage with the same pins and obstructions (threshold swaps) leaves
# the cluster's stages, which take the abstract by date, as they are. The
# stage's own stamp keeps the rule from running again in every make: in
# make-signoff-10 two own-check streams ran it side by side, and one found
# the other's file gone.
$(ENGINE)/abstract.stamp: flow/common/abstract.tcl $(ENGINE)/$(ENGINE_ABSTRACT_SOURCE).odb
	@rm -f $(ENGINE_LEF).new
	$(call openroad_stage,flow/common/abstract.tcl,abstract,ABSTRACT_SOURCE=$(ENGINE_ABSTRACT_SOURCE) ABSTRACT_LEF=$(CURDIR)/$(ENGINE_LEF).new)
	@if cmp -s $(ENGINE_LEF).new $(ENGINE_LEF); then rm $(ENGINE_LEF).new; echo "abstract unchanged"; \
	else mv $(ENGINE_LEF).new $(ENGINE_LEF); fi
	@touch $@

$(ENGINE_LEF): $(ENGINE)/abstract.stamp ;

$(ENGINE)/reports/place.png: flow/common/layout_image.py $(ENGINE)/4_place.odb
	@mkdir -p $(@D)
	echo "read_db $(ENGINE)/4_place.odb; write_def $(ENGINE)/4_place.def" | $(OPENROAD) -no_splash -exit > /dev/null
	DEF=$(ENGINE)/4_place.def IMAGE=$@ $(KLAYOUT) -zz -r flow/common/layout_image.py

engine-floorplan: $(ENGINE)/2_floorplan.odb
engine-pdn:       $(ENGINE)/3_pdn.odb
engine-place:     $(ENGINE)/4_place.odb
engine-abstract:  $(ENGINE_LEF)
engine-image:     $(ENGINE)/reports/place.png
engine-cts:       $(ENGINE)/5_cts.odb
engine-route:     $(ENGINE)/5_2_route.odb
engine-eco:       $(ENGINE)/5_4_eco.odb
engine-touch:     $(ENGINE)/5_5_touch.odb
engine-mend:      $(ENGINE)/5_6_mend.odb
engine-final:     $(ENGINE)/6_final.odb $(ENGINE)/6_final.gds
engine-views:     $(ENGINE_LEF) $(foreach corner,ss tt ff,$(ENGINE)/rae_engine_$(corner).lib)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Floorplan and scan targets on the placed engine
engine-check: $(ENGINE)/4_place.odb
	@$(ENGINE_ENV) $(OPENROAD) -no_splash -exit flow/ci_check.tcl 2>&1 | tee $(ENGINE)/logs/check.log; \
	  exit $${PIPESTATUS[0]}

engine-signoff: $(ENGINE)/6_final.odb $(ENGINE)/6_final.gds
	$(SIGNOFF) run signoff/rae_engine.toml -j $(THREADS) --record

engine-early: $(ENGINE)/4_place.odb
	$(SIGNOFF) run signoff/rae_engine.toml --early $(ENGINE)/4_place.odb --out $(ENGINE)/early

# The engine through placement, held to its floorplan and constraints. A
# constraint that matches nothing shows as an STA warning in the stage logs.
ci-flow: engine-place engine-check
	@! grep -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' \
	  $(ENGINE)/logs/2_floorplan.log $(ENGINE)/logs/4_place.log

# Lock, design, bench, mutants and coverage at both levels
SIGNOFF_JOBS ?= 8

ci-function:
	$(SIGNOFF) run signoff/rae_engine.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/ci/rae_engine
	$(SIGNOFF) run signoff/rae_cluster.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/ci/rae_cluster

# The cluster's constraints on its synthesized netlist
cluster-early-synth: $(BUILD)/rae_cluster/1_synth.v
	$(SIGNOFF) run signoff/rae_cluster.toml --early $(BUILD)/rae_cluster/1_synth.v --out $(BUILD)/rae_cluster/early-synth

ci: ci-function ci-flow engine-early cluster-early-synth

# ----------------------------------------------------------------------------
# Models and cleaning
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/rae_engine $(BUILD)/rae_cluster $(BUILD)/lib

FORCE:

-include flow/cluster.mk
-include flow/checks.mk
-include flow/handoff.mk
