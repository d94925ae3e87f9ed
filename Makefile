# Zinder-VMU: checks and hardening of both levels

SHELL := /bin/bash
export TMPDIR := /tmp
PYTHON ?= python3
OPENROAD ?= openroad

.PHONY: all ci xprop model-test function function-top function-tile placed-checks early signoff handoff clean

all: ci

include flow/flow.mk
include flow/top.mk
include tests/scan/scan.mk
include flow/scripts/flat.mk
include flow/scripts/targets.mk
include eco/eco.mk

# Reference model against exact modular arithmetic
model-test:
	$(PYTHON) model/test_model.py

# Bench and mutants on the RTL, at both levels
function: function-top function-tile

function-top:
	signoff run -j 4 signoff/vmu_top.toml --only lock,design,bench,mutants --out build/signoff/function_top

function-tile:
	signoff run -j 4 signoff/vmu_tile.toml --only lock,design,bench,mutants --out build/signoff/function_tile

# Four-state simulation: no control output unknown after reset
XPROP_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/vmu_top.json'))['files']))")

xprop:
	mkdir -p build/xprop
	iverilog -g2012 -o build/xprop/sim -s vmu_top_xprop_tb $(XPROP_RTL) tests/xprop/ICGx1_ASAP7_75t_L.v \
		tests/xprop/fakeram_256x64.v tests/xprop/vmu_top_xprop_tb.sv 2> build/xprop/build.log
	vvp -n build/xprop/sim > build/xprop/run.log
	tail -3 build/xprop/run.log
	grep -q '^XPROP PASS' build/xprop/run.log

# Placed tile: legal placement, connected supplies, floorplan and scan plan
placed-checks: tile-place
	PLACED_DB=$(TILE_PLACED_ODB) $(OPENROAD) -no_init -no_splash -exit flow/scripts/check_placed.tcl
	$(PYTHON) flow/scripts/check_floorplan.py --level tile

# Constraints and taps: the tile on its placed database, the top on its synthesized netlist
# The top is synthesized here on the placed tile's views, which its check reads in place of the
# routed tile's, so CI builds the tile only to placement.
early: tile-place top-ci-synth
	signoff run -j 4 signoff/vmu_tile.toml --early $(TILE_PLACED_ODB) --out build/signoff/early_tile
	signoff run -j 4 signoff/vmu_top.toml --early $(TOP_CI_NETLIST) -D tile_views=build/tile/placed_views \
		--out build/signoff/early_top

ci: model-test xprop function placed-checks early

# Full sign-off
# Every level is built to GDS, each is signed off in both modes at every corner, and the
# project's own checks follow. The parts run side by side and each leaves its status in
# build/signoff/status: the tile's sign-off and leakage recovery while the top is built, then the
# top's sign-off beside the top's leakage recovery and its sign-off, and last the project's
# checks. The top's sign-off reads the tile's report for its levels check and the tiles' power,
# and the project's checks read both levels' sign-off netlists and extraction, so neither starts
# before the runs that it reads have ended (in run R31 the top's sign-off ran beside a second tile
# run and read no tile power). The tile's recovery reads the tile's sign-off extraction, and the
# top's reads the flow's extraction of the closed top.
# A miss of a project check that stands in signoff/pending under its key (the target's name with
# underscores) is reported and the run goes on.
# The top's DRC runs one window a job (100 minutes at -j 4 in run R16, 29 at -j 12 in R33). The
# two top runs share the machine: 8 jobs for the closed top and 6 for the recovered one, beside
# the recovery's own 4 threads while the closed top's sign-off starts.
SIGNOFF_JOBS ?= 8
SIGNOFF_ECO_JOBS ?= 6
SIGNOFF_TILE_JOBS ?= 4

# A release run passes --release here, which holds each configuration to the release bars as well
SIGNOFF_ARGS ?=
SIGNOFF_STATUS = build/signoff/status
PROJECT_CHECKS = xprop scan-shift flat-timing flat-clock targets-utilization targets-channels \
	targets-outline targets-vt targets-idle-power

define project_checks
for check in $(1); do \
	key=$$(echo $$check | tr - _); \
	if ! $(MAKE) --no-print-directory $$check; then \
		if grep -Eq "^$$key[[:space:]]" signoff/pending; then \
			echo "$$check: missed, listed in signoff/pending"; \
		else \
			status=1; \
		fi; \
	fi; \
done
endef

.PHONY: signoff-tile signoff-top signoff-checks signoff-top-eco

signoff-tile: tile-final
	mkdir -p $(SIGNOFF_STATUS)
	status=0; \
	signoff run -j $(SIGNOFF_TILE_JOBS) signoff/vmu_tile.toml $(SIGNOFF_ARGS) --out build/signoff/vmu_tile || status=1; \
	$(MAKE) --no-print-directory tile-eco || status=1; \
	signoff run -j $(SIGNOFF_TILE_JOBS) signoff/vmu_tile_eco.toml $(SIGNOFF_ARGS) --out build/signoff/vmu_tile_eco || status=1; \
	$(call project_checks,tile-eco-vt); \
	echo $$status > $(SIGNOFF_STATUS)/tile

signoff-top: top-final signoff-tile
	mkdir -p $(SIGNOFF_STATUS)
	status=0; \
	signoff run -j $(SIGNOFF_JOBS) signoff/vmu_top.toml $(SIGNOFF_ARGS) --out build/signoff/vmu_top || status=1; \
	echo $$status > $(SIGNOFF_STATUS)/top

signoff-checks: top-final signoff-top
	mkdir -p $(SIGNOFF_STATUS)
	status=0; \
	$(call project_checks,$(PROJECT_CHECKS)); \
	echo $$status > $(SIGNOFF_STATUS)/checks

signoff-top-eco: signoff-tile top-final
	status=0; \
	$(MAKE) --no-print-directory top-eco || status=1; \
	signoff run -j $(SIGNOFF_ECO_JOBS) signoff/vmu_top_eco.toml $(SIGNOFF_ARGS) --out build/signoff/vmu_top_eco || status=1; \
	$(call project_checks,top-eco-vt top-eco-idle-power); \
	echo $$status > $(SIGNOFF_STATUS)/top_eco

signoff:
	rm -rf $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -j 3 --output-sync=target signoff-tile signoff-top signoff-checks signoff-top-eco
	status=0; \
	for part in tile top checks top_eco; do \
		echo "signoff part $$part: $$(cat $(SIGNOFF_STATUS)/$$part)"; \
		test "$$(cat $(SIGNOFF_STATUS)/$$part)" = 0 || status=1; \
	done; \
	exit $$status

# Hand-off views of both levels, as closed and after leakage recovery: layout, abstract, timing
# views a corner, netlist, sign-off's extraction at each corner, and the constraints of both
# modes, with a manifest in each folder. The extraction is sign-off's, so make signoff must have
# run on the same databases.
HANDOFF = build/handoff
TILE_FINAL = build/tile/results/asap7/vmu_tile/base
TOP_FINAL = build/top/results/asap7/vmu_top/closed
TILE_ECO_FINAL = build/tile_eco/results/asap7/vmu_tile/eco
TOP_ECO_FINAL = build/top_eco/results/asap7/vmu_top/eco

# Arguments: level, results folder, sign-off configuration, hand-off folder, views folder
define handoff_level
mkdir -p $(4)
cp $(2)/6_final.gds $(4)/$(1).gds
cp $(2)/6_final.v $(4)/$(1).v
for corner in SS TT FF; do \
	cp build/signoff/$(3)/parasitics/$$corner.spef $(4)/$(1)_$$corner.spef || exit 1; \
done
cp $(5)/$(1).lef $(5)/$(1)_slow.lib $(5)/$(1)_typical.lib $(5)/$(1)_fast.lib $(4)/
cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(4)/
python3 flow/scripts/handoff_manifest.py $(4) --source $(2)/6_final.odb --expect 11
endef

handoff: tile-views top-views tile-eco-views top-eco-views leakage
	rm -rf $(HANDOFF)
	$(call handoff_level,vmu_tile,$(TILE_FINAL),vmu_tile,$(HANDOFF)/closed/vmu_tile,$(TILE_VIEWS_DIR))
	$(call handoff_level,vmu_top,$(TOP_FINAL),vmu_top,$(HANDOFF)/closed/vmu_top,$(TOP_VIEWS_DIR))
	$(call handoff_level,vmu_tile,$(TILE_ECO_FINAL),vmu_tile_eco,$(HANDOFF)/recovered/vmu_tile,$(ECO_VIEWS_DIR))
	$(call handoff_level,vmu_top,$(TOP_ECO_FINAL),vmu_top_eco,$(HANDOFF)/recovered/vmu_top,$(TOP_ECO_VIEWS_DIR))
	ls -lR $(HANDOFF)

clean:
	rm -rf build/*
