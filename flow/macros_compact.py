"""Macro plan of the compact outline (release 1.5).

The plan of 1.0 (flow/macros.py) with the channel widths, the strip gap and the lowest band
of the compact outline, which flow/compact.tcl sets and the floorplan passes here. The
segment-buffer channels take the segment channel's width, the window channel its own, and
the trace channel what is left between the east window column and the trace stores, which
must be at least the segment channel's width.
"""
import argparse
import sys

import macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--segment-channel", type=float, required=True)
    parser.add_argument("--window-channel", type=float, required=True)
    parser.add_argument("--strip-gap", type=float, required=True)
    parser.add_argument("--band-min", type=float, required=True)
    parser.add_argument("inputs")
    parser.add_argument("output")
    args = parser.parse_args()
    if args.segment_channel < 2 * macros.HALO + 4 * macros.SITE:
        sys.exit(f"macros_compact.py: a {args.segment_channel} um channel leaves no row between the halos")
    macros.CHANNEL = args.segment_channel
    macros.WINDOW_CHANNEL = args.window_channel
    macros.STRIP_GAP = args.strip_gap
    macros.BAND_MIN = args.band_min
    print(f"compact macro plan: segment channels {macros.CHANNEL} um, window channel {macros.WINDOW_CHANNEL} um, "
          f"strip gap {macros.STRIP_GAP} um, lowest band {macros.BAND_MIN} um")
    sys.argv = [sys.argv[0], args.inputs, args.output]
    macros.main()


if __name__ == "__main__":
    main()
