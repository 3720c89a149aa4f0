# Own checks beside sign-off: scan shift, SLVT share and flat timing. Each stage variable names the database
# or netlist that a check reads, so that a check can run on an earlier stage while the layouts are built.
# Each check depends on what it reads, so that make builds it first from a clean checkout.

.PHONY: own-checks scan-shift scan-shift-lane scan-shift-merge scan-shift-slice slvt-share flat-timing \
  scan-shift-bad slvt-share-bad flat-timing-bad

CHECKS_DIR := build/checks
STA := sta -no_init -no_splash -exit -threads $(THREADS)

own-checks: scan-shift slvt-share flat-timing

# Scan shift through every chain
SCAN_STAGE ?= final
scan_database = build/$(1)/$(SCAN_STAGE).odb

scan-shift: scan-shift-slice
scan-shift-lane: $(call scan_database,grd_lane)
	scripts/scan_shift.sh grd_lane $(call scan_database,grd_lane)
scan-shift-merge: $(call scan_database,grd_merge)
	scripts/scan_shift.sh grd_merge $(call scan_database,grd_merge)
scan-shift-slice: scan-shift-lane scan-shift-merge $(call scan_database,grd_slice)
	scripts/scan_shift.sh grd_slice $(call scan_database,grd_slice)

# A floorplan database has scan flops whose SI still loops to their own output, so the trace must fail.
SCAN_BAD_DB ?= build/grd_lane/floorplan.odb
scan-shift-bad:
	! scripts/scan_shift.sh grd_lane $(SCAN_BAD_DB)

# SLVT share of the cells
SLVT_STAGE ?= final
slvt_source = $(if $(filter synth,$(SLVT_STAGE)),build/$(1)/synth.v,build/$(1)/$(SLVT_STAGE).odb)

slvt-share: $(foreach level,$(LEVELS),$(call slvt_source,$(level)))
	SOURCES="$(foreach level,$(LEVELS),$(level)=$(call slvt_source,$(level)))" \
	  openroad -exit -no_init -no_splash scripts/slvt_share.tcl

slvt-share-bad:
	! SOURCES="grd_lane=tests/cases/slvt_over_limit.v" openroad -exit -no_init -no_splash scripts/slvt_share.tcl

# Flat timing of the slice, one corner and mode a session
# The final stage reads each level's netlist and parasitics. The synth stage reads the synthesized netlists
# alone, with ideal clocks.
FLAT_STAGE ?= final
FLAT_CORNERS := slow fast
FLAT_MODES := func shift
FLAT_NETLISTS = $(foreach level,$(LEVELS),build/$(level)/$(FLAT_STAGE).v)
FLAT_SPEF = $(if $(filter final,$(FLAT_STAGE)),$(foreach level,$(LEVELS),SPEF_$(level)=build/$(level)/final.spef))

flat-timing: $(FLAT_NETLISTS) $(foreach level,$(LEVELS),$(if $(filter final,$(FLAT_STAGE)),build/$(level)/final.spef))
	mkdir -p $(CHECKS_DIR)/flat
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    CORNER=$$corner MODE=$$mode OUT_DIR=$(CHECKS_DIR)/flat NETLISTS="$(FLAT_NETLISTS)" $(FLAT_SPEF) \
	      $(STA) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat/flat_timing.$$corner.$$mode.log 2>&1 || status=1; \
	    grep -v '^Warning' $(CHECKS_DIR)/flat/flat_timing.$$corner.$$mode.log | grep -E '^(flat_timing|FLAT_TIMING)|FAIL'; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "FLAT_TIMING PASS: $(FLAT_STAGE) netlists"; \
	else echo "FLAT_TIMING FAIL: $(FLAT_STAGE) netlists, tables in $(CHECKS_DIR)/flat"; exit 1; fi

# Without the lane's netlist the slice cannot link, so the session must fail.
flat-timing-bad:
	mkdir -p $(CHECKS_DIR)/flat_bad
	if CORNER=slow MODE=func OUT_DIR=$(CHECKS_DIR)/flat_bad \
	  NETLISTS="build/grd_merge/$(FLAT_STAGE).v build/grd_slice/$(FLAT_STAGE).v" \
	  $(STA) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_bad/session.log 2>&1; then \
	  echo "flat-timing-bad: the slice was timed without its lanes"; exit 1; \
	fi
	grep -E '^(flat_timing|FLAT_TIMING)' $(CHECKS_DIR)/flat_bad/session.log
