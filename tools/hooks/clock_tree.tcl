# Clock trees with a bound on skew
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it,
# and the port registers must stay near their clock's mean arrival.
clock_tree_synthesis -sink_clustering_size $clock_leaf_sinks -sink_clustering_max_diameter $clock_cluster_diameter \
    -buf_list $clock_buffers -max_skew $clock_max_skew -apply_ndr none
