# laypnr's tree builder spends skew on the data paths unless -max_skew bounds it.
lappend tree_options -max_skew $clock_max_skew
