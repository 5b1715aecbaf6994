# Slice clock tree

set memory_clocks [detach_memory_clocks {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}]

# Build the tree below the root clock gate, with wide buffers on M5
# Keep the tree's cells at most 60 um apart: with the builder's own spans, branch nets and gate clock pins
# reached 79 ps of slew at the slow corner (run 41), against 60.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable -distance_between_buffers 60

# Give each memory a BUFx12f: a BUFx8 left 59 ps of slew at the memory's clock pin
attach_memory_clocks $memory_clocks BUFx12f_ASAP7_75t_R
