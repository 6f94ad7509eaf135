# rds_part clock tree

# Take the banks' clock pins off the clock, so that the tree builder does not
# balance them against the registers with chains of delay buffers.
foreach name [instances_of $bank_master] {
  foreach pin {A_CLK B_CLK} {
    [[[ord::get_db_block] findInst $name] findITerm $pin] disconnect
  }
}

# Cluster at most eight sinks a leaf, since the kit's Liberty limits every
# fanout to eight, clocks included, and buffer the long wires above them.
# Buffers go where the tree's branches fall: kept off the banks by the tree
# builder instead, they moved to the banks' nearest edges and left leaves
# behind the banks 0.6 ns late.
clock_tree_synthesis -root_buf $clock_root_buffer -tree_buf $clock_tree_buffer \
  -sink_clustering_buffer $clock_leaf_buffer -buf_list $kit_clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_fanout \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -apply_ndr none -dont_use_dummy_load -repair_clock_nets -no_obstruction_aware
unmix_clock_nets
detailed_placement

# Keep the tree's branches off the banks: a branch that serves two bank
# regions starts west of the banks, since its wire has no way over them.
unbank_clock_buffers core_clk
detailed_placement

# banks ahead of the registers
set_propagated_clock [all_clocks]
clock_banks_early core_clk $clock_bank_advance
