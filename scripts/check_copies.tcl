# Register copies that synthesis must keep apart, as name and bit range (none for a single bit).
# Walk-table keys come in three groups, one for every eight of the 24 entries. Bit 177 of a step
# record is its valid bit.
set copies {
  {u_lookup_arbiter.lookup_vmid 0 15}
  {u_lookup_arbiter.lookup_asid 0 15}
  {u_lookup_arbiter.lookup_page 0 35}
  {u_lookup_arbiter.copy_vmid 0 47}
  {u_lookup_arbiter.copy_asid 0 47}
  {u_lookup_arbiter.copy_page 0 107}
  {u_inval_port.search}
  {u_inval_port.vmid 0 15}
  {u_inval_port.asid 0 15}
  {u_inval_port.copy_search 0 2}
  {u_inval_port.copy_compare_vmid 0 2}
  {u_inval_port.copy_compare_asid 0 2}
  {u_inval_port.copy_vmid 0 47}
  {u_inval_port.copy_asid 0 47}
  {u_walk_sequencer.line_fast 1 4}
  {u_walk_sequencer.s2_fast 1 3}
  {u_walk_sequencer.line_general}
  {u_walk_sequencer.w_step 177 177}
  {u_walk_sequencer.hold_step 177 177}
  {gate_reset 0 11}
  {u_context_table.load_key 0 7}
  {u_context_table.load_stage1 0 7}
  {u_context_table.load_stage2 0 7}
}

# REGISTERS OF THE NETLIST
# Yosys names a flip-flop after its register bit, followed by its internal cell type ($_DFF_P_).
if {![info exists ::env(NETLIST)] || ![file readable $::env(NETLIST)]} {
  puts "FAIL missing file: [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : {NETLIST not set}}]"
  exit 1
}

set registers [dict create]
set file [open $::env(NETLIST)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s+(\S*DFF\S*)\s+\\(\S+?)\$_\S*\s+\(} $line -> cell name]} {
    dict set registers $name $cell
  }
}
close $file

if {[dict size $registers] == 0} {
  puts "FAIL no flip-flop found in $::env(NETLIST)"
  exit 1
}

# CHECK
set wanted 0
set missing 0
foreach entry $copies {
  lassign $entry base first last
  if {$first eq ""} {
    set names [list $base]
  } else {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend names "$base\[$bit\]"
    }
  }
  set absent {}
  foreach name $names {
    incr wanted
    if {![dict exists $registers $name]} {
      lappend absent $name
    }
  }
  if {[llength $absent] > 0} {
    incr missing [llength $absent]
    puts "FAIL missing $base: [llength $absent] of [llength $names] ([lrange $absent 0 3])"
  }
}

if {$missing > 0} {
  puts "FAIL copies: $missing of $wanted register bits missing in $::env(NETLIST)"
  exit 1
}
puts "PASS copies: all $wanted register bits are flip-flops of their own ([dict size $registers] in the netlist)"
