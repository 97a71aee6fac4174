# options of the layout tool that OpenROAD's commands lack, read by flow/config.tcl

# the tree builder spends skew on timing unless this bounds it
set cts_tool_options {-max_skew 0.15}
