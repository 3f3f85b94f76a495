# Every unpacked array of the RTL is a register file kept in flip-flops. Each is mapped here to one
# register per word, before synthesis can treat it as a memory. As memories, their read ports were
# shared and widened (the fifteen event counters became one 480-bit word) and address registers were
# copied into read ports without names, and the netlist's registers lost the RTL's names.
memory_collect

# Reads past the last entry of an array whose index is wider than its size (the walk table's 24
# entries on a 5-bit index) are left undriven. The checks early in synthesis warn about them until
# the first opt -full turns them into x, which is also what the RTL reads there.
memory_map
