# Own checks on the netlists: scan shift, four-state reset and latency count

BUILD ?= build
CHECK_BUILD ?= $(BUILD)/checks
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
PYTHON ?= python3
THREADS ?= 8

.PHONY: scan-shift scan-shift-fails scan-shift-protocol-fails four-state four-state-fails latency-count latency-count-fails

# Cell models
# Yosys turns the kit's Liberty functions into four-state models. It cannot
# model the clock gate's state table, so that model and the macros' come from
# tb/models.
CELL_LIBERTY := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*)
CELL_MODELS := $(CHECK_BUILD)/cells.v tb/models/ICGx1_ASAP7_75t_R.sv scripts/models/ICGx2_ASAP7_75t_R.sv scripts/models/ICGx4_ASAP7_75t_R.sv \
	scripts/models/ICGx4_ASAP7_75t_L.sv scripts/models/ICGx4_ASAP7_75t_SL.sv \
	tb/models/fakeram7_256x256.sv tb/models/fakeram7_64x256.sv

$(CHECK_BUILD)/cells.v: $(CELL_LIBERTY)
	@mkdir -p $(@D)
	@test -n "$(CELL_LIBERTY)" || { echo "FAIL no Liberty files under $(FLOW_HOME)/platforms/asap7/lib/NLDM"; exit 1; }
	$(YOSYS) -q -p "$(foreach lib,$(CELL_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new" \
		>$(@D)/cells.log 2>&1 || { tail -20 $(@D)/cells.log; exit 1; }
	mv $@.new $@

# Scan shift through every chain
SCAN_NETLIST ?= $(BUILD)/flow/final/dce.v
SCAN_CHAINS ?= $(BUILD)/flow/final/chains.txt
SCAN_SIMULATOR ?= icarus

scan-shift: $(CHECK_BUILD)/cells.v
	$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_CHAINS) --models $(CELL_MODELS) \
		--work $(CHECK_BUILD)/scan_shift --simulator $(SCAN_SIMULATOR) --threads $(THREADS)

# The same run on a copy with the scan inputs of two flops in chains 0 and 1
# swapped must fail on exactly those two chains.
scan-shift-fails: $(CHECK_BUILD)/cells.v
	@mkdir -p $(CHECK_BUILD)/scan_shift_broken
	$(PYTHON) tests/cases/swap_scan_inputs.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECK_BUILD)/scan_shift_broken/dce.v
	! $(PYTHON) scripts/scan_shift.py $(CHECK_BUILD)/scan_shift_broken/dce.v $(SCAN_CHAINS) --models $(CELL_MODELS) \
		--work $(CHECK_BUILD)/scan_shift_broken --simulator $(SCAN_SIMULATOR) --threads $(THREADS) \
		>$(CHECK_BUILD)/scan_shift_broken/check.log 2>&1
	grep -E '^chain  [01] .*FAIL' $(CHECK_BUILD)/scan_shift_broken/check.log
	grep '^FAIL scan_shift: 2 of 16 chains' $(CHECK_BUILD)/scan_shift_broken/check.log
	@echo "scan_shift failed on the copy with two scan inputs swapped, as it must"

# The same run with scan_en raised 5 ns before the first shift edge and
# again 0.3 ns after the capture edge must fail on the scan_en protocol alone.
scan-shift-protocol-fails: $(CHECK_BUILD)/cells.v
	@mkdir -p $(CHECK_BUILD)/scan_shift_protocol
	! $(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_CHAINS) --models $(CELL_MODELS) \
		--work $(CHECK_BUILD)/scan_shift_protocol --simulator $(SCAN_SIMULATOR) --threads $(THREADS) \
		--scan-en-lead 5 --scan-en-lag 0.3 >$(CHECK_BUILD)/scan_shift_protocol/check.log 2>&1
	grep -E '^scan_en change 1: .*before the next \(at least 6.223 ns\), BROKEN$$' $(CHECK_BUILD)/scan_shift_protocol/check.log
	grep -E '^scan_en change 3: .*after a rising edge \(at least 0.889 ns\), .*BROKEN$$' $(CHECK_BUILD)/scan_shift_protocol/check.log
	grep '^FAIL scan_shift: scan_en protocol broken at 3 of 3 changes$$' $(CHECK_BUILD)/scan_shift_protocol/check.log
	@echo "scan_shift failed on the broken scan_en protocol, as it must"

# Four-state reset
# The interface gives no shortest reset, so we hold rst_n low for four edges.
FOUR_STATE_NETLIST ?= $(BUILD)/flow/synth/dce.v
FOUR_STATE_RESET_CYCLES ?= 4

four-state: $(CHECK_BUILD)/cells.v
	$(PYTHON) scripts/four_state.py $(FOUR_STATE_NETLIST) --models $(CELL_MODELS) \
		--work $(CHECK_BUILD)/four_state --reset-cycles $(FOUR_STATE_RESET_CYCLES)

# The same run on a copy whose m_res_tvalid register loads an unknown value
# must fail on that port from the first edge.
four-state-fails: $(CHECK_BUILD)/cells.v
	@mkdir -p $(CHECK_BUILD)/four_state_broken
	$(PYTHON) tests/cases/cut_reset_path.py $(FOUR_STATE_NETLIST) $(CHECK_BUILD)/four_state_broken/dce.v \
		--models $(CELL_MODELS) --port m_res_tvalid
	! $(PYTHON) scripts/four_state.py $(CHECK_BUILD)/four_state_broken/dce.v --models $(CELL_MODELS) \
		--work $(CHECK_BUILD)/four_state_broken --reset-cycles $(FOUR_STATE_RESET_CYCLES) \
		>$(CHECK_BUILD)/four_state_broken/check.log 2>&1
	grep '^edge 1: m_res_tvalid is x' $(CHECK_BUILD)/four_state_broken/check.log
	grep '^FAIL four_state' $(CHECK_BUILD)/four_state_broken/check.log
	@echo "four_state failed on the copy with the m_res_tvalid register cut from reset, as it must"

# Latency count from the test store to the output port
LATENCY_NETLIST ?= $(BUILD)/flow/final/dce.v
LATENCY_LIMIT ?= 12

latency-count: $(CHECK_BUILD)/cells.v
	$(PYTHON) scripts/latency_count.py $(LATENCY_NETLIST) --models $(CELL_MODELS) --limit $(LATENCY_LIMIT)

# The same count on a copy with two registers added in front of
# m_res_tdata[0] must come out above the limit.
latency-count-fails: $(CHECK_BUILD)/cells.v
	@mkdir -p $(CHECK_BUILD)/latency_broken
	$(PYTHON) tests/cases/insert_latency_stages.py $(LATENCY_NETLIST) $(CHECK_BUILD)/latency_broken/dce.v \
		--models $(CELL_MODELS) --stages 2
	! $(PYTHON) scripts/latency_count.py $(CHECK_BUILD)/latency_broken/dce.v --models $(CELL_MODELS) \
		--limit $(LATENCY_LIMIT) >$(CHECK_BUILD)/latency_broken/check.log 2>&1
	grep -q '^  latency_extra_reg_1$$' $(CHECK_BUILD)/latency_broken/check.log
	grep '^FAIL latency_netlist: [0-9]* cycles, above the limit' $(CHECK_BUILD)/latency_broken/check.log
	@echo "latency_count failed on the copy with two extra registers, as it must"
