# ============================================================================
# gate_enables.tcl  Setup and hold at every clock-gate enable
# ============================================================================

# The routed layout of the flow with its SPEF, both modes at slow and fast.
# CHECK_EXTRA_SDC adds a constraint file to the functional mode. Exit 0
# pass, 1 fail, 2 when the check could not run.

source flow/common.tcl

if {[catch {
  open_stage final
  if {[info exists ::env(CHECK_EXTRA_SDC)]} {
    load_modes $::env(CHECK_EXTRA_SDC)
  } else {
    load_modes
  }
  foreach scene {slow fast shift_slow shift_fast} {
    read_spef -corner $scene $build/final/$top.spef
  }
} message]} {
  puts "ERROR gate enables could not run: $message"
  exit 2
}

# Enable pins
set gates [get_pins -hierarchical */GATE]
if {[llength $gates] == 0} {
  puts "ERROR gate enables could not run: no clock-gate enable pin"
  exit 2
}

puts "Clock-gate enables, extracted wires, propagated clocks, [llength $gates] gates"
puts [format "%-11s %-6s %9s  %s" scene check "slack ns" endpoint]
set problems 0
foreach scene {slow fast shift_slow shift_fast} {
  foreach {delay check} {max setup min hold} {
    set path [lindex [find_timing_paths -to $gates -scenes $scene -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      puts "ERROR gate enables could not run: no $check path at $scene"
      exit 2
    }
    set slack [get_property $path slack]
    set pin   [get_full_name [get_property $path endpoint]]
    puts [format "%-11s %-6s %9.3f  %s" $scene $check $slack $pin]
    if {$slack < 0} {
      puts "FAIL $check: $scene: $slack ns at $pin"
      incr problems
    }
  }
}

if {$problems} {
  puts "gate enable check: $problems failures"
  exit 1
}
puts "gate enable check: every enable met"
exit 0
