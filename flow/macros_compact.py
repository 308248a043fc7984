"""Macro plan of the compact outline (release 1.5).

The plan of 1.0 (flow/macros.py) with the channel widths, the strip gap and the lowest band
of the compact outline, which flow/compact.tcl sets and the floorplan passes here. The
segment-buffer channels take the segment channel's width, the window channel its own, and
the trace channel what is left between the east window column and the trace stores.
"""
import argparse
import re
import sys

import macros

ROW_GAP = 2 * macros.ROW        # empty rows of the domain gap above the strip
REGION_ROW = macros.ROW         # the strip's region reaches one row into that gap


def placed_boxes(path):
    boxes = {}
    for name, x, y in re.findall(r"place_macro -macro_name \{(\S+)\} -location \{(\S+) (\S+)\}", open(path).read()):
        boxes[name] = (float(x), float(y))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--segment-channel", type=float, required=True)
    parser.add_argument("--window-channel", type=float, required=True)
    parser.add_argument("--strip-gap", type=float, required=True)
    parser.add_argument("--band-min", type=float, required=True)
    parser.add_argument("--channel-density", type=int, required=True)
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

    # CHANNEL DENSITY
    # The placer raises its target density where free area runs short, and a half-density
    # blockage then holds a channel to half of that, which pushed logic out of the channels
    # into the band and the corners. The compact channels take the set share instead.
    with open(args.output) as text:
        plan = text.read()
    plan = re.sub(r"-max_density 50\b", f"-max_density {args.channel_density}", plan)
    with open(args.output, "w") as text:
        text.write(plan)

    # CHECKS AFTER THE TRACK SNAP
    # macros.py checks its plan before it moves each macro down onto an M4 track, so the
    # halos and the lowest band are checked again on the final places.
    core, strip, listed = macros.read_inputs(args.inputs)
    sizes = {macro["name"]: macro for macro in listed}
    boxes = placed_boxes(args.output)
    region_top = core[1] + strip + REGION_ROW
    rows_start = core[1] + strip + ROW_GAP
    faults = []
    for name, (x, y) in boxes.items():
        macro = sizes[name]
        if y - macros.HALO < region_top - 1e-6:
            faults.append(f"{name} at {y:.3f} um: its halo reaches the strip's region ({region_top:.3f} um)")
        if y + macro["height"] > core[1] + core[3] + 1e-6:
            faults.append(f"{name} runs past the core's north edge")
    for master in ("fakeram_256x128", "fakeram_256x64"):
        lowest = min(y for name, (x, y) in boxes.items() if sizes[name]["master"] == master)
        band = lowest - macros.HALO - rows_start
        print(f"rows below the {master} stack: {band:.2f} um")
        if band < args.band_min - 1e-6:
            faults.append(f"{band:.2f} um of rows below the {master} stack, under {args.band_min} um")
    if faults:
        sys.exit("macros_compact.py: " + "; ".join(faults))


if __name__ == "__main__":
    main()
