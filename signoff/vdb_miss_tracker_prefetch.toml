# the prefetch revision reads and drives every prefetch port, so it needs no allowance
