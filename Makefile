# ============================================================================
# Makefile : carme-lsa synthesis, layout and checks
# ============================================================================

DESIGN_TOP  := carme_lsa
BUILD_DIR   ?= build
FLOW_DIR    ?= $(BUILD_DIR)/flow
SYNTH_DIR   ?= $(FLOW_DIR)/synth
EQUIV_DIR   ?= $(FLOW_DIR)/equiv
SIGNOFF     ?= signoff
PNR_THREADS ?= 8
THREADS     ?= 2

RTL_FILES   ?= rtl/carme_pkg.sv $(filter-out rtl/carme_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE    ?= constraints/func.sdc

KIT_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB    := $(KIT_LIB_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_NAME   := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB    := $(FLOW_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
TECH_LEF    := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF    := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# Slow full adders and mux4 are left out at ss; scan twins come in at layout
DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
                  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__mux4_* sky130_fd_sc_hd__fa_* \
                  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*

include tools/tools.mk

.DELETE_ON_ERROR:

export DESIGN_TOP RTL_FILES SDC_FILE SLOW_LIB SRAM_LIB TECH_LEF CELL_LEF DONT_USE_CELLS THREADS
export SYNTH_DIR FLOW_DIR
export SYNTH_NETLIST := $(SYNTH_DIR)/synth.v

FLOW_SCRIPTS := flow/settings.tcl flow/read_design.tcl flow/netlist.tcl flow/corridor.tcl
STAMP_DIR    ?= $(FLOW_DIR)/stamps

.PHONY: synth floorplan pdn place ci-flow equiv early floorplan-check floorplan-check-bad stamp-check picture doc-picture ci signoff-ci clean-flow FORCE
.PHONY: scan-check scan-check-bad four-state four-state-bad magic-drc magic-drc-bad crossing-check crossing-check-bad

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# Each stage depends on a stamp that holds a hash of its inputs' contents,
# its upstream stamp and its command. The stamp is rewritten only when that
# hash changes, so new file dates alone redo nothing. The recipe lines carry
# '+' so that make -n computes the stamps too. The scratch file is named by
# process, since the two levels of make signoff compute stamps side by side.
define content_stamp
+@mkdir -p $(@D)
+@new=$@.$$$$.new; { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $$new; \
  if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "stamp: $(@F) changed"; fi
endef

$(STAMP_DIR)/synth.hash: $(RTL_FILES) $(SDC_FILE) $(SRAM_LIB) $(SLOW_LIB) $(SYNTH_SCRIPT) FORCE
	$(call content_stamp,$(RUN_SYNTH) $(DONT_USE_CELLS))

$(STAMP_DIR)/floorplan.hash: $(STAMP_DIR)/synth.hash $(SDC_FILE) flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_SCRIPTS) FORCE
	$(call content_stamp,$(RUN_PNR))

$(STAMP_DIR)/pdn.hash: $(STAMP_DIR)/floorplan.hash flow/pdn.tcl FORCE
	$(call content_stamp,$(RUN_PNR))

$(STAMP_DIR)/place.hash: $(STAMP_DIR)/pdn.hash flow/place.tcl flow/scan_stitch.tcl FORCE
	$(call content_stamp,$(RUN_PNR))

$(STAMP_DIR)/equiv.hash: $(STAMP_DIR)/place.hash $(EQUIV_JOB) FORCE
	$(call content_stamp,$(RUN_REFERENCE) $(RUN_EQUIV))

FORCE:

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

# Run-time copy of the SRAM Liberty without the 0.04 ns pin transition limit
$(SRAM_LIB): $(KIT_LIB_DIR)/sky130_sram_macros/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/synth.v: $(STAMP_DIR)/synth.hash
	mkdir -p $(SYNTH_DIR)
	$(RUN_SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Layout through detailed placement
# ----------------------------------------------------------------------------

floorplan: $(FLOW_DIR)/floorplan.odb
pdn:       $(FLOW_DIR)/pdn.odb
place:     $(FLOW_DIR)/placed.odb

$(FLOW_DIR)/floorplan.odb: $(SYNTH_DIR)/synth.v $(STAMP_DIR)/floorplan.hash
	$(RUN_PNR) -log $(FLOW_DIR)/floorplan.log flow/floorplan.tcl > /dev/null
	$(CHECK_LOG) $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/floorplan.odb $(STAMP_DIR)/pdn.hash
	$(RUN_PNR) -log $(FLOW_DIR)/pdn.log flow/pdn.tcl > /dev/null
	$(CHECK_LOG) $(FLOW_DIR)/pdn.log

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/pdn.odb $(STAMP_DIR)/place.hash
	$(RUN_PNR) -log $(FLOW_DIR)/place.log flow/place.tcl > /dev/null
	$(CHECK_LOG) $(FLOW_DIR)/place.log

ci-flow: $(FLOW_DIR)/placed.odb

# ----------------------------------------------------------------------------
# Clock trees, routing and GDS
# ----------------------------------------------------------------------------

.PHONY: cts groute route gds clock-report

cts:    $(FLOW_DIR)/cts.odb
groute: $(FLOW_DIR)/groute.odb
route:  $(FLOW_DIR)/routed.odb
gds:    $(FLOW_DIR)/$(DESIGN_TOP).gds

CORNER_SCRIPTS := flow/read_corners.tcl $(FLOW_SCRIPTS)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/placed.odb flow/cts.tcl flow/spares.tcl $(CORNER_SCRIPTS) $(SDC_FILE)
	$(RUN_PNR) -log $(FLOW_DIR)/cts.log flow/cts.tcl > /dev/null
	$(CHECK_LOG) $(FLOW_DIR)/cts.log

# Run-time copy of the SRAM LEF with a gate area on every input pin, so that
# antenna checks see the wires into the macros
SRAM_ANTENNA_LEF := $(FLOW_DIR)/lef/$(SRAM_NAME).lef
export SRAM_ANTENNA_LEF SRAM_NAME

$(SRAM_ANTENNA_LEF): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM_NAME).lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@
	test $$(grep -c ANTENNAGATEAREA $@) -eq $$(grep -c 'DIRECTION INPUT' $<)

# The global route stops on overflow, after writing groute_overflow.odb,
# unless ALLOW_OVERFLOW=1 is given for a trial of the detailed router
ALLOW_OVERFLOW ?= 0
export ALLOW_OVERFLOW

$(FLOW_DIR)/groute.odb: $(FLOW_DIR)/cts.odb $(SRAM_ANTENNA_LEF) flow/route.tcl $(CORNER_SCRIPTS)
	ROUTE_STAGE=global $(RUN_PNR) -log $(FLOW_DIR)/groute.log flow/route.tcl > /dev/null
	$(CHECK_LOG) $(FLOW_DIR)/groute.log

# Decap abutments that break npc spacing in the kit's cell layouts
NPC_PAIRS := $(FLOW_DIR)/npc_pairs.tcl
export NPC_PAIRS

$(NPC_PAIRS): flow/npc_pairs.py
	$(PYTHON_EXE) flow/npc_pairs.py --gds $(KIT_LIB_DIR)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	  $(foreach size,12 8 6 4 3,--decap sky130_fd_sc_hd__decap_$(size)) --out $@

$(FLOW_DIR)/routed.odb: $(FLOW_DIR)/groute.odb $(NPC_PAIRS) flow/npc_fill.tcl
	ROUTE_STAGE=detailed $(RUN_PNR) -log $(FLOW_DIR)/route.log flow/route.tcl > /dev/null
	$(CHECK_LOG) $(FLOW_DIR)/route.log

$(FLOW_DIR)/$(DESIGN_TOP).gds: $(FLOW_DIR)/routed.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py

# Skew and insertion delay at ss, tt and ff, and each SRAM clock pin
# against its capture registers, of the routed design unless CLOCK_STAGE
# names another
CLOCK_STAGE ?= routed

clock-report: $(FLOW_DIR)/$(CLOCK_STAGE).odb
	CORNERS='slow typical fast' CLOCK_STAGE=$(CLOCK_STAGE) $(RUN_PNR) -log $(FLOW_DIR)/clock_report_$(CLOCK_STAGE).log \
	  flow/clock_report.tcl > /dev/null; status=$$?; \
	sed -n '/^Clock  *Corner/,/^$$/p; /^Port clock/,/^$$/p; /^Clock  *Buffers/,/^$$/p; /^SRAM pin/,/^$$/p; /FAIL/p; /^clock report/p' \
	  $(FLOW_DIR)/clock_report_$(CLOCK_STAGE).log; exit $$status

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

equiv: $(EQUIV_DIR)/passed

# The marker is written only when the check exits 0
$(EQUIV_DIR)/passed: $(FLOW_DIR)/placed.odb $(STAMP_DIR)/equiv.hash
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(RUN_REFERENCE) > $(EQUIV_DIR)/reference.log 2>&1
	perl -0pe 's/,\s*scan_out\)/)/; s/^\s*output \[15:0\] scan_out;\n//m; s/\.X\(scan_out\[\d+\]\)/.X()/g' \
	  $(FLOW_DIR)/placed.v > $(EQUIV_DIR)/in/placed.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@SLOW_LIB@|$(SLOW_LIB)|g' -e 's|@SRAM_LIB@|$(abspath $(SRAM_LIB))|g' \
	  $(EQUIV_JOB) > $(EQUIV_DIR)/job.yml
	$(RUN_EQUIV)
	touch $@

early: $(FLOW_DIR)/placed.odb $(SRAM_ANTENNA_LEF)
	$(SIGNOFF) run signoff/carme_lsa.toml --early $(FLOW_DIR)/placed.def --out $(BUILD_DIR)/signoff-early

# Placed cells, placement density and estimated congestion (RUDY)
picture: $(FLOW_DIR)/placed.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

# The README's picture is a committed copy of the small one.
doc-picture: picture
	cp $(FLOW_DIR)/placed_small.png doc/layout.png

floorplan-check: $(FLOW_DIR)/placed.odb
	openroad -no_init -no_splash -exit flow/check_floorplan.tcl

# The same check on a copy of the placed design with the north-row macros
# turned, one read register and one port clock gate moved away and signals
# allowed on met5 must fail on each.
floorplan-check-bad: $(FLOW_DIR)/placed.odb
	sed -f tests/cases/floorplan_bad.sed $(FLOW_DIR)/placed.def > $(FLOW_DIR)/placed_bad.def
	! PLACED_DEF=$(FLOW_DIR)/placed_bad.def CHECK_SETTINGS=tests/cases/floorplan_bad_settings.tcl \
	  openroad -no_init -no_splash -exit flow/check_floorplan.tcl > $(FLOW_DIR)/floorplan_bad.log 2>&1
	grep 'orientation R0, planned MY' $(FLOW_DIR)/floorplan_bad.log
	grep 'TX2 dout1\[5\]: capture register' $(FLOW_DIR)/floorplan_bad.log
	grep 'TX2 clk1: clock gate' $(FLOW_DIR)/floorplan_bad.log
	grep 'allowed up to met5' $(FLOW_DIR)/floorplan_bad.log

# Magic's full rules in flat tiles of the GDS, SRAMs as black boxes
MAGIC_DRC_DIR ?= $(BUILD_DIR)/magic_drc
DRC_JOBS      ?= 4

magic-drc: $(FLOW_DIR)/$(DESIGN_TOP).gds
	$(PYTHON_EXE) flow/magic_drc.py --jobs $(DRC_JOBS) $< $(DESIGN_TOP) $(MAGIC_DRC_DIR)

# The same check on a copy with a met2 sliver above an SRAM and a met4
# square inside its outline must fail on both, over the tiles that hold them.
magic-drc-bad: $(FLOW_DIR)/$(DESIGN_TOP).gds
	mkdir -p $(MAGIC_DRC_DIR)-bad
	$(PYTHON_EXE) tests/cases/drc_bad.py $< $(DESIGN_TOP) $(MAGIC_DRC_DIR)-bad/bad.gds > $(MAGIC_DRC_DIR)-bad/faults.log
	! $(PYTHON_EXE) flow/magic_drc.py --jobs $(DRC_JOBS) --window $$(sed -n 's/^drc_bad: window //p' $(MAGIC_DRC_DIR)-bad/faults.log) \
	  $(MAGIC_DRC_DIR)-bad/bad.gds $(DESIGN_TOP) $(MAGIC_DRC_DIR)-bad > $(MAGIC_DRC_DIR)-bad/check.log
	grep '^magic_drc: met2.1:' $(MAGIC_DRC_DIR)-bad/check.log
	grep '^magic_drc: met4.1:' $(MAGIC_DRC_DIR)-bad/check.log

# Touched files redo no stage, and a changed one redoes the stages after
# it. The second half runs on a copy of the stamps, with a changed copy of
# the SDC.
stamp-check: $(FLOW_DIR)/placed.odb
	touch $(SDC_FILE) $(SYNTH_SCRIPT) flow/*.tcl
	! $(MAKE) -n --no-print-directory $(FLOW_DIR)/placed.odb | grep -e '^$(RUN_SYNTH)' -e '^$(RUN_PNR)'
	rm -rf $(FLOW_DIR)/stamps-copy
	cp -rp $(STAMP_DIR) $(FLOW_DIR)/stamps-copy
	{ cat $(SDC_FILE); echo '# changed'; } > $(FLOW_DIR)/changed.sdc
	$(MAKE) -n --no-print-directory $(FLOW_DIR)/placed.odb STAMP_DIR=$(FLOW_DIR)/stamps-copy \
	  SDC_FILE=$(FLOW_DIR)/changed.sdc | grep '^$(RUN_PNR) -log $(FLOW_DIR)/floorplan.log'

# ----------------------------------------------------------------------------
# Scan shift and reset simulation
# ----------------------------------------------------------------------------

CELL_MODEL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL     := tb/models/$(SRAM_NAME).v
DESIGN_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SCAN_DIR       ?= $(BUILD_DIR)/scan
FOUR_STATE_DIR ?= $(BUILD_DIR)/four_state

# A routed netlist holds one spare scan flop in each spare group, which
# the chains leave out. The placed netlist holds none.
SPARE_FLOPS = $(shell sed -n 's/^set spare_groups *//p' flow/settings.tcl)
SCAN_CHECK  = SCAN_SIM='$(RUN_SCAN_SIM) $(SRAM_MODEL)' SPARE_FLOPS=$(SPARE_FLOPS) tests/scan_shift/scan_check.sh

scan-check scan-check-bad: SPARE_FLOPS = 0

# Every chain of the placed netlist, traced from scan_in to scan_out, then
# shifted in and out in shift mode
scan-check: $(FLOW_DIR)/placed.odb
	$(SCAN_CHECK) $(FLOW_DIR)/placed.v $(SCAN_DIR)/placed

# Copies of the placed netlist with one fault at chain 5, bit 300: a cut
# link, two neighbours' links swapped, and a flop that does not shift. The
# trace must stop at the cut and the swap, and the shift must report the bit,
# for the first two with the chains of the good netlist.
SCAN_FAULT := --chain 5 --bit 300

scan-check-bad: scan-check
	for fault in cut swap enable; do \
	  python3 tests/scan_shift/break_chain.py --fault $$fault $(SCAN_FAULT) --map $(SCAN_DIR)/placed/chains.txt \
	    $(FLOW_DIR)/placed.v $(SCAN_DIR)/$$fault.v || exit 1; \
	done
	! $(SCAN_CHECK) $(SCAN_DIR)/cut.v $(SCAN_DIR)/cut
	grep '^trace_chains: FAIL chain 5 bit 300:' $(SCAN_DIR)/cut/trace.log
	! $(SCAN_CHECK) $(SCAN_DIR)/cut.v $(SCAN_DIR)/cut-shift $(SCAN_DIR)/placed
	grep -m1 '^scan_shift: chain 5 bit 300 ' $(SCAN_DIR)/cut-shift/shift.log
	! $(SCAN_CHECK) $(SCAN_DIR)/swap.v $(SCAN_DIR)/swap
	grep '^trace_chains: FAIL' $(SCAN_DIR)/swap/trace.log
	! $(SCAN_CHECK) $(SCAN_DIR)/swap.v $(SCAN_DIR)/swap-shift $(SCAN_DIR)/placed
	grep -m1 '^scan_shift: chain 5 bit 300 ' $(SCAN_DIR)/swap-shift/shift.log
	! $(SCAN_CHECK) $(SCAN_DIR)/enable.v $(SCAN_DIR)/enable
	grep -m1 '^scan_shift: chain 5 bit 300 ' $(SCAN_DIR)/enable/shift.log

# The RTL from reset with idle inputs: control outputs must never be unknown
four-state:
	mkdir -p $(FOUR_STATE_DIR)
	$(RUN_FOUR_STATE_SIM) $(SRAM_MODEL) $(DESIGN_FILES) tests/four_state/four_state_tb.sv \
	  > $(FOUR_STATE_DIR)/sim.log 2>&1; status=$$?; \
	grep '^four_state' $(FOUR_STATE_DIR)/sim.log; \
	test $$status -eq 0 && grep -q '^four_state: PASS' $(FOUR_STATE_DIR)/sim.log

# The same with the transmit framer's beat counter left without reset
four-state-bad:
	mkdir -p $(FOUR_STATE_DIR)/bad
	sed -f tests/four_state/no_reset.sed rtl/tx_framer.sv > $(FOUR_STATE_DIR)/bad/tx_framer.sv
	! cmp -s rtl/tx_framer.sv $(FOUR_STATE_DIR)/bad/tx_framer.sv
	! $(RUN_FOUR_STATE_SIM) $(SRAM_MODEL) $(subst rtl/tx_framer.sv,$(FOUR_STATE_DIR)/bad/tx_framer.sv,$(DESIGN_FILES)) \
	  tests/four_state/four_state_tb.sv > $(FOUR_STATE_DIR)/bad/sim.log 2>&1
	grep -m1 'lane_out_valid is unknown' $(FOUR_STATE_DIR)/bad/sim.log

# ----------------------------------------------------------------------------
# Model crossing
# ----------------------------------------------------------------------------

CROSSING_DIR   ?= $(BUILD_DIR)/crossing
CROSSING_FILES := rtl/carme_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/async_fifo.sv rtl/model_fifo_half.sv \
                  rtl/model_fifos.sv

# Short core and model resets after traffic, one with a split sample of the
# other half's port state forced in: no stale word may cross
crossing-check:
	mkdir -p $(CROSSING_DIR)
	$(RUN_CROSSING_SIM) $(CROSSING_FILES) tests/crossing/crossing_tb.sv > $(CROSSING_DIR)/sim.log 2>&1; status=$$?; \
	grep '^crossing:' $(CROSSING_DIR)/sim.log; \
	test $$status -eq 0 && grep -q '^crossing: PASS' $(CROSSING_DIR)/sim.log

# The same with a port that closes in one two-bit step, and with an open
# half that does not follow its peer's close
crossing-check-bad:
	mkdir -p $(CROSSING_DIR)/bad
	sed -f tests/cases/crossing_two_bit_bad.sed rtl/model_fifo_half.sv > $(CROSSING_DIR)/bad/model_fifo_half.sv
	! cmp -s rtl/model_fifo_half.sv $(CROSSING_DIR)/bad/model_fifo_half.sv
	! $(RUN_CROSSING_SIM) $(subst rtl/model_fifo_half.sv,$(CROSSING_DIR)/bad/model_fifo_half.sv,$(CROSSING_FILES)) \
	  tests/crossing/crossing_tb.sv > $(CROSSING_DIR)/bad/sim.log 2>&1
	grep '^crossing:' $(CROSSING_DIR)/bad/sim.log
	grep -m1 '^crossing: FAIL.* stale words popped at the core side' $(CROSSING_DIR)/bad/sim.log
	mkdir -p $(CROSSING_DIR)/bad-follow
	sed -f tests/cases/crossing_no_follow_bad.sed rtl/model_fifo_half.sv > $(CROSSING_DIR)/bad-follow/model_fifo_half.sv
	! cmp -s rtl/model_fifo_half.sv $(CROSSING_DIR)/bad-follow/model_fifo_half.sv
	! $(RUN_CROSSING_SIM) $(subst rtl/model_fifo_half.sv,$(CROSSING_DIR)/bad-follow/model_fifo_half.sv,$(CROSSING_FILES)) \
	  tests/crossing/crossing_tb.sv > $(CROSSING_DIR)/bad-follow/sim.log 2>&1
	grep '^crossing:' $(CROSSING_DIR)/bad-follow/sim.log
	grep -m1 '^crossing: FAIL.* later: the crossing does not' $(CROSSING_DIR)/bad-follow/sim.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

.PHONY: views views-check-bad

VIEWS_DIR ?= $(BUILD_DIR)/views
VIEW_BASE := $(VIEWS_DIR)/$(DESIGN_TOP)
ROUTED_DB := $(FLOW_DIR)/routed.odb

# Flow corner and file name of each timing view
VIEW_CORNERS := slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95
VIEW_SUFFIXES := $(foreach pair,$(VIEW_CORNERS),$(lastword $(subst :, ,$(pair))))
view_corner = $(firstword $(subst :, ,$(filter %:$(1),$(VIEW_CORNERS))))

VIEW_FILES := $(VIEW_BASE).gds $(VIEW_BASE).lef $(VIEW_BASE).v $(VIEW_BASE).pg.v \
              $(foreach suffix,$(VIEW_SUFFIXES),$(VIEW_BASE)_$(suffix).lib $(VIEW_BASE)_$(suffix).spef) \
              $(VIEW_BASE)_func.sdc $(VIEW_BASE)_shift.sdc

VIEW_SCRIPTS := flow/views.tcl $(CORNER_SCRIPTS)

# Every view must hold data, and a timing view a cell with timing groups
define view_check
for file in $(1); do \
  test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; \
  case $$file in \
    *.lib) grep -q '^ *cell *(' $$file && grep -q '^ *timing *( *)' $$file \
             || { echo "views: $$file has no cell or no timing groups"; exit 1; } ;; \
  esac; \
done
endef

views: $(VIEW_FILES)
	@$(call view_check,$(VIEW_FILES))
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS_DIR)"

$(VIEW_BASE).gds: $(FLOW_DIR)/$(DESIGN_TOP).gds
	mkdir -p $(@D)
	cp $< $@

$(VIEW_BASE).lef: $(ROUTED_DB) flow/views.tcl
	mkdir -p $(@D)
	VIEW=lef VIEW_BASE=$(VIEW_BASE) $(RUN_PNR) -log $(FLOW_DIR)/views_lef.log flow/views.tcl > /dev/null
	$(CHECK_LOG) $(FLOW_DIR)/views_lef.log
	$(call view_check,$@)
	grep -q '^ *SIZE ' $@ && grep -q '^ *PIN ' $@

$(VIEW_BASE).v $(VIEW_BASE).pg.v &: $(ROUTED_DB) flow/views.tcl
	mkdir -p $(@D)
	VIEW=netlist VIEW_BASE=$(VIEW_BASE) $(RUN_PNR) -log $(FLOW_DIR)/views_netlist.log flow/views.tcl > /dev/null
	$(CHECK_LOG) $(FLOW_DIR)/views_netlist.log
	$(call view_check,$(VIEW_BASE).v $(VIEW_BASE).pg.v)

# The timing views are written from the functional SDC without its input
# drivers and output loads, which the model would count into every arc.
VIEW_SDC := $(FLOW_DIR)/func_model.sdc

$(VIEW_SDC): constraints/func.sdc
	mkdir -p $(@D)
	grep -v -E '^[[:space:]]*(set_driving_cell|set_load)[[:space:]]' $< > $@
	! grep -q -E 'set_driving_cell|set_load' $@

# One session a corner, with only that corner's libraries loaded
$(VIEW_BASE)_%.lib $(VIEW_BASE)_%.spef: $(ROUTED_DB) $(VIEW_SDC) $(SRAM_LIB) $(VIEW_SCRIPTS)
	test -n '$(call view_corner,$*)' || { echo "views: no corner is named $*"; exit 1; }
	mkdir -p $(@D)
	VIEW=corner VIEW_BASE=$(VIEW_BASE)_$* CORNERS=$(call view_corner,$*) SDC_FILE=$(VIEW_SDC) \
	  $(RUN_PNR) -log $(FLOW_DIR)/views_$*.log flow/views.tcl > /dev/null
	$(CHECK_LOG) $(FLOW_DIR)/views_$*.log
	$(call view_check,$(VIEW_BASE)_$*.lib $(VIEW_BASE)_$*.spef)

# Mode SDC by write_sdc from a session that read the routed design and the
# mode's SDC, so that the port budgets stand as reference pins, not as calls
# to the sign-off procedure
$(VIEW_BASE)_%.sdc: constraints/%.sdc $(ROUTED_DB) $(SRAM_LIB) $(VIEW_SCRIPTS)
	mkdir -p $(@D)
	VIEW=sdc VIEW_BASE=$(VIEW_BASE)_$* SDC_FILE=$< \
	  $(RUN_PNR) -log $(FLOW_DIR)/views_$*_sdc.log flow/views.tcl > /dev/null
	$(CHECK_LOG) $(FLOW_DIR)/views_$*_sdc.log
	$(call view_check,$@)
	! grep -q -E '^[[:space:]]*source|at_mean_arrival' $@

# The check must refuse an empty Liberty, one without timing groups and a
# missing file
VIEWS_BAD_DIR := $(FLOW_DIR)/views-bad

views-check-bad:
	mkdir -p $(VIEWS_BAD_DIR)
	: > $(VIEWS_BAD_DIR)/empty.lib
	printf 'library (bad) {\n  cell (%s) {\n  }\n}\n' $(DESIGN_TOP) > $(VIEWS_BAD_DIR)/untimed.lib
	! ( $(call view_check,$(VIEWS_BAD_DIR)/empty.lib) )
	! ( $(call view_check,$(VIEWS_BAD_DIR)/untimed.lib) )
	! ( $(call view_check,$(VIEWS_BAD_DIR)/missing.spef) )

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The block from this checkout to GDS and the hand-off views first. The
# base's sign-off command and own checks then run beside the ECO revision,
# which starts from the same routed database, with its views, its sign-off
# and its own checks, since neither level reads the other's results. Each
# level's steps go to a log of their own under build/signoff-logs, every
# step runs after a failed one, and the summary line counts them.
# RECORD=1 adds the sign-off figures of both levels to runs/signoff.csv.
SIGNOFF_DIR      ?= $(BUILD_DIR)/signoff
SIGNOFF_LOG_DIR  ?= $(BUILD_DIR)/signoff-logs
SIGNOFF_FLAGS    := $(if $(filter 1,$(RECORD)),--record)
SIGNOFF_FIRST    := gds views
SIGNOFF_STEPS    := signoff-run magic-drc scan-check-routed scan-check-routed-bad four-state crossing-check \
                    crossing-check-bad clock-report floorplan-check-routed floorplan-check-routed-bad

.PHONY: signoff signoff-run scan-check-routed scan-check-routed-bad floorplan-check-routed floorplan-check-routed-bad

# $(1) names the log, $(2) lists the steps
define signoff_steps
( passed=0; failed=0; \
  for step in $(2); do \
    echo "=== $$step"; \
    if $(MAKE) --no-print-directory $$step BUILD_DIR=$(BUILD_DIR); then passed=$$((passed + 1)); \
    else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
  done; \
  echo "=== $(1): $$passed passed, $$failed failed" ) > $(SIGNOFF_LOG_DIR)/$(1).log 2>&1
endef

signoff:
	@rm -rf $(SIGNOFF_LOG_DIR); mkdir -p $(SIGNOFF_LOG_DIR); \
	$(call signoff_steps,first,$(SIGNOFF_FIRST)); \
	$(call signoff_steps,base,$(SIGNOFF_STEPS)) & \
	$(call signoff_steps,eco,$(ECO_SIGNOFF_STEPS)); \
	wait; \
	grep -h '^===' $(SIGNOFF_LOG_DIR)/first.log $(SIGNOFF_LOG_DIR)/base.log $(SIGNOFF_LOG_DIR)/eco.log; \
	cat $(SIGNOFF_LOG_DIR)/first.log $(SIGNOFF_LOG_DIR)/base.log $(SIGNOFF_LOG_DIR)/eco.log \
	  | awk '/^=== [a-z]+: [0-9]+ passed, [0-9]+ failed$$/ { logs++; passed += $$3; failed += $$5 } \
	         END { printf "signoff: %d passed, %d failed\n", passed, failed; exit !(logs == 3 && failed == 0) }'

signoff-run: $(FLOW_DIR)/$(DESIGN_TOP).gds $(SRAM_ANTENNA_LEF)
	$(SIGNOFF) run signoff/carme_lsa.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)

scan-check-routed: $(FLOW_DIR)/routed.odb
	$(SCAN_CHECK) $(FLOW_DIR)/routed.v $(SCAN_DIR)/routed

# The trace of a copy of the routed netlist with one spare flop renamed out
# of the spares must fail on that flop, and the trace of the routed netlist
# itself with one spare flop fewer expected must fail on the count.
scan-check-routed-bad: $(FLOW_DIR)/routed.odb
	mkdir -p $(SCAN_DIR)/routed-bad
	sed 's/spare_9_flop1/lost_9_flop1/g' $(FLOW_DIR)/routed.v > $(SCAN_DIR)/routed-bad/renamed.v
	! $(SCAN_CHECK) $(SCAN_DIR)/routed-bad/renamed.v $(SCAN_DIR)/routed-bad/renamed
	grep '^trace_chains: FAIL 1 scan flops on no chain, first lost_9_flop1' $(SCAN_DIR)/routed-bad/renamed/trace.log
	! python3 tests/scan_shift/trace_chains.py $(FLOW_DIR)/routed.v --spare-flops $$(($(SPARE_FLOPS) - 1)) \
	  --include $(SCAN_DIR)/routed-bad/chains.svh --map $(SCAN_DIR)/routed-bad/chains.txt > $(SCAN_DIR)/routed-bad/count.log
	grep '^trace_chains: FAIL $(SPARE_FLOPS) spare scan flops off the chains' $(SCAN_DIR)/routed-bad/count.log

floorplan-check-routed: $(FLOW_DIR)/routed.odb
	PLACED_DEF=$(FLOW_DIR)/routed.def openroad -no_init -no_splash -exit flow/check_floorplan.tcl

# The same check on a copy of the routed design with one spare flip-flop
# renamed out of its group, one spare output connected, one spare clock
# taken off its leaf and one spare left off the dont_touch list must fail
# on each.
floorplan-check-routed-bad: $(FLOW_DIR)/routed.odb
	sed -f tests/cases/floorplan_routed_bad.sed $(FLOW_DIR)/routed.def > $(FLOW_DIR)/routed_bad.def
	grep -v '^spare_20_mux1$$' $(FLOW_DIR)/routed_dont_touch.txt > $(FLOW_DIR)/routed_bad_dont_touch.txt
	! PLACED_DEF=$(FLOW_DIR)/routed_bad.def openroad -no_init -no_splash -exit flow/check_floorplan.tcl \
	  > $(FLOW_DIR)/floorplan_routed_bad.log 2>&1
	grep 'spare group 9 holds 0 flop cells' $(FLOW_DIR)/floorplan_routed_bad.log
	grep 'spare cell spare_12_nand1 output Y drives' $(FLOW_DIR)/floorplan_routed_bad.log
	grep 'spare cell spare_30_flop1 clock is not on a leaf' $(FLOW_DIR)/floorplan_routed_bad.log
	grep 'spare cell spare_20_mux1 is not dont_touch' $(FLOW_DIR)/floorplan_routed_bad.log

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------

# The ECO level builds from a copy of rtl/, tb/, model/ and design.json with
# the patches of eco/ applied in name order. The copy is made again from
# scratch on every call, and a patch that does not apply stops the target.
# Synthesis, the layout edit, the checks and sign-off all read this copy.
ECO_DIR       ?= $(BUILD_DIR)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
ECO_SYNTH_DIR := $(ECO_DIR)/flow/synth
ECO_DESIGN    := $(ECO_DIR)/design.json
ECO_TEST      ?= workload

# Design or bench files of the copy, in the order of its design.json
eco_list = $$(python3 -c 'import json; d = json.load(open("$(ECO_SRC)/design.json")); print(" ".join("$(ECO_SRC)/" + f for f in $(1)))')
ECO_RTL_FILES = $(call eco_list,d["files"])

.PHONY: eco eco-src eco-design eco-synth eco-unit-synth eco-bench eco-four-state eco-route eco-gds eco-report

eco:       $(ECO_DIR)/$(DESIGN_TOP).gds $(ECO_DIR)/report.txt
eco-synth: $(ECO_SYNTH_DIR)/synth.v
eco-route: $(ECO_DIR)/routed.odb
eco-gds:   $(ECO_DIR)/$(DESIGN_TOP).gds

eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch --reject-file=- -i $(CURDIR)/$$file || exit 1; \
	done

# Design description of the copy for sign-off, which reads its paths from
# the project's root
eco-design: eco-src
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["model"] = p + d["model"]; json.dump(d, sys.stdout, indent=2)' $(ECO_SRC)/design.json $(ECO_SRC) \
	  > $(ECO_DESIGN)

# Synthesis of the copy by the base's rules. Its stamp holds the copy's
# content, so a new copy of the same patches leaves the netlist as it is.
# The inner make gets a spare ECO_DIR, so that this rule does not stand
# beside its own synthesis rule for the same file.
$(ECO_SYNTH_DIR)/synth.v: FORCE
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_DIR)/flow SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  STAMP_DIR=$(ECO_DIR)/flow/stamps ECO_DIR=$(ECO_DIR)/spare RTL_FILES="$(ECO_RTL_FILES)"

# The EEP logic alone, which the layout edit splices into the base. The
# inner make gets a spare ECO_DIR, as for the whole copy.
eco-unit-synth: eco-src
	$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_DIR)/unit SYNTH_DIR=$(ECO_DIR)/unit/synth \
	  STAMP_DIR=$(ECO_DIR)/unit/stamps DESIGN_TOP=rx_eep SDC_FILE=constraints/rx_eep.sdc ECO_DIR=$(ECO_DIR)/spare \
	  RTL_FILES="$(ECO_SRC)/rtl/carme_pkg.sv $(ECO_SRC)/rtl/rx_eep.sv"

# One bench run on the patched RTL (ECO_TEST names it)
eco-bench: eco-src
	mkdir -p $(ECO_DIR)/bench
	$(RUN_BENCH_SIM) $(ECO_SRC)/$(SRAM_MODEL) $(ECO_RTL_FILES) $(call eco_list,d["bench"]["files"]) \
	  +test=$(ECO_TEST) > $(ECO_DIR)/bench/$(ECO_TEST).log 2>&1; \
	grep -E '^(BENCH|FIGURE)' $(ECO_DIR)/bench/$(ECO_TEST).log; \
	grep -q '^BENCH PASS' $(ECO_DIR)/bench/$(ECO_TEST).log

# ----------------------------------------------------------------------------
# ECO layout
# ----------------------------------------------------------------------------

# The edit: rx_eep, synthesized alone, spliced into the base's routed
# netlist at the cut points of eco/points.tcl. The cone search of the whole
# patched synthesis is no longer the edit. It stays as the plan's
# cross-check and as the simulation match after the ECO (eco-checks).
SRAM_KIT_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM_NAME).lef
ECO_CONES    := python3 flow/eco_cones.py --lef $(CELL_LEF) --lef $(SRAM_KIT_LEF) --liberty $(SLOW_LIB)
ECO_SPLICE   := python3 flow/eco_splice.py --lef $(CELL_LEF) --lef $(SRAM_KIT_LEF) --liberty $(SLOW_LIB)
ECO_UNIT_DIR := $(ECO_DIR)/unit/synth

# The unit's synthesis stamp holds the copy's content, as for the whole
$(ECO_UNIT_DIR)/synth.v: FORCE
	$(MAKE) --no-print-directory eco-unit-synth

$(ECO_DIR)/edit.tcl: $(ECO_UNIT_DIR)/synth.v $(FLOW_DIR)/routed.odb flow/eco_splice.py eco/points.tcl
	mkdir -p $(@D)
	$(ECO_SPLICE) --unit $(ECO_UNIT_DIR)/synth.v --routed $(FLOW_DIR)/routed.v \
	  --points eco/points.tcl --out $@ > $(ECO_DIR)/splice.log || { cat $(ECO_DIR)/splice.log; exit 1; }
	grep -v -E '^eco_splice: (cut|load) ' $(ECO_DIR)/splice.log

# The ECO stage reads the base's routed database and writes its own
ECO_THREADS ?= 4
export ECO_DIR

$(ECO_DIR)/routed.odb: $(ECO_DIR)/edit.tcl $(FLOW_DIR)/routed.odb $(SRAM_ANTENNA_LEF) flow/eco.tcl flow/eco_settings.tcl flow/npc_fill.tcl $(NPC_PAIRS) $(CORNER_SCRIPTS)
	$(RUN_ECO_PNR) -log $(ECO_DIR)/eco.log flow/eco.tcl > /dev/null
	$(CHECK_LOG) $(ECO_DIR)/eco.log

$(ECO_DIR)/$(DESIGN_TOP).gds: $(ECO_DIR)/routed.odb flow/gds.py
	FLOW_DIR=$(ECO_DIR) $(PYTHON_EXE) flow/gds.py

# Hand-off views of the ECO by the base's rules, on the ECO's routed
# database, which the inner make must not rebuild from the base's stages.
# The inner make gets a spare ECO_DIR, so that its base rules for the files
# in the ECO folder meet no ECO rules for the same files.
ECO_VIEWS_DIR := $(ECO_DIR)/views

.PHONY: eco-views

eco-views: $(ECO_DIR)/$(DESIGN_TOP).gds
	$(MAKE) --no-print-directory views FLOW_DIR=$(ECO_DIR) ECO_DIR=$(ECO_DIR)/spare VIEWS_DIR=$(ECO_VIEWS_DIR) \
	  PNR_THREADS=$(ECO_THREADS) -o $(ECO_DIR)/routed.odb -o $(ECO_DIR)/$(DESIGN_TOP).gds

# Setup and hold of the base and of the ECO at every corner, each on its own
# extraction rules, then cells, nets, places and timing against the base
ECO_CORNERS    := slow typical fast
ECO_TIMING_DIR := $(ECO_DIR)/timing

$(ECO_TIMING_DIR)/base_%.txt: $(FLOW_DIR)/routed.odb flow/timing_report.tcl $(CORNER_SCRIPTS)
	mkdir -p $(@D)
	CORNERS=$* TIMING_OUT=$@ $(RUN_ECO_PNR) -log $(@:.txt=.log) flow/timing_report.tcl > /dev/null

$(ECO_TIMING_DIR)/eco_%.txt: $(ECO_DIR)/routed.odb flow/timing_report.tcl $(CORNER_SCRIPTS)
	mkdir -p $(@D)
	FLOW_DIR=$(ECO_DIR) CORNERS=$* TIMING_OUT=$@ $(RUN_ECO_PNR) -log $(@:.txt=.log) flow/timing_report.tcl > /dev/null

eco-report: $(ECO_DIR)/report.txt
	cat $<

$(ECO_DIR)/report.txt: $(ECO_DIR)/routed.odb flow/eco_report.py \
    $(foreach corner,$(ECO_CORNERS),$(ECO_TIMING_DIR)/base_$(corner).txt $(ECO_TIMING_DIR)/eco_$(corner).txt)
	python3 flow/eco_report.py --base $(FLOW_DIR)/routed.def --eco $(ECO_DIR)/routed.def \
	  --timing $(ECO_TIMING_DIR) --corners '$(ECO_CORNERS)' > $@.new || { cat $@.new; exit 1; }
	{ cat $@.new; sed -n 's/^eco_splice: //p' $(ECO_DIR)/splice.log | grep -v -E '^(cut|load) '; \
	  grep -E '^eco: ' $(ECO_DIR)/eco.log; } > $@
	rm $@.new

# ----------------------------------------------------------------------------
# ECO sign-off
# ----------------------------------------------------------------------------

# The ECO revision from the base's routed database to GDS and views, the
# sign-off command on its own configuration, then the ECO's own checks.
# Every step runs after a failed one, and the summary line counts them.
ECO_SIGNOFF_DIR   ?= $(BUILD_DIR)/signoff-eco
ECO_SIGNOFF_STEPS  = eco eco-views eco-signoff-run $(ECO_CHECKS)

.PHONY: eco-signoff eco-signoff-run

eco-signoff:
	@passed=0; failed=0; \
	for step in $(ECO_SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step BUILD_DIR=$(BUILD_DIR); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "eco-signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off reads the synthesis of the patched copy, which the splice does
# not need
eco-signoff-run: $(ECO_DIR)/$(DESIGN_TOP).gds $(SRAM_ANTENNA_LEF) $(ECO_SYNTH_DIR)/synth.v eco-design
	$(SIGNOFF) run signoff/carme_lsa_eco.toml $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_DIR)

# ----------------------------------------------------------------------------
# ECO checks
# ----------------------------------------------------------------------------

# The project's own checks on the ECO revision. Every step runs after a
# failed one, and the summary line counts them.
ECO_CHECKS := eco-splice-bad eco-plan eco-plan-bad eco-match eco-match-bad eco-equiv eco-equiv-bad eco-scan-check eco-four-state eco-clock-report \
              eco-floorplan-check eco-frozen-check eco-frozen-check-bad eco-magic-drc

.PHONY: eco-checks $(ECO_CHECKS)

eco-checks:
	@passed=0; failed=0; \
	for step in $(ECO_CHECKS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step BUILD_DIR=$(BUILD_DIR); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "eco-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The splice on a copy of the plan with two D-pin groups swapped, and on a
# unit netlist with one input left unread, must fail on each
eco-splice-bad: $(ECO_DIR)/edit.tcl
	sed -f tests/cases/eco_splice_points_bad.sed eco/points.tcl > $(ECO_DIR)/points_splice_bad.tcl
	sed -f tests/cases/eco_splice_unit_bad.sed $(ECO_UNIT_DIR)/synth.v > $(ECO_DIR)/unit_bad.v
	! $(ECO_SPLICE) --unit $(ECO_UNIT_DIR)/synth.v --routed $(FLOW_DIR)/routed.v \
	  --points $(ECO_DIR)/points_splice_bad.tcl --out $(ECO_DIR)/edit_bad.tcl > $(ECO_DIR)/splice_bad.log 2>&1
	! $(ECO_SPLICE) --unit $(ECO_DIR)/unit_bad.v --routed $(FLOW_DIR)/routed.v \
	  --points eco/points.tcl --out $(ECO_DIR)/edit_bad.tcl >> $(ECO_DIR)/splice_bad.log 2>&1
	grep 'FAIL frame_vc_next\[0\] stands for .*frame_slot\[0\] in the plan' $(ECO_DIR)/splice_bad.log
	grep 'FAIL .*input fct_low_next\[9\] is read by nothing' $(ECO_DIR)/splice_bad.log

# The cone search of the whole patched synthesis against the base must
# find exactly the registers, cut points and reach of the plan
eco-plan: $(ECO_SYNTH_DIR)/synth.v $(FLOW_DIR)/routed.odb
	$(ECO_CONES) --patched $(ECO_SYNTH_DIR)/synth.v --routed $(FLOW_DIR)/routed.v \
	  --points eco/points.tcl --out $(ECO_DIR)/cones.tcl > $(ECO_DIR)/cones.log \
	  || { grep -v -E '^eco_cones: (changed|added|removed) ' $(ECO_DIR)/cones.log; exit 1; }
	grep -v -E '^eco_cones: (changed|added|removed) ' $(ECO_DIR)/cones.log

# The cone search against a copy of the plan with one new flop renamed and
# one removal left out must fail on each, and on the drain registers that
# the left-out flop reaches
eco-plan-bad: $(ECO_SYNTH_DIR)/synth.v $(FLOW_DIR)/routed.odb
	sed -f tests/cases/eco_points_bad.sed eco/points.tcl > $(ECO_DIR)/points_bad.tcl
	! $(ECO_CONES) --patched $(ECO_SYNTH_DIR)/synth.v --routed $(FLOW_DIR)/routed.v \
	  --points $(ECO_DIR)/points_bad.tcl --out $(ECO_DIR)/cones_bad.tcl > $(ECO_DIR)/plan_bad.log
	grep 'FAIL plan: planned register .*eep_done not added' $(ECO_DIR)/plan_bad.log
	grep 'FAIL plan: register .*restart_qq removed, not in the plan' $(ECO_DIR)/plan_bad.log
	grep -m1 'FAIL plan: .*discard.*no cut point of the plan reaches it' $(ECO_DIR)/plan_bad.log

# The ECO's routed netlist against the patched synthesis by the cone
# search's simulation, on random values of its own, which must find nothing
# left to change, and the base's netlist against it, which must not pass
ECO_MATCH = $(ECO_CONES) --check --salt check --patched $(ECO_SYNTH_DIR)/synth.v

eco-match: $(ECO_DIR)/routed.odb
	$(ECO_MATCH) --routed $(ECO_DIR)/routed.v --out $(ECO_DIR)/match.tcl > $(ECO_DIR)/match.log
	sed -n '1p; $$p' $(ECO_DIR)/match.log

eco-match-bad: $(ECO_DIR)/routed.odb
	! $(ECO_MATCH) --routed $(FLOW_DIR)/routed.v --out $(ECO_DIR)/match_bad.tcl > $(ECO_DIR)/match_bad.log
	grep '^eco_cones: FAIL' $(ECO_DIR)/match_bad.log

# The ECO's routed netlist against the patched RTL, with the scan outputs
# taken off and scan_en held at 0 as for the base. The hints are those of
# the base's synthesis, which made all of the netlist but the spliced unit.
# The marker is written only when the check exits 0.
ECO_EQUIV_DIR := $(ECO_DIR)/equiv

eco-equiv: $(ECO_EQUIV_DIR)/passed

$(ECO_EQUIV_DIR)/passed: $(ECO_DIR)/routed.odb $(EQUIV_JOB)
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in
	$(RUN_ECO_REFERENCE) > $(ECO_EQUIV_DIR)/reference.log 2>&1
	perl -0pe 's/,\s*scan_out\)/)/; s/^\s*output \[15:0\] scan_out;\n//m; s/\.X\(scan_out\[\d+\]\)/.X()/g' \
	  $(ECO_DIR)/routed.v > $(ECO_EQUIV_DIR)/in/placed.v
	cp -r $(SYNTH_DIR)/stages $(ECO_EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@SLOW_LIB@|$(SLOW_LIB)|g' -e 's|@SRAM_LIB@|$(abspath $(SRAM_LIB))|g' \
	  $(EQUIV_JOB) > $(ECO_EQUIV_DIR)/job.yml
	$(call RUN_ECO_EQUIV,$(ECO_EQUIV_DIR))
	touch $@

# The same job on the ECO's routed netlist with one spliced gate changed
# must be refuted. The NAND that sets wr_en[0] for an EEP commit becomes an
# AND, so the register takes the complement of its next state, and the
# write port of the first receive macro differs within a few cycles of
# reset. The check must end with a difference at a pin of that macro, and
# an undecided job, a time-out or a pass fails the target.
ECO_EQUIV_BAD_DIR := $(ECO_DIR)/equiv_bad

eco-equiv-bad: $(ECO_EQUIV_DIR)/passed
	rm -rf $(ECO_EQUIV_BAD_DIR)
	mkdir -p $(ECO_EQUIV_BAD_DIR)/in
	cp -r $(ECO_EQUIV_DIR)/in/ref.v* $(ECO_EQUIV_DIR)/in/stages $(ECO_EQUIV_BAD_DIR)/in/
	cp $(ECO_EQUIV_DIR)/job.yml $(ECO_EQUIV_BAD_DIR)/
	gate=eco_gate_$$(sed -n 's/.*{{u_vc_buffers\.u_rx_buffers\.wr_en\[0\]\$$[^}]*} D {new \([0-9]*\)}}.*/\1/p' $(ECO_DIR)/edit.tcl); \
	perl -0pe "s/sky130_fd_sc_hd__nand2b_(\d+) $$gate \(([^;]*?)\.Y\(/sky130_fd_sc_hd__and2b_\$$1 $$gate (\$$2.X(/" \
	  $(ECO_EQUIV_DIR)/in/placed.v > $(ECO_EQUIV_BAD_DIR)/in/placed.v
	! cmp -s $(ECO_EQUIV_DIR)/in/placed.v $(ECO_EQUIV_BAD_DIR)/in/placed.v
	$(call ECO_EQUIV_REFUTED,$(ECO_EQUIV_BAD_DIR),u_vc_buffers\.g_rx\[0\]\.u_rx_ram\.u_macro\.)

# Every chain of the ECO's routed netlist, traced and shifted
eco-scan-check: $(ECO_DIR)/routed.odb
	$(SCAN_CHECK) $(ECO_DIR)/routed.v $(SCAN_DIR)/eco

# The patched RTL from reset with idle inputs
eco-four-state: eco-src
	$(MAKE) --no-print-directory four-state FOUR_STATE_DIR=$(ECO_DIR)/four_state DESIGN_FILES="$(ECO_RTL_FILES)"

eco-clock-report: $(ECO_DIR)/routed.odb
	FLOW_DIR=$(ECO_DIR) CORNERS='slow typical fast' CLOCK_STAGE=routed \
	  $(RUN_ECO_PNR) -log $(ECO_DIR)/clock_report_routed.log flow/clock_report.tcl > /dev/null
	sed -n '/^Clock  *Corner/,/^$$/p; /^clock report/p' $(ECO_DIR)/clock_report_routed.log

eco-floorplan-check: $(ECO_DIR)/routed.odb
	PLACED_DEF=$(ECO_DIR)/routed.def CHECK_SETTINGS=flow/eco_floorplan_settings.tcl \
	  openroad -no_init -no_splash -exit flow/check_floorplan.tcl

# Magic's full rules in tiles on the ECO's GDS, as magic-drc on the base's
eco-magic-drc: $(ECO_DIR)/$(DESIGN_TOP).gds
	$(PYTHON_EXE) flow/magic_drc.py --jobs $(DRC_JOBS) $< $(DESIGN_TOP) $(ECO_DIR)/magic_drc

# Macro placement and the power grid's shapes as in the base
eco-frozen-check: $(ECO_DIR)/routed.odb
	python3 flow/eco_frozen.py $(FLOW_DIR)/routed.def $(ECO_DIR)/routed.def

# The same on a copy of the ECO layout with one macro moved and one strap
# segment gone must fail on each
eco-frozen-check-bad: $(ECO_DIR)/routed.odb
	sed -f tests/cases/eco_frozen_bad.sed $(ECO_DIR)/routed.def > $(ECO_DIR)/routed_bad.def
	! python3 flow/eco_frozen.py $(FLOW_DIR)/routed.def $(ECO_DIR)/routed_bad.def > $(ECO_DIR)/frozen_bad.log
	grep 'FAIL macro .*u_rx_ram' $(ECO_DIR)/frozen_bad.log
	grep 'FAIL VDD shape missing' $(ECO_DIR)/frozen_bad.log

# The ECO bench on the base RTL, which discards the open packets at a link
# reset, must fail on the missing EEPs and on the credits that they leave.
# The run ends with its verdict line whatever it found.
eco-bench-bad: eco-src
	mkdir -p $(ECO_DIR)/bench
	$(RUN_BENCH_SIM) $(ECO_SRC)/$(SRAM_MODEL) $(RTL_FILES) $(call eco_list,d["bench"]["files"]) \
	  +test=eco_eep > $(ECO_DIR)/bench/eco_eep_base.log 2>&1 || true
	grep '^BENCH FAIL eco_eep: [0-9]* errors' $(ECO_DIR)/bench/eco_eep_base.log
	grep -m1 'R16: VC [0-9]* packet [0-9]* never delivered, the block had acknowledged' $(ECO_DIR)/bench/eco_eep_base.log
	grep -m1 'R16: VC [0-9]* packet [0-9]* merged into an open packet' $(ECO_DIR)/bench/eco_eep_base.log
	grep -m1 'R7 round 0: first FCT of VC [0-9]* after RUN counts 4, expected [0-3]' $(ECO_DIR)/bench/eco_eep_base.log

.PHONY: eco-bench-bad eco-design signoff-ci-eco early-eco

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Three lanes run side by side, each step of a lane after the one before it,
# and every step runs even after an earlier one failed. The ECO steps share
# one lane because each rewrites the patched copy. Logs are printed in step
# order once all lanes end, and the summary line counts the steps.
CI_LANES   := signoff-ci \
              signoff-ci-eco+early-eco+crossing-check+crossing-check-bad \
              ci-flow+stamp-check+equiv+early+floorplan-check+floorplan-check-bad
CI_STEPS   := $(subst +, ,$(CI_LANES))
CI_LOG_DIR := $(BUILD_DIR)/ci-logs

ci:
	@rm -rf $(CI_LOG_DIR); mkdir -p $(CI_LOG_DIR); \
	for lane in $(CI_LANES); do \
	  ( for step in $$(echo $$lane | tr + ' '); do \
	      start=$$(date +%s); \
	      if $(MAKE) --no-print-directory $$step BUILD_DIR=$(BUILD_DIR) > $(CI_LOG_DIR)/$$step.log 2>&1; \
	      then status=passed; else status=failed; fi; \
	      echo "$$status $$(( $$(date +%s) - start ))" > $(CI_LOG_DIR)/$$step.status; \
	    done ) & \
	done; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  cat $(CI_LOG_DIR)/$$step.log; \
	  read status seconds < $(CI_LOG_DIR)/$$step.status || status=missing; \
	  if [ "$$status" = passed ]; then passed=$$((passed + 1)); echo "=== $$step passed, $$seconds s"; \
	  else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-ci:
	$(SIGNOFF) run signoff/carme_lsa.toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff-ci

# The ECO level's bench, coverage and mutants on the patched copy, and its
# constraints on the patched synthesis
signoff-ci-eco: eco-design
	$(SIGNOFF) run signoff/carme_lsa_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff-ci-eco

early-eco: eco-design $(ECO_SYNTH_DIR)/synth.v
	$(SIGNOFF) run signoff/carme_lsa_eco.toml --early $(ECO_SYNTH_DIR)/synth.v --out $(BUILD_DIR)/signoff-early-eco

-include murphi/model.mk

clean-flow:
	rm -rf $(FLOW_DIR)
