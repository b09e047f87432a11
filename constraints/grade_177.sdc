# ==============================================================================
# grade_177.sdc : clock periods of the 177.333 MHz grade
# ==============================================================================

# clk at 177.333 MHz and fb_clk at 44.333 MHz, for 8 MHz channels

# The functional constraints (func.sdc) read these four values and derive every
# bound that follows the period from them. Read this file first.
set ::clk_period          5.639
set ::fb_clk_period       22.556

# Setup uncertainty, 3% of each period; hold uncertainty is 50 ps at every grade
set ::clk_setup_unc       0.169
set ::fb_clk_setup_unc    0.677
