# Fill, GDS, hand-off views and sign-off

FINAL = $(BUILD)/final

# Fill
# Decap cells take every gap of three sites or more, plain fill the narrower ones.
export FILL_CELLS ?= sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

.PHONY: finish

finish: $(FINAL)/final.odb

# Fill, with the netlist and the routed layout written ahead of it
$(FINAL)/stamp: private STAMP_VARS += FILL_CELLS
$(FINAL)/stamp: $(BUILD)/detail_route/detail_route.odb FORCE
	@$(call stamp,$(BUILD)/detail_route/stamp flow/finish.tcl)

$(FINAL)/final.odb: $(FINAL)/stamp | $(SRAM_VIEW)
	@export FAST_CORNER=1 CLOCK_TREE_BUILT=1; $(call route,finish,$(BUILD)/detail_route/detail_route.odb,flow/finish.tcl)
	@grep "^finish: " $(@D)/finish.log

$(FINAL)/final.def $(FINAL)/final.v $(FINAL)/routed.def: $(FINAL)/final.odb ;
