# Four-state simulation

# Simulate a bench in four states: $(1) file list, $(2) top, $(3) more arguments
four_state_sim = poppy sim --timescale 1ns/1ps --seed 1 -D $(SRAM_HOOKS_DEFINE) $(foreach define,$(RTL_DEFINES),-D $(define)) -f $(1) --top $(2) $(3)

# Simulate a bench around netlists, with the kit's cell models and without their timing: $(1) file list, $(2) top,
# $(3) more arguments
four_state_netlist_sim = $(call four_state_sim,$(1),$(2),-nospecify $(3))

# Simulator options that start one module's state at random: $(1) seed, $(2) module
random_start = --two-state=random:$(1) --two-state-module $(2)
