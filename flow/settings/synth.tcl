# Synthesis

# ABC maps for the core clock, in ps
set synth_period 888

# The stock adder map (FAx1, HAxp5) is slow at SS: adders go through ABC instead
set synth_adder_map ""

set synth_threads $::env(THREADS)
