# Clock insertion delay, skew and slew at one corner
# Run: openroad -exit -no_init clock_report.tcl, with CLOCK_ODB, CLOCK_SPEF, CLOCK_CORNER (slow, typical or
# fast), CLOCK_LIBS (the corner's Liberty files) and optionally CLOCK_EDIT (a script that changes the
# database first, for the bad-input test).
set latency_limit 350.0
set skew_limit 80.0
set slew_limit 50.0

foreach name {CLOCK_ODB CLOCK_SPEF CLOCK_CORNER CLOCK_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CLOCK FAIL $name is not set"
    exit 1
  }
}
foreach file [concat $::env(CLOCK_ODB) $::env(CLOCK_SPEF) $::env(CLOCK_LIBS)] {
  if {![file isfile $file]} {
    puts "CLOCK FAIL missing $file"
    exit 1
  }
}
set corner $::env(CLOCK_CORNER)

# Read the design at the corner, with extracted parasitics
read_db $::env(CLOCK_ODB)
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
  source $::env(CLOCK_EDIT)
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc [file join [file dirname [info script]] .. constraints siov_engine.sdc]
read_spef $::env(CLOCK_SPEF)

# Measure the tree without the constraints' 5% on-chip variation derates. With them, the minimum
# arrival is taken early and the maximum late over the whole insertion delay, which adds about 30 ps
# of spread that no two pins of the built tree show. Timing sign-off applies the derates.
unset_timing_derate

# Measure every register and SRAM clock pin of each clock
set failures 0
foreach clock {clk reg_clk} {
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -digits 2
  set text [sta::redirect_string_end]
  set end [string first "fall -> fall" $text]
  set rise [string range $text 0 [expr {$end < 0 ? "end" : $end}]]
  if {![regexp {([-0-9.]+)\s+([-0-9.]+)\s+latency\s+([-0-9.]+)\s+skew} $rise -> low high skew]} {
    puts "CLOCK FAIL $corner $clock: report_clock_latency not understood"
    puts $text
    exit 1
  }
  regexp {\n\s*[-0-9.]+\s+network latency (\S+)} $rise -> early_pin
  regexp {\n\s+([-0-9.]+) network latency (\S+)\n-} $rise -> - late_pin
  set ok [expr {$high <= $latency_limit && $skew <= $skew_limit}]
  if {!$ok} {
    incr failures
  }
  puts [format "CLOCK %-4s %-7s %-7s latency %7.1f to %7.1f ps (limit %.0f), skew %6.1f ps (limit %.0f)" \
    [expr {$ok ? "pass" : "FAIL"}] $corner $clock $low $high $latency_limit $skew $skew_limit]
  puts "     earliest $early_pin"
  puts "     latest   $late_pin"
}
# Read the slew of every pin on the clock networks
# The timer's max slew check leaves out the SDC's limit on clock paths, so each pin is read here.
set pins 0
set over 0
set worst 0.0
set worst_pin ""
foreach net [sta::find_all_clk_nets] {
  set sta_net [get_nets [$net getName]]
  foreach object [concat [get_pins -of_objects $sta_net] [get_ports -quiet -of_objects $sta_net]] {
    set slew [get_property $object slew_max]
    if {![string is double -strict $slew]} {
      puts "CLOCK FAIL $corner: no slew on [get_full_name $object]"
      exit 1
    }
    incr pins
    if {$slew > $slew_limit} {
      incr over
      puts [format "     slew %6.1f ps on %s" $slew [get_full_name $object]]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $object]
    }
  }
}
if {$pins == 0} {
  puts "CLOCK FAIL $corner: no clock network pins found"
  exit 1
}
if {$over} {
  incr failures
}
puts [format "CLOCK %-4s %-7s slew    %d of %d clock network pins over %.0f ps, worst %.1f ps on %s" \
  [expr {$over ? "FAIL" : "pass"}] $corner $over $pins $slew_limit $worst $worst_pin]

if {$failures} {
  puts "CLOCK FAIL $corner: $failures clock checks over their limits"
  exit 1
}
puts "CLOCK PASS $corner"
