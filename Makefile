include tools/tools.mk

SLICE := build/cfe_slice
TOP := build/cfe_top
SIGNOFF_THREADS ?= 4
PYTHON_EXE ?= python3
SLICE_FILES ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
TOP_FILES ?= $(sort $(wildcard rtl/common/*.sv)) rtl/slice/cfe_slice.sv $(sort $(wildcard rtl/top/*.sv))
STAGE_SCRIPTS = flow/scripts/common.tcl flow/settings/$(1).tcl flow/constraints/$(1).sdc $(LAYOUT_INPUTS)

.PHONY: test synth-slice floorplan-slice place-slice views-slice synth-top floorplan-top place-top \
        cts-slice groute-slice route-slice final-slice gds-slice cts-top groute-top route-top final-top gds-top \
        eco-slice eco-top views-top handoff signoff signoff-slice signoff-top scan-check flat-timing flat-timing-bad own-checks own-shift own-shift-cut own-reset own-vt own-channels proof-tables pictures pictures-routed pictures-spares \
        ci-flow equivalence-slice early ci-tests ci-slice-function ci-top-function ci-layout FORCE

# every landing: model and script tests, the function checks and coverage of both levels (coverage
# since RTL freeze) and the top's mutants, the slice through placement with its checks and
# equivalence, and the constraints of both levels; the four groups run side by side
CI_MUTANT_THREADS ?= 12
test:
	$(MAKE) -j 4 --output-sync=target ci-tests ci-slice-function ci-top-function ci-layout

ci-tests:
	python3 -m pytest -q model tests

ci-slice-function:
	signoff run signoff/cfe_slice.toml --only lock,design,bench,coverage --out build/signoff-ci/cfe_slice -j 2
ci-top-function:
	signoff run signoff/cfe_top.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/cfe_top -j $(CI_MUTANT_THREADS)
ci-layout:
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
cts-slice: $(SLICE)/cts.odb
groute-slice: $(SLICE)/groute.odb
route-slice: $(SLICE)/route.odb
final-slice: $(SLICE)/final.odb
gds-slice: $(SLICE)/final.gds
eco-slice: $(SLICE)/eco.odb
cts-top: $(TOP)/cts.odb
groute-top: $(TOP)/groute.odb
route-top: $(TOP)/route.odb
final-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds
eco-top: $(TOP)/eco.odb
views-top: $(TOP)/views/cfe_top.lef
pictures: $(SLICE)/place.png $(TOP)/place.png
pictures-spares: doc/images/cfe_slice_spares.png doc/images/cfe_top_spares.png
pictures-routed: doc/images/cfe_slice_routed.png doc/images/cfe_top_routed.png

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

# layout stages of one level: floorplan, power grid, scan flops, placement; the top's placement also reads
# the slice's chain lengths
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
	$$(call stamp,$$@,$(2)/scan.odb $(4) flow/scripts/place.tcl flow/scripts/spares.tcl $(call STAGE_SCRIPTS,$(1)))
$(2)/place.odb: $(2)/place.hash
	$$(call layout,$(1),$(2),flow/scripts/place.tcl) > $(2)/place.log 2>&1

$(2)/place.png: $(2)/place.odb
	DESIGN=$(1) BUILD=$(2) STAGE=place QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/picture.tcl > $(2)/picture.log 2>&1

# clock tree with repair behind it, global route, detailed route, fill and the final database
$(2)/cts.hash: $(2)/place.odb FORCE
	$$(call stamp,$$@,$(2)/place.odb flow/scripts/cts.tcl $(call STAGE_SCRIPTS,$(1)))
$(2)/cts.odb: $(2)/cts.hash
	$$(call layout,$(1),$(2),flow/scripts/cts.tcl) > $(2)/cts.log 2>&1

$(2)/groute.hash: $(2)/cts.odb FORCE
	$$(call stamp,$$@,$(2)/cts.odb flow/scripts/groute.tcl $(call STAGE_SCRIPTS,$(1)))
$(2)/groute.odb: $(2)/groute.hash
	$$(call layout,$(1),$(2),flow/scripts/groute.tcl) > $(2)/groute.log 2>&1
	grep overflow $(2)/reports/groute_summary.txt

$(2)/route.hash: $(2)/groute.odb FORCE
	$$(call stamp,$$@,$(2)/groute.odb flow/scripts/droute.tcl $(call STAGE_SCRIPTS,$(1)))
$(2)/route.odb: $(2)/route.hash
	$$(call layout,$(1),$(2),flow/scripts/droute.tcl) > $(2)/droute.log 2>&1
endef

# timing ECO on the routed database for the last misses, then fill, the final database and the GDS;
# the top's also read the slice's abstract, views and GDS, from the folder that $(5) names
define finish
$(2)/eco.hash: $(2)/route.odb $(3) FORCE
	$$(call stamp,$$@,$(2)/route.odb $(3) flow/scripts/eco.tcl $(call STAGE_SCRIPTS,$(1)))
$(2)/eco.odb: $(2)/eco.hash
	SLICE=$(5) $$(call layout,$(1),$(2),flow/scripts/eco.tcl) > $(2)/eco.log 2>&1

$(2)/final.hash: $(2)/eco.odb FORCE
	$$(call stamp,$$@,$(2)/eco.odb flow/scripts/final.tcl $(call STAGE_SCRIPTS,$(1)))
$(2)/final.odb: $(2)/final.hash
	SLICE=$(5) $$(call layout,$(1),$(2),flow/scripts/final.tcl) > $(2)/final.log 2>&1
$(2)/final.def $(2)/final.v $(2)/final.spef: $(2)/final.odb
	@:

$(call stream,$(1),$(2),$(3),$(4),$(5))
endef

# GDS: cells and macros merged into the routed DEF by KLayout, then pin shapes copied onto their metal;
# and the picture of the routed level
define stream
$(2)/final.gds: $(2)/final.odb $(2)/final.def $(4) flow/scripts/pins.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --lef-files $(PLATFORM_LEFS) $(abspath $(3)) --reference-dir $(2) > $(2)/gds.log 2>&1
	cd $(2) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=final.def \
	  -rd in_files="$(PLATFORM_GDS) $(abspath $(4))" -rd seal_file= -rd layer_map= -rd tech_file=klayout.lyt \
	  -rd out_file=merged.gds -r $(FLOW_HOME)/util/def2stream.py >> gds.log 2>&1
	klayout -zz -rd input=$(2)/merged.gds -rd output=$$@ -rd top=$(1) -r flow/scripts/pins.py >> $(2)/gds.log 2>&1

$(2)/final.png: $(2)/final.def
	SLICE=$(5) DESIGN=$(1) BUILD=$(2) STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/picture.tcl > $(2)/picture_final.log 2>&1
endef
PLATFORM := $(FLOW_HOME)/platforms/asap7
PLATFORM_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach memory,fakeram_256x64 fakeram7_256x32 fakeregfile_128x64,$(PLATFORM)/lef/$(memory).lef)
PLATFORM_GDS := $(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(eval $(call stages,cfe_slice,$(SLICE)))
$(eval $(call stages,cfe_top,$(TOP),$(SLICE)/views/cfe_slice.lef,$(SLICE)/reports/scan_chains.txt))
$(eval $(call finish,cfe_slice,$(SLICE),,,$(SLICE)))
$(eval $(call finish,cfe_top,$(TOP),$(SLICE)/views/cfe_slice.lef,$(SLICE)/final.gds,$(SLICE)))

# timing views and abstract of a routed level for the one above, one corner a session
define views
$(2)/views.hash: $(2)/final.odb FORCE
	$$(call stamp,$$@,$(2)/final.odb flow/scripts/views.tcl $(call STAGE_SCRIPTS,$(1)))
$(2)/views/$(1).lef: $(2)/views.hash
	mkdir -p $(2)/views
	SLICE=$(3) $$(call layout,$(1),$(2),flow/scripts/views.tcl,slow SS) > $(2)/views_SS.log 2>&1
	SLICE=$(3) $$(call layout,$(1),$(2),flow/scripts/views.tcl,typical TT) > $(2)/views_TT.log 2>&1
	SLICE=$(3) $$(call layout,$(1),$(2),flow/scripts/views.tcl,fast FF) > $(2)/views_FF.log 2>&1
$(2)/views/$(1)_SS.lib $(2)/views/$(1)_TT.lib $(2)/views/$(1)_FF.lib $(2)/views/$(1).sdc: $(2)/views/$(1).lef
endef
$(eval $(call views,cfe_slice,$(SLICE),$(SLICE)))
$(eval $(call views,cfe_top,$(TOP),$(SLICE)))

# hand-off: layout, abstract, timing views, netlist, parasitics and constraints of each level, and at the
# top the flat timing reports across both levels; $(3) is the hand-off folder
define handoff
$(3)/$(1).gds: $(2)/final.gds $(2)/views/$(1).lef $(4)
	rm -rf $(3) && mkdir -p $(3)
	cp $(2)/final.gds $(3)/$(1).gds
	cp $(2)/views/$(1).lef $(2)/views/$(1)_SS.lib $(2)/views/$(1)_TT.lib $(2)/views/$(1)_FF.lib $(2)/views/$(1).sdc $(3)/
	cp $(2)/final.v $(3)/$(1).v
	cp $(2)/final.spef $(3)/$(1).spef
	$(if $(4),mkdir -p $(3)/flat && cp $(2)/reports/flat.txt $(2)/reports/flat_*.txt $(3)/flat/)
	cd $(3) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
endef
$(eval $(call handoff,cfe_slice,$(SLICE),build/handoff/cfe_slice))
$(eval $(call handoff,cfe_top,$(TOP),build/handoff/cfe_top,$(TOP)/reports/flat.txt))
handoff: build/handoff/cfe_slice/cfe_slice.gds build/handoff/cfe_top/cfe_top.gds

doc/images/%_routed.png: build/%/final.png
	mkdir -p doc/images
	cp $< $@

# placed levels with their spare islands marked; the slice's abstract gives the top its slices
doc/images/cfe_slice_spares.png: $(SLICE)/place.odb flow/spares_picture.py
	mkdir -p doc/images
	$(PYTHON_EXE) flow/spares_picture.py $(SLICE)/place.def $@ --marker 3 --width 1200 $(PLATFORM_LEFS:%=--lef %)
doc/images/cfe_top_spares.png: $(TOP)/place.odb $(SLICE)/views/cfe_slice.lef flow/spares_picture.py
	mkdir -p doc/images
	$(PYTHON_EXE) flow/spares_picture.py $(TOP)/place.def $@ --marker 8 --width 1600 $(PLATFORM_LEFS:%=--lef %) --lef $(SLICE)/views/cfe_slice.lef

# whole sign-off of each level, one after the other; the slice first, since the top reads its run. The
# design is released from this run, so the release bars hold (--release, which cannot be combined with
# --record or --only: record figures with SIGNOFF_FLAGS=--record).
SIGNOFF_FLAGS ?= --release
signoff-slice: $(SLICE)/final.gds $(SLICE)/views/cfe_slice.lef
	mkdir -p build/signoff
	signoff run signoff/cfe_slice.toml $(SIGNOFF_FLAGS) --out build/signoff/cfe_slice -j $(SIGNOFF_THREADS) > build/signoff/cfe_slice.log 2>&1; \
	  status=$$?; tail -3 build/signoff/cfe_slice.log; exit $$status
signoff-top: $(TOP)/final.gds $(SLICE)/final.gds
	mkdir -p build/signoff
	signoff run signoff/cfe_top.toml $(SIGNOFF_FLAGS) --out build/signoff/cfe_top -j $(SIGNOFF_THREADS) > build/signoff/cfe_top.log 2>&1; \
	  status=$$?; tail -3 build/signoff/cfe_top.log; exit $$status

# the project's own checks, then the whole sign-off of each level and the hand-off views; every step
# runs even where an earlier one fails. An ECO on this design has targets of its own (eco/eco.mk).
SIGNOFF_STEPS = ci-flow equivalence-slice scan-check flat-timing flat-timing-bad own-checks proof-tables signoff-slice signoff-top \
  handoff
signoff:
	status=0; for target in $(SIGNOFF_STEPS); do \
	  $(MAKE) $$target || { echo "make signoff: $$target failed"; status=1; }; \
	done; exit $$status

# scan chains and the scan enable tree of the routed levels
scan-check: $(SLICE)/final.odb $(TOP)/final.odb
	python3 flow/check_scan.py cfe_slice $(SLICE) > $(SLICE)/reports/scan_check.txt; status=$$?; cat $(SLICE)/reports/scan_check.txt; exit $$status
	python3 flow/check_scan.py cfe_top $(TOP) > $(TOP)/reports/scan_check.txt; status=$$?; cat $(TOP)/reports/scan_check.txt; exit $$status

# flat timing across both levels, one corner and mode a session; $(2) is the top's folder and $(3) the
# slice's. flat.txt keeps the verdicts, failed ones too, and the check passes on a pass from every run.
FLAT_RUNS = SS_func SS_shift TT_func FF_func FF_shift
define flat
$(2)/reports/flat.txt: $(3)/final.odb $(3)/final.spef $(2)/final.odb flow/scripts/flat.tcl
	for run in $(FLAT_RUNS); do \
	  code=$$$${run%_*}; mode=$$$${run#*_}; corner=$$$$(case $$$$code in SS) echo slow;; TT) echo typical;; *) echo fast;; esac); \
	  SLICE=$(3) FLAT_MODE=$$$$mode $$(call layout,cfe_top,$(2),flow/scripts/flat.tcl,$$$$corner $$$$code) > $(2)/flat_$$$$run.log 2>&1; \
	  grep -h "^FLAT" $(2)/flat_$$$$run.log || echo "FLAT FAIL $$$$run: no verdict"; \
	done > $$@.new
	mv $$@.new $$@
$(1): $(2)/reports/flat.txt
	cat $$<
	test $$$$(grep -c '^FLAT PASS' $$<) -eq $(words $(FLAT_RUNS)) && ! grep -q '^FLAT FAIL' $$<
endef
$(eval $(call flat,flat-timing,$(TOP),$(SLICE)))

# the flat check on constraints that cannot be met must fail
flat-timing-bad: $(SLICE)/final.odb $(TOP)/final.odb
	if FLAT_MODE=func FLAT_TAG=bad FLAT_SDC=tests/cases/flat_bad/cfe_top.sdc $(call layout,cfe_top,$(TOP),flow/scripts/flat.tcl,slow SS) > $(TOP)/flat_bad.log 2>&1; \
	  then echo "flat check passed a bad input"; exit 1; else grep -h "^FLAT" $(TOP)/flat_bad.log; fi

# own checks of the routed levels: scan shift, control outputs after reset, threshold flavours, channels
OWN := build/own_checks

own-checks:
	status=0; for check in own-shift own-shift-cut own-reset own-vt own-channels; do $(MAKE) $$check || status=1; done; exit $$status

own-shift: $(SLICE)/final.v $(TOP)/final.v $(SIMULATION_INPUTS)
	mkdir -p $(OWN)
	python3 flow/check_shift.py cfe_slice > $(OWN)/shift_cfe_slice.txt; status=$$?; \
	  python3 flow/check_shift.py cfe_top > $(OWN)/shift_cfe_top.txt || status=1; \
	  cat $(OWN)/shift_cfe_slice.txt $(OWN)/shift_cfe_top.txt; exit $$status

# the shift check must fail on a copy of the routed slice whose chain 1 is cut at its first flop, and on a
# copy of the routed top whose chain 0 is cut at the first flop of its band segment
own-shift-cut: $(SLICE)/final.v $(TOP)/final.v $(SIMULATION_INPUTS)
	mkdir -p $(OWN)
	python3 flow/check_shift.py cfe_slice --cut-chain 1 > $(OWN)/shift_cut.txt; status=$$?; cat $(OWN)/shift_cut.txt; \
	  test $$status -eq 1 && grep -q '^chain 1: no output' $(OWN)/shift_cut.txt
	python3 flow/check_shift.py cfe_top --cut-chain 0 > $(OWN)/shift_cut_top.txt; status=$$?; cat $(OWN)/shift_cut_top.txt; \
	  test $$status -eq 1 && grep -q '^chain 0: no output' $(OWN)/shift_cut_top.txt

own-reset: $(SLICE)/final.v $(SIMULATION_INPUTS)
	mkdir -p $(OWN)
	python3 flow/check_reset.py cfe_top rtl > $(OWN)/reset_cfe_top.txt; status=$$?; \
	  python3 flow/check_reset.py cfe_slice netlist > $(OWN)/reset_cfe_slice.txt || status=1; \
	  cat $(OWN)/reset_cfe_top.txt $(OWN)/reset_cfe_slice.txt; exit $$status

own-vt: $(SLICE)/final.def $(TOP)/final.def
	mkdir -p $(OWN)
	python3 flow/check_vt.py $(SLICE)/final.def > $(OWN)/vt_cfe_slice.txt; status=$$?; \
	  python3 flow/check_vt.py $(TOP)/final.def > $(OWN)/vt_cfe_top.txt || status=1; \
	  cat $(OWN)/vt_cfe_slice.txt $(OWN)/vt_cfe_top.txt; exit $$status

own-channels: $(TOP)/final.def $(SLICE)/views/cfe_slice.lef
	mkdir -p $(OWN)
	python3 flow/check_floorplan.py cfe_top $(TOP) --def $(TOP)/final.def > $(OWN)/floorplan_cfe_top.txt; status=$$?; \
	  cat $(OWN)/floorplan_cfe_top.txt; exit $$status

# no table word reaches a slice while a link may still start an event or is inside one. Only a
# full proof passes, and a counterexample, a time-out or an undecided run fails.
PROOF := build/formal
proof-tables:
	mkdir -p $(PROOF)
	cd formal && sby -f -d $(abspath $(PROOF))/table_load table_load.sby > $(abspath $(PROOF))/table_load.log 2>&1; \
	  status=$$?; grep -h 'summary\|DONE' $(abspath $(PROOF))/table_load.log | tail -6; exit $$status

# the slice through global placement, held to its constraints, macros and supplies
ci-flow: $(SLICE)/place.odb
	$(call layout,cfe_slice,$(SLICE),flow/scripts/checks.tcl) > $(SLICE)/checks.log 2>&1 || { tail -20 $(SLICE)/checks.log; exit 1; }
	tail -12 $(SLICE)/checks.log
	python3 flow/check_floorplan.py cfe_slice $(SLICE)

equivalence-slice: $(SLICE)/place.odb
	$(call equivalence,cfe_slice,$(SLICE)/equivalence,$(SLICE)/place.v,$(SLICE_FILES),$(SLICE)/stages)

# constraints and taps of both levels, on the placed DEF or, for a level not placed, the netlist
early: $(SLICE)/place.odb $(TOP)/early/synth.v
	signoff run signoff/cfe_slice.toml -j 2 --early $(SLICE)/place.def
	if [ -f $(TOP)/place.def ]; then database=$(TOP)/place.def; else database=$(TOP)/early/synth.v; fi; \
	  signoff run signoff/cfe_top.toml -j 2 --early $$database

# the top's netlist for the early checks, with the slice a black box of its RTL's ports, so that
# these checks need no routed slice
$(TOP)/early/synth.hash: FORCE
	$(call stamp,$@,$(TOP_FILES) flow/constraints/cfe_top.sdc $(SYNTHESIS_INPUTS),$(TOP_FILES))
$(TOP)/early/synth.v: $(TOP)/early/synth.hash
	$(call synthesize,cfe_top,$(TOP)/early,flow/constraints/cfe_top.sdc,$(TOP_FILES),cfe_slice) > $(TOP)/early/synth.log 2>&1

include eco/eco.mk
