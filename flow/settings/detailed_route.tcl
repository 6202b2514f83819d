# Detailed routing

# The router ends after this many iterations (counted from zero), clean or not.
# In run b3 each of the first three took over half an hour at 12 threads and
# left 87,454, 26,205 and 24,940 violations, and the fourth left 2,672.
set droute_end_iteration 3
