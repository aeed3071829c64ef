# Fill, GDS, hand-off views and sign-off

FINAL = $(BUILD)/final

# Fill
# Decap cells take every gap of three sites or more, plain fill the narrower ones.
export FILL_CELLS ?= sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

# GDS
export LAYER_TECH ?= $(PLATFORM_DIR)/sky130hd.lyt
export CELL_GDS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
export SRAM_GDS ?= $(SRAM_DIR)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
export KLAYOUT_PYTHON ?= $(PYTHON_EXE)

.PHONY: finish gds

finish: $(FINAL)/final.odb
gds: $(FINAL)/final.gds

# Fill, with the netlist and the routed layout written ahead of it
$(FINAL)/stamp: private STAMP_VARS += FILL_CELLS
$(FINAL)/stamp: $(BUILD)/detail_route/detail_route.odb FORCE
	@$(call stamp,$(BUILD)/detail_route/stamp flow/finish.tcl)

$(FINAL)/final.odb: $(FINAL)/stamp | $(SRAM_VIEW)
	@export FAST_CORNER=1 CLOCK_TREE_BUILT=1; $(call route,finish,$(BUILD)/detail_route/detail_route.odb,flow/finish.tcl)
	@grep "^finish: " $(@D)/finish.log

$(FINAL)/final.def $(FINAL)/final.v $(FINAL)/routed.def: $(FINAL)/final.odb ;

# GDS from the DEF, the cells' and the macros' layouts
$(FINAL)/gds_stamp: private STAMP_VARS += LAYER_TECH CELL_GDS SRAM_GDS
$(FINAL)/gds_stamp: $(FINAL)/final.odb FORCE | $(SRAM_LEF_VIEW)
	@$(call stamp,$(FINAL)/stamp flow/gds.py $(LAYER_TECH) $(CELL_GDS) $(SRAM_GDS) $(SRAM_LEF_VIEW))

$(FINAL)/final.gds: $(FINAL)/gds_stamp
	@[ -n "$(KLAYOUT_PYTHON)" ] || { echo "flow: KLAYOUT_PYTHON names no Python with the klayout module"; exit 1; }
	@start=$$(date +%s); echo "flow: gds started"; \
	$(KLAYOUT_PYTHON) flow/gds.py --def $(FINAL)/final.def --lyt $(LAYER_TECH) --top txbf --out $@ \
	  --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF_VIEW) --gds $(CELL_GDS) --gds $(SRAM_GDS) \
	  > $(@D)/gds.log 2>&1 || { grep "^gds: " $(@D)/gds.log | tail -5; echo "flow: gds failed, log in $(@D)/gds.log"; exit 1; }; \
	grep -E "^gds: (the DEF|via cuts|[0-9]+ instances)" $(@D)/gds.log; \
	echo $$(( $$(date +%s) - start )) > $(@D)/gds_seconds; echo "flow: gds done in $$(cat $(@D)/gds_seconds) s"
