# REGISTER ARRAYS
# The top's arrays are small register files, so they are mapped to flops here,
# one word for each index, before synth sees them. Synth's memory pass would
# widen them (the hub's 8 x 8 grant matrix becomes two 32-bit words) and copy
# read address registers into unnamed flops, which leaves flops with names that
# the RTL does not have.
memory_collect
memory_map
