set pair_channel 130.0
