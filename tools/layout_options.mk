# CLOCK TREE OPTIONS
# The layout tool's tree builder spends skew on timing unless -max_skew bounds it, and may use
# inverters, which the SRAM leaves behind the tree (flow/post_cts.tcl) would have to count.
LAYOUT_CTS_OPTIONS = -max_skew $(CTS_MAX_SKEW) -no_inverters
