# Generated documents

PORT_BUDGETS := $(BUILD)/docs/port_budgets
PORT_BUDGETS_SIGNOFF ?= $(or $(FLAT_SIGNOFF_OUT),$(SIGNOFF_RUNS))
PORT_BUDGETS_CORNERS := SS FF
PORT_BUDGETS_MODES := func bist shift
PORT_BUDGETS_CLUSTER ?= $(CLUSTER)$(PART_SUFFIX)
PORT_BUDGETS_DOC ?= doc/port_budgets$(PART_SUFFIX).rst
PORT_BUDGETS_GRADES ?= $(GRADES)

# Flat timing of one mode at one corner, recorded pin by pin: $(1) mode, $(2) corner, $(3) SDC, $(4) folder
port_budgets_measure = PORT_BUDGETS_MODE=$(1) PORT_BUDGETS_CORNER=$(2) PORT_BUDGETS_SDC=$(3) PORT_BUDGETS_OUT=$(4)/$(1).$(2).txt \
  PORT_BUDGETS_TILE_NETLIST=$(PORT_BUDGETS_SIGNOFF)/$(TILE)$(PART_SUFFIX)/layout/final.v \
  PORT_BUDGETS_TILE_SPEF=$(PORT_BUDGETS_SIGNOFF)/$(TILE)$(PART_SUFFIX)/parasitics/$(2).spef \
  PORT_BUDGETS_CLUSTER_NETLIST=$(PORT_BUDGETS_SIGNOFF)/$(PORT_BUDGETS_CLUSTER)/layout/final.v \
  PORT_BUDGETS_CLUSTER_SPEF=$(PORT_BUDGETS_SIGNOFF)/$(PORT_BUDGETS_CLUSTER)/parasitics/$(2).spef \
  $(call timing_session,scripts/port_budgets.tcl) > $(4)/$(1).$(2).log 2>&1

# Tile port budgets against flat timing at each grade, from the sign-off runs' netlists and parasitics
.PHONY: port-budgets port-budgets-bad
port-budgets:
	@test -n "$(call timing_session,-)" || { echo "port-budgets: the tool layer defines no timing_session"; exit 1; }
	@rm -f $(PORT_BUDGETS)/*.txt $(PORT_BUDGETS)/*/*.txt
	@for job in $(foreach grade,$(PORT_BUDGETS_GRADES),$(foreach mode,$(PORT_BUDGETS_MODES),$(grade):$(mode):$($(CLUSTER)_SDC_$(grade)_$(mode)))); do \
	  IFS=: read grade mode sdc <<< "$$job"; mkdir -p $(PORT_BUDGETS)/$$grade; \
	  for corner in $(PORT_BUDGETS_CORNERS); do \
	    echo "port-budgets: $$mode at $$corner with $$sdc"; \
	    $(call port_budgets_measure,$$mode,$$corner,$$sdc,$(PORT_BUDGETS)/$$grade) \
	      || { tail -5 $(PORT_BUDGETS)/$$grade/$$mode.$$corner.log; exit 1; }; \
	  done; \
	done
	PORT_BUDGETS_DIR="$(PORT_BUDGETS_GRADES:%=$(PORT_BUDGETS)/%)" PORT_BUDGETS_RST=$(PORT_BUDGETS_DOC) tclsh scripts/port_budgets_table.tcl

# The same with the BIST interface cut, which must fail and write no table, and with a spine too fast for the
# tiles' minimum delays, which must fail
port-budgets-bad:
	@test -n "$(call timing_session,-)" || { echo "port-budgets: the tool layer defines no timing_session"; exit 1; }
	@rm -rf $(PORT_BUDGETS)/bad && mkdir -p $(PORT_BUDGETS)/bad
	@for mode in func shift; do for corner in $(PORT_BUDGETS_CORNERS); do \
	  test -f $(PORT_BUDGETS)/1000/$$mode.$$corner.txt || { echo "port-budgets-bad: run make port-budgets first"; exit 1; }; \
	  cp $(PORT_BUDGETS)/1000/$$mode.$$corner.txt $(PORT_BUDGETS)/bad/; \
	done; done
	@for corner in $(PORT_BUDGETS_CORNERS); do \
	  $(call port_budgets_measure,bist,$$corner,tests/cases/port_budgets_untimed.sdc,$(PORT_BUDGETS)/bad) || exit 1; \
	done
	PORT_BUDGETS_DIR=$(PORT_BUDGETS)/bad PORT_BUDGETS_RST=$(PORT_BUDGETS)/bad/port_budgets.rst \
	  scripts/expect_failure "FAIL port_budgets" tclsh scripts/port_budgets_table.tcl
	@test ! -e $(PORT_BUDGETS)/bad/port_budgets.rst || { echo "port-budgets-bad: a table was written"; exit 1; }
	@rm -rf $(PORT_BUDGETS)/fast && mkdir -p $(PORT_BUDGETS)/fast
	@cp $(PORT_BUDGETS)/1000/*.txt $(PORT_BUDGETS)/fast/
	$(call port_budgets_measure,func,FF,tests/cases/port_budgets_fast_spine.sdc,$(PORT_BUDGETS)/fast)
	PORT_BUDGETS_DIR=$(PORT_BUDGETS)/fast PORT_BUDGETS_RST=$(PORT_BUDGETS)/fast/port_budgets.rst \
	  scripts/expect_failure "FAIL port_budgets: .* budgets broken" tclsh scripts/port_budgets_table.tcl
