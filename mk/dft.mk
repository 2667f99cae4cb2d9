# ============================================================================
# dft.mk -- scan shift and four-state reset simulations
# ============================================================================

DFT_DIR            := $(BUILD)/dft
DFT_TILE_NETLIST   ?= $(BUILD)/tile/flow/7_place.v
DFT_ENGINE_NETLIST ?= $(BUILD)/engine/flow/7_place.v
DFT_SRAM_MODEL     := sim/fakeram7_256x32.sv
DFT_CLOCK_GATE     := sim/ICGx1_ASAP7_75t_R.sv
DFT_TILE_RTL       := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/gemm_tile.json"))["files"]))')
DFT_ENGINE_RTL     := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: dft scan-sim-tile scan-sim-engine xcheck-tile xcheck-tile-rtl xcheck-tile-netlist \
        xcheck-engine xcheck-engine-rtl xcheck-engine-netlist

dft: scan-sim-tile scan-sim-engine xcheck-tile xcheck-engine

# ============================================================================
# Verdict
# ============================================================================

# $(call dft_verdict,LOG,PASS LINE,NAME). Needs $$start and $$status. A run
# passes on exit code 0 with its pass line and no error line.
define dft_verdict
seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
if [ $$status = 0 ] && grep -qx '$(2)' $(1) && ! grep -q '^ERROR' $(1); then \
  echo "PASS  $(3)  run time $$seconds s"; \
else \
  tail -15 $(1); echo "FAIL  $(3)  see $(1)"; exit 1; \
fi
endef

# ============================================================================
# Scan shift
# ============================================================================

# $(call dft_scan,LEVEL,TOP,NETLISTS,OTHER SOURCES). The chains are read from
# the netlists, and the bench written from them shifts every chain at once.
# Both work on copies, because a layout run may rewrite a netlist meanwhile.
define dft_scan
@rm -rf $(DFT_DIR)/$(1)/netlists
@mkdir -p $(DFT_DIR)/$(1)/netlists
@start=$$(date +%s.%N); \
copies=; number=0; \
for netlist in $(3); do \
  copy=$(DFT_DIR)/$(1)/netlists/$$number.v; number=$$((number + 1)); \
  cp $$netlist $$copy || { echo "FAIL  scan-sim-$(1)  no netlist $$netlist"; exit 1; }; \
  copies="$$copies $$copy"; \
done; \
sha256sum $(3) > $(DFT_DIR)/$(1)/netlists/inputs.sha; \
$(PYTHON) scripts/scan_chains.py $$copies --top $(2) --list $(DFT_DIR)/$(1)/chains.txt \
  --json $(DFT_DIR)/$(1)/chains.json --bench $(DFT_DIR)/$(1)/scan_shift_tb.sv; \
[ $$? = 0 ] || { echo "FAIL  scan-sim-$(1)  chains of $(3)"; exit 1; }; \
THREADS=$(THREADS) $(SIM_NETLIST) -o $(DFT_DIR)/$(1)/scan -t scan_shift_tb $$(printf -- ' -n %s' $$copies) $(4) \
  $(DFT_DIR)/$(1)/scan_shift_tb.sv > $(DFT_DIR)/$(1)/scan.log 2>&1; \
status=$$?; \
grep -E '^(chain|scan output)' $(DFT_DIR)/$(1)/scan.log; \
$(call dft_verdict,$(DFT_DIR)/$(1)/scan.log,SCAN PASS,scan-sim-$(1))
endef

scan-sim-tile:
	$(call dft_scan,tile,gemm_tile,$(DFT_TILE_NETLIST),)

# The engine's netlist holds the tiles as instances, so the tile's netlist
# goes with it
scan-sim-engine:
	$(call dft_scan,engine,gemm_engine,$(DFT_ENGINE_NETLIST) $(DFT_TILE_NETLIST),$(DFT_SRAM_MODEL))

# ============================================================================
# Four-state reset
# ============================================================================

# $(call dft_xcheck,RUN,OPTIONS AND SOURCES)
define dft_xcheck
@mkdir -p $(DFT_DIR)/$(1)
@start=$$(date +%s.%N); \
THREADS=$(THREADS) $(SIM_NETLIST) -o $(DFT_DIR)/$(1) -t reset_xcheck_tb $(2) tb/reset_xcheck_tb.sv \
  > $(DFT_DIR)/$(1)/xcheck.log 2>&1; \
status=$$?; \
grep -E '^(after edge|cycles checked)' $(DFT_DIR)/$(1)/xcheck.log; \
$(call dft_verdict,$(DFT_DIR)/$(1)/xcheck.log,XCHECK PASS,xcheck $(1))
endef

xcheck-tile: xcheck-tile-rtl xcheck-tile-netlist

xcheck-tile-rtl:
	$(call dft_xcheck,tile/xcheck_rtl,$(DFT_TILE_RTL) $(DFT_CLOCK_GATE))

xcheck-tile-netlist:
	$(call dft_xcheck,tile/xcheck_netlist,-n $(DFT_TILE_NETLIST))

xcheck-engine: xcheck-engine-rtl xcheck-engine-netlist

xcheck-engine-rtl:
	$(call dft_xcheck,engine/xcheck_rtl,-D XCHECK_ENGINE $(DFT_ENGINE_RTL) $(DFT_CLOCK_GATE) $(DFT_SRAM_MODEL))

xcheck-engine-netlist:
	$(call dft_xcheck,engine/xcheck_netlist,-D XCHECK_ENGINE -n $(DFT_ENGINE_NETLIST) -n $(DFT_TILE_NETLIST) \
	  $(DFT_SRAM_MODEL))
