# LAYOUT HOOKS
# Options that only the place-and-route tool has, which the flow adds to OpenROAD's commands.

# CLOCK TREE
# Without a skew bound the tree builder spends skew on timing.
set ::cts_tool_options [list -max_skew $::env(CTS_MAX_SKEW)]
