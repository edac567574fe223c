# Scan shift simulation of the stitched netlists

include tools/four_state.mk

SCAN := $(BUILD)/scan
SCAN_STAGE ?= final
scan_command = $(call four_state_netlist_sim,$(1)/files.f,scan_shift_tb)

.PHONY: scan-shift scan-shift-tile scan-shift-cluster scan-shift-bad
scan-shift: scan-shift-tile scan-shift-cluster

scan-shift-tile: $(BUILD)/$(TILE)/$(SCAN_STAGE).v
	scripts/scan_shift $(TILE) $(SCAN)/$(TILE) $< -- $(call scan_command,$(SCAN)/$(TILE))

scan-shift-cluster: $(BUILD)/$(CLUSTER)/$(SCAN_STAGE).v $(BUILD)/$(TILE)/$(SCAN_STAGE).v
	scripts/scan_shift $(CLUSTER) $(SCAN)/$(CLUSTER) $< $(word 2,$^) -- \
	  $(call scan_command,$(SCAN)/$(CLUSTER))

# The tile with one chain cut, which must fail
scan-shift-bad: $(BUILD)/$(TILE)/$(SCAN_STAGE).v tests/cases/scan_chain_cut.sed
	@mkdir -p $(SCAN)/bad
	sed -f tests/cases/scan_chain_cut.sed $< > $(SCAN)/bad/$(TILE).v
	scripts/expect_failure "FAIL scan_shift" scripts/scan_shift $(TILE) $(SCAN)/bad $(SCAN)/bad/$(TILE).v -- \
	  $(call scan_command,$(SCAN)/bad)
