# ============================================================================
# output_rtl.mk -- unit testbench of the output path
# ============================================================================

OUTPUT_RTL_DIR     := $(BUILD)/output_rtl
OUTPUT_RTL_SOURCES := rtl/gemm_pkg.sv \
                      sim/ICGx1_ASAP7_75t_R.sv \
                      rtl/gemm_clock_gate.sv \
                      rtl/gemm_out_dequant.sv \
                      rtl/gemm_out_cast.sv \
                      rtl/gemm_out_column.sv \
                      rtl/gemm_out_delay.sv \
                      rtl/gemm_out_transpose.sv \
                      rtl/gemm_out_queue.sv \
                      rtl/gemm_out_amax.sv \
                      rtl/gemm_output.sv \
                      tb/gemm_output_tb.sv
OUTPUT_RTL_TESTS   := smoke boundary amax room stall_one stall_all reset latency random
OUTPUT_RTL_SEED    ?= 1
OUTPUT_RTL_LATENCY ?= 8

.PHONY: output-rtl $(addprefix output-rtl-,$(OUTPUT_RTL_TESTS))

# Every test runs, and the target fails if any of them failed
output-rtl:
	@mkdir -p $(OUTPUT_RTL_DIR)
	@failed=""; \
	for test in $(OUTPUT_RTL_TESTS); do \
	  if $(MAKE) --no-print-directory output-rtl-$$test; then :; else failed="$$failed $$test"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "output-rtl failed:$$failed"; exit 1; fi; \
	echo "output-rtl passed: $(OUTPUT_RTL_TESTS)"

$(addprefix output-rtl-,$(OUTPUT_RTL_TESTS)): output-rtl-%: $(OUTPUT_RTL_SOURCES)
	@mkdir -p $(OUTPUT_RTL_DIR)
	$(SIM_RUN) -t gemm_output_tb -s $(OUTPUT_RTL_SEED) $(OUTPUT_RTL_SOURCES) \
	  +test=$* +seed=$(OUTPUT_RTL_SEED) +latency=$(OUTPUT_RTL_LATENCY) \
	  > $(OUTPUT_RTL_DIR)/$*.log 2>&1 || { tail -n 30 $(OUTPUT_RTL_DIR)/$*.log; exit 1; }
	@grep -q "^PASS $*" $(OUTPUT_RTL_DIR)/$*.log || { tail -n 30 $(OUTPUT_RTL_DIR)/$*.log; exit 1; }
	@grep "FIGURE\|^test \|^cases" $(OUTPUT_RTL_DIR)/$*.log
