set pair_channel 130.0

# release 1.0 left the reset branch to repair
set reset_tree 0
