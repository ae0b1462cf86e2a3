# Tree builder options for laypnr

# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and
# its leaf trees then spread by over a nanosecond.
set tree_options {-max_skew 0.15}
