# Layout tool options beyond OpenROAD's

# Bound the tree's skew, which laypnr's tree builder otherwise spends on timing
proc clock_tree_options {max_skew} {
  return [list -max_skew $max_skew]
}

# Keep nets to a range of routing layers
proc keep_layers {nets layers} {
  set_net_routing -layers $layers {*}$nets
}
