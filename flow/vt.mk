# Leakage recovery ECO on the closed database and its threshold-voltage targets, included after flow/Makefile.inc

VT_BUILD := $(FLOW_BUILD)/vt_recovery
# Six threads, as in the recorded runs
VT_THREADS ?= 6

$(eval $(call flow_stamp,vt_eco,flow/vt_recovery.tcl flow/eco_common.tcl scripts/clock_report.tcl scripts/port_registers.tcl $(FLOW_COMMON)))

.PHONY: flow-vt-recovery flow-vt-targets flow-vt-targets-fails

flow-vt-recovery: $(VT_BUILD)/dce.gds

# The final stage's GDS is its last view, so it stands for the database and
# the SPEF that the stage wrote before it.
$(VT_BUILD)/dce.odb: $(FLOW_BUILD)/final/dce.gds $(FLOW_STAMPS)/vt_eco.sum
	@mkdir -p $(@D)
	$(FLOW_ENV) FLOW_THREADS=$(VT_THREADS) $(PYTHON_EXE) scripts/stage_usage.py $(FLOW_USAGE) vt_recovery -- \
		$(OPENROAD) flow/vt_recovery.tcl >$(@D)/log.txt 2>&1 || { grep -E 'ERROR|FAIL|Error' $(@D)/log.txt | tail -20; exit 1; }

$(VT_BUILD)/dce.gds: $(VT_BUILD)/dce.odb scripts/stream_gds.py
	$(FLOW_ENV) $(PYTHON_EXE) scripts/stage_usage.py $(FLOW_USAGE) vt_gds -- $(PYTHON_EXE) scripts/stream_gds.py $(VT_BUILD) \
		>$(VT_BUILD)/stream.log 2>&1 || { tail -20 $(VT_BUILD)/stream.log; exit 1; }

flow-vt-targets: $(VT_BUILD)/dce.odb
	$(FLOW_ENV) $(OPENROAD) -db $< scripts/vt_targets.tcl

# The check must pass on a netlist at both limits and fail on both rows once
# one of its cells moves from RVT to SLVT.
flow-vt-targets-fails:
	@mkdir -p $(FLOW_BUILD)/broken
	tclsh scripts/vt_targets.tcl tests/cases/vt_mix_edge.v
	! tclsh scripts/vt_targets.tcl tests/cases/vt_mix_bad.v >$(FLOW_BUILD)/broken/vt_targets.log 2>&1
	grep -q '^FAIL  rvt_share' $(FLOW_BUILD)/broken/vt_targets.log
	grep -q '^FAIL  slvt_share' $(FLOW_BUILD)/broken/vt_targets.log
	@echo "vt_targets failed on both rows with one cell moved from RVT to SLVT, as it must"
