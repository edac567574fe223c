# Sign-off of both levels from a clean checkout

SIGNOFF_JOBS ?= 8

# Arguments of both sign-off runs, such as --release for a release
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-tile signoff-cluster signoff-checks

# Build every level to GDS, tile first, sign off each level and run the project's own checks
signoff: signoff-tile signoff-cluster signoff-checks

signoff-tile: final-tile gds-tile abstract-tile picture-tile
	signoff run signoff/mxe_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-cluster: signoff-tile final-cluster gds-cluster picture-cluster
	signoff run signoff/mxe_cluster.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-checks: signoff-cluster
	$(MAKE) check-floorplan check-floorplan-cluster check-floorplan-bad check-floorplan-cluster-bad
	$(MAKE) checks CHECK_STAGE=final
	$(MAKE) check-reset-unknowns-netlist
	$(MAKE) scan-shift scan-shift-bad
	$(MAKE) flat-timing
	$(MAKE) port-budgets port-budgets-bad
	$(MAKE) power-breakdown power-breakdown-bad
	$(MAKE) bench-stop-mutants
