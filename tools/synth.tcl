set settings [dict create vt {RVT LVT} blackbox {} extra_libs {} threads 4]
foreach {key value} $argv { dict set settings $key $value }
dict for {key value} $settings { set $key $value }

set platform $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
file mkdir $out

# libraries, slow corner; the first one sets the units
foreach flavour $vt {
  set tag [dict get {RVT R LVT L SLVT SL} $flavour]
  foreach group {INVBUF_${flavour}_SS_nldm_220122.lib.gz AO_${flavour}_SS_nldm_211120.lib.gz
                 OA_${flavour}_SS_nldm_211120.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz
                 SEQ_${flavour}_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach memory $memories {
  read_liberty $platform/lib/NLDM/$memory.lib
  read_lef $platform/lef/$memory.lef
}
foreach lib $extra_libs { read_liberty $lib }

# cells
# plain flops only: every one becomes a scan flop in the layout, and only DFFHQN has a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_thread_count $threads

# registers keep their names and stay one for one with the source, for the checks against the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set boxes {}
foreach module $blackbox { lappend boxes -blackbox $module }
read_rtl -top $top {*}$boxes {*}$files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
write_netlist $out/synth.v
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
