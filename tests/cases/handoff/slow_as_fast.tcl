# Deliberate bad input: the slow model passed off as this corner's, as a session with every corner loaded
# writes the fast view, which must break the corner order of the clock-to-output figures
set stream [open $lib]
set text [read $stream]
close $stream
# The library line follows the generator's comment, so the pattern is anchored at a line start
if {![regsub -line {^library \(siov_engine_\w+\)} $text "library (siov_engine_$corner)" text]} {
  error "slow_as_fast: no library name in $lib"
}
set lib [file join $::env(HANDOFF_TEST) slow_as_fast.lib]
set stream [open $lib w]
puts -nonewline $stream $text
close $stream
puts "slow_as_fast: the slow model renamed siov_engine_$corner, read from $lib"
