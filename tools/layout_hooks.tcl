# laypnr's own options, sourced by the layout flow after placement

# The tree builder spends skew on timing unless -max_skew bounds it, and
# -max_sink_slew limits the slew at register clock pins.
proc clock_tree_bounds {skew sink_slew} {
  return [list -max_skew $skew -max_sink_slew $sink_slew]
}
