SIGNOFF_THREADS ?= 8

.PHONY: signoff

# Both levels from RTL to their views, sign-off of the lane before the top (the top's
# level check reads the lane's report), then the project's own checks.
signoff:
	$(MAKE) --no-print-directory lane-views lane-check
	signoff run signoff/moco_lane.toml -j $(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory top-views top-final-check
	signoff run signoff/moco.toml -j $(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory flat-timing check-four-state check-scan
