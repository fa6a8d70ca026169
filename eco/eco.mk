# an ECO on the released design: a change of the RTL and testbench, as patches in eco/, taken on the
# closed slice's routed database, and the top over it. With no patch in eco/ the targets rebuild the
# released design through the change stage, which then finds nothing to change.

# keep the default goal of the Makefile that includes this file, wherever the include stands
eco_default_goal := $(.DEFAULT_GOAL)

ECO ?= build/eco
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_CASES := tests/cases
ECO_TREE := $(ECO)/design
ECO_SLICE := $(ECO)/cfe_slice
ECO_TOP := $(ECO)/cfe_top
ECO_SLICE_FILES = $(SLICE_FILES:%=$(ECO_TREE)/%)
ECO_SOURCES := $(sort $(shell find rtl tb tests/cases -type f 2>/dev/null))

.PHONY: eco-bench eco-slice-change eco-top-change flat-timing-eco scan-check-eco own-checks-eco \
        equivalence-eco signoff-slice-eco signoff-top-eco handoff-eco signoff-eco

# patched copy of the RTL, the testbench and the cases; the frozen design's files stay as they are
$(ECO)/design.hash: FORCE
	$(call stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES))
$(ECO_TREE)/patched: $(ECO)/design.hash
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)/tests
	cp -r rtl tb $(ECO_TREE)/
	cp -r tests/cases $(ECO_TREE)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_TREE) < $$patch || exit 1; done
	touch $@

# The bench's runs and those that a patch adds in tb/runs_eco.txt. A run passes when the simulator
# exits 0 and its last line is BENCH PASS. The workload's event time must meet 300 + 1024 / L cycles.
eco-bench: $(ECO_TREE)/patched
	rm -rf $(ECO)/logs
	mkdir -p $(ECO)/logs
	cd $(ECO_TREE) && { ls rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv; cat tb/bench.f; } > files.f
	cd $(ECO_TREE) && cat tb/runs.txt $$(ls tb/runs_eco.txt 2>/dev/null) > runs.txt
	cd $(ECO_TREE) && status=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+test=//; s/ .*//'); \
	    log=../logs/run.$$name.log; \
	    start=$$(date +%s); \
	    $(CURDIR)/tools/simulate.sh files.f cfe_top_tb $$log $$args +cases=$(ECO_CASES) +period_ns=1 < /dev/null; \
	    code=$$?; \
	    verdict=$$(grep -v '^FIGURE ' $$log | tail -1); \
	    if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
	      verdict="BENCH FAIL"; status=1; \
	    fi; \
	    printf '%-24s %-12s %s s\n' "$$name" "$$verdict" "$$(( $$(date +%s) - start ))"; \
	  done < runs.txt; \
	  cycles=$$(sed -n 's/^FIGURE event_cycles //p' ../logs/run.workload.log | tail -1); \
	  lanes=$$(sed -n 's/^FIGURE lanes //p' ../logs/run.workload.log | tail -1); \
	  if [ -z "$$cycles" ] || [ -z "$$lanes" ]; then \
	    echo "event time: no figure in the workload run"; status=1; \
	  else \
	    budget=$$((300 + 1024 / lanes)); \
	    echo "event time $$cycles cycles against $$budget cycles (L = $$lanes)"; \
	    awk "BEGIN { exit !($$cycles <= $$budget) }" || status=1; \
	  fi; \
	  exit $$status

# synthesis of the patched slice by the closed slice's script
$(ECO_SLICE)/synth.hash: $(ECO_TREE)/patched FORCE
	$(call stamp,$@,$(ECO_SLICE_FILES) flow/constraints/cfe_slice.sdc $(SYNTHESIS_INPUTS),$(SLICE_FILES))
$(ECO_SLICE)/synth.v: $(ECO_SLICE)/synth.hash
	$(call synthesize,cfe_slice,$(ECO_SLICE),flow/constraints/cfe_slice.sdc,$(ECO_SLICE_FILES)) > $(ECO_SLICE)/synth.log 2>&1

# The change on the closed slice's routed database. The new netlist takes the closed chains first, so
# that only the changed logic differs; its cells alone are placed and routed.
$(ECO_SLICE)/change.hash: $(SLICE)/final.odb $(ECO_SLICE)/synth.v FORCE
	$(call stamp,$@,$(SLICE)/final.odb $(SLICE)/final.v $(ECO_SLICE)/synth.v flow/scan_netlist.py flow/scripts/change.tcl $(call STAGE_SCRIPTS,cfe_slice))
$(ECO_SLICE)/route.odb: $(ECO_SLICE)/change.hash
	mkdir -p $(ECO_SLICE)/reports
	cp $(SLICE)/reports/scan_chains.txt $(ECO_SLICE)/reports/
	python3 flow/scan_netlist.py $(SLICE)/final.v $(ECO_SLICE)/synth.v $(ECO_SLICE)/scan.v > $(ECO_SLICE)/change.log 2>&1
	CLOSED=$(SLICE) NETLIST=$(ECO_SLICE)/scan.v $(call layout,cfe_slice,$(ECO_SLICE),flow/scripts/change.tcl) >> $(ECO_SLICE)/change.log 2>&1
	cat $(ECO_SLICE)/reports/change_summary.txt

$(eval $(call finish,cfe_slice,$(ECO_SLICE),,,$(SLICE)))
$(eval $(call views,cfe_slice,$(ECO_SLICE),$(SLICE)))

# the top's closed layout over the changed slice's abstract, views and GDS; its netlist is unchanged
$(ECO_TOP)/change.hash: $(TOP)/final.def $(ECO_SLICE)/views/cfe_slice.lef FORCE
	$(call stamp,$@,$(TOP)/final.def $(ECO_SLICE)/views/cfe_slice.lef flow/scripts/change.tcl $(call STAGE_SCRIPTS,cfe_top))
$(ECO_TOP)/route.odb: $(ECO_TOP)/change.hash
	mkdir -p $(ECO_TOP)/reports
	cp $(TOP)/reports/scan_chains.txt $(ECO_TOP)/reports/
	SLICE=$(ECO_SLICE) CLOSED=$(TOP) $(call layout,cfe_top,$(ECO_TOP),flow/scripts/change.tcl) > $(ECO_TOP)/change.log 2>&1

$(eval $(call finish,cfe_top,$(ECO_TOP),$(ECO_SLICE)/views/cfe_slice.lef,$(ECO_SLICE)/final.gds,$(ECO_SLICE)))
$(eval $(call views,cfe_top,$(ECO_TOP),$(ECO_SLICE)))

eco-slice-change: $(ECO_SLICE)/final.gds $(ECO_SLICE)/views/cfe_slice.lef
eco-top-change: $(ECO_TOP)/final.gds $(ECO_TOP)/views/cfe_top.lef

# checks of the ECO design, as for the closed one
$(eval $(call flat,flat-timing-eco,$(ECO_TOP),$(ECO_SLICE)))

scan-check-eco: $(ECO_SLICE)/final.odb $(ECO_TOP)/final.odb
	python3 flow/check_scan.py cfe_slice $(ECO_SLICE) > $(ECO_SLICE)/reports/scan_check.txt; status=$$?; cat $(ECO_SLICE)/reports/scan_check.txt; exit $$status
	python3 flow/check_scan.py cfe_top $(ECO_TOP) > $(ECO_TOP)/reports/scan_check.txt; status=$$?; cat $(ECO_TOP)/reports/scan_check.txt; exit $$status

own-checks-eco: $(ECO_SLICE)/final.v $(ECO_TOP)/final.v $(SIMULATION_INPUTS)
	mkdir -p $(ECO)/own_checks
	status=0; \
	  python3 flow/check_shift.py cfe_slice --build $(ECO) > $(ECO)/own_checks/shift_cfe_slice.txt || status=1; \
	  python3 flow/check_shift.py cfe_top --build $(ECO) > $(ECO)/own_checks/shift_cfe_top.txt || status=1; \
	  python3 flow/check_reset.py cfe_slice netlist --build $(ECO) > $(ECO)/own_checks/reset_cfe_slice.txt || status=1; \
	  python3 flow/check_vt.py $(ECO_SLICE)/final.def > $(ECO)/own_checks/vt_cfe_slice.txt || status=1; \
	  python3 flow/check_vt.py $(ECO_TOP)/final.def > $(ECO)/own_checks/vt_cfe_top.txt || status=1; \
	  python3 flow/check_floorplan.py cfe_top $(ECO_TOP) --def $(ECO_TOP)/final.def --slice-lef $(ECO_SLICE)/views/cfe_slice.lef \
	    > $(ECO)/own_checks/floorplan_cfe_top.txt || status=1; \
	  cat $(ECO)/own_checks/*.txt; exit $$status

# the ECO netlist against the patched RTL
equivalence-eco: $(ECO_SLICE)/final.v $(ECO_TREE)/patched
	$(call equivalence,cfe_slice,$(ECO_SLICE)/equivalence,$(ECO_SLICE)/final.v,$(ECO_SLICE_FILES),$(ECO_SLICE)/stages)

# The ECO design is the release: its levels are signed off under the release bars, where an open item
# fails (--release, which cannot be combined with --record or --only).
ECO_SIGNOFF_FLAGS ?= --release
signoff-slice-eco: $(ECO_SLICE)/final.gds $(ECO_SLICE)/views/cfe_slice.lef $(ECO_TREE)/patched
	mkdir -p build/signoff
	signoff run signoff/cfe_slice_eco.toml $(ECO_SIGNOFF_FLAGS) --out build/signoff/cfe_slice_eco -j $(SIGNOFF_THREADS) > build/signoff/cfe_slice_eco.log 2>&1; \
	  status=$$?; tail -3 build/signoff/cfe_slice_eco.log; exit $$status
signoff-top-eco: $(ECO_TOP)/final.gds $(ECO_SLICE)/final.gds $(ECO_TREE)/patched
	mkdir -p build/signoff
	signoff run signoff/cfe_top_eco.toml $(ECO_SIGNOFF_FLAGS) --out build/signoff/cfe_top_eco -j $(SIGNOFF_THREADS) > build/signoff/cfe_top_eco.log 2>&1; \
	  status=$$?; tail -3 build/signoff/cfe_top_eco.log; exit $$status

$(eval $(call handoff,cfe_slice,$(ECO_SLICE),build/handoff/eco/cfe_slice))
$(eval $(call handoff,cfe_top,$(ECO_TOP),build/handoff/eco/cfe_top,$(ECO_TOP)/reports/flat.txt))
handoff-eco: build/handoff/eco/cfe_slice/cfe_slice.gds build/handoff/eco/cfe_top/cfe_top.gds

# the ECO's own checks, its sign-off and hand-off, in the order of make signoff
ECO_SIGNOFF_STEPS = eco-bench equivalence-eco scan-check-eco flat-timing-eco own-checks-eco signoff-slice-eco \
  signoff-top-eco handoff-eco
signoff-eco:
	status=0; for target in $(ECO_SIGNOFF_STEPS); do \
	  $(MAKE) $$target || { echo "make signoff-eco: $$target failed"; status=1; }; \
	done; exit $$status

# A metal-only change on the closed slice: the edit list in METAL_EDITS rewires its spare cells, and only
# the touched nets are routed again; no cell is added, removed or moved. The rehearsal's list inserts a
# spare buffer and a pair of spare inverters ahead of two register inputs, so the logic stays the RTL's.
# metal-bad runs the stage on a list that gives a net two drivers, and passes only when the stage stops.
METAL ?= build/metal
METAL_EDITS ?= eco/metal/rehearsal.edits
METAL_SLICE := $(METAL)/cfe_slice
.PHONY: metal-slice metal-bad signoff-slice-metal

$(METAL_SLICE)/metal.hash: $(SLICE)/final.odb FORCE
	$(call stamp,$@,$(SLICE)/final.odb $(METAL_EDITS) flow/scripts/metal.tcl $(call STAGE_SCRIPTS,cfe_slice))
$(METAL_SLICE)/final.odb: $(METAL_SLICE)/metal.hash
	mkdir -p $(METAL_SLICE)/reports
	CLOSED=$(SLICE) EDITS=$(METAL_EDITS) $(call layout,cfe_slice,$(METAL_SLICE),flow/scripts/metal.tcl) > $(METAL_SLICE)/metal.log 2>&1 \
	  || { tail -5 $(METAL_SLICE)/metal.log; exit 1; }
	cat $(METAL_SLICE)/reports/metal_summary.txt
$(METAL_SLICE)/final.def $(METAL_SLICE)/final.v $(METAL_SLICE)/final.spef: $(METAL_SLICE)/final.odb
	@:
$(eval $(call stream,cfe_slice,$(METAL_SLICE),,,$(SLICE)))

metal-slice: $(METAL_SLICE)/final.gds

metal-bad: $(SLICE)/final.odb
	rm -rf $(METAL)/bad && mkdir -p $(METAL)/bad/reports
	if CLOSED=$(SLICE) EDITS=tests/eco/metal_two_drivers.edits $(call layout,cfe_slice,$(METAL)/bad,flow/scripts/metal.tcl) \
	    > $(METAL)/bad/metal.log 2>&1; then echo "metal change took a list that gives a net two drivers"; exit 1; fi
	grep 'edit list line' $(METAL)/bad/metal.log
	test ! -e $(METAL)/bad/final.odb

# the metal-only slice against the closed one: base layers, ports, pins and outline frozen, and the logic
# only buffers and inverter pairs apart from the closed netlist
signoff-slice-metal: $(METAL_SLICE)/final.gds
	mkdir -p build/signoff
	signoff run signoff/cfe_slice_metal.toml $(METAL_SIGNOFF_FLAGS) --out build/signoff/cfe_slice_metal -j $(SIGNOFF_THREADS) > build/signoff/cfe_slice_metal.log 2>&1; \
	  status=$$?; tail -3 build/signoff/cfe_slice_metal.log; exit $$status

.DEFAULT_GOAL := $(eco_default_goal)
