# Each clock gets its own tree. The skew bound keeps the port registers near the mean arrival, since the
# builder would otherwise spend skew on the data paths.
clock_tree_synthesis -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
    -buf_list $clock_buffers -root_buf $clock_root_buffer
report_cts -out_file $build/reports/6_cts_tree.rpt
