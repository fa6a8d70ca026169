set design $::env(DESIGN)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
source flow/settings/$design.tcl
file mkdir $build/reports

# views
set memories {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
if {$design eq "cfe_top"} {
  read_lef build/cfe_slice/views/cfe_slice.lef
}

# setup at SS, hold at FF; a view of the block is written with one corner a session
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow SS fast FF}}]
define_corners {*}[dict keys $corners]
foreach {corner code} $corners {
  foreach flavour {RVT LVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${code}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${code}_nldm_220123.lib
  }
  foreach memory $memories {
    read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
  }
  if {$design eq "cfe_top"} {
    read_liberty -corner $corner build/cfe_slice/views/cfe_slice_$code.lib
  }
}

# cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# the layout reads the constraints with scan_en free, the timing views in functional mode
proc load_design {stage {mode flow}} {
  global build design
  set ::SIGNOFF_MODE $mode
  read_db $build/$stage.odb
  read_sdc flow/constraints/$design.sdc
  source $::platform/setRC.tcl
}
