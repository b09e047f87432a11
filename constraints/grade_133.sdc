# ==============================================================================
# grade_133.sdc : clock periods of the 133 MHz grade
# ==============================================================================

# clk at 133 MHz and fb_clk at 33.25 MHz, for 6 MHz channels

# The functional constraints (func.sdc) read these four values and derive every
# bound that follows the period from them. Read this file first.
set ::clk_period          7.519
set ::fb_clk_period       30.075

# Setup uncertainty, 3% of each period; hold uncertainty is 50 ps at every grade
set ::clk_setup_unc       0.226
set ::fb_clk_setup_unc    0.903
