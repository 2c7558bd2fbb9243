# The layout tool's tree builder trades skew for slack unless it is bounded.
set clock_tree_tool_options [list -max_skew $clock_max_skew]
