# Channel partition, mode shift, timing view only
# Read after constraints/rmp_chan.shift.sdc when the shift views are written, and never by sign-off.

# reset synchronizer
# The view writer leaves out exceptions given with -to, so the hold false path from rst_n to the first stage is given
# here as disabled check arcs of that stage, which the writer keeps. This also drops the setup check of rst_n at
# meta_q, which is right for this mode because nothing reads meta_q while test_mode is 1.
set_disable_timing -from CLK -to D [get_cells u_reset_sync/meta_q*]
