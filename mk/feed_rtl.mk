# ============================================================================
# feed_rtl.mk -- feeder and issue testbench, top-level lint
# ============================================================================

FEED_RTL_DIR     := $(BUILD)/feed_rtl
FEED_RTL_DESIGN  := rtl/gemm_clock_gate.sv \
                    sim/ICGx1_ASAP7_75t_R.sv \
                    rtl/gemm_feed_buffer.sv \
                    rtl/gemm_feed_accept.sv \
                    rtl/gemm_feed_a.sv \
                    rtl/gemm_feed_b.sv \
                    rtl/gemm_issue.sv
FEED_RTL_BENCH   := tb/gemm_feed_tb.sv
FEED_RTL_SOURCES := rtl/gemm_pkg.sv $(FEED_RTL_DESIGN) $(FEED_RTL_BENCH)
FEED_RTL_TESTS   := rate stalls-1 stalls-2 stalls-3 a_stall b_stall room reset table-1 table-2
FEED_RTL_K_TESTS := rate stalls-1 a_stall b_stall room reset table-1
FEED_RTL_KS      := 2 4 8
FEED_RTL_ENGINE  := rtl/gemm_pkg.sv $(filter-out rtl/gemm_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                    sim/ICGx1_ASAP7_75t_R.sv sim/fakeram7_256x32.sv

# A run name is the test, with -N for seed N
feed_test = $(firstword $(subst -, ,$(1)))
feed_seed = $(or $(word 2,$(subst -, ,$(1))),1)

# A run passes when it exits cleanly, prints no error and ends with BENCH PASS
define feed_check
status=$$?; last=$$(tail -n 1 $(1)); \
if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q '^ERROR' $(1); then \
  echo "FAIL  $(2)"; tail -n 20 $(1); exit 1; \
fi; \
echo "PASS  $(2)  $$(grep '^slices' $(1))"
endef

.PHONY: feed-rtl feed-rtl-k feed-rtl-lint

# ----------------------------------------------------------------------------
# Unit testbench at the package's K
# ----------------------------------------------------------------------------

feed-rtl: $(addprefix $(FEED_RTL_DIR)/runs/,$(addsuffix .pass,$(FEED_RTL_TESTS)))
	@echo "feed-rtl passed: $(FEED_RTL_TESTS)"

$(FEED_RTL_DIR)/runs/%.pass: $(FEED_RTL_SOURCES)
	@mkdir -p $(@D)
	@rm -f $@
	@$(SIM_RUN) -t gemm_feed_tb -s $(call feed_seed,$*) -T 1ns/1ps $(FEED_RTL_SOURCES) \
	  +test=$(call feed_test,$*) +seed=$(call feed_seed,$*) \
	  > $(FEED_RTL_DIR)/runs/$*.log 2>&1; \
	$(call feed_check,$(FEED_RTL_DIR)/runs/$*.log,$*)
	@touch $@

# ----------------------------------------------------------------------------
# Unit testbench at every legal K
# ----------------------------------------------------------------------------

# The package is copied with each K, since the design is written for every
# legal K but the repository fixes one.
feed-rtl-k: $(foreach k,$(FEED_RTL_KS),$(addprefix $(FEED_RTL_DIR)/k$(k)/,$(addsuffix .pass,$(FEED_RTL_K_TESTS))))
	@echo "feed-rtl-k passed: K = $(FEED_RTL_KS), $(FEED_RTL_K_TESTS)"

$(FEED_RTL_DIR)/k%/gemm_pkg.sv: rtl/gemm_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(localparam int K +=) [0-9]+;/\1 $*;/' $< > $@
	@grep -Eq 'localparam int K += $*;' $@ || { echo "K not set in $@"; rm -f $@; exit 1; }

define feed_k_rule
$(FEED_RTL_DIR)/k$(1)/%.pass: $(FEED_RTL_DIR)/k$(1)/gemm_pkg.sv $(FEED_RTL_DESIGN) $(FEED_RTL_BENCH)
	@rm -f $$@
	@$(SIM_RUN) -t gemm_feed_tb -s $$(call feed_seed,$$*) -T 1ns/1ps \
	  $(FEED_RTL_DIR)/k$(1)/gemm_pkg.sv $(FEED_RTL_DESIGN) $(FEED_RTL_BENCH) \
	  +test=$$(call feed_test,$$*) +seed=$$(call feed_seed,$$*) > $(FEED_RTL_DIR)/k$(1)/$$*.log 2>&1; \
	$$(call feed_check,$(FEED_RTL_DIR)/k$(1)/$$*.log,K=$(1) $$*)
	@touch $$@
endef
$(foreach k,$(FEED_RTL_KS),$(eval $(call feed_k_rule,$(k))))

# ----------------------------------------------------------------------------
# Whole engine, elaborated and linted
# ----------------------------------------------------------------------------

feed-rtl-lint:
	@mkdir -p $(FEED_RTL_DIR)
	$(SIM_LINT) -t gemm_engine $(FEED_RTL_ENGINE) > $(FEED_RTL_DIR)/engine_lint.log 2>&1 \
	  || { cat $(FEED_RTL_DIR)/engine_lint.log; exit 1; }
	@echo "gemm_engine elaborates and lints: $(words $(FEED_RTL_ENGINE)) files"
