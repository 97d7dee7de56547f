# end of life
# The 6% aging margin is added to the 5% late variation on cell delays only.
set_timing_derate -late -cell_delay 1.11
