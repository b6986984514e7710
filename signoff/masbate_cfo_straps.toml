# No feed points: the drop is fed at every M9 supply pin of the block.
