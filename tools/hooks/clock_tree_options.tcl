# laypnr's tree builder spends skew on timing unless a limit bounds it
lappend tree_args -max_skew $clock_max_skew
