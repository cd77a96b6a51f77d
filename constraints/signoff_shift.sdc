# Sourced after a level's own SDC in the scan-shift sign-off mode.

# scan_en and test_mode are left free here, with the tester's input delays of the level's shift
# SDC. Held at 1 by case analysis they would reach the SE pin of every clock gate, and OpenSTA
# then passes no rising edge through the kit's ICG, so no register behind a gate would be timed.
# Free, the gates keep their insertion delay in the clock paths, and the mode times the chains,
# the capture paths at the shift period and the scan_en tree to every SE pin.
