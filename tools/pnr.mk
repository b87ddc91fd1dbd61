# Layout steps

LAYPNR ?= laypnr
OPENROAD ?= openroad
PNR_THREADS ?= 8
PNR_DIR := build/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_ENV := NETLIST=$(PNR_NETLIST) RESULT_DIR=$(PNR_DIR)

ifeq ($(shell test $(PNR_THREADS) -le 8 && echo ok),)
$(error PNR_THREADS is $(PNR_THREADS): the layout steps share the machine and take 8 threads at most)
endif

PNR_RUN = $(PNR_ENV) $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit
# A layout variant adds its own settings and scripts to every stage's inputs
VARIANT_INPUTS ?=
FLOORPLAN_INPUTS := $(PNR_NETLIST) flow/settings.tcl flow/clock_nets.tcl flow/scan.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl \
    $(VARIANT_INPUTS)
PLACE_INPUTS := $(PNR_DIR)/floorplan.sha256 flow/settings.tcl flow/clock_nets.tcl flow/scan.tcl flow/place.tcl $(wildcard constraints/*.sdc) \
    $(VARIANT_INPUTS)
PICTURE_INPUTS := $(PNR_DIR)/place.sha256 flow/settings.tcl flow/layout_image.tcl
CHECK_CASE := tests/cases/macro_orientation_fault.tcl

.PHONY: floorplan place picture check-floorplan check-floorplan-fault check-floorplan-spare-fault pnr-inputs

# Stamp the content of a step's inputs; the stamp's date moves only when that content does.
# Each make writes a temporary file of its own and replaces the stamp under a lock, because
# every make that reads the layout refreshes the stamps and two may start side by side.
define pnr_stamp
	@mkdir -p $(@D)
	@next=$@.$$$$; \
	{ $(LAYPNR) --version; echo $(1); sha256sum $(1); } > $$next || { rm -f $$next; exit 1; }; \
	exec 9> $@.lock; flock 9; \
	if cmp -s $$next $@; then rm $$next; else mv $$next $@; echo "layout: inputs of $(notdir $(basename $@)) changed"; fi
endef

$(PNR_DIR)/floorplan.sha256: pnr-inputs $(PNR_NETLIST)
	$(call pnr_stamp,$(FLOORPLAN_INPUTS))

$(PNR_DIR)/place.sha256: pnr-inputs $(PNR_DIR)/floorplan.sha256
	$(call pnr_stamp,$(PLACE_INPUTS))

$(PNR_DIR)/picture.sha256: pnr-inputs $(PNR_DIR)/place.sha256
	$(call pnr_stamp,$(PICTURE_INPUTS))

floorplan: $(PNR_DIR)/2_3_pdn.odb

$(PNR_DIR)/2_3_pdn.odb: $(PNR_DIR)/floorplan.sha256
	@echo "layout: floorplan, pins and power grid of $(PNR_NETLIST)"
	@$(PNR_RUN) flow/floorplan.tcl > $(PNR_DIR)/2_1_floorplan.log 2>&1 || { tail -20 $(PNR_DIR)/2_1_floorplan.log; exit 1; }
	@grep -E "^floorplan:|^scan:|^Design area" $(PNR_DIR)/2_1_floorplan.log
	@$(PNR_RUN) flow/pins.tcl > $(PNR_DIR)/2_2_pins.log 2>&1 || { tail -20 $(PNR_DIR)/2_2_pins.log; exit 1; }
	@$(PNR_RUN) flow/pdn.tcl > $(PNR_DIR)/2_3_pdn.log 2>&1 || { tail -20 $(PNR_DIR)/2_3_pdn.log; exit 1; }
	@grep -E "PSM-0040|Net  |Worstcase IR drop" $(PNR_DIR)/2_3_pdn.log

place: $(PNR_DIR)/3_place.def

$(PNR_DIR)/3_place.def: $(PNR_DIR)/place.sha256 $(PNR_DIR)/2_3_pdn.odb
	@echo "layout: placement, scan chains and setup repair"
	@$(PNR_RUN) flow/place.tcl > $(PNR_DIR)/3_place.log 2>&1 || { tail -20 $(PNR_DIR)/3_place.log; exit 1; }
	@grep -E "^scan: chain|^place:|^Design area|^Total  |GRT-9011" $(PNR_DIR)/3_place.log

# Write the placed netlist, scan included, for the equivalence check
$(PNR_DIR)/3_place.v: $(PNR_DIR)/3_place.def flow/netlist.tcl
	@STAGE=3_place $(PNR_RUN) flow/netlist.tcl > $(PNR_DIR)/3_place_netlist.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/3_place_netlist.log; exit 1; }
	@echo "layout: netlist in $@"

picture: $(PNR_DIR)/layout.png

$(PNR_DIR)/layout.png: $(PNR_DIR)/picture.sha256 $(PNR_DIR)/3_place.def
	@QT_QPA_PLATFORM=offscreen RESULT_DIR=$(PNR_DIR) $(OPENROAD) -no_splash -exit flow/layout_image.tcl \
	    > $(PNR_DIR)/layout_image.log 2>&1 || { tail -20 $(PNR_DIR)/layout_image.log; exit 1; }
	@echo "layout: picture in $@"

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(PNR_DIR)/3_place.def
	@RESULT_DIR=$(PNR_DIR) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on a placed design with a fault put in by script
check-floorplan-fault: $(PNR_DIR)/3_place.def
	@mkdir -p $(PNR_DIR)/cases
	@RESULT_DIR=$(PNR_DIR) CASE_DEF=$(PNR_DIR)/cases/macro_orientation_fault.def \
	    $(OPENROAD) -no_splash -exit $(CHECK_CASE) > $(PNR_DIR)/cases/make_case.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/cases/make_case.log; exit 1; }
	@if RESULT_DIR=$(PNR_DIR) PLACED_DEF=$(PNR_DIR)/cases/macro_orientation_fault.def \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(PNR_DIR)/cases/check.log 2>&1; then \
	    cat $(PNR_DIR)/cases/check.log; echo "check-floorplan-fault: the check passed a faulty design"; exit 1; \
	else \
	    grep -E "^FAIL" $(PNR_DIR)/cases/check.log; echo "check-floorplan-fault: the check failed as it must"; \
	fi

# The check must fail on a placed design with one spare input left open
SPARE_CASE := tests/cases/spare_untied_fault.tcl
check-floorplan-spare-fault: $(PNR_DIR)/3_place.def
	@mkdir -p $(PNR_DIR)/cases
	@RESULT_DIR=$(PNR_DIR) CASE_DEF=$(PNR_DIR)/cases/spare_untied_fault.def \
	    $(OPENROAD) -no_splash -exit $(SPARE_CASE) > $(PNR_DIR)/cases/make_spare_case.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/cases/make_spare_case.log; exit 1; }
	@if RESULT_DIR=$(PNR_DIR) PLACED_DEF=$(PNR_DIR)/cases/spare_untied_fault.def \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(PNR_DIR)/cases/spare_check.log 2>&1; then \
	    cat $(PNR_DIR)/cases/spare_check.log; echo "check-floorplan-spare-fault: the check passed a faulty design"; exit 1; \
	elif grep -q "^FAIL spare cells: spare_mesh_00_nand2_0/A is not tied low" $(PNR_DIR)/cases/spare_check.log; then \
	    grep -E "^FAIL" $(PNR_DIR)/cases/spare_check.log; echo "check-floorplan-spare-fault: the check failed as it must"; \
	else \
	    cat $(PNR_DIR)/cases/spare_check.log; echo "check-floorplan-spare-fault: the check failed, but not on the open spare input"; exit 1; \
	fi
