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

FLOW_SCRIPTS := flow/settings.tcl flow/read_design.tcl flow/netlist.tcl
STAMP_DIR    ?= $(FLOW_DIR)/stamps

.PHONY: synth floorplan pdn place ci-flow equiv early floorplan-check floorplan-check-bad stamp-check picture doc-picture ci signoff-ci clean-flow FORCE

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# Each stage depends on a stamp that holds a hash of its inputs' contents,
# its upstream stamp and its command. The stamp is rewritten only when that
# hash changes, so new file dates alone redo nothing. The recipe lines carry
# '+' so that make -n computes the stamps too.
define content_stamp
+@mkdir -p $(@D)
+@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
+@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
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

early: $(FLOW_DIR)/placed.odb
	$(SIGNOFF) run signoff/carme_lsa.toml --early $(FLOW_DIR)/placed.def --out $(BUILD_DIR)/signoff-early

# Placed cells, placement density and estimated congestion (RUDY)
picture: $(FLOW_DIR)/placed.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

# The README's picture is a committed copy of the small one.
doc-picture: picture
	cp $(FLOW_DIR)/placed_small.png doc/layout.png

floorplan-check: $(FLOW_DIR)/placed.odb
	openroad -no_init -no_splash -exit flow/check_floorplan.tcl

# The same check on a copy of the placed design with one macro turned and
# signals allowed on met5 must fail.
floorplan-check-bad: $(FLOW_DIR)/placed.odb
	sed -f tests/cases/floorplan_bad.sed $(FLOW_DIR)/placed.def > $(FLOW_DIR)/placed_bad.def
	! PLACED_DEF=$(FLOW_DIR)/placed_bad.def CHECK_SETTINGS=tests/cases/floorplan_bad_settings.tcl \
	  openroad -no_init -no_splash -exit flow/check_floorplan.tcl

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
# Continuous integration
# ----------------------------------------------------------------------------

# Each step runs even after an earlier one failed; the summary line counts them.
CI_STEPS := signoff-ci ci-flow stamp-check equiv early floorplan-check floorplan-check-bad

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step BUILD_DIR=$(BUILD_DIR); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-ci:
	$(SIGNOFF) run signoff/carme_lsa.toml --only lock,design,bench,mutants --out $(BUILD_DIR)/signoff-ci

-include murphi/model.mk

clean-flow:
	rm -rf $(FLOW_DIR)
