# Design setup

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl

# Read the layout tool's hooks, the steps that only its own commands do
if {![info exists ::env(LAYOUT_HOOKS)] || ![file readable $::env(LAYOUT_HOOKS)]} {
  fail "setup: no layout tool hooks in LAYOUT_HOOKS"
}
source $::env(LAYOUT_HOOKS)
set platform $::env(PLATFORM_DIR)

# Read the stage's corners, the slow one alone unless the stage names more
# The macros have only a typical view, which stands in at every corner.
if {![info exists corners]} {
  set corners slow
}
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set process [dict get $::flow::setup(corner_process) $corner]
  if {[llength $corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach vt $::flow::setup(vts) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty {*}$corner_option \
        [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $::flow::setup(macros) {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
}

# Read the design, or the database of the stage before
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::flow::setup(vts) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::flow::setup(macros) {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $::env(NETLIST)
  link_design $::flow::setup(design)
}

# Read the constraints
# An SDC line that names nothing is only a warning to the tool, so stop here instead.
tee -variable sdc_log [list read_sdc $::env(SDC_FILE)]
fail_on_unmatched_constraints $sdc_log

# Leave the scan enable free, so that it gets a buffer tree and shift paths get repaired
# The functional constraints hold it at 0, which would leave all its loads on one unbuffered net.
unset_case_analysis [get_ports $::flow::scan(enable)]

# Set wire models and layers
source $platform/setRC.tcl
foreach {layer resistance} $::flow::setup(top_layer_rc) {
  set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $::flow::setup(dont_use)

# Raise or restore the hold uncertainty at the macros' clock pins, for a repair's extra hold target
# The constraints give every clock pin the same uncertainty, and repair has one margin for all.
proc set_macro_hold_extra {extra} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name $::flow::cts(macro_clock_pins) {
      if {[$inst findITerm $name] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/$name]
      }
    }
  }
  set_clock_uncertainty -hold [expr {$::flow::route(hold_uncertainty) + $extra}] $pins
  puts "hold: [llength $pins] macro clock pins at [expr {$::flow::route(hold_uncertainty) + $extra}] ps"
}

# Raise or restore the hold uncertainty at the clock pins of the registers that input ports feed
# Port delays count from a reference register that the flow and sign-off each pick for themselves,
# so the flow reads the inputs' hold above sign-off by more than on other paths.
proc set_input_hold_extra {extra} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set pins {}
  set names {}
  foreach endpoint [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $endpoint is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$endpoint instance]]
    if {[$inst findITerm CLK] ne "NULL"} {
      dict set names [$inst getName] 1
    }
  }
  foreach name [dict keys $names] {
    lappend pins [get_pins $name/CLK]
  }
  set_clock_uncertainty -hold [expr {$::flow::route(hold_uncertainty) + $extra}] $pins
  puts "hold: [llength $pins] input register clock pins at [expr {$::flow::route(hold_uncertainty) + $extra}] ps"
}
