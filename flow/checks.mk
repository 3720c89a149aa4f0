# Own checks beside sign-off: scan shift, SLVT share and flat timing. Each stage variable names the database
# or netlist that a check reads, so that a check can run on an earlier stage while the layouts are built.
# Each check depends on what it reads, so that make builds it first from a clean checkout.

.PHONY: own-checks scan-shift scan-shift-lane scan-shift-merge scan-shift-slice slvt-share flat-timing \
  scan-shift-bad slvt-share-bad flat-timing-bad flat-margins flat-margins-bad bus-tables far-port-entries \
  far-port-entries-bad

CHECKS_DIR := build/checks
STA := sta -no_init -no_splash -exit -threads $(THREADS)

own-checks: scan-shift slvt-share flat-timing flat-margins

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
# alone, with ideal clocks. Each session also writes its segment and port budget rows, which are joined in
# segments.csv and budgets.csv.
FLAT_STAGE ?= final
FLAT_CORNERS := slow fast
FLAT_MODES := func shift
FLAT_DIR ?= $(CHECKS_DIR)/flat
FLAT_NETLISTS = $(foreach level,$(LEVELS),build/$(level)/$(FLAT_STAGE).v)
FLAT_SPEF = $(if $(filter final,$(FLAT_STAGE)),$(foreach level,$(LEVELS),SPEF_$(level)=build/$(level)/final.spef))

flat-timing: $(FLAT_NETLISTS) $(foreach level,$(LEVELS),$(if $(filter final,$(FLAT_STAGE)),build/$(level)/final.spef))
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/segments*.csv $(FLAT_DIR)/budgets*.csv
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    CORNER=$$corner MODE=$$mode OUT_DIR=$(FLAT_DIR) NETLISTS="$(FLAT_NETLISTS)" $(FLAT_SPEF) \
	      $(STA) scripts/flat_timing.tcl > $(FLAT_DIR)/flat_timing.$$corner.$$mode.log 2>&1 || status=1; \
	    grep -v '^Warning' $(FLAT_DIR)/flat_timing.$$corner.$$mode.log | grep -E '^(flat_timing|FLAT_TIMING)|FAIL'; \
	    if [ ! -s $(FLAT_DIR)/segments.$$corner.$$mode.csv ]; then \
	      echo "flat-timing: no segment table from $$corner $$mode"; status=1; \
	    fi; \
	    if [ ! -s $(FLAT_DIR)/budgets.$$corner.$$mode.csv ]; then \
	      echo "flat-timing: no budget table from $$corner $$mode"; status=1; \
	    fi; \
	  done; \
	done; \
	{ echo "segment,placement,mode,corner,check,slack_ps,startpoint,endpoint"; \
	  for table in $(FLAT_DIR)/segments.*.*.csv; do if [ -s $$table ]; then tail -n +2 $$table; fi; done; \
	} > $(FLAT_DIR)/segments.csv; \
	{ echo "level,group,key,placement,mode,corner,ports,max_ns,budget_max_ns,min_ns,budget_min_ns,verdict,inside_max_ns,inside_min_ns"; \
	  for table in $(FLAT_DIR)/budgets.*.*.csv; do if [ -s $$table ]; then tail -n +2 $$table; fi; done; \
	} > $(FLAT_DIR)/budgets.csv; \
	if [ $$status -eq 0 ]; then echo "FLAT_TIMING PASS: $(FLAT_STAGE) netlists"; \
	else echo "FLAT_TIMING FAIL: $(FLAT_STAGE) netlists, tables in $(FLAT_DIR)"; exit 1; fi

# Without the lane's netlist the slice cannot link, so the first session must fail. The second must fail on a
# pattern that matches no pin (fill_address*) and on a segment without a timed path (scan_en, held at 0 in the
# functional mode).
FLAT_BAD_DIR ?= $(CHECKS_DIR)/flat_bad
flat-timing-bad:
	mkdir -p $(FLAT_BAD_DIR)
	if CORNER=slow MODE=func OUT_DIR=$(FLAT_BAD_DIR) \
	  NETLISTS="build/grd_merge/$(FLAT_STAGE).v build/grd_slice/$(FLAT_STAGE).v" \
	  $(STA) scripts/flat_timing.tcl > $(FLAT_BAD_DIR)/session.log 2>&1; then \
	  echo "flat-timing-bad: the slice was timed without its lanes"; exit 1; \
	fi
	grep -E '^(flat_timing|FLAT_TIMING)' $(FLAT_BAD_DIR)/session.log
	if CORNER=slow MODE=func OUT_DIR=$(FLAT_BAD_DIR) SEGMENTS="enable lane scan_en fill lane fill_address*" \
	  NETLISTS="$(FLAT_NETLISTS)" $(FLAT_SPEF) \
	  $(STA) scripts/flat_timing.tcl > $(FLAT_BAD_DIR)/segments.log 2>&1; then \
	  echo "flat-timing-bad: a segment without a timed path passed"; exit 1; \
	fi
	grep -E '^(enable|fill) |^flat_timing: (no timed path|fill_address)|^FLAT_TIMING' $(FLAT_BAD_DIR)/segments.log
	grep -q '^flat_timing: fill_address\* matches no pin of u_lane0' $(FLAT_BAD_DIR)/segments.log
	grep -q '^flat_timing: no timed path through enable at u_lane0 for setup' $(FLAT_BAD_DIR)/segments.log

# Margins of flat timing: 30 ps of setup and 8 ps of hold on every segment and budget line
flat-margins: flat-timing
	python3 scripts/flat_margins.py $(FLAT_DIR)

# A table with a line under the margin, one with a slack that is not a number, and a folder without tables must
# fail, and a table that keeps the margins must pass.
flat-margins-bad:
	python3 scripts/flat_margins.py tests/cases/flat_margins_good
	! python3 scripts/flat_margins.py tests/cases/flat_margins_short
	! python3 scripts/flat_margins.py tests/cases/flat_margins_unparsed
	! python3 scripts/flat_margins.py tests/cases
	@echo "flat-margins-bad: the three bad inputs were caught"

# Segment and port budget tables for the plan and the integration notes, from a flat-timing folder
BUS_TABLES_RUN ?=
bus-tables:
	python3 scripts/bus_tables.py $(FLAT_DIR) "$(BUS_TABLES_RUN)"

# The merge's sign-off configuration carries an entry a bit for cells 4 to 7 of flush ports 0 to 2, written by
# scripts/far_port_entries.py from the functional SDC. The check writes them again into a copy and compares.
FAR_DIR ?= $(CHECKS_DIR)/far
far-port-entries:
	mkdir -p $(FAR_DIR)
	cp signoff/grd_merge.toml $(FAR_DIR)/grd_merge.toml
	python3 scripts/far_port_entries.py $(FAR_DIR)/grd_merge.toml
	cmp signoff/grd_merge.toml $(FAR_DIR)/grd_merge.toml
	@echo "FAR_PORT_ENTRIES PASS: signoff/grd_merge.toml agrees with constraints/grd_merge.func.sdc"

# A configuration without the marker lines must fail, and a configuration whose entries differ from the SDC must
# differ from the copy that the script writes.
far-port-entries-bad:
	mkdir -p $(FAR_DIR)
	grep -v '^# BEGIN far flush bits' signoff/grd_merge.toml > $(FAR_DIR)/no_marker.toml
	if python3 scripts/far_port_entries.py $(FAR_DIR)/no_marker.toml; then \
	  echo "far-port-entries-bad: a configuration without markers passed"; exit 1; fi
	sed 's/input_ns = \[0.055, 0.7\]/input_ns = [0.055, 0.65]/' signoff/grd_merge.toml > $(FAR_DIR)/drifted.toml
	cp $(FAR_DIR)/drifted.toml $(FAR_DIR)/rewritten.toml
	python3 scripts/far_port_entries.py $(FAR_DIR)/rewritten.toml
	if cmp -s $(FAR_DIR)/drifted.toml $(FAR_DIR)/rewritten.toml; then \
	  echo "far-port-entries-bad: a drifted configuration passed"; exit 1; fi
	@echo "far-port-entries-bad: both bad inputs were caught"
