# Read by the flow after its mode's SDC, from the tree on. This file is not part of the sign-off
# modes.

# test_mode and scan_en also reach pclk registers. Their input delay counts from the mean
# arrival of clk, which the clk to pclk bound would charge to them, so they get a bound of
# their own, one pclk period from the pin.
set_max_delay 10000 -from [get_ports {test_mode scan_en}] -to [get_clocks pclk]

# scan_en is held at 0 in func and switches only in test, where sign-off times it in its shift
# mode at the 10 ns period. It stays free here so that the registers behind the tap gates are
# timed, and gets that period as its bound, so that the repair after the tree does not spend
# itself on it (all of the flow's worst paths in run pregel_demod_groute_4).
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks clk]

# test_mode is 0 in func and 1 in shift, and changes only while the tester sets up. Sign-off holds
# it at 0 in func and leaves it free in shift. Its paths to the tap gates' enables start from the
# top's mean register arrival and end at the tap, which costs them the whole tree (-239 ps at
# the tree on the lanes' final views), so it gets the same bound as scan_en.
set_max_delay 10000 -from [get_ports test_mode] -to [get_clocks clk]
