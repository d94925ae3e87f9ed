# Flat timing and clock tree of vmu_top through the hierarchy, in OpenSTA

FLAT_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
FLAT_DIR     := $(FLAT_ROOT)/build/flat
FLAT_SCRIPTS := $(FLAT_ROOT)/flow/scripts
FLAT_THREADS := 4
FLOW_HOME    ?= /opt/orfs/flow
STA          ?= sta
OPENROAD     ?= openroad

# Final netlists and parasitics as sign-off exported and extracted them, one SPEF a corner
# (CORNER is SS for the slow sessions and FF for the fast ones), so make signoff runs these
# after sign-off.
FLAT_SIGNOFF      ?= $(FLAT_ROOT)/build/signoff
FLAT_TOP_NETLIST  ?= $(FLAT_SIGNOFF)/vmu_top/layout/final.v
FLAT_TOP_SPEF     ?= $(FLAT_SIGNOFF)/vmu_top/parasitics/CORNER.spef
FLAT_TILE_NETLIST ?= $(FLAT_SIGNOFF)/vmu_tile/layout/final.v
FLAT_TILE_SPEF    ?= $(FLAT_SIGNOFF)/vmu_tile/parasitics/CORNER.spef

# Limits
FLAT_SLACK_MIN      ?= 0
FLAT_UNANNOTATED_MAX ?= 0
FLAT_INSERTION_MAX  ?= 595
FLAT_SKEW_MAX       ?= 100

# Estimated top
# FLAT_TOP_ODB names an unrouted top database (after the clock tree) to time before the final
# results exist. Its netlist and placement-based parasitics are written to build/flat/estimated,
# and every figure from them is marked as no sign-off figure.
FLAT_ESTIMATED := 0
ifneq ($(FLAT_TOP_ODB),)
FLAT_ESTIMATED   := 1
FLAT_TOP_NETLIST := $(FLAT_DIR)/estimated/vmu_top.v
FLAT_TOP_SPEF    := $(FLAT_DIR)/estimated/vmu_top.spef
endif

# The tree's delay buffers carry names with spaces, which no Verilog reader takes back, so the
# copy renames them. Physical-only cells stay out of the netlist, as in the final one.
define FLAT_ESTIMATE_TCL
foreach lib [glob $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_*] {
  read_liberty $$lib
}
read_liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
read_db $(FLAT_TOP_ODB)
set block [ord::get_db_block]
foreach object [concat [$$block getNets] [$$block getInsts]] {
  if {[string match "* *" [$$object getName]]} {
    puts "flat estimate: [$$object getName] renamed"
    $$object rename [string map {" " _} [$$object getName]]
  }
}
set ::env(PLATFORM_DIR) $(FLOW_HOME)/platforms/asap7
source $(FLAT_ROOT)/flow/top/set_rc.tcl
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$$master getName]]} {
      lappend physical [$$master getName]
    }
  }
}
write_verilog -remove_cells $$physical $(FLAT_TOP_NETLIST)
estimate_parasitics -placement -spef_file $(FLAT_TOP_SPEF)
endef

$(FLAT_DIR)/estimated/vmu_top.spef: export FLAT_ESTIMATE = $(FLAT_ESTIMATE_TCL)
$(FLAT_DIR)/estimated/vmu_top.spef: $(FLAT_TOP_ODB)
	mkdir -p $(@D)
	printf '%s\n' "$$FLAT_ESTIMATE" > $(@D)/estimate.tcl
	$(OPENROAD) -no_init -no_splash -threads $(FLAT_THREADS) -log $(@D)/estimate.log -exit $(@D)/estimate.tcl

$(FLAT_DIR)/estimated/vmu_top.v: $(FLAT_DIR)/estimated/vmu_top.spef

# Clock gate Liberty
# The SEQ libraries give each clock gate's falling arc the condition ENA | SE. Where case analysis
# makes it true (scan_mode in shift), OpenSTA drops the gate's default arc and no rising clock
# edge passes, so the registers behind every gate would go untimed. The copies leave the
# condition out, which changes no delay.
FLAT_LIB_DIR  := $(FLAT_DIR)/liberty
FLAT_SEQ_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF,$(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(FLAT_LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^<') -eq 10
	mv $@.tmp $@

FLAT_ENV = FLOW_HOME=$(FLOW_HOME) FLAT_OUT=$(FLAT_DIR) FLAT_SEQ_LIB_DIR=$(FLAT_LIB_DIR) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$${top_spef} \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$${tile_spef} \
	FLAT_ESTIMATED=$(FLAT_ESTIMATED) FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX)
flat_spefs = rc=$$([ $(1) = slow ] && echo SS || echo FF); \
	top_spef=$$(echo $(FLAT_TOP_SPEF) | sed "s/CORNER/$$rc/"); \
	tile_spef=$$(echo $(FLAT_TILE_SPEF) | sed "s/CORNER/$$rc/")
FLAT_STA = $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit

FLAT_INPUTS := $(FLAT_SEQ_LIBS) $(if $(filter 1,$(FLAT_ESTIMATED)),$(FLAT_TOP_SPEF))

# The top's clock balance times the top flat with these libraries, after the tree and after the
# detailed route
$(TOP_CTS_STAMP): | $(FLAT_SEQ_LIBS)
$(TOP_FINAL_STAMP): | $(FLAT_SEQ_LIBS)

.PHONY: flat-timing flat-clock

# Setup at SS and hold at FF in both modes, one session each
# Every session runs, and the target fails after them if one missed or ended without a verdict.
FLAT_SESSIONS ?= func:slow func:fast shift:slow shift:fast

flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR); \
	failed=""; \
	for session in $(FLAT_SESSIONS); do \
		mode=$${session%:*}; corner=$${session#*:}; \
		log=$(FLAT_DIR)/timing_$${mode}_$${corner}.log; \
		$(call flat_spefs,$$corner); \
		echo "flat-timing: $$mode at $$corner, log in $$log"; \
		$(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(FLAT_ROOT)/constraints/vmu_top_$$mode.sdc \
			FLAT_SLACK_MIN=$(FLAT_SLACK_MIN) $(FLAT_STA) $(FLAT_SCRIPTS)/flat_timing.tcl > $$log 2>&1; \
		status=$$?; \
		grep '^flat_timing:' $$log; \
		if [ $$status -ne 0 ] || ! grep -q "^flat_timing: $$mode $$corner: PASS" $$log; then \
			tail -n 3 $$log | grep -v '^flat_timing:'; \
			failed="$$failed $$mode/$$corner"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "flat-timing: FAIL in$$failed"; exit 1; fi; \
	echo "flat-timing: PASS$(if $(filter 1,$(FLAT_ESTIMATED)), (estimated top parasitics, no sign-off figure))"

# Insertion delay and skew from core_clk to every register at SS
flat-clock: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR); \
	log=$(FLAT_DIR)/clock_func_slow.log; \
	$(call flat_spefs,slow); \
	echo "flat-clock: func at slow, log in $$log"; \
	$(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=$(FLAT_ROOT)/constraints/vmu_top_func.sdc \
		FLAT_INSERTION_MAX=$(FLAT_INSERTION_MAX) FLAT_SKEW_MAX=$(FLAT_SKEW_MAX) \
		$(FLAT_STA) $(FLAT_SCRIPTS)/flat_clock.tcl > $$log 2>&1; \
	status=$$?; \
	grep '^flat_clock:' $$log; \
	if [ $$status -ne 0 ] || ! grep -q '^flat_clock: func slow: PASS' $$log; then \
		tail -n 3 $$log | grep -v '^flat_clock:'; \
		echo "flat-clock: FAIL"; exit 1; \
	fi
