# Proofs of surviving mutants and of the result buffer (make -f tests/proofs/Makefile proofs)
PROOF_BUILD ?= $(BUILD)/proofs
PROOF_JOBS ?= 2
PYTHON ?= python3

SOLVER_RTL := rtl/dce_pkg.sv rtl/dce_clock_gate.sv rtl/dce_product_tree.sv rtl/dce_divider.sv rtl/dce_solver.sv \
	tb/models/ICGx1_ASAP7_75t_R.sv tests/proofs/formal_top.sv

MOMENTS_RTL := rtl/dce_pkg.sv rtl/dce_clock_gate.sv rtl/dce_product_tree.sv rtl/dce_moments.sv \
	tb/models/ICGx1_ASAP7_75t_R.sv

BUFFER_RTL := rtl/dce_pkg.sv rtl/dce_clock_gate.sv rtl/dce_control.sv rtl/dce_result_fifo.sv \
	tb/models/ICGx1_ASAP7_75t_R.sv

FETCH_RTL := rtl/dce_pkg.sv rtl/dce_clock_gate.sv rtl/dce_line_store.sv rtl/dce_row_fetch.sv \
	tb/models/ICGx1_ASAP7_75t_R.sv

.PHONY: proofs quotient_start entry_write product_valid product_valid-fails result_buffer result_buffer-fails \
	row_request row_request-fails row_request-prefetch-fails

proofs: quotient_start entry_write product_valid result_buffer row_request

quotient_start:
	rm -rf $(PROOF_BUILD)/$@
	mkdir -p $(PROOF_BUILD)/$@
	cp $(SOLVER_RTL) tests/proofs/$@/* $(PROOF_BUILD)/$@/
	$(PYTHON) tests/proofs/mutate.py rtl/dce_divider.sv $(PROOF_BUILD)/$@/dce_divider_mutant.sv \
		--replace "module dce_divider (" "module dce_divider_mutant (" \
		--replace "      quotient <= '0;" "      quotient <= 7'd1;"
	$(PYTHON) tests/proofs/mutate.py rtl/dce_solver.sv $(PROOF_BUILD)/$@/dce_solver_mutant.sv \
		--replace "module dce_solver (" "module dce_solver_mutant (" \
		--replace "  dce_divider u_divider_v (" "  dce_divider_mutant u_divider_v ("
	cd $(PROOF_BUILD)/$@ && sby -f -j $(PROOF_JOBS) $@.sby

entry_write:
	rm -rf $(PROOF_BUILD)/$@
	mkdir -p $(PROOF_BUILD)/$@
	cp $(SOLVER_RTL) tests/proofs/$@/* $(PROOF_BUILD)/$@/
	$(PYTHON) tests/proofs/mutate.py rtl/dce_solver.sv $(PROOF_BUILD)/$@/dce_solver_mutant.sv \
		--replace "module dce_solver (" "module dce_solver_mutant (" \
		--replace "      .enable     (run & phase[LAST_PHASE] & ({bank_out, patch_out} == 5'(entry)))," \
		          "      .enable     (run & (phase[LAST_PHASE] | (entry == 25)) & ({bank_out, patch_out} == 5'(entry))),"
	cd $(PROOF_BUILD)/$@ && sby -f -j $(PROOF_JOBS) $@.sby

product_valid:
	rm -rf $(PROOF_BUILD)/$@
	mkdir -p $(PROOF_BUILD)/$@
	cp $(MOMENTS_RTL) tests/proofs/$@/* $(PROOF_BUILD)/$@/
	$(PYTHON) tests/proofs/mutate.py rtl/dce_moments.sv $(PROOF_BUILD)/$@/dce_moments_mutant.sv \
		--replace "module dce_moments #(" "module dce_moments_mutant #(" \
		--replace "      multiplied <= 1'b0;" "      multiplied <= 1'b1;"
	cd $(PROOF_BUILD)/$@ && sby -f -j $(PROOF_JOBS) $@.sby

# A bounded run of the same miter against a unit whose product-valid flag
# stays set must fail.
product_valid-fails:
	rm -rf $(PROOF_BUILD)/$@
	mkdir -p $(PROOF_BUILD)/$@
	cp $(MOMENTS_RTL) tests/proofs/product_valid/* $(PROOF_BUILD)/$@/
	$(PYTHON) tests/proofs/mutate.py rtl/dce_moments.sv $(PROOF_BUILD)/$@/dce_moments_mutant.sv \
		--replace "module dce_moments #(" "module dce_moments_mutant #(" \
		--replace "      multiplied <= 1'b0;" "      multiplied <= 1'b1;" \
		--replace "      multiplied <= graded;" "      multiplied <= 1'b1;"
	cd $(PROOF_BUILD)/$@ && ! sby -f product_valid.sby bmc >proof.log 2>&1
	grep "Assert failed" $(PROOF_BUILD)/$@/proof.log
	@echo "product_valid failed on the unit whose product-valid flag stays set, as it must"

result_buffer:
	rm -rf $(PROOF_BUILD)/$@
	mkdir -p $(PROOF_BUILD)/$@
	cp $(BUFFER_RTL) tests/proofs/$@/* $(PROOF_BUILD)/$@/
	cd $(PROOF_BUILD)/$@ && sby -f -j $(PROOF_JOBS) $@.sby

# With the stop threshold one beat higher the buffer fills to eight, which a
# bounded run of the same proof must find.
result_buffer-fails:
	rm -rf $(PROOF_BUILD)/$@
	mkdir -p $(PROOF_BUILD)/$@
	cp $(BUFFER_RTL) tests/proofs/result_buffer/* $(PROOF_BUILD)/$@/
	$(PYTHON) tests/proofs/mutate.py rtl/dce_result_fifo.sv $(PROOF_BUILD)/$@/dce_result_fifo.sv \
		--replace "    room <= ({1'b0, count} + 5'(push)) <= 5'd4;" "    room <= ({1'b0, count} + 5'(push)) <= 5'd5;"
	cd $(PROOF_BUILD)/$@ && ! sby -f result_buffer.sby bmc >proof.log 2>&1
	grep "Assert failed" $(PROOF_BUILD)/$@/proof.log
	@echo "result_buffer failed on the buffer whose stop threshold is one beat higher, as it must"

row_request:
	rm -rf $(PROOF_BUILD)/$@
	mkdir -p $(PROOF_BUILD)/$@
	cp $(FETCH_RTL) tests/proofs/$@/* $(PROOF_BUILD)/$@/
	$(PYTHON) tests/proofs/mutate.py rtl/dce_row_fetch.sv $(PROOF_BUILD)/$@/dce_row_fetch_mutant.sv \
		--replace "module dce_row_fetch #(" "module dce_row_fetch_mutant #(" \
		--replace "      rd <= 1'b0;" "      rd <= 1'b1;"
	cd $(PROOF_BUILD)/$@ && sby -f -j $(PROOF_JOBS) $@.sby

# With the request flag held set after reset as well, a bounded run of the
# same miter, without its lemmas, must find a store access that differs.
row_request-fails:
	rm -rf $(PROOF_BUILD)/$@
	mkdir -p $(PROOF_BUILD)/$@
	cp $(FETCH_RTL) tests/proofs/row_request/* $(PROOF_BUILD)/$@/
	$(PYTHON) tests/proofs/mutate.py rtl/dce_row_fetch.sv $(PROOF_BUILD)/$@/dce_row_fetch_mutant.sv \
		--replace "module dce_row_fetch #(" "module dce_row_fetch_mutant #(" \
		--replace "      rd <= 1'b0;" "      rd <= 1'b1;" \
		--replace "      rd <= request;" "      rd <= 1'b1;"
	cd $(PROOF_BUILD)/$@ && ! sby -f row_request.sby outputs >proof.log 2>&1
	grep "Assert failed" $(PROOF_BUILD)/$@/proof.log
	@echo "row_request failed on the row fetch whose request flag stays set, as it must"

# Without the band prefetch before line 0, the extra capture of the mutant
# itself reaches the rows that line 0 picks, which a bounded run of 75 cycles
# must find.
row_request-prefetch-fails:
	rm -rf $(PROOF_BUILD)/$@
	mkdir -p $(PROOF_BUILD)/$@
	cp $(FETCH_RTL) tests/proofs/row_request/* $(PROOF_BUILD)/$@/
	$(PYTHON) tests/proofs/mutate.py rtl/dce_row_fetch.sv $(PROOF_BUILD)/$@/dce_row_fetch_mutant.sv \
		--replace "module dce_row_fetch #(" "module dce_row_fetch_mutant #(" \
		--replace "      rd <= 1'b0;" "      rd <= 1'b1;"
	$(PYTHON) tests/proofs/mutate.py tests/proofs/row_request/miter.sv $(PROOF_BUILD)/$@/miter.sv \
		--replace "      stage_next = band_in ? PREFETCH_0 : RAMP;" "      stage_next = band_in ? FIRST_LINE : RAMP;"
	cd $(PROOF_BUILD)/$@ && ! sby -f row_request.sby line0 >proof.log 2>&1
	grep "Assert failed" $(PROOF_BUILD)/$@/proof.log
	@echo "row_request failed without the band prefetch, as it must"
