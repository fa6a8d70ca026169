# threads of one run; runs of the two levels are never started together
THREADS ?= 4

TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null; laypnr -version 2>/dev/null; eqcheck --version 2>/dev/null)

# synthesis: $(call synthesize,top,build folder,sdc,sources,black boxes,extra Liberty)
synthesize = gatesyn tools/synth.tcl top $(1) out $(2) sdc $(3) threads $(THREADS) files "$(4)" blackbox "$(5)" extra_libs "$(6)"
SYNTHESIS_INPUTS = tools/synth.tcl tools/tools.mk
LAYOUT_INPUTS = tools/layout_hooks.tcl
SIMULATION_INPUTS = tools/simulate.sh

# layout stage: $(call layout,design,build folder,script[,corners])
layout = LAYOUT_HOOKS=tools/layout_hooks.tcl DESIGN=$(1) BUILD=$(2) THREADS=$(THREADS) $(if $(4),CORNERS="$(4)") laypnr -exit $(3)

# equivalence of the placed slice with its RTL; scan_en is held at 0 and the scan outputs are left out
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group).lib.gz) $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
EQ_MEMORIES = fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
define equivalence
rm -rf $(2) && mkdir -p $(2)/in
for lib in $(EQ_LIBS) $(EQ_MEMORIES:%=$(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib); do case $$lib in *.gz) zcat $$lib > $(2)/in/$$(basename $$lib .gz);; *) cp $$lib $(2)/in/;; esac; done
gatesyn ref --top $(1) $(foreach lib,$(EQ_LIBS) $(EQ_MEMORIES:%=$(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib),--lib $(lib)) \
  --remove-port scan_out --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1
python3 flow/remove_ports.py scan_out < $(3) > $(2)/in/net.v
cp -r $(5) $(2)/in/stages
sed -e 's|@TOP@|$(1)|g' -e "s|@LIBS@|$$(cd $(2) && ls in/*.lib | sed 's/.*/"&"/' | paste -sd, -)|" \
  -e 's|@THREADS@|$(THREADS)|g' tools/eqcheck_slice.yaml > $(2)/job.yaml
cd $$(realpath $(2)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef
