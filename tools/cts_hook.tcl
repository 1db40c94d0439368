# laypnr's tree builder, which builds pclk alone since clk has a tree of its own, spends skew on
# the data paths unless -max_skew bounds it.
lappend tree_options -max_skew $clock_max_skew

# With the data paths in view it built release 1.1's clk tree 16 to 17 levels deep (5.5 ns), and
# the rst_n bound, which counts from the mean arrival, failed.
lappend tree_options -no_timing
