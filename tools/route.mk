# Layout steps after placement

ROUTE_DIR := build/route
ROUTE_THREADS ?= 8
KLAYOUT ?= klayout
ROUTE_RUN = ROUTE_DIR=$(ROUTE_DIR) LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYPNR) -threads $(ROUTE_THREADS) -no_splash -exit
ROUTE_SDC := $(wildcard constraints/*.sdc)
CTS_INPUTS := $(ROUTE_DIR)/3_place.odb flow/settings.tcl flow/settings_route.tcl flow/clock_nets.tcl flow/scan.tcl \
    flow/timing.tcl flow/hooks.tcl tools/layout_hooks.tcl flow/cts.tcl $(ROUTE_SDC) \
    $(VARIANT_INPUTS)
ROUTE_INPUTS := $(ROUTE_DIR)/4_cts.odb flow/settings.tcl flow/settings_route.tcl flow/timing.tcl \
    flow/route.tcl $(ROUTE_SDC) \
    $(VARIANT_INPUTS)
FINISH_INPUTS := $(ROUTE_DIR)/5_route.odb flow/settings.tcl flow/settings_route.tcl flow/timing.tcl \
    flow/finish.tcl flow/merge_gds.py $(ROUTE_SDC) \
    $(VARIANT_INPUTS)
ECO_INPUTS := $(ROUTE_DIR)/6_final.odb flow/settings.tcl flow/settings_route.tcl flow/settings_eco.tcl \
    flow/timing.tcl flow/eco.tcl flow/merge_gds.py $(ROUTE_SDC) \
    $(VARIANT_INPUTS)
# The last stage of the layout, which the hand-off views and sign-off read
FINAL := $(ROUTE_DIR)/7_eco
CLOCK_CASE := tests/cases/macro_clock_own_tree.tcl

ifeq ($(shell test $(ROUTE_THREADS) -le 8 && echo ok),)
$(error ROUTE_THREADS is $(ROUTE_THREADS): the layout steps share the machine and take 8 threads at most)
endif

.PHONY: cts route finish gds eco routed-picture clock-report clock-report-fault route-inputs

# Stamp the content of a step's inputs; the stamp's date moves only when that content does.
# Each make writes a temporary file of its own and replaces the stamp under a lock, because
# every make that reads the layout refreshes the stamps and two may start side by side.
define route_stamp
	@mkdir -p $(@D)
	@next=$@.$$$$; \
	{ $(LAYPNR) --version; echo $(1); sha256sum $(1); } > $$next || { rm -f $$next; exit 1; }; \
	exec 9> $@.lock; flock 9; \
	if cmp -s $$next $@; then rm $$next; else mv $$next $@; echo "layout: inputs of $(notdir $(basename $@)) changed"; fi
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
HANDOFF_INPUTS := flow/settings.tcl flow/settings_route.tcl flow/handoff.tcl $(ROUTE_SDC) $(VARIANT_INPUTS)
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

handoff: $(HANDOFF_DIR)/ioc.lef $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/ioc_$(view).lib) $(FINAL).gds \
        $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/ioc_$(mode).sdc)
	@cp $(FINAL).gds $(HANDOFF_DIR)/ioc.gds
	@cp $(FINAL).v $(HANDOFF_DIR)/ioc.v
	@cp $(FINAL).spef $(HANDOFF_DIR)/ioc.spef
	@mkdir -p $(HANDOFF_DIR)/constraints
	@cp $(ROUTE_SDC) $(HANDOFF_DIR)/constraints/
	@ls $(HANDOFF_DIR) | grep -v -E "\.log$$|\.sha256$$" | sed 's/^/handoff: /'

# Stand-alone constraints for the die top, and the checks and tables of the hand-off
# HANDOFF_VIEW_DIR names the views that the checks read; the default is the views built here.
HANDOFF_VIEW_DIR = $(HANDOFF_DIR)
HANDOFF_SDC_INPUTS := flow/settings.tcl flow/settings_route.tcl flow/handoff_sdc.tcl $(ROUTE_SDC)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/ioc_$(mode).sdc)
HANDOFF_CORNER_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,$(HANDOFF_DIR)/sdc/corners/ioc_$(mode)_$(corner).sdc))
HANDOFF_TIMED := $(foreach mode,$(HANDOFF_MODES),$(mode)_ss $(mode)_ff)
HANDOFF_SLACKS := $(foreach view,$(HANDOFF_TIMED),$(HANDOFF_DIR)/compare/$(view)_project.slack $(HANDOFF_DIR)/compare/$(view)_handoff.slack)
HANDOFF_INSERTIONS := $(foreach view,$(HANDOFF_TIMED),$(HANDOFF_DIR)/insertion/$(view).txt)
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: handoff-sdc handoff-sdc-compare handoff-sdc-compare-fault handoff-arcs handoff-arcs-fault handoff-abstract \
        handoff-insertion

$(HANDOFF_DIR)/sdc.sha256: route-inputs
	$(call route_stamp,$(HANDOFF_SDC_INPUTS))

# Each mode is resolved twice: its -max budgets count from the registers chosen at SS, its -min ones from FF
$(HANDOFF_DIR)/sdc/corners/ioc_%.sdc: $(HANDOFF_DIR)/sdc.sha256 $(FINAL).def
	@mkdir -p $(@D)
	@MODE=$(call handoff_mode,$*) CORNER=$(call handoff_corner,$*) $(HANDOFF_RUN) flow/handoff_sdc.tcl \
	    > $(@D)/ioc_$*.log 2>&1 || { tail -20 $(@D)/ioc_$*.log; exit 1; }
	@grep -E "^handoff-sdc: " $(@D)/ioc_$*.log

$(HANDOFF_DIR)/sdc/ioc_%.sdc: $(HANDOFF_DIR)/sdc/corners/ioc_%_ss.sdc $(HANDOFF_DIR)/sdc/corners/ioc_%_ff.sdc \
        scripts/handoff_sdc.py scripts/sdc_standalone.tcl
	@python3 scripts/handoff_sdc.py $* $(word 1,$^) $(word 2,$^) $@.next handoff-sdc constraints/ioc_$*.sdc $(FINAL)
	@tclsh scripts/sdc_standalone.tcl $@.next || { rm -f $@.next; exit 1; }
	@mv $@.next $@

handoff-sdc: $(HANDOFF_SDCS) $(HANDOFF_CORNER_SDCS) scripts/port_budgets.py
	@python3 scripts/port_budgets.py $(HANDOFF_SDCS) | tee $(HANDOFF_DIR)/sdc/budgets.txt; exit $${PIPESTATUS[0]}

# Worst slack of each clock, setup at SS and hold at FF, under the project's SDC and under the hand-off SDC
$(HANDOFF_DIR)/compare/%_project.slack: $(HANDOFF_DIR)/sdc.sha256 scripts/handoff_slack.tcl $(FINAL).def
	@mkdir -p $(@D)
	@MODE=$(call handoff_mode,$*) CORNER=$(call handoff_corner,$*) SLACK_SDC=project $(HANDOFF_RUN) \
	    scripts/handoff_slack.tcl > $(@D)/$*_project.log 2>&1 || { tail -20 $(@D)/$*_project.log; exit 1; }
	@grep -E "^slack " $(@D)/$*_project.log > $@

$(HANDOFF_DIR)/compare/%_handoff.slack: $(HANDOFF_SDCS) scripts/handoff_slack.tcl $(FINAL).def
	@mkdir -p $(@D)
	@MODE=$(call handoff_mode,$*) CORNER=$(call handoff_corner,$*) \
	    SLACK_SDC=$(HANDOFF_DIR)/sdc/ioc_$(call handoff_mode,$*).sdc $(HANDOFF_RUN) \
	    scripts/handoff_slack.tcl > $(@D)/$*_handoff.log 2>&1 || { tail -20 $(@D)/$*_handoff.log; exit 1; }
	@grep -E "^slack " $(@D)/$*_handoff.log > $@

handoff-sdc-compare: $(HANDOFF_SLACKS) scripts/compare_slack.py
	@python3 scripts/compare_slack.py $(HANDOFF_DIR)/compare $(HANDOFF_DIR)/compare $(HANDOFF_TIMED) \
	    | tee $(HANDOFF_DIR)/compare/compare.txt; exit $${PIPESTATUS[0]}

# The comparison must fail on a hand-off SDC that lacks one port budget
HANDOFF_FAULT_DIR = $(HANDOFF_DIR)/compare-fault
handoff-sdc-compare-fault: $(HANDOFF_DIR)/sdc/ioc_full.sdc $(HANDOFF_DIR)/compare/full_ss_project.slack \
        $(HANDOFF_DIR)/compare/full_ff_project.slack scripts/handoff_fault.py scripts/compare_slack.py
	@mkdir -p $(HANDOFF_FAULT_DIR)
	@python3 scripts/handoff_fault.py sdc $(HANDOFF_DIR)/sdc/ioc_full.sdc $(HANDOFF_FAULT_DIR)/ioc_full.sdc set_input_delay
	@for corner in ss ff; do \
	    MODE=full CORNER=$$corner SLACK_SDC=$(HANDOFF_FAULT_DIR)/ioc_full.sdc $(HANDOFF_RUN) scripts/handoff_slack.tcl \
	        > $(HANDOFF_FAULT_DIR)/full_$${corner}_handoff.log 2>&1 || { tail -20 $(HANDOFF_FAULT_DIR)/full_$${corner}_handoff.log; exit 1; }; \
	    grep -E "^slack " $(HANDOFF_FAULT_DIR)/full_$${corner}_handoff.log > $(HANDOFF_FAULT_DIR)/full_$${corner}_handoff.slack || exit 1; \
	done
	@python3 scripts/compare_slack.py $(HANDOFF_DIR)/compare $(HANDOFF_FAULT_DIR) full_ss full_ff \
	    > $(HANDOFF_FAULT_DIR)/compare.txt; status=$$?; \
	if [ $$status -ne 0 ] && grep -q DIFFERENT $(HANDOFF_FAULT_DIR)/compare.txt; then \
	    grep -E "DIFFERENT|^compare: " $(HANDOFF_FAULT_DIR)/compare.txt; \
	    echo "handoff-sdc-compare-fault: the comparison failed as it must"; \
	else \
	    cat $(HANDOFF_FAULT_DIR)/compare.txt; \
	    echo "handoff-sdc-compare-fault: the comparison did not find the missing port budget"; exit 1; \
	fi

# Pins, related clocks and arcs of the nine Liberty views, which must agree across the corners of a mode
HANDOFF_LIBS = $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_VIEW_DIR)/ioc_$(view).lib)
HANDOFF_ARC_RUN = $(LAYPNR) -threads 1 -no_splash -exit scripts/handoff_arcs.tcl

handoff-arcs: $(HANDOFF_LIBS) scripts/handoff_arcs.tcl
	@mkdir -p $(HANDOFF_DIR)/arcs
	@VIEW_DIR=$(HANDOFF_VIEW_DIR) ARC_DIR=$(HANDOFF_DIR)/arcs $(HANDOFF_ARC_RUN) > $(HANDOFF_DIR)/arcs/arcs.log 2>&1; \
	status=$$?; grep -v -E "^read |^generated-by|STA-9719" $(HANDOFF_DIR)/arcs/arcs.log | tee $(HANDOFF_DIR)/arcs/arcs.txt; \
	exit $$status

# The arc check must fail where one view lacks one hold arc
handoff-arcs-fault: $(HANDOFF_LIBS) scripts/handoff_arcs.tcl scripts/handoff_fault.py
	@rm -rf $(HANDOFF_DIR)/arcs-fault && mkdir -p $(HANDOFF_DIR)/arcs-fault
	@for view in $(filter-out full_tt,$(HANDOFF_VIEWS)); do \
	    ln -s $(abspath $(HANDOFF_VIEW_DIR))/ioc_$$view.lib $(HANDOFF_DIR)/arcs-fault/; done
	@python3 scripts/handoff_fault.py liberty $(HANDOFF_VIEW_DIR)/ioc_full_tt.lib $(HANDOFF_DIR)/arcs-fault/ioc_full_tt.lib hold_rising
	@if VIEW_DIR=$(HANDOFF_DIR)/arcs-fault ARC_DIR=$(HANDOFF_DIR)/arcs-fault/out $(HANDOFF_ARC_RUN) \
	    > $(HANDOFF_DIR)/arcs-fault/arcs.log 2>&1; then \
	    echo "handoff-arcs-fault: the arc check passed a view without a hold arc"; exit 1; \
	elif grep -q "^arcs: full differs between SS and TT" $(HANDOFF_DIR)/arcs-fault/arcs.log; then \
	    grep -E "^full_tt |^arcs: |^    " $(HANDOFF_DIR)/arcs-fault/arcs.log; \
	    echo "handoff-arcs-fault: the arc check failed as it must"; \
	else \
	    tail -20 $(HANDOFF_DIR)/arcs-fault/arcs.log; \
	    echo "handoff-arcs-fault: the arc check failed for another reason"; exit 1; \
	fi

# Blockages and pins of the LEF abstract
handoff-abstract: $(HANDOFF_VIEW_DIR)/ioc.lef scripts/handoff_abstract.py
	@mkdir -p $(HANDOFF_DIR)
	@python3 scripts/handoff_abstract.py $(HANDOFF_VIEW_DIR)/ioc.lef | tee $(HANDOFF_DIR)/abstract.txt; \
	exit $${PIPESTATUS[0]}

# Clock insertion delay of each domain in each mode, one session a mode and corner
$(HANDOFF_DIR)/insertion/%.txt: $(HANDOFF_DIR)/sdc.sha256 scripts/handoff_insertion.tcl flow/clock_nets.tcl $(FINAL).def
	@mkdir -p $(@D)
	@MODE=$(call handoff_mode,$*) CORNER=$(call handoff_corner,$*) $(HANDOFF_RUN) scripts/handoff_insertion.tcl \
	    > $(@D)/$*.log 2>&1 || { grep -E "^insertion" $(@D)/$*.log; tail -5 $(@D)/$*.log; exit 1; }
	@grep -E "^insertion |^    " $(@D)/$*.log > $@

handoff-insertion: $(HANDOFF_INSERTIONS)
	@{ printf "%-9s %-5s %-6s %-6s %-14s %6s %9s %9s %9s\n" "" mode corner domain clock sinks earliest latest spread; \
	   cat $(HANDOFF_INSERTIONS); } | tee $(HANDOFF_DIR)/insertion/insertion.txt
