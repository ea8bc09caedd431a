# laypnr: take the standing clock tree, with the cells added to it by hand,
# as the tree that later repairs may even out, at the skew it was built for
clock_tree_synthesis -keep_tree -max_skew 10
