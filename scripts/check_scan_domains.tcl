# Scan chain domain check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/checks.tcl
source $root/flow/scan.tcl
set platform $::env(PLATFORM_DIR)

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::flow::setup(vts) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::flow::setup(macros) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
puts "check: $::env(CHECK_DEF)"

# Apply a bad case's edit
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "check: with the edit $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

# Walk the chains as the scan stage does
check_scan_domains
puts "PASS scan domains"
