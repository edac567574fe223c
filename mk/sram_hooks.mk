# Planted faults for the macro models' test hooks

include tools/four_state.mk

SRAM_HOOKS := $(BUILD)/sram_hooks
SRAM_HOOKS_NETLIST ?= $(BUILD)/$(TILE)/final.v

.PHONY: check-sram-hooks check-sram-hooks-netlist check-sram-hooks-bad

# Pass each case's run on the unchanged RTL, then plant each case of tests/cases/sram_hook_* and see its hook's line
check-sram-hooks:
	scripts/sram_hooks $(SRAM_HOOKS)/rtl -- $(call four_state_sim,files.f,mxe_cluster_tb)

# The same with the tile's netlist in place of its RTL. The cluster's netlist holds no macro gate, since the tile
# is a block there, so the spine stays RTL and the cases planted in it reach the macros through the tile's netlist.
check-sram-hooks-netlist: $(SRAM_HOOKS_NETLIST)
	scripts/sram_hooks $(SRAM_HOOKS)/netlist $< -- $(call four_state_netlist_sim,files.f,mxe_cluster_tb)

# An equivalent change that no hook can see must survive and fail the check
check-sram-hooks-bad:
	SRAM_HOOKS_CASES=tests/cases/sram_hooks_enable_reordered.sed scripts/expect_failure "sram_hooks_enable_reordered survives" \
	  scripts/sram_hooks $(SRAM_HOOKS)/bad -- $(call four_state_sim,files.f,mxe_cluster_tb)
