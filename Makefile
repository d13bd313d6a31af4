# Vimmerby-MEE build: make STAGE [LEVEL=mee_channel|mee_top]
# The channel runs synth, floorplan, scan, pdn and place here. The top
# synthesizes here and takes its later stages from flow/top.mk (top-floorplan,
# top-pdn, top-place), which builds them on the channel's abstract.

LEVEL ?= mee_channel
OUT ?= build/$(LEVEL)
export LEVEL
export OUT_DIR := $(OUT)
export TMPDIR := /tmp

OPENROAD := openroad -threads 8 -exit -no_init
YOSYS := yosys -q
PYTHON := python3
PYTHON_EXE ?= python3

# The design file lists the RTL. The SRAM models there are for simulation only.
RTL_FILES ?= $(shell $(PYTHON) -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("sram/")))' designs/$(LEVEL).json)

KIT := flow/asap7.tcl flow/$(LEVEL).cfg.tcl

.DELETE_ON_ERROR:
.PHONY: synth floorplan scan pdn place cts hold route eco final gds image final-image pins ci model signoff clean FORCE
.PHONY: xcheck scan-rules shift-sim

synth: $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
scan: $(OUT)/scan.odb
pdn: $(OUT)/pdn.odb
place: $(OUT)/place.odb
cts: $(OUT)/cts.odb
hold: $(OUT)/hold.odb
route: $(OUT)/route.odb
eco: $(OUT)/eco3/eco.odb
final: $(OUT)/final.odb
gds: $(OUT)/final.gds
image: $(OUT)/place.png
final-image: $(OUT)/final.png

# Each stage reruns only when the content of its inputs changes. A stage's
# .inputs file holds their hashes and is rewritten only when one differs.
define inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(OUT)/synth.inputs: FORCE
	$(call inputs,$(RTL_FILES) flow/synth.tcl $(KIT))
$(OUT)/synth.v: $(OUT)/synth.inputs
	RTL_FILES="$(RTL_FILES)" $(YOSYS) -l $(OUT)/synth.log -c flow/synth.tcl > /dev/null 2>&1 || (tail -20 $(OUT)/synth.log; exit 1)

$(OUT)/floorplan.inputs: $(OUT)/synth.v FORCE
	$(call inputs,$(OUT)/synth.v flow/floorplan.tcl flow/$(LEVEL).pins $(KIT))
$(OUT)/floorplan.odb: $(OUT)/floorplan.inputs
	$(OPENROAD) flow/floorplan.tcl > $(OUT)/floorplan.log 2>&1 || (tail -20 $(OUT)/floorplan.log; exit 1)

$(OUT)/scan.inputs: $(OUT)/floorplan.odb FORCE
	$(call inputs,$(OUT)/floorplan.odb flow/scan_swap.tcl $(KIT))
$(OUT)/scan.odb: $(OUT)/scan.inputs
	$(OPENROAD) flow/scan_swap.tcl > $(OUT)/scan.log 2>&1 || (tail -20 $(OUT)/scan.log; exit 1)

$(OUT)/pdn.inputs: $(OUT)/scan.odb FORCE
	$(call inputs,$(OUT)/scan.odb flow/pdn.tcl $(KIT))
$(OUT)/pdn.odb: $(OUT)/pdn.inputs
	$(OPENROAD) flow/pdn.tcl > $(OUT)/pdn.log 2>&1 || (tail -20 $(OUT)/pdn.log; exit 1)

$(OUT)/place.inputs: $(OUT)/pdn.odb FORCE
	$(call inputs,$(OUT)/pdn.odb flow/place.tcl flow/scan_stitch.tcl sdc/$(LEVEL).func.sdc $(KIT))
$(OUT)/place.odb: $(OUT)/place.inputs
	$(OPENROAD) flow/place.tcl > $(OUT)/place.log 2>&1 || (tail -20 $(OUT)/place.log; exit 1)

$(OUT)/cts.inputs: $(OUT)/place.odb FORCE
	$(call inputs,$(OUT)/place.odb flow/cts.tcl flow/corners.tcl flow/$(LEVEL).route.cfg.tcl sdc/$(LEVEL).func.sdc $(KIT))
$(OUT)/cts.odb: $(OUT)/cts.inputs
	$(OPENROAD) flow/cts.tcl > $(OUT)/cts.log 2>&1 || (tail -20 $(OUT)/cts.log; exit 1)

ROUTE_KIT := flow/corners.tcl flow/$(LEVEL).route.cfg.tcl $(KIT)

$(OUT)/hold.inputs: $(OUT)/cts.odb FORCE
	$(call inputs,$(OUT)/cts.odb flow/hold.tcl sdc/$(LEVEL).shift.sdc $(ROUTE_KIT))
$(OUT)/hold.odb: $(OUT)/hold.inputs
	$(OPENROAD) flow/hold.tcl > $(OUT)/hold.log 2>&1 || (tail -20 $(OUT)/hold.log; exit 1)

$(OUT)/route.inputs: $(OUT)/hold.odb FORCE
	$(call inputs,$(OUT)/hold.odb flow/route.tcl sdc/$(LEVEL).func.sdc $(ROUTE_KIT))
$(OUT)/route.odb: $(OUT)/route.inputs
	$(OPENROAD) flow/route.tcl > $(OUT)/route.log 2>&1 || (tail -20 $(OUT)/route.log; exit 1)

# Repair on the routed database: functional setup and hold first, then
# shift hold on its result, each in a session of its own
$(OUT)/eco.inputs: $(OUT)/route.odb FORCE
	$(call inputs,$(OUT)/route.odb flow/eco.tcl flow/extract.tcl sdc/$(LEVEL).func.sdc sdc/$(LEVEL).shift.sdc $(ROUTE_KIT))
$(OUT)/route.spef: $(OUT)/eco.inputs
	$(OPENROAD) flow/extract.tcl > $(OUT)/extract.log 2>&1 || (tail -20 $(OUT)/extract.log; exit 1)
$(OUT)/eco_func.odb: $(OUT)/route.spef
	ECO_MODE=func $(OPENROAD) flow/eco.tcl > $(OUT)/eco_func.log 2>&1 || (tail -20 $(OUT)/eco_func.log; exit 1)
$(OUT)/eco.odb: $(OUT)/eco_func.odb
	ECO_MODE=shift $(OPENROAD) flow/eco.tcl > $(OUT)/eco_shift.log 2>&1 || (tail -20 $(OUT)/eco_shift.log; exit 1)
# A second round of the same stage on the first one's routed result and its
# extraction (eco.spef, written with eco.odb), in the folder eco2, where they
# stand as that round's route.odb and route.spef. The first round's repair
# estimates its changed nets from placement, and their detailed route moved
# run 37's setup at SS from the estimate's +10.1 ps to -51.6 ps.
ECO2 := $(OUT)/eco2
$(ECO2)/eco.inputs: $(OUT)/eco.odb FORCE
	$(call inputs,$(OUT)/eco.odb $(OUT)/eco.spef flow/eco.tcl sdc/$(LEVEL).func.sdc sdc/$(LEVEL).shift.sdc $(ROUTE_KIT))
$(ECO2)/route.spef: $(ECO2)/eco.inputs
	@mkdir -p $(ECO2)
	cp $(OUT)/eco.odb $(ECO2)/route.odb
	cp $(OUT)/eco.spef $@
$(ECO2)/eco_func.odb: $(ECO2)/route.spef
	OUT_DIR=$(ECO2) ECO_MODE=func $(OPENROAD) flow/eco.tcl > $(ECO2)/eco_func.log 2>&1 || (tail -20 $(ECO2)/eco_func.log; exit 1)
$(ECO2)/eco.odb: $(ECO2)/eco_func.odb
	OUT_DIR=$(ECO2) ECO_MODE=shift $(OPENROAD) flow/eco.tcl > $(ECO2)/eco_shift.log 2>&1 || (tail -20 $(ECO2)/eco_shift.log; exit 1)

# A third round on the second one's routed result swaps cells on the paths
# that miss setup at SS to a faster threshold voltage, timed on that result's
# extraction (flow/eco_vt.tcl). The flavours share their outlines and pins, so
# no wire changes and the extraction stays true. Run 37's second round routed
# to -36.7 ps from an estimate of +10.0 ps, most of its moves being such swaps
# timed on placement estimates. A shift session then times shift mode on the
# result (flow/eco_vt_shift.tcl) and stops the flow if a swap broke it.
ECO3 := $(OUT)/eco3
$(ECO3)/eco.inputs: $(ECO2)/eco.odb FORCE
	$(call inputs,$(ECO2)/eco.odb $(ECO2)/eco.spef flow/eco_vt.tcl flow/eco_vt_procs.tcl flow/eco_vt_shift.tcl flow/$(LEVEL).eco3.cfg.tcl sdc/$(LEVEL).func.sdc sdc/$(LEVEL).shift.sdc $(ROUTE_KIT))
$(ECO3)/route.spef: $(ECO3)/eco.inputs
	@mkdir -p $(ECO3)
	cp $(ECO2)/eco.odb $(ECO3)/route.odb
	cp $(ECO2)/eco.spef $@
$(ECO3)/eco_func.odb: $(ECO3)/route.spef
	OUT_DIR=$(ECO3) $(OPENROAD) flow/eco_vt.tcl > $(ECO3)/eco_vt.log 2>&1 || (tail -20 $(ECO3)/eco_vt.log; exit 1)
$(ECO3)/eco.odb: $(ECO3)/eco_func.odb
	OUT_DIR=$(ECO3) $(OPENROAD) flow/eco_vt_shift.tcl > $(ECO3)/eco_shift.log 2>&1 || (tail -20 $(ECO3)/eco_shift.log; exit 1)

# The final database comes with its netlist, DEF and parasitics
$(OUT)/final.inputs: $(ECO3)/eco.odb FORCE
	$(call inputs,$(ECO3)/eco.odb flow/finish.tcl sdc/$(LEVEL).func.sdc $(ROUTE_KIT))
$(OUT)/final.odb: $(OUT)/final.inputs
	$(OPENROAD) flow/finish.tcl > $(OUT)/finish.log 2>&1 || (tail -20 $(OUT)/finish.log; exit 1)

$(OUT)/gds.inputs: $(OUT)/final.odb FORCE
	$(call inputs,$(OUT)/final.def scripts/def2gds.py)
$(OUT)/final.gds: $(OUT)/gds.inputs
	$(PYTHON_EXE) scripts/def2gds.py $(OUT)/final.def $@ --empty fake $(GDS_ARGS) > $(OUT)/gds.log 2>&1 || (tail -20 $(OUT)/gds.log; exit 1)

$(OUT)/place.png: $(OUT)/place.odb scripts/layout_image.py
	$(PYTHON) scripts/layout_image.py $(OUT)/place_boxes.txt $@

# The routed layout's metal layers, drawn from its GDS
$(OUT)/final.png: $(OUT)/final.gds scripts/gds_image.py
	$(PYTHON_EXE) scripts/gds_image.py $< $@

# SRAM views for sign-off's power, with the kit's timing and no power of their own
SRAM_MASTERS := fakeram_256x128 fakeram7_64x256 fakeregfile_128x64
SRAM_VIEWS := $(foreach master,$(SRAM_MASTERS),build/sram/$(master).lib)
.PHONY: sram-views
sram-views: $(SRAM_VIEWS)
build/sram/%.lib: scripts/sram_power_view.py
	$(PYTHON) scripts/sram_power_view.py $* $@

# The pin-order file is committed, so it is written only on request
pins:
	$(PYTHON) scripts/pin_order.py flow/mee_channel.pins

# CI: the bench, design and coverage checks of both levels, the channel's mutants, the channel through
# placement with its early sign-off and floorplan check, the top's
# synthesized netlist against its constraints, and the test-entry wipe check. Each step leaves a .pass or
# .fail mark in build/ci. The steps start in this order, three at a time, so
# the longest chain (the top's synthesis and early sign-off) starts first.
CI_STEPS := top-synth top-early channel-place channel-early channel-floorplan channel-scan model-test xcheck channel-function channel-coverage channel-mutants top-function top-coverage top-mutants entry-wipe

ci: sram-views
	@rm -rf build/ci
	@mkdir -p build/ci
	@echo $(CI_STEPS) > build/ci/steps
	$(MAKE) -k -j3 $(addprefix ci-,$(CI_STEPS))

comma := ,

define ci_step
	@if $(2); then touch build/ci/$(1).pass; else touch build/ci/$(1).fail; exit 1; fi
endef

ci-channel-function:
	$(call ci_step,channel-function,signoff run signoff/mee_channel.toml --only lock$(comma)design$(comma)bench --out build/signoff/ci-channel-function)
ci-top-function:
	$(call ci_step,top-function,signoff run signoff/mee_top.toml --only lock$(comma)design$(comma)bench --out build/signoff/ci-top-function)
ci-channel-coverage:
	$(call ci_step,channel-coverage,signoff run signoff/mee_channel.toml --only coverage --out build/signoff/ci-channel-coverage)
ci-top-coverage:
	$(call ci_step,top-coverage,signoff run signoff/mee_top.toml --only coverage --out build/signoff/ci-top-coverage)
ci-channel-mutants:
	$(call ci_step,channel-mutants,signoff run signoff/mee_channel.toml --only mutants --out build/signoff/ci-channel-mutants)
ci-top-mutants:
	$(call ci_step,top-mutants,signoff run signoff/mee_top.toml --only mutants --out build/signoff/ci-top-mutants)
ci-channel-place:
	$(call ci_step,channel-place,$(MAKE) place image LEVEL=mee_channel)
ci-channel-early: ci-channel-place
	$(call ci_step,channel-early,signoff run signoff/mee_channel.toml --early build/mee_channel/place.odb --out build/signoff/ci-channel-early)
ci-channel-floorplan: ci-channel-place
	$(call ci_step,channel-floorplan,$(PYTHON) scripts/check_floorplan.py mee_channel)
ci-channel-scan: ci-channel-place
	$(call ci_step,channel-scan,$(MAKE) scan-rules LEVEL=mee_channel)
ci-model-test:
	$(call ci_step,model-test,$(PYTHON) -m pytest -q -p no:cacheprovider model)
ci-xcheck:
	$(call ci_step,xcheck,$(MAKE) xcheck)
ci-entry-wipe:
	$(call ci_step,entry-wipe,$(MAKE) -C tests/unit/entry_wipe)
ci-top-synth:
	$(call ci_step,top-synth,$(MAKE) synth LEVEL=mee_top)
ci-top-early: ci-top-synth
	$(call ci_step,top-early,signoff run signoff/mee_top.toml --early build/mee_top/synth.v --out build/signoff/ci-top-early)

model:
	$(MAKE) -C model

# Own checks: no unknown control output after reset, the stitching rules,
# and a shift of every chain through the placed netlist
xcheck:
	status=0; for level in mee_channel mee_top; do $(PYTHON) scripts/xcheck_reset.py $$level || status=1; done; exit $$status
scan-rules: $(OUT)/place.odb
	$(PYTHON) scripts/scan_rules.py $(LEVEL) --odb $(OUT)/place.odb --chains $(OUT)/scan_chains.txt
shift-sim: $(OUT)/place.odb
	$(PYTHON) scripts/shift_sim.py $(LEVEL) --odb $(OUT)/place.odb --chains $(OUT)/scan_chains.txt

# The same through each level's final netlist, the top's chains through the
# channels' own netlists
.PHONY: final-shift-sim
final-shift-sim:
	$(PYTHON) scripts/shift_sim.py mee_channel --odb build/mee_channel/final.odb --chains build/mee_channel/scan_chains.txt --out build/dft/final/mee_channel
	$(PYTHON) scripts/shift_sim.py mee_top --odb build/mee_top/final.odb --chains build/mee_top/scan_chains.txt --channel-odb build/mee_channel/final.odb --channel-chains build/mee_channel/scan_chains.txt --out build/dft/final/mee_top

# Own checks on the final layout: floorplan targets, and clock skew and
# insertion delay in every mode at both corners
CLOCK_REPORT := openroad -threads 2 -exit -no_init scripts/clock_report.tcl
# The top's clk and ring_clk reach a channel's pin in about 560 ps and its
# registers within 450 ps more. The shift phases start at the phase
# generator's gates, so their insertion is only reported.
CLOCK_LIMITS_mee_channel := MAX_SKEW_PS=100 MAX_INSERTION_PS=450
CLOCK_LIMITS_mee_top := MAX_SKEW_PS=100 MAX_INSERTION_PS=450 INSERTION_LIMITS="clk=1100 ring_clk=1100 shift_clk*=report"
CLOCK_LIMITS ?= $(CLOCK_LIMITS_$(LEVEL))
.PHONY: final-checks
final-checks:
	status=0; \
	$(PYTHON) scripts/check_floorplan.py $(LEVEL) --odb $(OUT)/final.odb || status=1; \
	for corner in SS FF; do for mode in func shift capture; do \
		LEVEL=$(LEVEL) CORNER=$$corner MODE=$$mode ODB=$(OUT)/final.odb SPEF=$(OUT)/final.spef $(CLOCK_LIMITS) \
			$(CLOCK_REPORT) > $(OUT)/clock_$${mode}_$$corner.txt 2>&1 || status=1; \
		grep -e '^FAIL' -e '^CLOCK REPORT' -e '^Error' $(OUT)/clock_$${mode}_$$corner.txt; \
	done; done; \
	exit $$status

# Scan-shift IR drop of both levels on their final layouts, with the maps in
# doc/images. The top takes each channel's window power from the channel's
# run, spread over the channel's via landings by its power map of that window.
IR_OPENROAD := openroad -threads 2 -exit -no_init
SHIFT_WINDOWS := 0 1 2 3
.PHONY: shift-ir
shift-ir:
	@mkdir -p build/ir
	status=0; \
	LEVEL=mee_channel IR_IMAGE=doc/images/ir_shift_channel.png $(IR_OPENROAD) scripts/shift_ir.tcl > build/ir/mee_channel.log 2>&1 || status=1; \
	tail -8 build/ir/mee_channel.log; \
	MAP_OUT=build/ir/mee_channel/shift_map.txt MAP_COLUMNS="$(addprefix window,$(SHIFT_WINDOWS))" MAP_SRAM=0 \
		MAP_POWER="$(foreach k,$(SHIFT_WINDOWS),build/ir/mee_channel/window$(k).instances.tsv)" \
		$(IR_OPENROAD) scripts/channel_power_map.tcl > build/ir/mee_channel_shift_map.log 2>&1 || status=1; \
	tail -2 build/ir/mee_channel_shift_map.log; \
	LEVEL=mee_top IR_IMAGE=doc/images/ir_shift_top.png $(IR_OPENROAD) scripts/shift_ir.tcl > build/ir/mee_top.log 2>&1 || status=1; \
	tail -8 build/ir/mee_top.log; \
	exit $$status

# Functional-peak IR drop of the top with each channel's current spread over
# its via landings by the channel's power map from its sign-off run. It stands
# in for sign-off's ir check at the top, whose solver feeds a hardened block's
# whole current in at one node (see signoff/pending).
TOP_SIGNOFF ?= build/signoff/mee_top
TOP_IR_IMAGE ?= doc/images/ir_func_top.png
.PHONY: spread-ir
spread-ir:
	@mkdir -p build/ir/mee_channel
	MAP_DB=$(CHANNEL_OUT)/final.odb MAP_OUT=build/ir/mee_channel/power_map.txt MAP_POWER=$(CHANNEL_SIGNOFF)/power/instances.tsv \
		MAP_REPORT=$(CHANNEL_SIGNOFF)/report.json \
		$(IR_OPENROAD) scripts/channel_power_map.tcl > build/ir/mee_channel_power_map.log 2>&1 || (tail -5 build/ir/mee_channel_power_map.log; exit 1)
	IR_IMAGE=$(TOP_IR_IMAGE) IR_DB=$(TOP_OUT)/final.odb IR_TOP_POWER=$(TOP_SIGNOFF)/power/instances.tsv \
		$(IR_OPENROAD) scripts/spread_ir.tcl > build/ir/mee_top_func.log 2>&1; \
	status=$$?; sed -n '/^static IR drop/,$$p' build/ir/mee_top_func.log; exit $$status

# The channel's functional-peak IR map, drawn by scripts/ir_map.py from the
# grid solution of sign-off's ir check on the channel's final layout (each
# SRAM counted once, at the workload's simulated peak)
CHANNEL_SIGNOFF ?= build/signoff/mee_channel
CHANNEL_IR_IMAGE ?= doc/images/ir_func_channel.png
CHANNEL_IR_TITLE ?= CHANNEL, FUNCTIONAL PEAK, SIGN-OFF IR CHECK
.PHONY: channel-ir-map
channel-ir-map:
	@mkdir -p build/ir/mee_channel
	ODB=$(CHANNEL_OUT)/final.odb MACROS=build/ir/mee_channel/macros.txt DIE=build/ir/mee_channel/die.txt \
		$(IR_OPENROAD) scripts/macro_boxes.tcl > build/ir/mee_channel_macros.log 2>&1 || (tail -5 build/ir/mee_channel_macros.log; exit 1)
	$(PYTHON_EXE) scripts/ir_map.py $(CHANNEL_SIGNOFF)/ir/VDD.voltage.csv $(CHANNEL_SIGNOFF)/ir/VSS.voltage.csv $(CHANNEL_IR_IMAGE) \
		--die $$(cat build/ir/mee_channel/die.txt) --macros build/ir/mee_channel/macros.txt --title "$(CHANNEL_IR_TITLE)"

# Flat timing of the top and its eight channels in every mode at SS and FF,
# from sign-off's final netlists and parasitics. A session holds about 7 GB.
.PHONY: flat-timing
flat-timing:
	$(PYTHON) scripts/flat_timing.py --jobs 2

# Full sign-off: both levels from a clean checkout to GDS, signoff on each,
# the channel first, then the project's own checks on the final layouts
signoff: handoff sram-views
	status=0; \
	signoff run signoff/mee_channel.toml || status=1; \
	signoff run signoff/mee_top.toml || status=1; \
	$(MAKE) final-checks LEVEL=mee_channel || status=1; \
	$(MAKE) final-checks LEVEL=mee_top || status=1; \
	$(MAKE) shift-ir || status=1; \
	$(MAKE) spread-ir || status=1; \
	$(MAKE) final-shift-sim || status=1; \
	$(MAKE) flat-timing || status=1; \
	exit $$status

clean:
	rm -rf build/mee_channel build/mee_top build/ci build/signoff

include flow/top.mk

# Hand-off views of both levels
# Everything comes from the final databases in CHANNEL_OUT and TOP_OUT. The
# channel's LEF and Liberty are the views the top was built and timed on, and
# the top's are written the same way, one corner per session. `make handoff`
# then reads every view back, as the integration notes describe.
HANDOFF ?= build/handoff
CHANNEL_OUT ?= build/mee_channel
TOP_OUT ?= build/mee_top
HANDOFF_OPENROAD := openroad -threads 2 -exit -no_init
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift capture
HANDOFF_CHANNEL_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(CHANNEL_OUT)/mee_channel_$(corner).lib)

handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .def .lef .pins \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).clocks) \
	_rcmax.spef _rcnom.spef _rcmin.spef \
	$(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

.PHONY: handoff handoff-views
handoff-views: $(call handoff_views,mee_channel) $(call handoff_views,mee_top)

handoff: handoff-views scripts/handoff_views.py scripts/handoff_layout.tcl scripts/handoff_timing.tcl
	@mkdir -p $(HANDOFF)/check
	status=0; \
	for level in mee_channel mee_top; do \
		views=$(HANDOFF)/$$level; \
		for corner in $(HANDOFF_CORNERS); do \
			$(PYTHON) scripts/handoff_views.py check-pins $$views/$$level.pins $$views/$$level.lef $$views/$${level}_$$corner.lib || status=1; \
		done; \
		$(PYTHON_EXE) scripts/handoff_views.py check-gds $$views/$$level.gds $$views/$$level.def || status=1; \
		for view in def netlist; do \
			LEVEL=$$level HANDOFF_DIR=$$views CHANNEL_DIR=$(HANDOFF)/mee_channel CHECK_DIR=$(HANDOFF)/check VIEW=$$view \
				$(HANDOFF_OPENROAD) scripts/handoff_layout.tcl > $(HANDOFF)/check/$$level.$$view.log 2>&1 || status=1; \
			$(call handoff_result,$(HANDOFF)/check/$$level.$$view.log); \
		done; \
		$(PYTHON) scripts/handoff_views.py wrapper $$views/$$level.lef $(HANDOFF)/check/$$level.v || status=1; \
		for corner in SS FF; do for mode in $(HANDOFF_MODES); do \
			LEVEL=$$level HANDOFF_DIR=$$views CORNER=$$corner MODE=$$mode SDC=$$views/$$level.$$mode.sdc WRAPPER=$(HANDOFF)/check/$$level.v \
				$(HANDOFF_OPENROAD) scripts/handoff_timing.tcl > $(HANDOFF)/check/$$level.$$mode.$$corner.log 2>&1 || status=1; \
			$(call handoff_result,$(HANDOFF)/check/$$level.$$mode.$$corner.log); \
		done; done; \
	done; \
	exit $$status

# A session's result lines, or a failure where it printed none
handoff_result = grep -e '^HANDOFF' -e '^  \(negative\|untimed\|left out\)' -e '^FAIL' -e '^Error' $(1) || { echo "FAIL $(1) has no result"; status=1; }

# Layouts and netlists
$(CHANNEL_OUT)/final.v $(CHANNEL_OUT)/final.def: $(CHANNEL_OUT)/final.odb ;
$(TOP_OUT)/final.v $(TOP_OUT)/final.def: $(TOP_OUT)/final.odb ;

$(addprefix $(HANDOFF)/mee_channel/mee_channel,.gds .v .def): $(HANDOFF)/mee_channel/mee_channel.%: $(CHANNEL_OUT)/final.%
	@mkdir -p $(@D)
	cp $< $@
$(addprefix $(HANDOFF)/mee_top/mee_top,.gds .v .def): $(HANDOFF)/mee_top/mee_top.%: $(TOP_OUT)/final.%
	@mkdir -p $(@D)
	cp $< $@

# Channel abstract, as the top used it
$(addprefix $(HANDOFF)/mee_channel/,mee_channel.lef $(notdir $(HANDOFF_CHANNEL_LIBS))): $(HANDOFF)/mee_channel/%: $(CHANNEL_OUT)/%
	@mkdir -p $(@D)
	cp $< $@

# Top abstract
$(HANDOFF)/mee_top/mee_top.lef: $(TOP_OUT)/final.odb flow/top_abstract.tcl flow/asap7.tcl flow/mee_top.cfg.tcl
	@mkdir -p $(@D) $(HANDOFF)/logs
	LEVEL=mee_top OUT_DIR=$(@D) TOP_DB=$< VIEW=lef $(HANDOFF_OPENROAD) flow/top_abstract.tcl > $(HANDOFF)/logs/mee_top_lef.log 2>&1 || (tail -20 $(HANDOFF)/logs/mee_top_lef.log; exit 1)
$(HANDOFF)/mee_top/mee_top_%.lib: $(TOP_OUT)/final.odb $(CHANNEL_OUT)/mee_channel_%.lib flow/top_abstract.tcl flow/asap7.tcl flow/mee_top.cfg.tcl
	@mkdir -p $(@D) $(HANDOFF)/logs
	LEVEL=mee_top OUT_DIR=$(@D) TOP_DB=$< TOP_SPEF=$(TOP_OUT)/final.spef CHANNEL_DIR=$(CHANNEL_OUT) VIEW=$* \
		$(HANDOFF_OPENROAD) flow/top_abstract.tcl > $(HANDOFF)/logs/mee_top_$*.log 2>&1 || (tail -20 $(HANDOFF)/logs/mee_top_$*.log; exit 1)

# Parasitics of each extraction corner, and the clocks' mean arrival at the
# timing corner that uses them
$(HANDOFF)/mee_channel/mee_channel_rc%.spef: $(CHANNEL_OUT)/final.odb flow/handoff_spef.tcl flow/asap7.tcl
	@mkdir -p $(@D) $(HANDOFF)/logs
	LEVEL=mee_channel OUT_DIR=$(@D) FINAL_DB=$< RC=$* $(HANDOFF_OPENROAD) flow/handoff_spef.tcl > $(HANDOFF)/logs/mee_channel_rc$*.log 2>&1 || (tail -20 $(HANDOFF)/logs/mee_channel_rc$*.log; exit 1)
$(HANDOFF)/mee_top/mee_top_rc%.spef: $(TOP_OUT)/final.odb $(HANDOFF_CHANNEL_LIBS) flow/handoff_spef.tcl flow/asap7.tcl
	@mkdir -p $(@D) $(HANDOFF)/logs
	LEVEL=mee_top OUT_DIR=$(@D) FINAL_DB=$< CHANNEL_DIR=$(CHANNEL_OUT) RC=$* $(HANDOFF_OPENROAD) flow/handoff_spef.tcl > $(HANDOFF)/logs/mee_top_rc$*.log 2>&1 || (tail -20 $(HANDOFF)/logs/mee_top_rc$*.log; exit 1)
$(HANDOFF)/%_SS.clocks: $(HANDOFF)/%_rcmax.spef ;
$(HANDOFF)/%_TT.clocks: $(HANDOFF)/%_rcnom.spef ;
$(HANDOFF)/%_FF.clocks: $(HANDOFF)/%_rcmin.spef ;

# Constraints as signed off, and the pin orders
$(HANDOFF)/mee_channel/%.sdc: sdc/%.sdc
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/mee_top/%.sdc: sdc/%.sdc
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/mee_channel/mee_channel.pins: flow/mee_channel.pins scripts/handoff_views.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_views.py pins mee_channel $@ --frozen flow/mee_channel.pins
$(HANDOFF)/mee_top/mee_top.pins: flow/mee_channel.pins $(TOP_OUT)/final.def scripts/handoff_views.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_views.py pins mee_top $@ --frozen flow/mee_channel.pins --top-def $(TOP_OUT)/final.def
