# Power by group at TT on the workload activity, included by the top Makefile after scripts/checks.mk

POWER_BUILD ?= $(BUILD)/power
POWER_DB ?= $(BUILD)/flow/final/dce.odb
POWER_NETLIST ?= $(BUILD)/flow/final/dce.v
# Empty, the wires are estimated by POWER_ESTIMATE (placement or
# global_routing) instead, and the report says so.
POWER_SPEF ?= $(BUILD)/flow/final/dce.spef
POWER_ESTIMATE ?= placement
POWER_THREADS ?= 2
OPENROAD ?= openroad -no_init -exit
PYTHON ?= python3

POWER_SIM := $(POWER_BUILD)/sim
POWER_USAGE := $(POWER_BUILD)/usage.txt
POWER_SCOPE := power_activity_top/bench/dut
POWER_SOURCES = $(CELL_MODELS) $(POWER_NETLIST) tb/dce_tb.sv scripts/power_activity_top.sv scripts/power_activity.py

.PHONY: power-groups power-groups-fails power-netlist

# Activity
# The gate-level run is repeated when the content of the netlist, the models
# or the bench changes.
# The cell models are built first, since their checksum is among the sources.
$(POWER_SIM)/sources.sum: FORCE $(CHECK_BUILD)/cells.v
	@mkdir -p $(@D)
	@test -r $(POWER_NETLIST) || { echo "FAIL power_activity: cannot read $(POWER_NETLIST)"; exit 1; }
	@new=$$(mktemp $@.XXXXXX) && sha1sum $(POWER_SOURCES) >$$new && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(POWER_SIM)/dce.saif: $(POWER_SIM)/sources.sum $(CHECK_BUILD)/cells.v
	$(PYTHON) scripts/power_activity.py $(POWER_NETLIST) --models $(CELL_MODELS) --work $(POWER_SIM) \
		--usage $(POWER_USAGE) --threads $(POWER_THREADS)

# Power session
# The database is no prerequisite, so that asking for the report never
# starts a flow stage. A missing file stops the script.
power_groups = POWER_DB=$(abspath $(1)) POWER_ACTIVITY=$(abspath $(2)) POWER_SCOPE=$(POWER_SCOPE) \
	POWER_SPEF="$(if $(3),$(abspath $(3)))" POWER_ESTIMATE=$(POWER_ESTIMATE) POWER_REPORT=$(abspath $(4)) \
	POWER_THREADS=$(POWER_THREADS) FLOW_BUILD=$(abspath $(POWER_BUILD)) FLOW_HOME=$(FLOW_HOME) \
	$(PYTHON) scripts/stage_usage.py $(POWER_USAGE) $(5) -- $(OPENROAD) scripts/power_groups.tcl

power-groups: $(POWER_SIM)/dce.saif
	rm -f $(POWER_BUILD)/power_groups.txt
	$(call power_groups,$(POWER_DB),$<,$(POWER_SPEF),$(POWER_BUILD)/power_groups.txt,power) \
		>$(POWER_BUILD)/power_groups.log 2>&1 || { grep -E '^FAIL|ERROR|Error' $(POWER_BUILD)/power_groups.log | tail -20; exit 1; }
	cat $(POWER_BUILD)/power_groups.txt

# The same session on a copy of the activity that keeps only every tenth
# cell inside the engine must stop on the annotation floor and write no
# report.
power-groups-fails: $(POWER_SIM)/dce.saif
	@mkdir -p $(POWER_BUILD)/broken
	rm -f $(POWER_BUILD)/broken/power_groups.txt
	awk '/^    \(INSTANCE / { cells++; drop = cells % 10 != 0 } !drop { print } drop && /^    \)$$/ { drop = 0 }' \
		$< >$(POWER_BUILD)/broken/dce.saif
	! $(call power_groups,$(POWER_DB),$(POWER_BUILD)/broken/dce.saif,$(POWER_SPEF),$(POWER_BUILD)/broken/power_groups.txt,power_broken) \
		>$(POWER_BUILD)/broken/power_groups.log 2>&1
	grep -E '^FAIL power_groups: [0-9.]+% of [0-9]+ cell output pins annotated' $(POWER_BUILD)/broken/power_groups.log
	test ! -e $(POWER_BUILD)/broken/power_groups.txt
	@echo "power_groups failed on activity with nine cells in ten cut away, as it must"

# Netlist of a stage database that has none of its own, for trials before
# the final stage
power-netlist:
	@mkdir -p $(POWER_BUILD)/netlist
	POWER_DB=$(abspath $(POWER_DB)) POWER_NETLIST_OUT=$(abspath $(POWER_BUILD))/netlist/dce.v \
		$(OPENROAD) scripts/power_netlist.tcl >$(POWER_BUILD)/netlist/log.txt 2>&1 \
		|| { tail -20 $(POWER_BUILD)/netlist/log.txt; exit 1; }
