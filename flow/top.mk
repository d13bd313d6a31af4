# mee_top through placement, with the channel abstract that it is built on
# With LEVEL=mee_top the Makefile's own stage rules name the same files, so
# these rules stand aside there and only synthesis runs.

ifneq ($(LEVEL),mee_top)

TOP_OUT ?= build/mee_top
CHANNEL_OUT ?= build/mee_channel
TOP_OPENROAD := openroad -threads 4 -exit -no_init
# The top's own stages run through scripts/repeatable.sh, which repeats them
# for the same command in the same folder
TOP_STAGE_OPENROAD := scripts/repeatable.sh openroad -threads 4 -exit -no_init
TOP_ROUTE_OPENROAD := scripts/repeatable.sh openroad -threads 10 -exit -no_init
TOP_KIT := flow/asap7.tcl flow/mee_top.cfg.tcl
TOP_ENV := LEVEL=mee_top OUT_DIR=$(TOP_OUT) CHANNEL_DIR=$(CHANNEL_OUT)

# Channel views
# The top is floorplanned and placed on the views of the channel's clock-tree
# database, and takes the views of the final database, with its extracted
# parasitics, from its own clock tree on. The two LEFs are the same.
ABSTRACT_SOURCE ?= final
PLACE_ABSTRACT_SOURCE ?= cts
CHANNEL_DB := $(CHANNEL_OUT)/$(ABSTRACT_SOURCE).odb
CHANNEL_SPEF := $(CHANNEL_OUT)/$(ABSTRACT_SOURCE).spef
CHANNEL_VIEWS := $(CHANNEL_OUT)/mee_channel.lef $(foreach corner,SS TT FF,$(CHANNEL_OUT)/mee_channel_$(corner).lib)
ABSTRACT_ENV := LEVEL=mee_channel OUT_DIR=$(CHANNEL_OUT) CHANNEL_DB=$(CHANNEL_DB) CHANNEL_SPEF=$(CHANNEL_SPEF)
PLACE_VIEWS_OUT := $(CHANNEL_OUT)/views_$(PLACE_ABSTRACT_SOURCE)
PLACE_VIEWS := $(PLACE_VIEWS_OUT)/mee_channel.lef $(PLACE_VIEWS_OUT)/mee_channel_SS.lib
TOP_PLACE_ENV := LEVEL=mee_top OUT_DIR=$(TOP_OUT) CHANNEL_DIR=$(PLACE_VIEWS_OUT)
PLACE_ABSTRACT_ENV := LEVEL=mee_channel OUT_DIR=$(PLACE_VIEWS_OUT) CHANNEL_DB=$(CHANNEL_OUT)/$(PLACE_ABSTRACT_SOURCE).odb CHANNEL_SPEF=$(CHANNEL_OUT)/$(PLACE_ABSTRACT_SOURCE).spef

.PHONY: abstract top-synth top-floorplan top-scan top-pdn top-place top-cts top-hold top-route top-final top-gds top-image top-final-image bumps

abstract: $(CHANNEL_VIEWS)
top-synth:
	$(MAKE) synth LEVEL=mee_top OUT=$(TOP_OUT)
top-floorplan: $(TOP_OUT)/floorplan.odb
top-scan: $(TOP_OUT)/scan.odb
top-pdn: $(TOP_OUT)/pdn.odb
top-place: $(TOP_OUT)/place.odb
top-cts: $(TOP_OUT)/cts.odb
top-hold: $(TOP_OUT)/hold.odb
top-route: $(TOP_OUT)/route.odb
top-final: $(TOP_OUT)/final.odb
top-gds: $(TOP_OUT)/final.gds
top-image: $(TOP_OUT)/place.png
top-final-image: $(TOP_OUT)/final.png

# Channel abstract
# Each view is written in an OpenROAD session of its own.
$(CHANNEL_OUT)/abstract.inputs: FORCE
	$(MAKE) $(ABSTRACT_SOURCE) LEVEL=mee_channel OUT=$(CHANNEL_OUT)
	$(call inputs,$(CHANNEL_DB) $$(ls $(CHANNEL_SPEF) 2>/dev/null) flow/channel_abstract.tcl flow/asap7.tcl flow/mee_channel.cfg.tcl)
$(CHANNEL_OUT)/mee_channel.lef: $(CHANNEL_OUT)/abstract.inputs
	$(ABSTRACT_ENV) VIEW=lef $(TOP_OPENROAD) flow/channel_abstract.tcl > $(CHANNEL_OUT)/abstract_lef.log 2>&1 || (tail -20 $(CHANNEL_OUT)/abstract_lef.log; exit 1)
$(CHANNEL_OUT)/mee_channel_%.lib: $(CHANNEL_OUT)/abstract.inputs
	$(ABSTRACT_ENV) VIEW=$* $(TOP_OPENROAD) flow/channel_abstract.tcl > $(CHANNEL_OUT)/abstract_$*.log 2>&1 || (tail -20 $(CHANNEL_OUT)/abstract_$*.log; exit 1)

$(PLACE_VIEWS_OUT)/abstract.inputs: FORCE
	$(MAKE) $(PLACE_ABSTRACT_SOURCE) LEVEL=mee_channel OUT=$(CHANNEL_OUT)
	$(call inputs,$(CHANNEL_OUT)/$(PLACE_ABSTRACT_SOURCE).odb flow/channel_abstract.tcl flow/asap7.tcl flow/mee_channel.cfg.tcl)
$(PLACE_VIEWS_OUT)/mee_channel.lef: $(PLACE_VIEWS_OUT)/abstract.inputs
	$(PLACE_ABSTRACT_ENV) VIEW=lef $(TOP_OPENROAD) flow/channel_abstract.tcl > $(PLACE_VIEWS_OUT)/abstract_lef.log 2>&1 || (tail -20 $(PLACE_VIEWS_OUT)/abstract_lef.log; exit 1)
$(PLACE_VIEWS_OUT)/mee_channel_%.lib: $(PLACE_VIEWS_OUT)/abstract.inputs
	$(PLACE_ABSTRACT_ENV) VIEW=$* $(TOP_OPENROAD) flow/channel_abstract.tcl > $(PLACE_VIEWS_OUT)/abstract_$*.log 2>&1 || (tail -20 $(PLACE_VIEWS_OUT)/abstract_$*.log; exit 1)

# Top stages
$(TOP_OUT)/floorplan.inputs: $(PLACE_VIEWS) FORCE
	$(MAKE) synth LEVEL=mee_top OUT=$(TOP_OUT)
	$(call inputs,$(TOP_OUT)/synth.v $(PLACE_VIEWS) flow/top_floorplan.tcl $(TOP_KIT))
$(TOP_OUT)/floorplan.odb: $(TOP_OUT)/floorplan.inputs
	$(TOP_PLACE_ENV) $(TOP_STAGE_OPENROAD) flow/top_floorplan.tcl > $(TOP_OUT)/floorplan.log 2>&1 || (tail -20 $(TOP_OUT)/floorplan.log; exit 1)

$(TOP_OUT)/scan.inputs: $(TOP_OUT)/floorplan.odb FORCE
	$(call inputs,$(TOP_OUT)/floorplan.odb flow/scan_swap.tcl $(TOP_KIT))
$(TOP_OUT)/scan.odb: $(TOP_OUT)/scan.inputs
	$(TOP_ENV) $(TOP_STAGE_OPENROAD) flow/scan_swap.tcl > $(TOP_OUT)/scan.log 2>&1 || (tail -20 $(TOP_OUT)/scan.log; exit 1)

$(TOP_OUT)/pdn.inputs: $(TOP_OUT)/scan.odb FORCE
	$(call inputs,$(TOP_OUT)/scan.odb flow/top_pdn.tcl $(TOP_KIT))
$(TOP_OUT)/pdn.odb: $(TOP_OUT)/pdn.inputs
	$(TOP_ENV) $(TOP_STAGE_OPENROAD) flow/top_pdn.tcl > $(TOP_OUT)/pdn.log 2>&1 || (tail -20 $(TOP_OUT)/pdn.log; exit 1)

$(TOP_OUT)/place.inputs: $(TOP_OUT)/pdn.odb FORCE
	$(call inputs,$(TOP_OUT)/pdn.odb $(PLACE_VIEWS) flow/top_place.tcl flow/scan_stitch.tcl sdc/mee_top.func.sdc $(TOP_KIT))
$(TOP_OUT)/place.odb: $(TOP_OUT)/place.inputs
	$(TOP_PLACE_ENV) $(TOP_STAGE_OPENROAD) flow/top_place.tcl > $(TOP_OUT)/place.log 2>&1 || (tail -20 $(TOP_OUT)/place.log; exit 1)

# Clock tree, shift hold, routing and finishing
TOP_ROUTE_KIT := flow/corners.tcl flow/mee_top.route.cfg.tcl $(TOP_KIT) $(foreach corner,SS FF,$(CHANNEL_OUT)/mee_channel_$(corner).lib)

$(TOP_OUT)/cts.inputs: $(TOP_OUT)/place.odb $(CHANNEL_VIEWS) FORCE
	$(call inputs,$(TOP_OUT)/place.odb flow/top_cts.tcl sdc/mee_top.func.sdc $(TOP_ROUTE_KIT))
$(TOP_OUT)/cts.odb: $(TOP_OUT)/cts.inputs
	$(TOP_ENV) $(TOP_STAGE_OPENROAD) flow/top_cts.tcl > $(TOP_OUT)/cts.log 2>&1 || (tail -20 $(TOP_OUT)/cts.log; exit 1)

# Shift hold is repaired at FF and then at SS, each corner in a session of its own
$(TOP_OUT)/hold.inputs: $(TOP_OUT)/cts.odb FORCE
	$(call inputs,$(TOP_OUT)/cts.odb flow/top_hold.tcl sdc/mee_top.shift.sdc $(TOP_ROUTE_KIT))
$(TOP_OUT)/hold.odb: $(TOP_OUT)/hold.inputs
	$(TOP_ENV) CORNER=FF $(TOP_STAGE_OPENROAD) flow/top_hold.tcl > $(TOP_OUT)/hold_FF.log 2>&1 || (tail -20 $(TOP_OUT)/hold_FF.log; exit 1)
	$(TOP_ENV) CORNER=SS $(TOP_STAGE_OPENROAD) flow/top_hold.tcl > $(TOP_OUT)/hold.log 2>&1 || (tail -20 $(TOP_OUT)/hold.log; exit 1)

$(TOP_OUT)/route.inputs: $(TOP_OUT)/hold.odb FORCE
	$(call inputs,$(TOP_OUT)/hold.odb flow/top_route.tcl flow/top_route_parasitics.tcl scripts/merge_spef.py sdc/mee_top.func.sdc $(TOP_ROUTE_KIT))
$(TOP_OUT)/route.odb: $(TOP_OUT)/route.inputs
	$(TOP_ENV) $(TOP_ROUTE_OPENROAD) flow/top_route.tcl > $(TOP_OUT)/route.log 2>&1 || (tail -20 $(TOP_OUT)/route.log; exit 1)

$(TOP_OUT)/final.inputs: $(TOP_OUT)/route.odb FORCE
	$(call inputs,$(TOP_OUT)/route.odb flow/finish.tcl sdc/mee_top.func.sdc $(TOP_ROUTE_KIT))
$(TOP_OUT)/final.odb: $(TOP_OUT)/final.inputs
	$(TOP_ENV) $(TOP_ROUTE_OPENROAD) flow/finish.tcl > $(TOP_OUT)/finish.log 2>&1 || (tail -20 $(TOP_OUT)/finish.log; exit 1)

# The channel's own layout goes into the top's
$(TOP_OUT)/gds.inputs: $(TOP_OUT)/final.odb $(CHANNEL_OUT)/final.gds FORCE
	$(call inputs,$(TOP_OUT)/final.def $(CHANNEL_OUT)/mee_channel.lef $(CHANNEL_OUT)/final.gds scripts/def2gds.py)
$(TOP_OUT)/final.gds: $(TOP_OUT)/gds.inputs
	$(PYTHON_EXE) scripts/def2gds.py $(TOP_OUT)/final.def $@ --empty fake --lef $(CHANNEL_OUT)/mee_channel.lef --gds $(CHANNEL_OUT)/final.gds > $(TOP_OUT)/gds.log 2>&1 || (tail -20 $(TOP_OUT)/gds.log; exit 1)

# The die is about twenty times as wide as it is high
$(TOP_OUT)/place.png: $(TOP_OUT)/place.odb scripts/layout_image.py
	$(PYTHON) scripts/layout_image.py $(TOP_OUT)/place_boxes.txt $@ --width 4000
$(TOP_OUT)/final.png: $(TOP_OUT)/final.gds scripts/gds_image.py
	$(PYTHON_EXE) scripts/gds_image.py $< $@ --width 4000

# The bump list is committed for sign-off, so it is copied only on request
bumps: $(TOP_OUT)/pdn.odb
	cp $(TOP_OUT)/bumps.toml signoff/mee_top.bumps.toml

endif
