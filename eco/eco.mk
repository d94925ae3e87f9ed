# Leakage recovery of the closed vmu_tile and vmu_top, each an ECO on its routed database

ECO_BUILD    := $(VMU_ROOT)/build/tile_eco
ECO_RESULTS  := $(ECO_BUILD)/results/asap7/vmu_tile/eco
ECO_STAMPS   := $(ECO_BUILD)/stamps
ECO_ODB      := $(ECO_RESULTS)/6_final.odb
ECO_START_ODB := $(TILE_RESULTS)/6_final.odb
ECO_START_SDC := $(TILE_RESULTS)/6_final.sdc

# Parasitics of the closed tile from sign-off's own extraction. The swaps leave every wire as it
# is, so they hold for the new tile too.
ECO_PARASITICS := $(VMU_ROOT)/build/signoff/vmu_tile/parasitics
ECO_SPEF_SS  := $(ECO_PARASITICS)/SS.spef
ECO_SPEF_FF  := $(ECO_PARASITICS)/FF.spef

ECO_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(ECO_BUILD) FLOW_VARIANT=eco NUM_CORES=4

# Stamp
# Named, as the tile's stages are, by the content of the inputs and the closed tile's stamp
ECO_HASH := $(call content_hash,$(VMU_ROOT)/eco/leakage_recovery.tcl $(VMU_ROOT)/constraints/vmu_tile_func.sdc \
	$(wildcard $(ECO_SPEF_SS) $(ECO_SPEF_FF)),$(TILE_FINAL_HASH) $(TILE_DONT_USE))
ECO_STAMP    := $(ECO_STAMPS)/eco-$(ECO_HASH)

.PHONY: tile-eco tile-eco-vt tile-eco-idle-power tile-eco-signoff

tile-eco: $(ECO_STAMP)

# The swapped database stands in for 6_1_fill.odb of its own flow variant, and ORFS's final
# report and GDS steps follow as for the tile.
$(ECO_STAMP): | $(TILE_FINAL_STAMP)
	rm -f $(ECO_STAMPS)/eco-*
	test -f $(ECO_SPEF_SS) && test -f $(ECO_SPEF_FF) || \
		{ echo "tile-eco: no extracted parasitics in $(ECO_PARASITICS), run sign-off on vmu_tile first"; exit 1; }
	mkdir -p $(ECO_RESULTS)
	$(ECO_ORFS) RUN_SCRIPT=$(VMU_ROOT)/eco/leakage_recovery.tcl RUN_LOG_NAME_STEM=eco_leakage_recovery \
		ECO_START_DB=$(ECO_START_ODB) ECO_SPEF_SS=$(ECO_SPEF_SS) ECO_SPEF_FF=$(ECO_SPEF_FF) \
		ECO_SDC=$(VMU_ROOT)/constraints/vmu_tile_func.sdc ECO_DB=$(ECO_RESULTS)/6_1_fill.odb run
	cp $(ECO_START_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_START_SDC) $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) 'DONT_USE_CELLS=$(TILE_DONT_USE)' do-6_report
	$(ECO_ORFS) do-gds
	VT_DB=$(ECO_ODB) $(OPENROAD) -no_init -no_splash -threads 4 -log $(ECO_BUILD)/vt_6_final.log \
		-exit $(VMU_ROOT)/flow/scripts/vt_share.tcl
	mkdir -p $(ECO_STAMPS)
	touch $@

# Vt shares
# RVT at least 35% of the cells, SLVT at most 25%. check_targets.py judges SLVT and prints every
# share, and the RVT floor is read from its line. ECO_VT_ODB and TOP_ECO_VT_ODB can name other
# databases.
ECO_VT_ODB   ?= $(ECO_ODB)
ECO_RVT_MIN  := 35
ECO_TARGETS  := $(ECO_BUILD)/targets

# Arguments: level, database, report folder, report name
define rvt_floor
mkdir -p $(3)
python3 $(VMU_ROOT)/flow/scripts/check_targets.py vt --level $(1) $(2) > $(3)/$(4).log 2>&1; \
status=$$?; \
rvt=$$(awk '$$3 == "cells" && $$6 == "RVT" { sub("%", "", $$7); print $$7 }' $(3)/$(4).log); \
if [ -z "$$rvt" ]; then \
	echo "error: no RVT share for $(2)" >> $(3)/$(4).log; status=1; \
elif awk -v share=$$rvt -v floor=$(ECO_RVT_MIN) 'BEGIN { exit !(share < floor) }'; then \
	echo "RVT is $$rvt% of the cells, under $(ECO_RVT_MIN)%" >> $(3)/$(4).log; status=1; \
else \
	echo "RVT is $$rvt% of the cells, at least $(ECO_RVT_MIN)%" >> $(3)/$(4).log; \
fi; \
echo "TARGET $(4) $$([ $$status = 0 ] && echo PASS || echo FAIL)" >> $(3)/$(4).log; \
cat $(3)/$(4).log; exit $$status
endef

tile-eco-vt:
	$(call rvt_floor,tile,$(ECO_VT_ODB),$(ECO_TARGETS),eco_vt)

# Idle power of the new tile, measured in the routed top as for the closed one. The closed
# tile's Liberty view still serves the top, because no port cone was swapped.
tile-eco-idle-power:
	mkdir -p $(ECO_TARGETS)
	python3 $(VMU_ROOT)/flow/scripts/check_idle_power.py \
		--tile-odb=$(ECO_ODB) --tile-spef=$(ECO_RESULTS)/6_final.spef \
		--top-odb=$(VMU_ROOT)/build/top/results/asap7/vmu_top/closed/6_final.odb \
		--top-spef=$(VMU_ROOT)/build/top/results/asap7/vmu_top/closed/6_final.spef \
		--tile-lib=$(VMU_ROOT)/build/tile/views/vmu_tile_typical.lib --out=$(ECO_TARGETS)/power \
		> $(ECO_TARGETS)/idle_power.log 2>&1; status=$$?; cat $(ECO_TARGETS)/idle_power.log; exit $$status

tile-eco-signoff: tile-eco
	cd $(VMU_ROOT) && signoff run -j 2 signoff/vmu_tile_eco.toml --out build/signoff/vmu_tile_eco

# Top
# The same swaps on the closed top, with the recovered tile's layout in the GDS. The top's
# timing reads the tile through its views, which the tile's recovery leaves valid.
TOP_ECO_BUILD    := $(VMU_ROOT)/build/top_eco
TOP_ECO_RESULTS  := $(TOP_ECO_BUILD)/results/asap7/vmu_top/eco
TOP_ECO_STAMPS   := $(TOP_ECO_BUILD)/stamps
TOP_ECO_ODB      := $(TOP_ECO_RESULTS)/6_final.odb
# The top's swaps are timed on the flow's own extraction of the closed top, which read within
# 0.1 ps of sign-off's on R32's closed top, so the recovery runs beside the closed top's sign-off
# instead of after it.
TOP_ECO_SPEF_SS  := $(TOP_CLOSED)/6_final.spef
TOP_ECO_SPEF_FF  := $(TOP_CLOSED)/6_final.spef
TOP_ECO_ORFS = $(subst WORK_HOME=$(TOP_BUILD) ,WORK_HOME=$(TOP_ECO_BUILD) ,$(TOP_ORFS_BACKEND)) FLOW_VARIANT=eco \
	TILE_GDS=$(ECO_RESULTS)/6_final.gds

TOP_ECO_HASH := $(call content_hash,$(VMU_ROOT)/eco/leakage_recovery.tcl $(VMU_ROOT)/constraints/vmu_top_func.sdc \
	$(wildcard $(TOP_ECO_SPEF_SS) $(TOP_ECO_SPEF_FF)),$(TOP_FINAL_HASH) $(ECO_HASH))
TOP_ECO_STAMP    := $(TOP_ECO_STAMPS)/eco-$(TOP_ECO_HASH)

.PHONY: top-eco top-eco-vt top-eco-idle-power

top-eco: $(TOP_ECO_STAMP)

$(TOP_ECO_STAMP): | $(TOP_FINAL_STAMP) $(ECO_STAMP)
	rm -f $(TOP_ECO_STAMPS)/eco-*
	test -f $(TOP_ECO_SPEF_SS) && test -f $(TOP_ECO_SPEF_FF) || \
		{ echo "top-eco: no extraction of the closed top in $(TOP_CLOSED), build top-final first"; exit 1; }
	mkdir -p $(TOP_ECO_RESULTS)
	$(TOP_ECO_ORFS) RUN_SCRIPT=$(VMU_ROOT)/eco/leakage_recovery.tcl RUN_LOG_NAME_STEM=eco_leakage_recovery \
		ECO_START_DB=$(TOP_CLOSED)/6_final.odb ECO_SPEF_SS=$(TOP_ECO_SPEF_SS) ECO_SPEF_FF=$(TOP_ECO_SPEF_FF) \
		ECO_SDC=$(VMU_ROOT)/constraints/vmu_top_func.sdc ECO_DB=$(TOP_ECO_RESULTS)/6_1_fill.odb run
	cp $(TOP_CLOSED)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_CLOSED)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO_ORFS) do-6_report
	$(TOP_ECO_ORFS) do-gds
	TOP_DB=$(TOP_ECO_ODB) openroad -no_init -no_splash -threads 4 -log $(TOP_ECO_BUILD)/cell_mix_eco.log \
		-exit $(VMU_ROOT)/flow/top/cell_mix.tcl
	mkdir -p $(TOP_ECO_STAMPS)
	touch $@

TOP_ECO_VT_ODB ?= $(TOP_ECO_ODB)

top-eco-vt:
	$(call rvt_floor,top,$(TOP_ECO_VT_ODB),$(TOP_ECO_BUILD)/targets,top_eco_vt)

# Idle power of the recovered unit: the recovered tile in the recovered top
top-eco-idle-power:
	mkdir -p $(TOP_ECO_BUILD)/targets
	python3 $(VMU_ROOT)/flow/scripts/check_idle_power.py \
		--tile-odb=$(ECO_ODB) --tile-spef=$(ECO_RESULTS)/6_final.spef \
		--top-odb=$(TOP_ECO_ODB) --top-spef=$(TOP_ECO_RESULTS)/6_final.spef \
		--tile-lib=$(VMU_ROOT)/build/tile/views/vmu_tile_typical.lib --out=$(TOP_ECO_BUILD)/targets/power \
		> $(TOP_ECO_BUILD)/targets/idle_power.log 2>&1; status=$$?; cat $(TOP_ECO_BUILD)/targets/idle_power.log; exit $$status

# Views of the recovered levels for hand-off, one corner a session as for the closed levels
# The recovered top is timed with the recovered tile's views.
ECO_VIEWS_DIR := $(ECO_BUILD)/views
ECO_VIEWS_STAMP := $(ECO_STAMPS)/views-$(call content_hash,$(VMU_ROOT)/flow/tile/views.tcl \
	$(VMU_ROOT)/flow/scripts/view_sdc.tcl,$(ECO_HASH))
TOP_ECO_VIEWS_DIR := $(TOP_ECO_BUILD)/views
TOP_ECO_VIEWS_STAMP := $(TOP_ECO_STAMPS)/views-$(call content_hash,$(VMU_ROOT)/flow/top/views.tcl \
	$(VMU_ROOT)/flow/scripts/view_sdc.tcl,$(TOP_ECO_HASH))

.PHONY: tile-eco-views top-eco-views
tile-eco-views: $(ECO_VIEWS_STAMP)
top-eco-views: $(TOP_ECO_VIEWS_STAMP)

$(ECO_VIEWS_STAMP): | $(ECO_STAMP)
	rm -f $(ECO_STAMPS)/views-*
	mkdir -p $(ECO_VIEWS_DIR)
	for corner in slow typical fast; do \
		$(ECO_ORFS) RUN_SCRIPT=$(VMU_ROOT)/flow/tile/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner VIEW_DIR=$(ECO_VIEWS_DIR) run || exit 1; \
	done
	touch $@

$(TOP_ECO_VIEWS_STAMP): | $(TOP_ECO_STAMP) $(ECO_VIEWS_STAMP)
	rm -f $(TOP_ECO_STAMPS)/views-*
	for corner in slow typical fast; do \
		$(subst TILE_VIEWS=$(TOP_TILE_VIEWS) ,TILE_VIEWS=$(ECO_VIEWS_DIR) ,$(TOP_ECO_ORFS)) \
			RUN_SCRIPT=$(VMU_ROOT)/flow/top/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner VIEW_DIR=$(TOP_ECO_VIEWS_DIR) run || exit 1; \
	done
	touch $@

# Leakage of each level's own cells, closed and recovered, at every corner, one corner a session
LEAKAGE_DIR := $(VMU_ROOT)/build/leakage
LEAKAGE_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(LEAKAGE_DIR) \
	NUM_CORES=4 RUN_SCRIPT=$(VMU_ROOT)/flow/scripts/leakage.tcl

# Arguments: label, database, design configuration, tile views (top only)
define leakage_level
for corner in slow typical fast; do \
	$(LEAKAGE_ORFS) DESIGN_CONFIG=$(3) $(if $(4),TILE_VIEWS=$(4) LEAKAGE_TILE_VIEWS=$(4)) \
		RUN_LOG_NAME_STEM=leakage_$(1)_$$corner LEAKAGE_CORNER=$$corner LEAKAGE_DB=$(2) LEAKAGE_LABEL=$(1) \
		run > $(LEAKAGE_DIR)/$(1)_$$corner.log 2>&1 || { tail -n 5 $(LEAKAGE_DIR)/$(1)_$$corner.log; exit 1; }; \
	grep '^leakage:' $(LEAKAGE_DIR)/$(1)_$$corner.log >> $(LEAKAGE_DIR)/leakage.txt || exit 1; \
done
endef

.PHONY: leakage
leakage: tile-eco-views top-eco
	rm -rf $(LEAKAGE_DIR)
	mkdir -p $(LEAKAGE_DIR)
	$(call leakage_level,tile_closed,$(TILE_RESULTS)/6_final.odb,$(TILE_CONFIG))
	$(call leakage_level,tile_recovered,$(ECO_ODB),$(TILE_CONFIG))
	$(call leakage_level,top_closed,$(TOP_CLOSED)/6_final.odb,$(TOP_BACKEND),$(TILE_VIEWS_DIR))
	$(call leakage_level,top_recovered,$(TOP_ECO_ODB),$(TOP_BACKEND),$(ECO_VIEWS_DIR))
	cat $(LEAKAGE_DIR)/leakage.txt
