# SETTINGS OF THE COMPACT 1 GHZ GRADE (release 1.6)
# The compact part's scripts and the shared stages read these where they are set. Without this
# file every script gives the output of the earlier releases.

# GRID
# Extra VDD_SW straps between the grid's own. With the 1.5 grid, sign-off read 2.21% of static
# drop on VDD_SW at the grade's workload, at the lane 3 window macro (126.5, 29.9 um), about 50 um
# east and south of the middle VDD_SW bump. One more M7 strap in every 5.4 um pitch from the
# middle bump's column to the trace stores (x 77 to 158 um) carries that rail north and south,
# and one more M6 strap in every pitch from the strip to above the bump's row (y 20 to 70 um)
# carries it east and west.
set compact(mend_straps) {{M7 0.544 77.33 158.0} {M6 0.288 20.493 70.0}}

# CLOCK TREE
# Sign-off read the always-on branch, which carries the clamp enable to its flop, 29 ps before
# the registers' mean clk arrival at every corner on the grade's first compact layout (run 44).
# The tree stage's own estimate does not show that gap, so the count of buffers in front of the
# branch's root is set from the routed layout: two put its flops 42 ps after the mean at SS in
# the flow's final clock report, so one is taken.
set layout(always_on_buffers) 1
set layout(always_on_buffer) BUFx2_ASAP7_75t_R

# MACRO BALANCE
# A moved macro gate's feed buffer stands at its net's driver and drives the wire up to the gate,
# which came out about 0.5 ps per um later at SS than the balance's fixed 45 ps. On 1.5 that put
# ten of the twelve macros 59 to 102 ps after the registers' mean, and their inputs took about 700
# hold buffers at FF. Counting that wire and aiming the macros 25 ps ahead of the mean keeps the
# macro inputs clear of the hold margin.
set layout(macro_feed_per_um) 0.5
set layout(macro_clock_offset) -25.0

# REPAIR
# Setup is repaired to 60 ps at the tree stage and on the global routes, the margin that a
# metal-only fix 25 um from its cone needs on top of its own 30 ps. With the earlier 10 ps the
# routed base kept +48.7 ps at SS (run 47), on one stage 2 comparator of lane 4.
set layout(setup_margin) 60

# Detailed routing starts only within 5% of the period on the global routes.
set layout(period_ps) 1000
