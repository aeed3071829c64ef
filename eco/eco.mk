# Steering output ECO on the routed base

ECO = $(BUILD)_eco
ECO_SDC = $(ECO)/constraints/txbf_func.sdc
ECO_SHIFT_SDC = constraints/txbf_shift.sdc

.PHONY: eco

# Constraints: a copy of constraints/ with the ECO's port budgets patched in
$(ECO_SDC): eco/constraints.patch $(wildcard constraints/*.sdc)
	rm -rf $(ECO)/constraints && mkdir -p $(ECO) && cp -r constraints $(ECO)/constraints
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO) < eco/constraints.patch

# Pins of the steering bus in the north third, in the PHY's order
$(ECO)/pins/pins.tcl: eco/pins.py flow/place_pins.py flow/phy_boundary.txt $(BUILD)/floorplan/floorplan.odb
	mkdir -p $(@D)
	$(PYTHON) eco/pins.py --netlist $(SYNTH_V) --plan $(BUILD)/floorplan/plan.json \
	  --boundary flow/phy_boundary.txt --third north --tcl $@ | tee $(@D)/pins.log
