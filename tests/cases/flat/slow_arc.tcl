lassign $argv source pin delta target
set channel [open $source]
set lines [split [read $channel] \n]
close $channel
if {[lsearch -regexp $lines {^\s*time_unit\s*:\s*"1ps"}] < 0} {
  error "slow_arc: $source is not in ps"
}

# PIN GROUP
set start [lsearch -exact [lmap line $lines { string trim $line }] "pin(\"$pin\") \{"]
if {$start < 0} {
  error "slow_arc: no pin $pin in $source"
}

# DELAY TABLES
# Every cell_rise and cell_fall table of the pin is raised by the same amount.
set depth 0
set table ""
set changed 0
for {set index $start} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*(cell_rise|cell_fall)\(} $line]} {
    set table [string trim $line]
  }
  if {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
    set numbers [lmap number [split $numbers ,] { format %.5f [expr {$number + $delta}] }]
    lset lines $index "$head[join $numbers ,]$tail"
    set table ""
    incr changed
  }
  incr depth [expr {[string length $line] - [string length [string map {"\{" ""} $line]]}]
  incr depth [expr {[string length [string map {"\}" ""} $line]] - [string length $line]}]
  if {$index > $start && $depth <= 0} break
}
if {!$changed} {
  error "slow_arc: pin $pin has no delay table"
}

set channel [open $target w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "slow_arc: $changed delay tables of $pin raised by $delta ps in $target"
