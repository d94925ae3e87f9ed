# Hardening of vmu_top through OpenROAD-flow-scripts, with vmu_tile as a hardened macro

TOP_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TOP_FLOW     := $(TOP_ROOT)/flow/top
TOP_CONFIG   := $(TOP_FLOW)/config.mk
TOP_BUILD    := $(TOP_ROOT)/build/top
TOP_RESULTS  := $(TOP_BUILD)/results/asap7/vmu_top/base
TOP_CLOSED   := $(TOP_BUILD)/results/asap7/vmu_top/closed
TOP_STAMPS   := $(TOP_BUILD)/stamps
TOP_THREADS  := 4
TOP_ROUTE_THREADS := 12
FLOW_HOME    ?= /opt/orfs/flow

TOP_SYNTH_NETLIST := $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACED_ODB    := $(TOP_RESULTS)/3_place.odb

# Tile views
# The top reads the routed tile's abstract and its timing views, each written in a session of its
# own corner by the tile flow.
TOP_TILE_VIEWS := $(TILE_VIEWS_DIR)

# DONT_USE_CELLS goes on ORFS's command line, because the platform assigns the list after the
# design's settings. DFFHQx4 has no scan twin, so synthesis must not map to it.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
# Synthesis maps in LVT and RVT alone. With hierarchy kept, ABC took SLVT for 30% of the cells,
# over the 25% that each stage is held to; repair after placement may still pick it.
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) *_ASAP7_75t_SL
TOP_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) NUM_CORES=$(TOP_THREADS) \
	TILE_VIEWS=$(TOP_TILE_VIEWS) 'DONT_USE_CELLS=$(TOP_DONT_USE)'

# Stage stamps
# A stage runs again only when the content of one of its inputs changes. Each stamp is named by
# a hash of its inputs and of the stage before it, so a change reaches every later stage. The
# tile's views count as an input through the tile flow's own hash.
top_hash = $(firstword $(shell (echo '$(2)'; cat $(1)) | sha256sum))

TOP_VIEWS_HASH := $(TILE_VIEWS_HASH)
TOP_VIEWS := $(TILE_VIEWS_STAMP)

TOP_RTL := $(filter-out $(TOP_ROOT)/rtl/vmu_tile%,$(sort $(wildcard $(TOP_ROOT)/rtl/vmu_*.sv)))
TOP_SYNTH_HASH := $(call top_hash,$(TOP_RTL) $(TOP_CONFIG) $(TOP_FLOW)/set_rc.tcl $(TOP_FLOW)/synth_keep.tcl \
	$(TOP_ROOT)/constraints/vmu_top_flow.sdc $(TOP_ROOT)/constraints/vmu_top_func.sdc,$(TOP_SYNTH_DONT_USE) $(TOP_VIEWS_HASH))
TOP_FLOORPLAN_HASH := $(call top_hash,$(addprefix $(TOP_FLOW)/,plan.tcl pins.tcl macro_place.tcl \
	tapcell.tcl pdn.tcl scan_replace.tcl),$(TOP_SYNTH_HASH))
TOP_PLACE_HASH := $(call top_hash,$(addprefix $(TOP_FLOW)/,scan_nets.tcl scan_stitch.tcl scan_tree.tcl place_repair.tcl) $(TOP_ROOT)/flow/scripts/connect_supplies.tcl,$(TOP_FLOORPLAN_HASH))

TOP_BACKEND := $(TOP_FLOW)/backend.mk
TOP_CTS_HASH := $(call top_hash,$(TOP_BACKEND) $(addprefix $(TOP_FLOW)/,clock_tree.tcl tree_repair.tcl trunk.tcl \
	trunk_route.tcl clock_balance.tcl) $(TOP_ROOT)/flow/scripts/flat_load.tcl,$(TOP_PLACE_HASH) $(TILE_FINAL_HASH))
TOP_ROUTE_HASH := $(call top_hash,$(addprefix $(TOP_FLOW)/,route_hold.tcl route_release.tcl trunk_hold.tcl \
	trunk_release.tcl held_wiring.tcl),$(TOP_CTS_HASH))
TOP_FINAL_HASH := $(call top_hash,$(TOP_BACKEND) $(addprefix $(TOP_FLOW)/,closure_eco.tcl clock_balance.tcl closure_release.tcl \
	held_wiring.tcl) $(TOP_ROOT)/flow/scripts/flat_load.tcl,$(TOP_ROUTE_HASH))

TOP_SYNTH_STAMP := $(TOP_STAMPS)/synth-$(TOP_SYNTH_HASH)
TOP_FLOORPLAN_STAMP := $(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_HASH)
TOP_PLACE_STAMP := $(TOP_STAMPS)/place-$(TOP_PLACE_HASH)
TOP_CTS_STAMP := $(TOP_STAMPS)/cts-$(TOP_CTS_HASH)
TOP_ROUTE_STAMP := $(TOP_STAMPS)/route-$(TOP_ROUTE_HASH)
TOP_FINAL_STAMP := $(TOP_STAMPS)/final-$(TOP_FINAL_HASH)

# Cell counts and SLVT share of a stage's database, held to 25% of the cells
top_cell_mix = TOP_DB=$(TOP_RESULTS)/$(1) openroad -no_init -no_splash -threads $(TOP_THREADS) \
	-log $(TOP_BUILD)/cell_mix_$(basename $(1)).log -exit $(TOP_FLOW)/cell_mix.tcl

# Stages from the clock tree on read the placement settings and backend.mk
TOP_ORFS_BACKEND = $(subst DESIGN_CONFIG=$(TOP_CONFIG),DESIGN_CONFIG=$(TOP_BACKEND),$(TOP_ORFS))

.PHONY: top-synth top-floorplan top-place top-bumps top-cts top-route top-final

top-synth: $(TOP_SYNTH_STAMP)
top-floorplan: $(TOP_FLOORPLAN_STAMP)
top-place: $(TOP_PLACE_STAMP)
top-cts: $(TOP_CTS_STAMP)
top-route: $(TOP_ROUTE_STAMP)
top-final: $(TOP_FINAL_STAMP)

$(TOP_SYNTH_STAMP): | $(TOP_VIEWS)
	rm -f $(TOP_STAMPS)/synth-*
	$(TOP_ORFS) clean_synth
	$(subst DONT_USE_CELLS=$(TOP_DONT_USE),DONT_USE_CELLS=$(TOP_SYNTH_DONT_USE),$(TOP_ORFS)) \
		do-yosys-canonicalize do-yosys do-1_synth
	$(call top_cell_mix,1_synth.odb)
	mkdir -p $(TOP_STAMPS)
	touch $@

$(TOP_FLOORPLAN_STAMP): | $(TOP_SYNTH_STAMP)
	rm -f $(TOP_STAMPS)/floorplan-*
	$(TOP_ORFS) do-floorplan
	$(call top_cell_mix,2_floorplan.odb)
	touch $@

$(TOP_PLACE_STAMP): | $(TOP_FLOORPLAN_STAMP)
	rm -f $(TOP_STAMPS)/place-*
	$(TOP_ORFS) do-place
	$(call top_cell_mix,3_place.odb)
	touch $@

$(TOP_CTS_STAMP): | $(TOP_PLACE_STAMP)
	rm -f $(TOP_STAMPS)/cts-*
	$(TOP_ORFS_BACKEND) clean_cts
	$(TOP_ORFS_BACKEND) do-cts
	$(call top_cell_mix,4_cts.odb)
	touch $@

# Detailed routing is most of the top's run, so it gets more threads than the other stages.
$(TOP_ROUTE_STAMP): | $(TOP_CTS_STAMP)
	rm -f $(TOP_STAMPS)/route-*
	$(TOP_ORFS_BACKEND) clean_route
	$(TOP_ORFS_BACKEND) do-5_1_grt
	$(subst NUM_CORES=$(TOP_THREADS),NUM_CORES=$(TOP_ROUTE_THREADS),$(TOP_ORFS_BACKEND)) \
		do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call top_cell_mix,5_route.odb)
	touch $@

# The closure ECO works on the routed database as a flow variant of its own, whose final report
# and GDS steps follow as for the base.
TOP_ORFS_CLOSED = $(TOP_ORFS_BACKEND) FLOW_VARIANT=closed

# Clock balance ahead of the closure ECO, timed flat on the flow's extraction of both levels
# Its goal lies under R33's 75.9 ps, and the flat clock check judges the result against the
# specification's 100 ps.
TOP_CLOCK_BALANCE_ENV = VMU_ROOT=$(TOP_ROOT) FLOW_HOME=$(FLOW_HOME) FLAT_MODE=func FLAT_CORNER=slow CLOCK_BALANCE_GOAL=60 \
	FLAT_SDC=$(TOP_ROOT)/constraints/vmu_top_func.sdc FLAT_OUT=$(TOP_BUILD)/clock_balance \
	FLAT_SEQ_LIB_DIR=$(FLAT_LIB_DIR) FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v \
	FLAT_TOP_SPEF=$(TOP_RESULTS)/6_final.spef FLAT_TILE_NETLIST=$(TILE_RESULTS)/6_final.v \
	FLAT_TILE_SPEF=$(TILE_RESULTS)/6_final.spef CLOCK_BALANCE_FILE=$(TOP_CLOSED)/clock_balance.txt

$(TOP_FINAL_STAMP): | $(TOP_ROUTE_STAMP)
	rm -f $(TOP_STAMPS)/final-*
	$(TOP_ORFS_BACKEND) do-finish
	$(TOP_ORFS_BACKEND) do-gds
	$(call top_cell_mix,6_final.odb)
	mkdir -p $(TOP_CLOSED) $(TOP_BUILD)/reports/asap7/vmu_top/closed
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_CLOSED)/6_1_fill.sdc
	$(TOP_CLOCK_BALANCE_ENV) $(STA) -no_init -no_splash -threads $(TOP_THREADS) \
		-exit $(TOP_FLOW)/clock_balance.tcl > $(TOP_BUILD)/clock_balance.log 2>&1 \
		|| { tail -n 5 $(TOP_BUILD)/clock_balance.log; exit 1; }
	grep '^clock_balance:' $(TOP_BUILD)/clock_balance.log
	$(subst NUM_CORES=$(TOP_THREADS),NUM_CORES=$(TOP_ROUTE_THREADS),$(TOP_ORFS_CLOSED)) \
		CLOCK_BALANCE_FILE=$(TOP_CLOSED)/clock_balance.txt \
		RUN_SCRIPT=$(TOP_FLOW)/closure_eco.tcl RUN_LOG_NAME_STEM=5_4_closure_eco \
		ECO_START_DB=$(TOP_RESULTS)/6_1_fill.odb ECO_START_SPEF=$(TOP_RESULTS)/6_final.spef \
		ECO_ROUTED_DB=$(TOP_CLOSED)/5_4_eco_routed.odb ECO_HELD_FILE=$(TOP_CLOSED)/5_4_eco_held.tcl \
		ECO_DRC_REPORT=$(TOP_BUILD)/reports/asap7/vmu_top/closed/5_4_eco_drc.rpt run
	$(TOP_ORFS_CLOSED) RUN_SCRIPT=$(TOP_FLOW)/closure_release.tcl RUN_LOG_NAME_STEM=5_5_closure_release \
		ECO_ROUTED_DB=$(TOP_CLOSED)/5_4_eco_routed.odb ECO_HELD_FILE=$(TOP_CLOSED)/5_4_eco_held.tcl \
		ECO_DB=$(TOP_CLOSED)/6_1_fill.odb run
	$(TOP_ORFS_CLOSED) do-6_report
	$(TOP_ORFS_CLOSED) do-gds
	TOP_DB=$(TOP_CLOSED)/6_final.odb openroad -no_init -no_splash -threads $(TOP_THREADS) \
		-log $(TOP_BUILD)/cell_mix_closed.log -exit $(TOP_FLOW)/cell_mix.tcl
	touch $@

# Synthesis on the placed tile's views, for the constraint checks in CI
# The top's synthesis reads only the tile's ports from its views, so CI need not route the tile
# for it. This netlist goes to no later stage.
TOP_CI_BUILD := $(TOP_ROOT)/build/top_ci
TOP_CI_NETLIST := $(TOP_CI_BUILD)/results/asap7/vmu_top/base/1_2_yosys.v
TOP_CI_SYNTH_HASH := $(call top_hash,$(TOP_RTL) $(TOP_CONFIG) $(TOP_FLOW)/set_rc.tcl $(TOP_FLOW)/synth_keep.tcl \
	$(TOP_ROOT)/constraints/vmu_top_flow.sdc $(TOP_ROOT)/constraints/vmu_top_func.sdc,$(TOP_SYNTH_DONT_USE) $(TILE_PLACED_VIEWS_HASH))
TOP_CI_SYNTH_STAMP := $(TOP_CI_BUILD)/stamps/synth-$(TOP_CI_SYNTH_HASH)
TOP_CI_ORFS = $(subst WORK_HOME=$(TOP_BUILD) ,WORK_HOME=$(TOP_CI_BUILD) ,$(subst TILE_VIEWS=$(TOP_TILE_VIEWS) ,TILE_VIEWS=$(TILE_PLACED_VIEWS_DIR) ,$(TOP_ORFS)))

.PHONY: top-ci-synth
top-ci-synth: $(TOP_CI_SYNTH_STAMP)

$(TOP_CI_SYNTH_STAMP): | $(TILE_PLACED_VIEWS_STAMP)
	rm -f $(TOP_CI_BUILD)/stamps/synth-*
	$(TOP_CI_ORFS) clean_synth
	$(subst DONT_USE_CELLS=$(TOP_DONT_USE),DONT_USE_CELLS=$(TOP_SYNTH_DONT_USE),$(TOP_CI_ORFS)) \
		do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(TOP_CI_BUILD)/stamps
	touch $@

# Abstract and timing views of the routed top, one corner a session
TOP_VIEWS_DIR := $(TOP_BUILD)/views
TOP_HANDOFF_VIEWS_STAMP := $(TOP_STAMPS)/views-$(call top_hash,$(TOP_FLOW)/views.tcl $(TOP_ROOT)/flow/scripts/view_sdc.tcl,$(TOP_FINAL_HASH))

.PHONY: top-views
top-views: $(TOP_HANDOFF_VIEWS_STAMP)

$(TOP_HANDOFF_VIEWS_STAMP): | $(TOP_FINAL_STAMP)
	rm -f $(TOP_STAMPS)/views-*
	for corner in slow typical fast; do \
		$(TOP_ORFS_CLOSED) RUN_SCRIPT=$(TOP_FLOW)/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS_DIR) run || exit 1; \
	done
	touch $@

# Bump sources for the drop analysis, from the floorplan's M9 straps
top-bumps: $(TOP_FLOORPLAN_STAMP)
	TOP_DB=$(TOP_RESULTS)/2_floorplan.odb TOML=$(TOP_ROOT)/signoff/vmu_top.common.toml \
		openroad -no_init -no_splash -threads $(TOP_THREADS) -log $(TOP_BUILD)/bumps.log \
		-exit $(TOP_FLOW)/bump_sources.tcl

# Clock leaves of the closed top at SS and TT on sign-off's extraction, for the run records
.PHONY: top-clock-leaves
top-clock-leaves: $(TOP_FINAL_STAMP)
	for corner in SS TT; do \
		TOP_DB=$(TOP_CLOSED)/6_final.odb TOP_SPEF=$(TOP_ROOT)/build/signoff/vmu_top/parasitics/$$corner.spef \
		TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) LEAVES_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -no_splash -threads $(TOP_THREADS) -log $(TOP_BUILD)/clock_leaves_$$corner.log \
			-exit $(TOP_FLOW)/clock_leaves.tcl > /dev/null || exit 1; \
		grep '^clock_leaves:' $(TOP_BUILD)/clock_leaves_$$corner.log; \
	done

# Operand inputs' hold at FF on the global route and on the routed base top, port by port, for the
# operand guard of route_hold.tcl. The difference is the hold that the detailed route took from
# each input after the global route's repair.
.PHONY: top-operand-hold
TOP_OPERAND_HOLD = FLOW_HOME=$(FLOW_HOME) VMU_ROOT=$(TOP_ROOT) TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit $(TOP_FLOW)/operand_hold.tcl

top-operand-hold: $(TOP_FINAL_STAMP)
	TOP_DB=$(TOP_RESULTS)/5_1_grt.odb TRUNK_SPEF=$(TOP_RESULTS)/4_trunk.spef \
		HOLD_OUT=$(TOP_BUILD)/operand_hold_route.txt $(TOP_OPERAND_HOLD) > $(TOP_BUILD)/operand_hold_route.log 2>&1 \
		|| { tail -n 3 $(TOP_BUILD)/operand_hold_route.log; exit 1; }
	TOP_DB=$(TOP_RESULTS)/6_final.odb TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
		HOLD_OUT=$(TOP_BUILD)/operand_hold_final.txt $(TOP_OPERAND_HOLD) > $(TOP_BUILD)/operand_hold_final.log 2>&1 \
		|| { tail -n 3 $(TOP_BUILD)/operand_hold_final.log; exit 1; }
	grep -h '^operand_hold:' $(TOP_BUILD)/operand_hold_route.log $(TOP_BUILD)/operand_hold_final.log
	join <(sort $(TOP_BUILD)/operand_hold_route.txt) <(sort $(TOP_BUILD)/operand_hold_final.txt) | sort -k1,1 \
		| awk 'NF != 3 { bad = 1 } { d = $$2 - $$3; n++; if (n == 1 || d > max) { max = d; port = $$1 } sum += d } \
		END { if (bad || n < 1000) { print "operand_hold: FAIL, " n " ports joined"; exit 1 } \
		printf "operand_hold: %d inputs, route to routed hold difference mean %.1f ps, largest %.1f ps at %s\n", n, sum / n, max, port }'

# Worst port slacks of the closed top by port group, from the tables of its last sign-off run
.PHONY: top-port-slack
top-port-slack:
	python3 $(TOP_ROOT)/flow/scripts/port_slack.py $(TOP_ROOT)/build/signoff/vmu_top/timing

# Wire of the core_clk trunk, net by net and layer by layer, after the clock tree stage
.PHONY: top-trunk-wire
top-trunk-wire: $(TOP_CTS_STAMP)
	TOP_DB=$(TOP_RESULTS)/4_cts.odb TOP_FLOW_DIR=$(TOP_FLOW) openroad -no_init -no_splash -exit \
		$(TOP_FLOW)/trunk_wire.tcl | grep '^trunk_wire:'
