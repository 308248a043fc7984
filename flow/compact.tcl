# SETTINGS OF THE COMPACT OUTLINE (release 1.5)
# The floorplan, macro plan, pins and grid scripts of the compact part read their numbers here.
# The die is the largest at 1.4:1 whose area stays within the outline goal, with the core-to-die
# margin of 1.0, an even number of rows and a whole number of sites.
set compact(die_area_max) 19000.0      ;# um2, the outline goal of the sign-off configuration
set compact(aspect) 1.4                ;# die and core, east-west to north-south
set compact(margin) 1.08               ;# core to die on every side, as in 1.0
set compact(strip_rows) 46             ;# always-on strip along the south edge, as in 1.0 (12.42 um)

# Macro plan: channel widths between macro edges, in um, derived in the plan's section on the
# compact outline from the pins that each channel serves and the routing tracks over it. The
# trace channel takes what is left between the east window column and the trace stores.
set compact(segment_channel) 13.0      ;# between the two macros of a segment-buffer pair
set compact(window_channel) 18.0       ;# between the window columns, around the recurrence
set compact(strip_gap) 3.6             ;# strip top to the window columns, before the track snap
set compact(band_min) 15.0             ;# rows below a macro stack: lanes, traceback
set compact(channel_density) 75        ;# percent, channel blockages during global placement

# Bumps: the chip's 50 um array of 16 um pads, three columns by three rows over this die. The
# strip row starts with a supply bump, so that it holds two VDD_AO bumps and one VSS.
set compact(bump_pitch) 50.0
set compact(bump_pad) 16.0
set compact(strip_row_starts_with) VDD_AO

# Mend straps: extra VDD_SW straps of the switched grid, each set given as layer, width, the
# first strap's place and the last place that a strap may take, in um from the die's lower left
# corner, at the grid's 5.4 um pitch. None on 1.5.
set compact(mend_straps) {}

# A grade of the compact part reads its own settings over these.
if {[info exists ::env(LAYOUT_SETTINGS)]} {
    source $::env(LAYOUT_SETTINGS)
}
