# The tree builder spends skew on timing unless a bound is given.
set ::tree_options [list -max_skew $::CLOCK_MAX_SKEW]
