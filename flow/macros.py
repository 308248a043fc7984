import math
import sys

HALO = 1.0                      # rows kept off every macro edge
ROW_MIN = 14.0                  # shortest row that still gets its taps
CHANNEL = ROW_MIN + 2 * HALO    # between two macros whose pins face each other
WINDOW_CHANNEL = 20.0           # bypass, recurrence and the window macros' hold buffers
STRIP_GAP = 6.0                 # rows between the always-on strip and the lowest macros
BAND_MIN = 20.0                 # logic below a macro stack: pricing lanes, traceback
SITE = 0.054
ROW = 0.27
PIN_PITCH = 0.048               # M4 track pitch, which the macros' pins keep from their origin
STACK_GAP = 0.5                 # between stacked macros, whose M4 edges break the spacing rule closer


def read_inputs(path):
    core = None
    strip = None
    macros = []
    with open(path) as table:
        for line in table:
            words = line.split()
            if not words:
                continue
            if words[0] == "core":
                core = [float(word) for word in words[1:5]]
            elif words[0] == "strip":
                strip = float(words[1])
            elif words[0] == "macro":
                macros.append({"name": words[1], "master": words[2],
                               "width": float(words[3]), "height": float(words[4])})
            else:
                raise ValueError(f"{path}: unknown line: {line.strip()}")
    if core is None or strip is None:
        raise ValueError(f"{path}: no core or strip line")
    return core, strip, macros


def by_master(macros, master, count=None):
    found = sorted((macro for macro in macros if macro["master"] == master),
                   key=lambda macro: macro["name"])
    if count is not None and len(found) != count:
        raise ValueError(f"{len(found)} instances of {master}, {count} expected")
    return found


def snap(value, step):
    return math.floor(value / step + 1e-6) * step


def plan(core, strip, macros):
    width, height = core[2], core[3]
    places = []

    def put(macro, x, y, orientation):
        places.append({**macro, "x": x, "y": y, "orientation": orientation})

    # SEGMENT BUFFERS
    # Two face-to-face pairs on the north edge, west half; each pair's write and read logic
    # sits in the channel between its two macros, and the backs of the pairs abut.
    buffers = by_master(macros, "fakeram_256x128", 4)
    buffer_width = buffers[0]["width"]
    buffer_height = buffers[0]["height"]
    x = 0.0
    buffer_y = height - buffer_height
    for pair in range(2):
        put(buffers[2 * pair], x, buffer_y, "MY")
        x = snap(x + buffer_width + CHANNEL, SITE)
        put(buffers[2 * pair + 1], x, buffer_y, "R0")
        x += buffer_width
    buffers_east = x
    band = buffer_y - strip
    print(f"pricing band {band:.1f} um between the segment buffers and the strip")

    # COST WINDOW AND LITERAL PRICES
    # The window macros stand in two columns that face a shared channel, the west column
    # back to back with the segment buffers. The literal macro tops the east column, so its
    # read data also enters the channel where the recurrence sits.
    literal = by_master(macros, "fakeram7_256x32", 1)[0]
    windows = by_master(macros, "fakeregfile_64x64")
    if not 3 <= len(windows) <= 5:
        raise ValueError(f"{len(windows)} window macros, 3 to 5 expected")
    window_width = windows[0]["width"]
    window_height = windows[0]["height"]
    base_y = snap(strip + STRIP_GAP, ROW)
    west_column = windows[: (len(windows) + 1) // 2]
    east_column = windows[(len(windows) + 1) // 2:]
    west_x = snap(buffers_east + 2 * HALO + SITE, SITE)
    east_x = snap(west_x + window_width + WINDOW_CHANNEL, SITE)
    for row, macro in enumerate(west_column):
        put(macro, west_x, base_y + row * window_height, "MY")
    for row, macro in enumerate(east_column):
        put(macro, east_x, base_y + row * window_height, "R0")
    literal_y = base_y + len(east_column) * window_height
    put(literal, east_x, literal_y, "R0")
    west_top = base_y + len(west_column) * window_height
    east_top = literal_y + literal["height"]
    east_back = east_x + window_width

    # TRACE STORES
    # Stacked on the east edge, flush north, both facing west across the trace channel
    # behind the east column. The traceback takes the corner below them, above the east
    # end of the strip.
    stores = by_master(macros, "fakeram_256x64", 2)
    store_width = stores[0]["width"]
    store_height = stores[0]["height"]
    store_x = width - store_width
    store_y = height - 2 * store_height
    for row, macro in enumerate(stores):
        put(macro, store_x, store_y + row * store_height, "R0")
    trace_channel = store_x - east_back
    print(f"window channel {east_x - west_x - window_width:.2f} um, trace channel {trace_channel:.2f} um, "
          f"traceback corner {store_y - HALO - strip:.1f} um high")

    # CHECKS
    placed = {place["name"] for place in places}
    missing = [macro["name"] for macro in macros if macro["name"] not in placed]
    if missing:
        raise ValueError(f"macros without a place: {missing}")
    if band < BAND_MIN:
        raise ValueError(f"pricing band of {band:.1f} um is too low for the lanes")
    if max(west_top, east_top) > height:
        raise ValueError("window columns run past the core's north edge")
    if trace_channel < CHANNEL:
        raise ValueError(f"trace channel of {trace_channel:.1f} um is narrower than {CHANNEL:.1f} um")
    if store_y - HALO - strip < BAND_MIN:
        raise ValueError(f"traceback corner of {store_y - HALO - strip:.1f} um is too low")
    for place in places:
        if place["x"] < -1e-6 or place["x"] + place["width"] > width + 1e-6:
            raise ValueError(f"{place['name']} leaves the core east or west")
        if place["y"] < strip - 1e-6 or place["y"] + place["height"] > height + 1e-6:
            raise ValueError(f"{place['name']} leaves the switched region")
    for first in range(len(places)):
        for second in range(first + 1, len(places)):
            a, b = places[first], places[second]
            if (a["x"] + a["width"] > b["x"] + 1e-6 and b["x"] + b["width"] > a["x"] + 1e-6
                    and a["y"] + a["height"] > b["y"] + 1e-6 and b["y"] + b["height"] > a["y"] + 1e-6):
                raise ValueError(f"{a['name']} overlaps {b['name']}")

    # BLOCKAGES
    # The west window column stands back to back with the last segment buffer, in a gap too
    # narrow for cells. During global placement the channels take cells up to half their
    # area, which leaves room for the hold buffers at the macro inputs. Both sides stay clear
    # of the row ends, where the end caps stand.
    blockages = []
    if west_top > buffer_y:
        blockages.append(("hard", buffers_east, max(buffer_y, base_y), west_x, min(west_top, height)))
    inset = HALO + 0.5
    for pair in range(2):
        west = places[2 * pair]
        blockages.append(("half", west["x"] + buffer_width + inset, buffer_y,
                          places[2 * pair + 1]["x"] - inset, height))
    blockages.append(("half", west_x + window_width + inset, base_y, east_x - inset, min(west_top, east_top)))
    blockages.append(("half", east_back + inset, store_y, store_x - inset, min(east_top, height)))
    return places, blockages


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: macros.py INPUTS OUTPUT_TCL")
    core, strip, macros = read_inputs(sys.argv[1])
    try:
        places, blockages = plan(core, strip, macros)
    except ValueError as error:
        sys.exit(f"macros.py: {error}")
    origin_x, origin_y = core[0], core[1]

    # PIN TRACKS
    # Each macro moves down to the nearest M4 track, so that every pin lies on a track and
    # the router can reach it. Stacks are taken from the top, and a macro moves further down
    # where it would come within STACK_GAP of the one above it.
    placed = []
    for place in sorted(places, key=lambda place: -place["y"]):
        x = origin_x + place["x"]
        low = math.floor((origin_y + place["y"]) / PIN_PITCH + 1e-6) * PIN_PITCH
        for other in placed:
            if (other["x"] < x + place["width"] and x < other["x"] + other["width"]
                    and other["y"] < low + place["height"] + STACK_GAP - 1e-6 and low < other["y"] + other["height"]):
                low = math.floor((other["y"] - STACK_GAP - place["height"]) / PIN_PITCH + 1e-6) * PIN_PITCH
        place["at"] = (x, low)
        placed.append({"x": x, "y": low, "width": place["width"], "height": place["height"]})

    with open(sys.argv[2], "w") as out:
        out.write(f"set macro_halo {HALO}\n")
        for place in places:
            x, y = place["at"]
            out.write(f"place_macro -macro_name {{{place['name']}}} -location {{{x:.3f} {y:.3f}}} "
                      f"-orientation {place['orientation']} -exact\n")
            print(f"{place['master']:18s} {place['orientation']:3s} {x:8.3f} {y:8.3f}  {place['name']}")
        for kind, x1, y1, x2, y2 in blockages:
            box = f"{origin_x + x1:.3f} {origin_y + y1:.3f} {origin_x + x2:.3f} {origin_y + y2:.3f}"
            if kind == "hard":
                out.write(f"create_blockage -region {{{box}}}\n")
            else:
                out.write(f"create_blockage -region {{{box}}} -max_density 50\n")


if __name__ == "__main__":
    main()
