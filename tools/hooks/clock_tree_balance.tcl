# Evens out the standing tree to the skew bound of the block; rounds that
# lose slack are undone by the layout tool.
repair_clock_tree -max_skew $clock_max_skew
