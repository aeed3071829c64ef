# Tool rules and settings

BUILD ?= build/txbf
THREADS ?= 4
SYNTH_DIR := $(BUILD)/synth
EQUIV_DIR := $(BUILD)/equiv
FINAL_NETLIST ?= $(BUILD)/final/final.v

SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
CHECKER := eqcheck

# Hand the router to the layout flow
export OPENROAD_EXE := $(shell command -v $(ROUTER))

KIT := $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB := $(KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := design.json $(RTL_FILES) constraints/txbf_func.sdc constraints/txbf_common.sdc \
                tools/synth.tcl tools/tools.mk tests/check_gates.py

.PHONY: synth equiv equiv-final tools-force

synth: $(SYNTH_DIR)/synth.v

# Stamp the inputs by content
# A stage reruns when the hash of its inputs changes, so a fresh checkout over an old build folder rebuilds nothing.
$(SYNTH_DIR)/inputs.sha256: tools-force
	@mkdir -p $(@D)
	@{ $(SYNTHESIS) --version; echo "threads $(THREADS)"; sha256sum $(SYNTH_INPUTS) $(CELL_LIB) $(SRAM_LIB); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis inputs changed"; fi

# Synthesize and list the clock gates
# The sources are copied first, so that the equivalence check reads exactly what synthesis read.
$(SYNTH_DIR)/synth.v $(SYNTH_DIR)/synth.sdc &: $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis of txbf into $(SYNTH_DIR)"
	@rm -rf $(SYNTH_DIR)/synth.v $(SYNTH_DIR)/synth.sdc $(SYNTH_DIR)/src
	@mkdir -p $(SYNTH_DIR)/src && cp --parents $(RTL_FILES) $(SYNTH_DIR)/src
	@$(SYNTHESIS) tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(addprefix $(SYNTH_DIR)/src/,$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^registers|^area|worst slack|clock gates" $(SYNTH_DIR)/synth.log || true
	@python3 tests/check_gates.py $(SYNTH_DIR)/synth.v > $(SYNTH_DIR)/gates.txt \
	  || { cat $(SYNTH_DIR)/gates.txt; rm -f $(SYNTH_DIR)/synth.v; exit 1; }
	@tail -2 $(SYNTH_DIR)/gates.txt

# Prove a netlist equal to the RTL
# The checker refuses paths through the build link and inputs in its own folder, so it runs in the real folder
# with every input one level below. Scan outputs leave the reference and a copy of the netlist.
define prove
	@echo "equivalence of $(1) and the RTL"
	@rm -rf $(EQUIV_DIR)/$(2) && mkdir -p $(EQUIV_DIR)/$(2)/in
	@cp $(CELL_LIB) $(EQUIV_DIR)/$(2)/in/cells.lib
	@cp $(SRAM_LIB) $(EQUIV_DIR)/$(2)/in/sram.lib
	@cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/$(2)/in/hints
	@cp tools/equiv.yaml $(EQUIV_DIR)/$(2)/job.yaml
	@cd $$(realpath $(EQUIV_DIR)/$(2)) && $(SYNTHESIS) ref --top txbf --lib in/cells.lib --lib in/sram.lib \
	  --remove-port scan_out --findings in/findings.txt -o in/ref.v $(addprefix $(CURDIR)/$(SYNTH_DIR)/src/,$(RTL_FILES)) > ref.log 2>&1 \
	  || { tail -20 ref.log; exit 1; }
	@perl -0pe 's/\bscan_out\s*,\s*//; s/\boutput\s*\[16:0\]\s*scan_out;/wire [16:0] scan_out;/' $(1) > $(EQUIV_DIR)/$(2)/in/net.v
	@grep -q "wire \[16:0\] scan_out;" $(EQUIV_DIR)/$(2)/in/net.v || { echo "scan_out not found in $(1)"; exit 1; }
	@cd $$(realpath $(EQUIV_DIR)/$(2)) && start=$$(date +%s) && status=0; \
	  $(CHECKER) --config job.yaml > run.log 2>&1 || status=$$?; \
	  grep -h "Verdict" run.log || tail -5 run.log; echo "$$(( $$(date +%s) - start )) s, exit $$status"; exit $$status
endef

equiv: $(SYNTH_DIR)/synth.v
	$(call prove,$(SYNTH_DIR)/synth.v,synth)

equiv-final: $(FINAL_NETLIST)
	$(call prove,$(FINAL_NETLIST),final)

tools-force:
