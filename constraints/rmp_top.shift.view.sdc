# Top level, mode shift, timing view only
# Read after constraints/rmp_top.shift.sdc when the shift views are written, and never by sign-off.

# reset synchronizers
# The view writer leaves out exceptions given with -to, so the hold false paths from rst_n and presetn to their first
# stages are given here as disabled check arcs of those stages, which the writer keeps. This also drops the setup
# check of rst_n and presetn at meta_q, which is right for this mode because nothing reads meta_q while test_mode is 1.
set_disable_timing -from CLK -to D [get_cells u_clk_reset/meta_q*]
set_disable_timing -from CLK -to D [get_cells u_pclk_reset/meta_q*]
