# Detailed routing

# The router ends after this many iterations (counted from zero), clean or not.
# In run b3 the first four took 34, 38, 34 and 14 minutes at 12 threads and left
# 87,454, 26,205, 24,940 and 2,672 violations. In run c1, from 9,363 global-route
# overflow, the fifth and sixth took 45 minutes and went from 38,983 to 33,516:
# what the fourth leaves there is global routing's to mend. Run g1 routed globally
# with 19 overflow after the tree's repair, so the later iterations work on what
# the first four leave rather than on overflow: eight at most, and the router
# stops earlier once clean.
set droute_end_iteration 7
