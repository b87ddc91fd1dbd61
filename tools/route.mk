# Layout steps after placement

ROUTE_DIR := build/route
ROUTE_THREADS ?= 8
KLAYOUT ?= klayout
ROUTE_RUN = ROUTE_DIR=$(ROUTE_DIR) LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYPNR) -threads $(ROUTE_THREADS) -no_splash -exit
ROUTE_SDC := $(wildcard constraints/*.sdc)
CTS_INPUTS := $(ROUTE_DIR)/3_place.odb flow/settings.tcl flow/settings_route.tcl flow/clock_nets.tcl \
    flow/timing.tcl flow/hooks.tcl tools/layout_hooks.tcl flow/cts.tcl $(ROUTE_SDC)
ROUTE_INPUTS := $(ROUTE_DIR)/4_cts.odb flow/settings.tcl flow/settings_route.tcl flow/timing.tcl \
    flow/route.tcl $(ROUTE_SDC)
FINISH_INPUTS := $(ROUTE_DIR)/5_route.odb flow/settings.tcl flow/settings_route.tcl flow/timing.tcl \
    flow/finish.tcl flow/merge_gds.py $(ROUTE_SDC)
ECO_INPUTS := $(ROUTE_DIR)/6_final.odb flow/settings.tcl flow/settings_route.tcl flow/settings_eco.tcl \
    flow/timing.tcl flow/eco.tcl flow/merge_gds.py $(ROUTE_SDC)
# The last stage of the layout, which the hand-off views and sign-off read
FINAL := $(ROUTE_DIR)/7_eco
CLOCK_CASE := tests/cases/macro_clock_own_tree.tcl

ifeq ($(shell test $(ROUTE_THREADS) -le 8 && echo ok),)
$(error ROUTE_THREADS is $(ROUTE_THREADS): the layout steps share the machine and take 8 threads at most)
endif

.PHONY: cts route finish gds eco routed-picture clock-report clock-report-fault route-inputs

# Stamp the content of a step's inputs; the stamp's date moves only when that content does
define route_stamp
	@mkdir -p $(@D)
	@{ $(LAYPNR) --version; echo $(1); sha256sum $(1); } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "layout: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Take a copy of the placed design, so that the later steps start from a fixed database
$(ROUTE_DIR)/3_place.odb: $(PNR_DIR)/3_place.def
	@mkdir -p $(@D)
	@cp $(PNR_DIR)/3_place.odb $(PNR_DIR)/3_place.def $(@D)/
	@echo "layout: placed design copied to $(@D)"

$(ROUTE_DIR)/cts.sha256: route-inputs $(ROUTE_DIR)/3_place.odb
	$(call route_stamp,$(CTS_INPUTS))

$(ROUTE_DIR)/route.sha256: route-inputs $(ROUTE_DIR)/4_cts.odb
	$(call route_stamp,$(ROUTE_INPUTS))

$(ROUTE_DIR)/finish.sha256: route-inputs $(ROUTE_DIR)/5_route.odb
	$(call route_stamp,$(FINISH_INPUTS))

$(ROUTE_DIR)/eco.sha256: route-inputs $(ROUTE_DIR)/6_final.def
	$(call route_stamp,$(ECO_INPUTS))

cts: $(ROUTE_DIR)/4_cts.odb

$(ROUTE_DIR)/4_cts.odb: $(ROUTE_DIR)/cts.sha256
	@echo "layout: clock trees and timing repair"
	@$(ROUTE_RUN) flow/cts.tcl > $(ROUTE_DIR)/4_cts.log 2>&1 || { tail -20 $(ROUTE_DIR)/4_cts.log; exit 1; }
	@grep -E "^cts: [a-z]+ tree|^cts: [0-9]+ hold|^cts: (ss|ff)_|^Design area" $(ROUTE_DIR)/4_cts.log

route: $(ROUTE_DIR)/5_route.odb

$(ROUTE_DIR)/5_route.odb: $(ROUTE_DIR)/route.sha256
	@echo "layout: global route, antennas, detailed route and fill"
	@$(ROUTE_RUN) flow/route.tcl > $(ROUTE_DIR)/5_route.log 2>&1 || { tail -20 $(ROUTE_DIR)/5_route.log; exit 1; }
	@grep -E "^route: |^global_route: |^GRT-9011|\[INFO GRT-9038\]" $(ROUTE_DIR)/5_route.log

finish: $(ROUTE_DIR)/6_final.gds

gds: $(ROUTE_DIR)/6_final.gds

$(ROUTE_DIR)/6_final.def: $(ROUTE_DIR)/finish.sha256
	@echo "layout: final database, netlist and parasitics"
	@$(ROUTE_RUN) flow/finish.tcl > $(ROUTE_DIR)/6_final.log 2>&1 || { tail -20 $(ROUTE_DIR)/6_final.log; exit 1; }
	@grep -E "^finish: " $(ROUTE_DIR)/6_final.log

$(ROUTE_DIR)/6_final.gds: $(ROUTE_DIR)/6_final.def
	@echo "layout: merging the cell layouts into $@"
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/merge_gds.py -rd inputs=$(ROUTE_DIR)/6_final.gds.json \
	    > $(ROUTE_DIR)/6_final_gds.log 2>&1 || { tail -20 $(ROUTE_DIR)/6_final_gds.log; exit 1; }
	@grep -E "^gds: " $(ROUTE_DIR)/6_final_gds.log

eco: $(ROUTE_DIR)/7_eco.gds

$(ROUTE_DIR)/7_eco.def: $(ROUTE_DIR)/eco.sha256
	@echo "layout: ECO for the last hold and slew misses"
	@$(ROUTE_RUN) flow/eco.tcl > $(ROUTE_DIR)/7_eco.log 2>&1 || { tail -20 $(ROUTE_DIR)/7_eco.log; exit 1; }
	@grep -E "^eco: " $(ROUTE_DIR)/7_eco.log

$(ROUTE_DIR)/7_eco.gds: $(ROUTE_DIR)/7_eco.def
	@echo "layout: merging the cell layouts into $@"
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/merge_gds.py -rd inputs=$(ROUTE_DIR)/7_eco.gds.json \
	    > $(ROUTE_DIR)/7_eco_gds.log 2>&1 || { tail -20 $(ROUTE_DIR)/7_eco_gds.log; exit 1; }
	@grep -E "^gds: " $(ROUTE_DIR)/7_eco_gds.log

routed-picture: $(ROUTE_DIR)/routed.png

$(ROUTE_DIR)/routed.png: $(FINAL).def flow/layout_image.tcl
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL).def IMAGE_FILE=$@ \
	    $(OPENROAD) -no_splash -exit flow/layout_image.tcl > $(ROUTE_DIR)/routed_image.log 2>&1 \
	    || { tail -20 $(ROUTE_DIR)/routed_image.log; exit 1; }
	@echo "layout: picture in $@"

# Insertion delay and skew of every domain, mode and corner on the routed design
clock-report: $(FINAL).def
	@CLOCK_DB=$(FINAL).odb $(ROUTE_RUN) scripts/clock_report.tcl 2>&1 | tee $(ROUTE_DIR)/clock_report.log \
	    | grep -E "^clocks: |^(mode|full|half|shift) |^    "; exit $${PIPESTATUS[0]}

# The report must fail on a tree where one macro clock pin is left on a tree of its own
clock-report-fault: $(ROUTE_DIR)/4_cts.odb
	@mkdir -p $(ROUTE_DIR)/cases
	@CASE_DB=$(ROUTE_DIR)/cases/macro_clock_own_tree.odb CLOCK_DB=$(ROUTE_DIR)/4_cts.odb \
	    $(ROUTE_RUN) $(CLOCK_CASE) > $(ROUTE_DIR)/cases/macro_clock_case.log 2>&1 \
	    || { tail -20 $(ROUTE_DIR)/cases/macro_clock_case.log; exit 1; }
	@grep -E "^case: " $(ROUTE_DIR)/cases/macro_clock_case.log
	@if CLOCK_DB=$(ROUTE_DIR)/cases/macro_clock_own_tree.odb $(ROUTE_RUN) scripts/clock_report.tcl \
	    > $(ROUTE_DIR)/cases/clock_report.log 2>&1; then \
	    cat $(ROUTE_DIR)/cases/clock_report.log; echo "clock-report-fault: the report passed a faulty tree"; exit 1; \
	else \
	    grep -E "FAIL|^    |^clocks: limits" $(ROUTE_DIR)/cases/clock_report.log; \
	    echo "clock-report-fault: the report failed as it must"; \
	fi

# Hand-off views for the die top: GDS, LEF, Liberty of each mode at each corner,
# the netlist, SPEF and the mode constraints
HANDOFF_DIR := build/handoff
HANDOFF_MODES := full half shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_INPUTS := flow/settings.tcl flow/settings_route.tcl flow/handoff.tcl $(ROUTE_SDC)
HANDOFF_RUN = ROUTE_DIR=$(ROUTE_DIR) FINAL_STAGE=$(notdir $(FINAL)) HANDOFF_DIR=$(HANDOFF_DIR) $(LAYPNR) -threads 1 -no_splash -exit

.PHONY: handoff

$(HANDOFF_DIR)/handoff.sha256: route-inputs
	$(call route_stamp,$(HANDOFF_INPUTS))

# Each Liberty view is written in a session of its own, with one corner loaded
$(HANDOFF_DIR)/ioc_%.lib: $(HANDOFF_DIR)/handoff.sha256 $(FINAL).def
	@VIEW=$* $(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/ioc_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/ioc_$*.log; exit 1; }
	@grep -E "^handoff: " $(HANDOFF_DIR)/ioc_$*.log

$(HANDOFF_DIR)/ioc.lef: $(HANDOFF_DIR)/handoff.sha256 $(FINAL).def
	@VIEW=lef $(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/ioc_lef.log 2>&1 || { tail -20 $(HANDOFF_DIR)/ioc_lef.log; exit 1; }
	@grep -E "^handoff: " $(HANDOFF_DIR)/ioc_lef.log

handoff: $(HANDOFF_DIR)/ioc.lef $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/ioc_$(view).lib) $(FINAL).gds
	@cp $(FINAL).gds $(HANDOFF_DIR)/ioc.gds
	@cp $(FINAL).v $(HANDOFF_DIR)/ioc.v
	@cp $(FINAL).spef $(HANDOFF_DIR)/ioc.spef
	@mkdir -p $(HANDOFF_DIR)/constraints
	@cp $(ROUTE_SDC) $(HANDOFF_DIR)/constraints/
	@ls $(HANDOFF_DIR) | grep -v -E "\.log$$|\.sha256$$" | sed 's/^/handoff: /'
