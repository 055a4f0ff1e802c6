# Partition abstract for the top

source flow/dpd_top/setup.tcl
set_thread_count $threads

# Write the partition's outline, pins and blocked layers
# Every layer that the partition uses is blocked over its whole outline, so the
# top routes only in the spine, the channels and the margins.
read_db $::env(TOP_PARTITION_DB)
write_abstract_lef -bloat_occupied_layers $::env(TOP_PARTITION_LEF)
