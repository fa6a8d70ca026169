set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
lassign $::env(CORNERS) corner code
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "flow/constraints/cfe_top.sdc"}]
set slice [expr {[info exists ::env(SLICE)] && $::env(SLICE) ne "" ? $::env(SLICE) : "build/cfe_slice"}]
set tag [expr {[info exists ::env(FLAT_TAG)] ? $::env(FLAT_TAG) : "${code}_$mode"}]

# both levels as netlists, the slices with their own parasitics
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour_tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour_tag}_1x_220121a.lef
}
set memory_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
foreach memory $memory_masters {
  read_lef $platform/lef/$memory.lef
}
define_corners $corner
foreach flavour {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${code}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${code}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${code}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${code}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${code}_nldm_220123.lib
}
foreach memory $memory_masters {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_verilog $slice/final.v
read_verilog $build/final.v
link_design -hier cfe_top

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_spef $build/final.spef
foreach index {0 1 2 3 4 5 6 7} {
  read_spef -path u_slice_$index $slice/final.spef
}
read_sdc $sdc

# paths across the slice boundary first, then all
report_checks -path_delay max -through [get_pins u_slice_*/*] -group_path_count 10 -digits 1 > $build/reports/flat_${tag}_boundary_setup.txt
report_checks -path_delay min -through [get_pins u_slice_*/*] -group_path_count 10 -digits 1 > $build/reports/flat_${tag}_boundary_hold.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/reports/flat_${tag}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/reports/flat_${tag}_hold.txt
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]

# scan_en is free in shift, and its tree to the scan muxes and clock gates must be timed there against each clock
set enable_slack {}
if {$mode eq "shift"} {
  report_checks -path_delay max -from [get_ports scan_en] -group_path_count 4 -digits 1 > $build/reports/flat_${tag}_scan_enable.txt
  report_checks -path_delay min -from [get_ports scan_en] -group_path_count 4 -digits 1 >> $build/reports/flat_${tag}_scan_enable.txt
  foreach clock {clk hclk} {
    foreach delay {max min} {
      set paths [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $delay -group_path_count 1]
      lappend enable_slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    }
  }
}

# clock arrival at the registers on each side of a slice's data pins: the band's registers that drive or
# take them, and the slice's own port registers behind them; the top's tree balances the two (slice budget)
proc register_clock_pins {endpoints} {
  set result {}
  foreach pin $endpoints {
    set instance [get_cells -of_objects $pin]
    if {[regexp {^S?DFF|^SDF} [get_property [get_lib_cells -of_objects $instance] name]]} {
      foreach clock_pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {[get_property $clock_pin is_clock]} {
          lappend result $clock_pin
        }
      }
    }
  }
  return $result
}

proc mean_and_span {pins property} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    error "no clock arrival on [llength $pins] pins"
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [list [expr {$sum / [llength $values]}] [lindex $sorted 0] [lindex $sorted end] [llength $values]]
}

set report [open $build/reports/flat_${tag}_port_clocks.txt w]
puts $report [format "%-10s %8s %8s %8s %8s %8s %8s %8s %8s" slice band_mean band_min band_max slice_mean slice_min slice_max difference insertion]
set worst_difference 0.0
set worst_insertion 0.0
foreach index {0 1 2 3 4 5 6 7} {
  set instance u_slice_$index
  set band_pins {}
  set slice_pins {}
  foreach pin [get_pins $instance/*] {
    set port [get_property $pin lib_pin_name]
    if {[regexp {^(clk|scan_|rst_n)} $port]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend band_pins {*}[register_clock_pins [get_fanin -to $pin -startpoints_only -flat]]
      lappend slice_pins {*}[register_clock_pins [get_fanout -from $pin -endpoints_only -flat]]
    } else {
      lappend band_pins {*}[register_clock_pins [get_fanout -from $pin -endpoints_only -flat]]
      lappend slice_pins {*}[register_clock_pins [get_fanin -to $pin -startpoints_only -flat]]
    }
  }
  set band_pins [lsort -unique $band_pins]
  set slice_pins [lsort -unique $slice_pins]
  set property [expr {$code eq "FF" ? "arrival_min_rise" : "arrival_max_rise"}]
  lassign [mean_and_span $band_pins $property] band_mean band_min band_max band_count
  lassign [mean_and_span $slice_pins $property] slice_mean slice_min slice_max slice_count
  set pin_arrival [get_property [get_pins $instance/clk] $property]
  set difference [expr {$band_mean - $slice_mean}]
  set insertion [expr {$slice_mean - $pin_arrival}]
  if {abs($difference) > abs($worst_difference)} { set worst_difference $difference }
  if {$insertion > $worst_insertion} { set worst_insertion $insertion }
  puts $report [format "%-10s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $instance \
    $band_mean $band_min $band_max $slice_mean $slice_min $slice_max $difference $insertion]
  puts $report "           registers: $band_count in the band, $slice_count in the slice"
}

# clock arrival at the registers behind the top's ports, the point from which the port budgets count and at
# which the link receivers, the trigger link and the AHB master are to be clocked (integration notes)
puts $report ""
puts $report [format "%-10s %8s %8s %8s %6s" ports mean min max count]
set port_groups {}
foreach port [get_ports ing_*] {
  regexp {^ing_([a-z]+)\[([0-9]+)\]$} [get_full_name $port] -> field bit
  set width [dict get {data 64 event 4 valid 1 last 1 ready 1} $field]
  dict lappend port_groups link[expr {$bit / $width}] $port
}
dict set port_groups output [get_ports out_*]
dict set port_groups ahb [get_ports {ahb_* hresetn}]
dict for {group ports} $port_groups {
  set pins {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend pins {*}[register_clock_pins [get_fanout -from $port -endpoints_only -flat]]
    } else {
      lappend pins {*}[register_clock_pins [get_fanin -to $port -startpoints_only -flat]]
    }
  }
  lassign [mean_and_span [lsort -unique $pins] $property] mean minimum maximum count
  puts $report [format "%-10s %8.1f %8.1f %8.1f %6d" $group $mean $minimum $maximum $count]
}

# the neighbors' clocks may part from that arrival by what the port paths leave: a later launch or an
# earlier capture costs setup, an earlier launch or a later capture costs hold
puts $report ""
puts $report [format "%-10s %12s %12s %12s %12s" ports input_setup input_hold output_setup output_hold]
foreach {group pattern} {ingress {ing_*} output {out_*} ahb {ahb_*}} {
  set inputs [get_ports $pattern -filter "direction == input"]
  set outputs [get_ports $pattern -filter "direction == output"]
  set row {}
  foreach {points from_to delay} [list $inputs -from max $inputs -from min $outputs -to max $outputs -to min] {
    set paths [find_timing_paths $from_to $points -path_delay $delay -group_path_count 1]
    lappend row [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  puts $report [format "%-10s %12s %12s %12s %12s" $group {*}$row]
}
close $report

set file [open $build/reports/flat_${tag}_summary.txt w]
puts $file "corner $code mode $mode"
puts $file "setup_wns_ps [format %.1f $setup_wns]"
puts $file "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $file "hold_wns_ps [format %.1f $hold_wns]"
puts $file "hold_tns_ps [format %.1f [total_negative_slack -min]]"
puts $file "port_clock_difference_ps [format %.1f $worst_difference]"
puts $file "slice_insertion_ps [format %.1f $worst_insertion]"
if {$mode eq "shift"} {
  puts $file "scan_enable_slack_ps clk setup [lindex $enable_slack 0] hold [lindex $enable_slack 1] hclk setup [lindex $enable_slack 2] hold [lindex $enable_slack 3]"
}
close $file

# the tree difference between the two sides of a slice's ports is budgeted at 50 ps (physical plan)
set failures {}
if {$setup_wns < 0} { lappend failures "setup [format %.1f $setup_wns] ps" }
if {$hold_wns < 0} { lappend failures "hold [format %.1f $hold_wns] ps" }
if {$mode eq "func" && abs($worst_difference) > 50.0} { lappend failures "port clock difference [format %.1f $worst_difference] ps" }
foreach slack $enable_slack {
  if {$slack eq "none"} {
    lappend failures "no timed path from scan_en to one of the clocks"
  } elseif {$slack < 0} {
    lappend failures "scan_en $slack ps"
  }
}
if {[llength $failures] > 0} {
  puts "FLAT FAIL $code $mode: [join $failures {, }]"
  exit 1
}
puts "FLAT PASS $code $mode"
