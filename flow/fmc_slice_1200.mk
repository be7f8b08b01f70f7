# SPEED GRADE 1.2 GHZ
# The slice keeps release 1.x's outline, pins and settings, and is timed at 0.8333 ns.
