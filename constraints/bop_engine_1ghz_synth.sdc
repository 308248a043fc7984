source constraints/bop_engine_1ghz.sdc

# CLAMP ENABLE
# Synthesis only. The synthesis estimate of the layout times the kept clamp-enable net at about
# one core period, so the whole clock counts as out of reach and synthesis aims at the missed
# period, with ripple adders on every path. The clamps and their enable are kept cells, and
# placement and sign-off time these paths in full (the 1.1 layout had 163 ps to spare on them
# at 1.0 ns).
set_false_path -through [get_pins u_iso/u_clamp_inv/Y]
