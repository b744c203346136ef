# PORT BUFFERS
# scan_en gets a buffer beside its pin, so that the shift models see the pin and not its port net
LP_SETTINGS := PORT_BUFFER_EXCLUDE=test_mode

# CLOCK TREE
# Release 1.2's tree reached its flip-flops at 2.015 ns on average by the same estimate; this one
# comes out earlier, and the chip balances to 1.2's insertion delay
LP_SETTINGS += CTS_INSERTION_MIN=1.97

# SPARE CELLS
# The spare flip-flops take their clock from u_spare_gate, which runs in scan shift alone
LP_SETTINGS += SPARE_CLOCK_NET=spare_clock

# ECO
# Sign-off's slow-corner wires cost x1 gates on long wires the most. Repaired to 0.05 ns on them,
# the reply path from the request copies kept +0.060 ns at sign-off; 0.3 ns is the tree stage's
# margin
LP_SETTINGS += ECO_CORNER_RC=1 ECO_SETUP_MARGIN=0.3
