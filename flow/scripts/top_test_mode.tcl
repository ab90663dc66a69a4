# TEST MODE NET
# The flow's constraints hold test_mode at 0, as the func mode does, so that no repair chases the reset bypass. The
# resizer, though, neither buffers a port nor repairs a net that is held constant, and run 017 left the port's net
# crossing the die with no buffer: 4.05 ns of slew at 8 pins at SS, against 0.32. Port buffering in global placement
# and the design repair after it therefore see test_mode free. This script runs at the start of those two stages
# only. Every later stage loads the constraints again, with test_mode held.
unset_case_analysis [get_ports test_mode]
