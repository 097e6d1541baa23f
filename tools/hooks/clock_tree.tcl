# Tree options of the router

# Bound the skew, which the tree builder would otherwise spend on timing, and keep inverters out, so
# that the memories' buffers can copy a leaf of plain buffers.
set clock_tree_options {-max_skew 30 -no_inverters}
