# Detailed routing

# The router ends after this many iterations, clean or not. In run b3 the
# first iteration took 33 minutes at 12 threads and left 65,472 violations, and
# the second began by adding more, so a bounded pass comes first.
set droute_end_iteration 3
