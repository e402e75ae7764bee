set failed 0

proc item {name pass figure} {
  global failed
  if {!$pass} {
    incr failed
  }
  puts [format "%-4s  %s: %s" [expr {$pass ? "PASS" : "FAIL"}] $name $figure]
}

# DESIGN
# Only the netlist and the Liberty of its cells are read: no database, no
# parasitics and no file of the flow or the signoff command.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

foreach sdc $::env(SDC_FILES) {
  set sdc_name [file tail $sdc]

  # TEXT
  # A released SDC holds plain commands with numbers. A variable, a file read
  # or a reference pin would tie it to a session or an installed tool.
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set found {}
  set number 0
  foreach line [split $text "\n"] {
    incr number
    if {[regexp {^\s*#} $line]} {
      continue
    }
    if {[regexp {\$|\msource\M|\menv\M|-reference_pin|at_mean_arrival|mean_clock_arrival|\mexpr\M} $line]} {
      lappend found "line $number: [string range [string trim $line] 0 60]"
    }
  }
  item "SDC stands alone" [expr {[llength $found] == 0}] \
    "$sdc_name, [expr {[llength $found] ? "[llength $found] lines, [lindex $found 0]" : "plain commands only"}]"

  # LOAD
  # Every object must match and every command must be accepted.
  sta::redirect_string_begin
  set error [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  set warnings [regexp -all -line {^(Warning|Error)} $log]
  item "SDC loads" [expr {!$error && $warnings == 0}] \
    "$sdc_name, [expr {$error ? $message : "$warnings warnings"}]"

  # CONSTRAINED
  # Endpoints without a clocked check are accepted only behind the inputs
  # that the SDC bounds by set_max_delay (the resets' synchronizers).
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [sta::redirect_string_end]
  puts -nonewline $log
  set bounded {}
  foreach {-> ports} [regexp -all -inline -line {^set_max_delay .*-from \[get_ports \{([^\}]*)\}\]} $text] {
    lappend bounded {*}$ports
  }
  set behind {}
  if {[llength $bounded]} {
    set behind [lmap pin [get_fanout -from [get_ports $bounded] -endpoints_only -flat] {get_full_name $pin}]
  }
  set open {}
  set section ""
  foreach line [split $log "\n"] {
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb section]} {
      continue
    }
    if {[regexp {^\s+(\S+)} $line -> name] && $section eq "unconstrained endpoints" && $name in $behind} {
      continue
    }
    if {[string trim $line] ne ""} {
      lappend open "$section: [string trim $line]"
    }
  }
  item "SDC check_setup" [expr {[llength $open] == 0}] \
    "$sdc_name, [expr {[llength $open] ? "[llength $open] items, [lindex $open 0]" : "clean, [llength $bounded] inputs bounded by set_max_delay"}]"
}

puts "check_release_sdc: $failed failed"
exit [expr {$failed > 0}]
