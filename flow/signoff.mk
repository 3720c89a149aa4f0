# Whole sign-off: every level rebuilt to GDS, the sign-off command at each level, then our own checks

.PHONY: signoff signoff-steps signoff-lane signoff-merge signoff-slice signoff-summary-bad

# --record renews runs/signoff.csv, which the next run's record check compares against. In a release run
# (SIGNOFF_KEEP_GOING = 1) a level's failed sign-off does not stop the levels after it, since the slice's run must
# report its own checks too: the release summary then fails on the level's verdict line.
SIGNOFF_RUN = signoff run signoff/$(1).toml -j $(THREADS) --record --out build/signoff/$(1) \
  $(if $(SIGNOFF_KEEP_GOING),|| echo "signoff: $(1) did not pass; the release summary counts it")

# A release run makes every step, even after one has failed (make -k, and a level's failed sign-off does not
# stop the slice's), keeps the log in build/signoff.log, and ends with each step's verdict. It fails if a step
# failed or if a verdict line is missing from the log. Release 1.1's merge failed and make -k then skipped the
# slice's sign-off, which depended on it.
SIGNOFF_STEPS := signoff-lane signoff-merge signoff-slice own-tests own-tests-gates own-checks
SIGNOFF_LOG := build/signoff.log

signoff:
	mkdir -p build
	{ $(MAKE) --no-print-directory -k SIGNOFF_KEEP_GOING=1 signoff-steps; echo "make exit status $$?"; } 2>&1 | \
	  tee $(SIGNOFF_LOG)
	python3 scripts/signoff_summary.py $(SIGNOFF_LOG)

signoff-steps: $(SIGNOFF_STEPS)

# The summary must fail on a log without the slice's verdict and on a log that ends in a failed make.
signoff-summary-bad:
	! python3 scripts/signoff_summary.py tests/cases/signoff_log_no_slice.log
	! python3 scripts/signoff_summary.py tests/cases/signoff_log_failed.log
	@echo "signoff-summary-bad: both bad logs were caught"

signoff-lane: build/grd_lane/final.gds build/grd_lane/views/ready
	$(call SIGNOFF_RUN,grd_lane)

signoff-merge: build/grd_merge/final.gds build/grd_merge/views/ready
	$(call SIGNOFF_RUN,grd_merge)

# The slice's check 'levels' reads the partitions' own whole runs, so they go first.
signoff-slice: build/grd_slice/final.gds signoff-lane signoff-merge
	$(call SIGNOFF_RUN,grd_slice)

# Feed points of the IR runs, regenerated from the slice floorplan and committed
.PHONY: ir-sources
ir-sources: build/grd_slice/floorplan.odb
	openroad -exit -no_init -no_splash scripts/ir_sources.tcl
