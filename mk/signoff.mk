# Sign-off of both levels from a clean checkout

SIGNOFF_JOBS ?= 8

# Arguments of both sign-off runs, such as --release for a release
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-tile signoff-cluster signoff-checks handoff

# Build every level to GDS, tile first, then sign off each level and run the project's own checks
signoff: signoff-tile signoff-cluster signoff-checks

signoff-tile: final-tile gds-tile abstract-tile picture-tile
	signoff run signoff/mxe_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-cluster: signoff-tile final-cluster gds-cluster picture-cluster
	signoff run signoff/mxe_cluster.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-checks: signoff-cluster
	$(MAKE) check-floorplan check-floorplan-cluster
	$(MAKE) checks CHECK_STAGE=final
	$(MAKE) scan-shift scan-shift-bad
	$(MAKE) flat-timing

# Hand-off views of both levels
HANDOFF := $(BUILD)/handoff
handoff: final-tile gds-tile abstract-tile final-cluster gds-cluster abstract-cluster
	@mkdir -p $(HANDOFF)/$(TILE) $(HANDOFF)/$(CLUSTER)
	cp $(BUILD)/$(TILE)/final.gds $(BUILD)/$(TILE)/final.v $(BUILD)/$(TILE)/final.spef $(HANDOFF)/$(TILE)/
	cp $(BUILD)/$(TILE)/abstract/$(TILE).lef $(BUILD)/$(TILE)/abstract/$(TILE)_*.lib $(HANDOFF)/$(TILE)/
	cp constraints/$(TILE)_*.sdc $(HANDOFF)/$(TILE)/
	cp $(BUILD)/$(CLUSTER)/final.gds $(BUILD)/$(CLUSTER)/final.v $(BUILD)/$(CLUSTER)/final.spef $(HANDOFF)/$(CLUSTER)/
	cp $(BUILD)/$(CLUSTER)/abstract/$(CLUSTER).lef $(BUILD)/$(CLUSTER)/abstract/$(CLUSTER)_*.lib $(HANDOFF)/$(CLUSTER)/
	cp constraints/$(CLUSTER)_*.sdc $(HANDOFF)/$(CLUSTER)/
	@echo "handoff: views in $(HANDOFF)"
