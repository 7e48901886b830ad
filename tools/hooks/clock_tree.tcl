# TREE BUILDER OPTIONS
# laypnr's tree builder spends skew on slack unless its own -max_skew bounds it. The bound
# itself is a layout setting (tree_max_skew in each level's clock tree settings).
set tree_options [list -max_skew $tree_max_skew]
