# ----------------------------------------------------------------------------
# cluster.mk
# Cluster floorplan, power grid and placement stages
# ----------------------------------------------------------------------------

CLUSTER     := $(BUILD)/rae_cluster
CLUSTER_SDC := constraints/rae_cluster.sdc

# Engine timing view at SS, read once the engine flow has written one
CLUSTER_ENGINE_LIB ?= $(firstword $(wildcard $(ENGINE)/rae_engine_ss.lib $(ENGINE)/rae_engine_slow.lib))

# Offset (ps) of the spine registers' mean clock arrival from the engines'
# at SS, as the tree stage and the ECO's trim balance it. The spine's
# registers are balanced a little late at SS, to share the offset between
# the corners. Balanced at -15 ps instead (run rae_cluster-route-11), their
# mean came 18.5 ps earlier, but the clock hierarchy's skew did not fall
# (128.0 ps; 120.1 ps in make-signoff-6, at +8 ps and without that run's
# other changes), since its late end is the hub's gated output registers,
# which this balance does not move. The flat core inputs came out worse
# (-11.3 against -5.9 ps), with the ECO's slew margin changed as well, and
# the engines' output budgets at FF the same (-27.1 against -26.4 ps).
CTS_BALANCE_BIAS    ?= 8

# Trunk repeaters stand at most this far apart (um). On M6 at double width
# a BUFx16f stage is fastest per um between about 200 and 300 um.
CTS_TRUNK_SPAN      ?= 200

# The trunk, branches and taps: six stages from the clk pin to the engine
# pins, in SLVT, whose stage delay is the smaller part of the insertion
# budget left once the engine's own 264 ps (its table SRAMs at SS) is spent
CTS_TRUNK_BUFFER    ?= BUFx16f_ASAP7_75t_SL

# The trunk's width on M6 and M7 (um): 0.032 is the default width, 0.16
# the next that the kit's width table allows
CTS_TRUNK_WIDTH     ?= 0.032

# The end blocks' registers (APB, network port) hang from a local tree of
# one leaf buffer per CTS_LEAF_SIZE registers. The hub's clock gates that
# are early get delay buffers up to this percentile of the gates' arrivals.
CTS_LEAF_SIZE       ?= 20
CTS_LEAF_BUFFER     ?= BUFx8_ASAP7_75t_L
CTS_GATE_PERCENTILE ?= 0.9
CLUSTER_GLOBAL_ROUTE_ARGS ?= -resistance_aware
CLUSTER_HOLD_MARGIN ?= 4
# The ECO's hold mend (flow/common/backend.tcl, mend_hold) aims at this
# margin (ps), for the reroute that follows it: in run rae_cluster-route-9
# the reroute took 5.5 ps of hold from the network port's inputs. On that
# run's final database, a mend to 10 ps put in 270 delay cells, the
# worst hold went from -22.3 to -0.2 ps at FF and setup did not move.
CLUSTER_MEND_MARGIN ?= 10
CLUSTER_MEND_CELL   ?= HB1xp67_ASAP7_75t_R

ENGINE_VIEWS        = $(foreach corner,ss tt ff,$(ENGINE)/rae_engine_$(corner).lib)
ENGINE_CLOCK_REPORT = $(ENGINE)/reports/final_clock.txt

# Clock trunk, H-tree and register trees. The trunk's repeaters stand at
# most CTS_TRUNK_SPAN apart, and the delay chains grow by one delay buffer.
# Sink clustering is off: over the 800 um band it joined hub flops to
# leaves 300 um away, 150 ps late. The stock trees take no wiring rule:
# the global router dropped it on the hub's gated roots to ease the band
# (GRT-0273), and only the trunk carries one (cts.tcl).
CLUSTER_CTS_SETTINGS = CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_BUFFERS='$(CTS_BUFFERS)' CTS_TREE_ARGS='-apply_ndr none' \
                       CTS_TRUNK_BUFFER=$(CTS_TRUNK_BUFFER) CTS_LEAF_SIZE=$(CTS_LEAF_SIZE) CTS_LEAF_BUFFER=$(CTS_LEAF_BUFFER) \
                       CTS_GATE_PERCENTILE=$(CTS_GATE_PERCENTILE) \
                       CTS_TRUNK_SPAN=$(CTS_TRUNK_SPAN) CTS_TRUNK_WIDTH=$(CTS_TRUNK_WIDTH) CTS_DELAY_BUFFER=BUFx4f_ASAP7_75t_L CTS_BALANCE_BIAS=$(CTS_BALANCE_BIAS) \
                       HOLD_MARGIN=$(CLUSTER_HOLD_MARGIN) $(CLUSTER_LAYERS)

# The cluster routes on M2 to M7, and over the engines on M7 alone. M8
# joins the global router's range with no capacity, so that M7 keeps its
# tracks over the engines (set_routing_range in the shared setup). Clock
# nets route on M4 to M7: on M5 to M7 the register trees' leaves left M6
# with 1,759 of 1,836 overflow after 30 rounds (run rae_cluster-route-2).
# The cluster's layers keep 16% of their tracks back, where the router
# asked for no more than that (GRT-0704).
CLUSTER_ROUTE_ADJUSTMENT ?= 0.16

# Routability-driven placement reads the adjustment too, and keeps the 25%
# that the cluster's placements were made with
CLUSTER_PLACE_ADJUSTMENT ?= 0.25
CLUSTER_LAYERS = MAX_ROUTING_LAYER=M7 ROUTE_CEILING=M8 ROUTE_CLOCK_BOTTOM=M4 ROUTE_ADJUSTMENT=$(CLUSTER_ROUTE_ADJUSTMENT)

# The layer assignment weighs resistance, so that the long links go high.
# The first global route goes to the detailed router without repairs: the
# incremental reroute of the repairs ran for over 70 minutes, and a second
# full route left setup 130 ps worse (run rae_cluster-route-3). Setup sizing
# and hold buffers then go in as an ECO on the routed database, which routes
# only the nets it changed.
# Over the band's links M2 and M3 keep 15% and 50% of their capacity, which
# took the long links near the network port from 80% to 21% on M2 at global
# route, without overflow (run rae_cluster-grt-1).
# The engine's output budget assumes about 50 um of wire to the first
# repeater (Specification, section 11.4); a link net whose load lies
# farther gets a repeater beside the engine pin at placement.
LINK_FIRST_REPEATER_UM ?= 50
LINK_REPEATER_CELL     ?= BUFx4f_ASAP7_75t_L
# Inbound link nets (hub register to engine pin) get repeaters at most this
# far apart (um), evenly between driver and pin (place_inbound_repeaters)
LINK_INBOUND_SPAN_UM   ?= 120
# and a net at least this long (um) gets one repeater at its middle; 0
# places none. At 60 um (commit e4a9bd9) the middles of hub output 1's
# nets to engine 1 fell at the band's top edge (registers at y = 181.7 um,
# engine pins at 184.1 um), and the final layout had 24 of the repeaters
# above the engine, about 127 um from there (inbound_repeater_101 at y =
# 310.2 um); their inputs, held from repair as link nets, reached 704.5 ps
# of slew at SS in the sign-off of make-signoff-7. Off until the repeater
# is kept in the band.
LINK_INBOUND_MIN_UM    ?= 0
LINK_PLACE_SETTINGS     = LINK_FIRST_REPEATER_UM=$(LINK_FIRST_REPEATER_UM) LINK_REPEATER_CELL=$(LINK_REPEATER_CELL) \
                          LINK_INBOUND_SPAN_UM=$(LINK_INBOUND_SPAN_UM) LINK_INBOUND_MIN_UM=$(LINK_INBOUND_MIN_UM)

LINK_M2_ADJUSTMENT ?= 0.85
LINK_M3_ADJUSTMENT ?= 0.5
CLUSTER_ROUTE_SETTINGS = $(CLUSTER_LAYERS) HOLD_MARGIN=$(CLUSTER_HOLD_MARGIN) ROUTE_AFTER_REPAIR=none \
                         LINK_M2_ADJUSTMENT=$(LINK_M2_ADJUSTMENT) LINK_M3_ADJUSTMENT=$(LINK_M3_ADJUSTMENT) \
                         GLOBAL_ROUTE_ARGS='$(CLUSTER_GLOBAL_ROUTE_ARGS)' ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN) \
                         ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_FROM=5_2_route ECO_HOLD_MARGIN=$(CLUSTER_HOLD_MARGIN) ECO_REROUTE=full \
                         ECO_CLOCK_TRIM=$(CLUSTER_ECO_CLOCK_TRIM) ECO_STRONG_BUFFERS=1 \
                         ECO_MEND_MARGIN=$(CLUSTER_MEND_MARGIN) ECO_MEND_CELL=$(CLUSTER_MEND_CELL) \
                         DRT_END_ITER=$(CLUSTER_DRT_END_ITER)

# The ECO's slew and capacitance repair aims this far (%) inside the limits,
# for the full reroute that follows it. In run rae_cluster-route-10 three
# hub nets that stood at 267 to 285 ps on the routed database, inside the
# 10% margin (288 ps), reached 325 to 334 ps at SS after the reroute.
CLUSTER_ECO_SLEW_MARGIN ?= 20

# The ECO balances the clock again on the routed database's extracted
# parasitics before its repairs (flow/common/eco.tcl, trim_cluster_clock)
CLUSTER_ECO_CLOCK_TRIM ?= 1
# and the hub's clock gates to the ungated registers first (setup.tcl,
# trim_gates)
CLUSTER_ECO_GATE_TRIM ?= 1

# Detailed-route rounds of the route stage and of the ECO, which routes the
# whole design again
CLUSTER_DRT_END_ITER ?= 20
CLUSTER_ECO_END_ITER ?= 20

CLUSTER_ENV = LEVEL=rae_cluster OUT_DIR=$(CURDIR)/$(CLUSTER) SDC_FILE=$(CURDIR)/$(CLUSTER_SDC) \
              EXTRA_LEFS=$(CURDIR)/$(ENGINE_LEF) EXTRA_LIBS="$(CLUSTER_ENGINE_LIB)" \
              ENGINE_VIEW_SS=$(CURDIR)/$(ENGINE)/rae_engine_ss.lib ENGINE_VIEW_TT=$(CURDIR)/$(ENGINE)/rae_engine_tt.lib \
              ENGINE_VIEW_FF=$(CURDIR)/$(ENGINE)/rae_engine_ff.lib \
              ENGINE_CLOCK_REPORT=$(CURDIR)/$(ENGINE_CLOCK_REPORT) \
              $(CLUSTER_CTS_SETTINGS) $(CLUSTER_ROUTE_SETTINGS) $(LINK_PLACE_SETTINGS)

CLUSTER_COMMON := flow/common/setup.tcl flow/common/scan.tcl flow/cluster/setup.tcl

.PHONY: cluster-synth cluster-floorplan cluster-pdn cluster-place cluster-image cluster-congestion cluster-views \
        cluster-early cluster-cts cluster-route cluster-eco cluster-touch cluster-mend cluster-final cluster-signoff

# One OpenROAD stage of the cluster: script, log name
define cluster_stage
	@mkdir -p $(CLUSTER)/logs
	@echo "$(2) of rae_cluster"
	@start=$$(date +%s); \
	$(CLUSTER_ENV) $(3) $(OPENROAD) -no_splash -exit $(1) > $(CLUSTER)/logs/$(2).log 2>&1 \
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
	@$(STAMP) $@ "$(CLUSTER_ENGINE_LIB) $(CLUSTER_LAYERS) $(CLUSTER_PLACE_ADJUSTMENT) $(LINK_PLACE_SETTINGS)" flow/cluster/place.tcl $(CLUSTER_COMMON) $(CLUSTER_SDC) \
	  $(CLUSTER_ENGINE_LIB) $(ENGINE_CLOCK_REPORT)

$(CLUSTER)/4_place.odb: $(CLUSTER)/place.stamp $(CLUSTER)/3_pdn.odb
	$(call cluster_stage,flow/cluster/place.tcl,4_place,ROUTE_ADJUSTMENT=$(CLUSTER_PLACE_ADJUSTMENT))

$(CLUSTER)/reports/place.png: flow/cluster/image.tcl $(CLUSTER)/4_place.odb
	OUT_DIR=$(CURDIR)/$(CLUSTER) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -gui -exit flow/cluster/image.tcl > $(CLUSTER)/logs/image.log 2>&1

$(CLUSTER)/reports/final.png: flow/cluster/image.tcl $(CLUSTER)/6_final.odb
	OUT_DIR=$(CURDIR)/$(CLUSTER) IMAGE_STAGE=6_final QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -gui -exit flow/cluster/image.tcl > $(CLUSTER)/logs/image_final.log 2>&1

# The route estimate takes longer than placement, so it has its own target
$(CLUSTER)/reports/place_congestion.rpt: flow/cluster/congestion.tcl $(CLUSTER)/4_place.odb
	$(call cluster_stage,flow/cluster/congestion.tcl,congestion)

CLUSTER_BACKEND := $(CLUSTER_COMMON) flow/common/backend.tcl flow/engine/corners.tcl $(CLUSTER_SDC) \
                   $(ENGINE_VIEWS) $(ENGINE_CLOCK_REPORT)

$(CLUSTER)/cts.stamp: FORCE
	@$(STAMP) $@ "$(CLUSTER_CTS_SETTINGS)" flow/cluster/cts.tcl $(CLUSTER_BACKEND)

$(CLUSTER)/5_cts.odb: $(CLUSTER)/cts.stamp $(CLUSTER)/4_place.odb
	$(call cluster_stage,flow/cluster/cts.tcl,5_cts)

$(CLUSTER)/route.stamp: FORCE
	@$(STAMP) $@ "$(CLUSTER_ROUTE_SETTINGS)" flow/common/route.tcl $(CLUSTER_BACKEND)

$(CLUSTER)/5_2_route.odb: $(CLUSTER)/route.stamp $(CLUSTER)/5_cts.odb
	$(call cluster_stage,flow/common/route.tcl,5_route)

$(CLUSTER)/route_repair.stamp: FORCE
	@$(STAMP) $@ "$(CLUSTER_ROUTE_SETTINGS)" flow/common/route_repair.tcl $(CLUSTER_BACKEND)

$(CLUSTER)/5_3_repair.odb: $(CLUSTER)/route_repair.stamp $(CLUSTER)/5_2_route.odb
	$(call cluster_stage,flow/common/route_repair.tcl,5_repair)

$(CLUSTER)/eco.stamp: FORCE
	@$(STAMP) $@ "$(CLUSTER_ROUTE_SETTINGS) $(CLUSTER_ECO_END_ITER) $(CLUSTER_ECO_SLEW_MARGIN) $(CLUSTER_ECO_GATE_TRIM)" flow/common/eco.tcl flow/common/route_again.tcl flow/common/extract.tcl $(CLUSTER_BACKEND)

$(CLUSTER)/5_4_eco.odb: $(CLUSTER)/eco.stamp $(CLUSTER)/5_2_route.odb
	$(call cluster_stage,flow/common/eco.tcl,5_eco,DRT_END_ITER=$(CLUSTER_ECO_END_ITER) ECO_SLEW_MARGIN=$(CLUSTER_ECO_SLEW_MARGIN) ECO_GATE_TRIM=$(CLUSTER_ECO_GATE_TRIM))

# A second, smaller round on the ECO's routed result: the full reroute
# changes layers and lengths, so that nets inside the limits before it
# left them after (run rae_cluster-route-11: hub output 0's out_data_n[16]
# went from 254 to 411.5 ps of slew at SS, and hold at the network port
# from the mend's 10 ps to -0.7 ps). On the parasitics extracted after the
# reroute, the same repairs run again without the clock trim, and the
# layout is routed again. Its hold mend aims at CLUSTER_TOUCH_MEND_MARGIN
# (ps).
# It does not trim the clock. The ECO's full reroute moved the spine's
# registers from 531.5 to 564.4 ps on the trim's figure to 537.4 to
# 589.4 ps at SS (run rae_cluster-route-14), but with the trim in the
# touch stage its incremental detailed route started at 3,524 violations
# and stopped three times on pins without an access point (run
# rae_cluster-touch-2, stopped by hand). Without the trim the incremental
# route stopped so three times too, and after the retries ended at 891
# violations (make-signoff-9); every wire is therefore routed again, on a
# global route of the stage's own, which ended clean in 42 minutes (run
# rae_cluster-touch-3). That reroute took 4.5 ps of hold from the network
# port's net_in_flit[63], which the mend had left at its aim of 4 ps, so
# the mend aims at 7.
CLUSTER_TOUCH_MEND_MARGIN ?= 7
CLUSTER_TOUCH_SETTINGS = ECO_FROM=5_4_eco ECO_TO=5_5_touch ECO_TAG=touch ECO_REROUTE=full ECO_CLOCK_TRIM=0 \
                         ECO_MEND_MARGIN=$(CLUSTER_TOUCH_MEND_MARGIN) DRT_END_ITER=$(CLUSTER_ECO_END_ITER) \
                         ECO_SLEW_MARGIN=$(CLUSTER_ECO_SLEW_MARGIN) ECO_SLEW_AGAIN=1

$(CLUSTER)/touch.stamp: FORCE
	@$(STAMP) $@ "$(CLUSTER_ROUTE_SETTINGS) $(CLUSTER_TOUCH_SETTINGS)" flow/common/eco.tcl flow/common/route_again.tcl flow/common/extract.tcl $(CLUSTER_BACKEND)

$(CLUSTER)/5_5_touch.odb: $(CLUSTER)/touch.stamp $(CLUSTER)/5_4_eco.odb
	$(call cluster_stage,flow/common/eco.tcl,5_touch,$(CLUSTER_TOUCH_SETTINGS))

# Threshold swaps on the touch stage's result, as at the engine. Sign-off
# read the core inputs 7.2 ps worse than the flow's final report did in
# make-signoff-9 (core_cmd_valid[1] at -0.3 ps against the flow's worst of
# +6.9 ps), so the cluster's swaps aim at 12 ps.
CLUSTER_MEND_SETTINGS = MEND_SETUP_MARGIN=12 MEND_HOLD_FLOOR=$(MEND_HOLD_FLOOR)

$(CLUSTER)/mend.stamp: FORCE
	@$(STAMP) $@ "$(CLUSTER_ROUTE_SETTINGS) $(CLUSTER_MEND_SETTINGS)" flow/common/vt_mend.tcl flow/common/extract.tcl $(CLUSTER_BACKEND)

$(CLUSTER)/5_6_mend.odb: $(CLUSTER)/mend.stamp $(CLUSTER)/5_5_touch.odb
	$(call cluster_stage,flow/common/vt_mend.tcl,5_mend,MEND_FROM=5_5_touch MEND_TO=5_6_mend $(CLUSTER_MEND_SETTINGS))

# The final stage takes the ECO on the routed database, which routes the
# whole design again after its repairs, since its incremental route did not
# end at the hub (run rae_cluster-eco-1). With the spine's reset in stages
# it took setup at SS from -97.1 to -28.1 ps and hold at FF from -27.3 to
# -0.4 ps (run rae_cluster-route-7); before the stages its slew buffers
# went into the reset chain and made setup worse (run rae_cluster-route-6).
# The post-route repair with its second detailed route (5_3_repair) is not
# part of the cluster's flow; the touch stage and the threshold swaps
# follow the ECO.
CLUSTER_FINISH_FROM ?= 5_6_mend

$(CLUSTER)/finish.stamp: FORCE
	@$(STAMP) $@ "$(CLUSTER_FINISH_FROM)" flow/common/finish.tcl $(CLUSTER_BACKEND)

$(CLUSTER)/6_final.odb: $(CLUSTER)/finish.stamp $(CLUSTER)/$(CLUSTER_FINISH_FROM).odb
	$(call cluster_stage,flow/common/finish.tcl,6_final,FINISH_FROM=$(CLUSTER_FINISH_FROM))

$(CLUSTER)/6_final.def $(CLUSTER)/6_final.spef $(CLUSTER)/6_final.v: $(CLUSTER)/6_final.odb

$(CLUSTER)/objects/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(ENGINE_LEF)
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(CURDIR)/$(CLUSTER) --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(CURDIR)/$(ENGINE_LEF)

# The engine's own GDS goes in with the cells, so that the cluster's layout
# is complete down to the engines' SRAMs, which have no layout.
$(CLUSTER)/6_final.gds: $(CLUSTER)/6_final.def $(CLUSTER)/objects/klayout.lyt $(ENGINE)/6_final.gds
	@echo "6_final.gds of rae_cluster"
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=rae_cluster -rd in_def=$$(realpath $(CLUSTER)/6_final.def) \
	  -rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(CURDIR)/$(ENGINE)/6_final.gds" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(CLUSTER)/objects/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(CLUSTER)/logs/6_gds.log 2>&1 || { tail -20 $(CLUSTER)/logs/6_gds.log; exit 1; }

# Hand-off views of the cluster: its abstract, and Liberty at SS, TT and FF,
# one corner a session, on the engines' views of the same corner
CLUSTER_VIEWS = $(CLUSTER)/rae_cluster.lef $(foreach corner,ss tt ff,$(CLUSTER)/rae_cluster_$(corner).lib)

$(CLUSTER)/rae_cluster.lef: flow/common/abstract.tcl $(CLUSTER)/6_final.odb
	$(call cluster_stage,flow/common/abstract.tcl,abstract,ABSTRACT_SOURCE=6_final ABSTRACT_LEF=$(CURDIR)/$@)

$(CLUSTER)/rae_cluster_%.lib: flow/common/views.tcl flow/engine/corners.tcl $(CLUSTER_SDC) $(CLUSTER)/6_final.odb $(ENGINE_VIEWS)
	$(call cluster_stage,flow/common/views.tcl,views_$*,VIEW_CORNER=$(shell echo $* | tr a-z A-Z))

# The README's picture: the placed cluster, scaled to 1000 pixels wide
doc/images/rae_cluster_place.png: $(CLUSTER)/reports/place.png
	convert $< -resize 1000x $@

doc/images/rae_cluster_final.png: $(CLUSTER)/reports/final.png
	convert $< -resize 1000x $@

cluster-views:     $(CLUSTER_VIEWS)
cluster-cts:       $(CLUSTER)/5_cts.odb
cluster-route:     $(CLUSTER)/5_2_route.odb
cluster-eco:       $(CLUSTER)/5_4_eco.odb
cluster-touch:     $(CLUSTER)/5_5_touch.odb
cluster-mend:      $(CLUSTER)/5_6_mend.odb
cluster-final:     $(CLUSTER)/6_final.odb $(CLUSTER)/6_final.gds $(CLUSTER_VIEWS)

cluster-signoff: $(CLUSTER)/6_final.odb $(CLUSTER)/6_final.gds
	$(SIGNOFF) run signoff/rae_cluster.toml -j $(THREADS) --record

cluster-synth:     $(CLUSTER)/1_synth.v
cluster-floorplan: $(CLUSTER)/2_floorplan.odb
cluster-pdn:       $(CLUSTER)/3_pdn.odb
cluster-place:     $(CLUSTER)/4_place.odb
cluster-image:     $(CLUSTER)/reports/place.png $(CLUSTER)/reports/final.png
cluster-congestion: $(CLUSTER)/reports/place_congestion.rpt

cluster-early: $(CLUSTER)/4_place.odb
	$(SIGNOFF) run signoff/rae_cluster.toml --early $(CLUSTER)/4_place.odb --out $(CLUSTER)/early
