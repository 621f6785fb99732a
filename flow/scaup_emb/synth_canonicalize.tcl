# REGISTER ARRAYS
# The top's arrays are small register files, so they are mapped to flops here,
# one word for each index, before synth sees them. Synth's memory pass would
# widen them (the hub's 8 x 8 grant matrix becomes two 32-bit words) and copy
# read address registers into unnamed flops, which leaves flops with names that
# the RTL does not have.
memory_collect
memory_map

# REGISTER COPIES
# The RTL keeps its own copies of some registers beside their loads (the
# link outputs, the returned rows' register for each side of the island).
# Merged into one flop by opt_merge, a copy's loads would be pulled across
# the island again.
setattr -set keep 1 {t:$*dff*}

# ONE FLOP FOR EACH SLICE
# The slices' reset register and the BIST controller's collar controls keep
# one flop for each slice, so each register is split into single-bit flops,
# which inherit keep. Left whole, their bits share one input, and synth's
# wreduce takes them for a sign extension and narrows each register to one
# flop in spite of keep.
simplemap emb_reset_ctrl*/w:slice_rst_n \
  emb_bist_controller*/w:bist_en emb_bist_controller*/w:bist_clear emb_bist_controller*/w:bist_ce \
  emb_bist_controller*/w:bist_we emb_bist_controller*/w:bist_data \
  %u %u %u %u %u %ci1 t:$*dff* %i
