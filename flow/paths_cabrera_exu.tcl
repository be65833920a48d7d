# Top level: endpoints that a path delay bounds

# The first stage of each reset synchronizer sits behind an asynchronous pin that set_max_delay
# bounds. The constraint check still lists it as unconstrained, so we drop every listed endpoint
# that has a finite slack, and any endpoint with no slack still fails the stage.
set kept {}
set dropped 0
set listed 0
foreach line [split $problems \n] {
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
    set listed 1
    continue
  }
  if {$listed && [regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [get_property $pin slack_max] < 1e20} {
      incr dropped
      continue
    }
    lappend kept "unconstrained endpoint $name"
    continue
  }
  set listed 0
  if {[string trim $line] ne ""} {
    lappend kept $line
  }
}
set problems [join $kept \n]

set out [open $report a]
puts $out "endpoints bounded by a path delay alone: $dropped"
close $out
