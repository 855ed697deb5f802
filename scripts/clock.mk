# Clock tree report by level, included by the top Makefile

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad -no_init -exit
PYTHON ?= python3

CLOCK_BUILD ?= $(BUILD)/clock
CLOCK_DB ?= $(BUILD)/flow/final/dce.odb
# By default the SPEF that the database's own stage wrote beside it, if
# there is one. Without a SPEF the wires are estimated from placement.
CLOCK_SPEF ?= $(wildcard $(dir $(CLOCK_DB))dce.spef)
# Clock net or clock cell name patterns of the late branch, empty for none
CLOCK_LATE ?=
CLOCK_THREADS ?= 2
# Without a SPEF: placement, or global_route for the database's global route
CLOCK_WIRES ?= placement

# The database is no prerequisite, so that asking for the report never
# starts a flow stage. A missing file stops the script.
clock_levels = FLOW_BUILD=$(abspath $(CLOCK_BUILD)) FLOW_HOME=$(FLOW_HOME) CLOCK_THREADS=$(CLOCK_THREADS) \
	CLOCK_DB=$(abspath $(1)) CLOCK_SPEF="$(if $(2),$(abspath $(2)))" CLOCK_LATE="$(3)" CLOCK_WIRES=$(CLOCK_WIRES) \
	CLOCK_REPORT=$(abspath $(4)) $(PYTHON) scripts/stage_usage.py $(CLOCK_BUILD)/usage.txt $(5) -- \
	$(OPENROAD) scripts/clock_levels.tcl

.PHONY: clock-levels clock-levels-fails

clock-levels:
	@mkdir -p $(CLOCK_BUILD)
	rm -f $(CLOCK_BUILD)/clock_levels.txt
	$(call clock_levels,$(CLOCK_DB),$(CLOCK_SPEF),$(CLOCK_LATE),$(CLOCK_BUILD)/clock_levels.txt,clock_levels) \
		>$(CLOCK_BUILD)/clock_levels.log 2>&1 || { grep -E 'ERROR|Error' $(CLOCK_BUILD)/clock_levels.log | tail -20; exit 1; }
	cat $(CLOCK_BUILD)/clock_levels.txt

# The same report with a SPEF that holds only the clock port's own net,
# without wire, must stop on the clock tree's missing wires and write no
# report.
clock-levels-fails:
	@mkdir -p $(CLOCK_BUILD)/broken
	rm -f $(CLOCK_BUILD)/broken/clock_levels.txt
	printf '%s\n' '*SPEF "IEEE 1481-1998"' '*DESIGN "dce"' '*DATE "0"' '*VENDOR "none"' '*PROGRAM "none"' \
		'*VERSION "0"' '*DESIGN_FLOW "NAME_SCOPE LOCAL"' '*DIVIDER /' '*DELIMITER :' '*BUS_DELIMITER []' \
		'*T_UNIT 1 PS' '*C_UNIT 1 FF' '*R_UNIT 1 KOHM' '*L_UNIT 1 HENRY' '' \
		'*D_NET core_clk 0' '*CONN' '*P core_clk I' '*END' >$(CLOCK_BUILD)/broken/port_only.spef
	! $(call clock_levels,$(CLOCK_DB),$(CLOCK_BUILD)/broken/port_only.spef,$(CLOCK_LATE),$(CLOCK_BUILD)/broken/clock_levels.txt,clock_levels_broken) \
		>$(CLOCK_BUILD)/broken/clock_levels.log 2>&1
	grep -E 'FLW-0108\] [0-9]+ of [0-9]+ clock net drivers have no wires from .* at SS' $(CLOCK_BUILD)/broken/clock_levels.log
	test ! -e $(CLOCK_BUILD)/broken/clock_levels.txt
	@echo "clock_levels failed on a SPEF without the clock tree's wires, as it must"
