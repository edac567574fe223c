# Planted faults for the macro models' test hooks

include tools/four_state.mk

SRAM_HOOKS := $(BUILD)/sram_hooks
SRAM_HOOKS_NETLIST ?= $(BUILD)/$(TILE)/final.v

.PHONY: check-sram-hooks check-sram-hooks-netlist check-sram-hooks-bad

# Pass each case's run on the unchanged RTL, then plant each case of tests/cases/sram_hook_* and see its hook's line.
# The reset cases name the part's reset edge.
check-sram-hooks:
	SRAM_HOOKS_RESET_EDGE=$(PART_RESET_EDGE) scripts/sram_hooks $(SRAM_HOOKS)/rtl -- $(call four_state_sim,files.f,mxe_cluster_tb)

# The same with the tile's netlist in place of its RTL. The cluster's netlist holds no macro gate, since the tile
# is a block there, so the spine stays RTL and the cases planted in it reach the macros through the tile's netlist.
check-sram-hooks-netlist: $(SRAM_HOOKS_NETLIST)
	SRAM_HOOKS_RESET_EDGE=$(PART_RESET_EDGE) scripts/sram_hooks $(SRAM_HOOKS)/netlist $< -- $(call four_state_netlist_sim,files.f,mxe_cluster_tb)

# An equivalent change that no hook can see must survive and fail the check, and a reset case without the part's
# edge must fail before it runs
check-sram-hooks-bad:
	SRAM_HOOKS_CASES=tests/cases/sram_hooks_enable_reordered.sed SRAM_HOOKS_RESET_EDGE=$(PART_RESET_EDGE) \
	  scripts/expect_failure "sram_hooks_enable_reordered survives" \
	  scripts/sram_hooks $(SRAM_HOOKS)/bad -- $(call four_state_sim,files.f,mxe_cluster_tb)
	SRAM_HOOKS_CASES=tests/cases/sram_hook_reset_idle_bank.args SRAM_HOOKS_RESET_EDGE= \
	  scripts/expect_failure "needs the part's reset edge" \
	  scripts/sram_hooks $(SRAM_HOOKS)/bad_edge -- $(call four_state_sim,files.f,mxe_cluster_tb)
