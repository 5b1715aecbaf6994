# Slice clock tree

set memory_clocks [detach_memory_clocks {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}]

# Build the tree below the root clock gate, with wide buffers on M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable

attach_memory_clocks $memory_clocks BUFx8_ASAP7_75t_R
