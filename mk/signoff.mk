# Sign-off of both levels from a clean checkout

SIGNOFF_JOBS ?= 8

# Arguments of both sign-off runs, such as --release for a release
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-tile signoff-cluster signoff-checks

# Build every level to GDS, tile first, then the changed top of release 1.2 on the top of release 1.1, sign off each
# level and run the project's own checks
signoff: signoff-tile signoff-cluster signoff-eco1 signoff-checks

signoff-tile: final-tile gds-tile abstract-tile picture-tile
	signoff run signoff/mxe_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-cluster: signoff-tile final-cluster gds-cluster picture-cluster
	signoff run signoff/mxe_cluster.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-checks: signoff-cluster signoff-eco1
	$(MAKE) check-floorplan check-floorplan-cluster check-floorplan-bad check-floorplan-cluster-bad
	$(MAKE) checks CHECK_STAGE=final
	$(MAKE) scan-shift scan-shift-bad
	$(MAKE) flat-timing
	$(MAKE) port-budgets port-budgets-bad
	$(MAKE) power-breakdown power-breakdown-bad POWER_LEVELS="$(TILE) $(CLUSTER) $(CLUSTER)_eco1"
	$(MAKE) checks-eco1
