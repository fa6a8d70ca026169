include tools/tools.mk

SLICE := build/cfe_slice
TOP := build/cfe_top
SLICE_FILES ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
TOP_FILES ?= $(sort $(wildcard rtl/common/*.sv)) rtl/slice/cfe_slice.sv $(sort $(wildcard rtl/top/*.sv))
STAGE_SCRIPTS = flow/scripts/common.tcl flow/settings/$(1).tcl flow/constraints/$(1).sdc

.PHONY: test synth-slice floorplan-slice place-slice views-slice synth-top floorplan-top place-top \
        pictures ci-flow equivalence-slice early FORCE

# every landing: model and script tests, the function checks of both levels, the slice
# through placement with its checks and equivalence, and the constraints of both levels
test:
	python3 -m pytest -q model tests
	signoff run signoff/cfe_slice.toml --only lock,design,bench --out build/signoff-ci/cfe_slice -j $(THREADS)
	signoff run signoff/cfe_top.toml --only lock,design,bench,mutants --out build/signoff-ci/cfe_top -j $(THREADS)
	$(MAKE) ci-flow
	$(MAKE) equivalence-slice
	$(MAKE) early

synth-slice: $(SLICE)/synth.v
floorplan-slice: $(SLICE)/pdn.odb
place-slice: $(SLICE)/place.odb
views-slice: $(SLICE)/views/cfe_slice.lef
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/pdn.odb
place-top: $(TOP)/place.odb
pictures: $(SLICE)/place.png $(TOP)/place.png

# a stage runs again when the content of its inputs changes: each .hash holds a sum over them,
# and is rewritten only when that sum changes
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo "$(TOOL_VERSIONS) $(3)"; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# synthesis
$(SLICE)/synth.hash: FORCE
	$(call stamp,$@,$(SLICE_FILES) flow/constraints/cfe_slice.sdc $(SYNTHESIS_INPUTS),$(SLICE_FILES))
$(SLICE)/synth.v: $(SLICE)/synth.hash
	$(call synthesize,cfe_slice,$(SLICE),flow/constraints/cfe_slice.sdc,$(SLICE_FILES)) > $(SLICE)/synth.log 2>&1

$(TOP)/synth.hash: $(SLICE)/views/cfe_slice_SS.lib FORCE
	$(call stamp,$@,$(TOP_FILES) $(SLICE)/views/cfe_slice_SS.lib flow/constraints/cfe_top.sdc $(SYNTHESIS_INPUTS),$(TOP_FILES))
$(TOP)/synth.v: $(TOP)/synth.hash
	$(call synthesize,cfe_top,$(TOP),flow/constraints/cfe_top.sdc,$(TOP_FILES),cfe_slice,$(SLICE)/views/cfe_slice_SS.lib) > $(TOP)/synth.log 2>&1

# layout stages of one level: floorplan, power grid, scan flops, placement
define stages
$(2)/floorplan.hash: $(2)/synth.v $(3) FORCE
	$$(call stamp,$$@,$(2)/synth.v $(3) flow/scripts/floorplan.tcl $(call STAGE_SCRIPTS,$(1)))
$(2)/floorplan.odb: $(2)/floorplan.hash
	$$(call layout,$(1),$(2),flow/scripts/floorplan.tcl) > $(2)/floorplan.log 2>&1

$(2)/pdn.hash: $(2)/floorplan.odb FORCE
	$$(call stamp,$$@,$(2)/floorplan.odb flow/scripts/pdn.tcl $(call STAGE_SCRIPTS,$(1)))
$(2)/pdn.odb: $(2)/pdn.hash
	$$(call layout,$(1),$(2),flow/scripts/pdn.tcl) > $(2)/pdn.log 2>&1

$(2)/scan.hash: $(2)/pdn.odb FORCE
	$$(call stamp,$$@,$(2)/pdn.odb flow/scripts/scan.tcl $(call STAGE_SCRIPTS,$(1)))
$(2)/scan.odb: $(2)/scan.hash
	$$(call layout,$(1),$(2),flow/scripts/scan.tcl) > $(2)/scan.log 2>&1

$(2)/place.hash: $(2)/scan.odb FORCE
	$$(call stamp,$$@,$(2)/scan.odb flow/scripts/place.tcl $(call STAGE_SCRIPTS,$(1)))
$(2)/place.odb: $(2)/place.hash
	$$(call layout,$(1),$(2),flow/scripts/place.tcl) > $(2)/place.log 2>&1

$(2)/place.png: $(2)/place.odb
	DESIGN=$(1) BUILD=$(2) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/picture.tcl > $(2)/picture.log 2>&1
endef
$(eval $(call stages,cfe_slice,$(SLICE)))
$(eval $(call stages,cfe_top,$(TOP),$(SLICE)/views/cfe_slice.lef))

# views of the placed slice for the top, one corner a session
$(SLICE)/views.hash: $(SLICE)/place.odb FORCE
	$(call stamp,$@,$(SLICE)/place.odb flow/scripts/views.tcl $(call STAGE_SCRIPTS,cfe_slice))
$(SLICE)/views/cfe_slice.lef: $(SLICE)/views.hash
	mkdir -p $(SLICE)/views
	$(call layout,cfe_slice,$(SLICE),flow/scripts/views.tcl,slow SS) > $(SLICE)/views_SS.log 2>&1
	$(call layout,cfe_slice,$(SLICE),flow/scripts/views.tcl,typical TT) > $(SLICE)/views_TT.log 2>&1
	$(call layout,cfe_slice,$(SLICE),flow/scripts/views.tcl,fast FF) > $(SLICE)/views_FF.log 2>&1
$(SLICE)/views/cfe_slice_SS.lib $(SLICE)/views/cfe_slice_TT.lib $(SLICE)/views/cfe_slice_FF.lib: $(SLICE)/views/cfe_slice.lef

# the slice through global placement, held to its constraints, macros and supplies
ci-flow: $(SLICE)/place.odb
	$(call layout,cfe_slice,$(SLICE),flow/scripts/checks.tcl) > $(SLICE)/checks.log 2>&1 || { tail -20 $(SLICE)/checks.log; exit 1; }
	tail -12 $(SLICE)/checks.log
	python3 flow/check_floorplan.py cfe_slice $(SLICE)

equivalence-slice: $(SLICE)/place.odb
	$(call equivalence,cfe_slice,$(SLICE)/equivalence,$(SLICE)/place.v,$(SLICE_FILES),$(SLICE)/stages)

# constraints and taps of both levels, on the placed DEF or, for a level not placed, the netlist
early: $(SLICE)/place.odb $(TOP)/synth.v
	signoff run signoff/cfe_slice.toml -j 2 --early $(SLICE)/place.def
	if [ -f $(TOP)/place.def ]; then database=$(TOP)/place.def; else database=$(TOP)/synth.v; fi; \
	  signoff run signoff/cfe_top.toml -j 2 --early $$database
