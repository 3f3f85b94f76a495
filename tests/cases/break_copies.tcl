lassign $argv source target

# Two copies merged into their partners, as synthesis does without the keep attribute
set dropped {u_walk_sequencer.line_general u_lookup_arbiter.copy_page[40]}

set input [open $source]
set output [open $target w]
set skip 0
set removed 0
while {[gets $input line] >= 0} {
  if {!$skip && [regexp {^\s+\S+\s+\\(\S+?)\$_\S*\s+\(} $line -> name] && $name in $dropped} {
    set skip 1
    incr removed
  }
  if {!$skip} {
    puts $output $line
  }
  if {$skip && [string match "*);" [string trim $line]]} {
    set skip 0
  }
}
close $input
close $output

if {$removed != [llength $dropped]} {
  puts "removed $removed of [llength $dropped] instances"
  exit 1
}
