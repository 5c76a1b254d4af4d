#!/usr/bin/env python3
# ==========================================================================
# check_abstract.py -- top abstract against chip M7 tracks and pin sides
# ==========================================================================

import fnmatch
import math
import sys

# Chip tracks on M7 (um). A chip wire has M7's minimum width and keeps
# M7's minimum spacing from every shape of the top.
CHIP_TRACK_OFFSET = 0.016
CHIP_TRACK_PITCH  = 3 * 0.064
M7_WIDTH          = 0.032
M7_SPACING        = 0.032

# Layers that the top blocks as a whole
BLOCKED_LAYERS    = ("M1", "M2", "M3", "M4", "M5", "M6")

USAGE = "usage: check_abstract.py ABSTRACT.lef PATTERN=SIDE ..."

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# --------------------------------------------------------------- arguments

if len(sys.argv) < 3:
    sys.exit(USAGE)
path = sys.argv[1]
sides = []
for argument in sys.argv[2:]:
    pattern, _, side = argument.partition("=")
    if side not in ("west", "east", "south", "north"):
        sys.exit(f"{argument}: side must be west, east, south or north\n{USAGE}")
    sides.append((pattern, side))

# --------------------------------------------------------------- reading

# Only the statements that write_abstract_lef puts inside a macro are
# accepted there. Anything else fails the check, since it could hide a
# shape.
macro = None
size = None
units = None
pins = {}
obstructions = []
state = "outside"
pin = None
layer = None
with open(path) as lef:
    for number, line in enumerate(lef, 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if state == "outside":
            if keyword == "MACRO":
                macro = words[1]
                state = "macro"
            elif keyword == "DATABASE":
                units = int(words[2])
        elif state == "macro":
            if keyword in ("FOREIGN", "CLASS", "ORIGIN"):
                pass
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"use": None, "rects": []}
                pins[words[1]] = pin
                state = "pin"
            elif keyword == "OBS":
                state = "obs"
                layer = None
            elif keyword == "END" and words[1:2] == [macro]:
                state = "done"
            else:
                fail(f"line {number}: unexpected statement in the macro: {line.strip()}")
        elif state == "pin":
            if keyword == "DIRECTION":
                pass
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                state = "port"
                layer = None
            elif keyword == "END":
                state = "macro"
            else:
                fail(f"line {number}: unexpected statement in a pin: {line.strip()}")
        elif state in ("port", "obs"):
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and layer is not None:
                rect = tuple(float(word) for word in words[1:5])
                if state == "port":
                    pin["rects"].append((layer, rect))
                else:
                    obstructions.append((layer, rect))
            elif keyword == "END":
                state = "pin" if state == "port" else "macro"
            else:
                fail(f"line {number}: shape that is not checked: {line.strip()}")

if macro is None or size is None or units is None:
    sys.exit(f"FAIL {path}: no macro, size or units found")
if state != "done":
    sys.exit(f"FAIL {path}: macro {macro} does not end")


def dbu(value):
    return round(value * units)


# --------------------------------------------------------------- whole layers

# M1 to M6 are blocked over the whole outline.
for blocked in BLOCKED_LAYERS:
    if not any(layer == blocked and tuple(dbu(value) for value in rect) == (0, 0, dbu(size[0]), dbu(size[1]))
               for layer, rect in obstructions):
        fail(f"no {blocked} obstruction covers the outline")

# --------------------------------------------------------------- chip tracks

# A rectangle blocks a chip track when it comes closer than the minimum
# spacing to a minimum-width wire centred on the track.
offset = dbu(CHIP_TRACK_OFFSET)
pitch = dbu(CHIP_TRACK_PITCH)
reach = dbu(M7_WIDTH / 2 + M7_SPACING)
width = dbu(size[0])
track_count = (width - offset) // pitch + 1


def blocked_tracks(rect):
    left = math.floor((dbu(rect[0]) - reach - offset) / pitch) + 1
    right = math.ceil((dbu(rect[2]) + reach - offset) / pitch) - 1
    left = max(left, 0)
    right = min(right, track_count - 1)
    return max(right - left + 1, 0), left


m7_obstructions = [rect for layer, rect in obstructions if layer == "M7"]
m7_pin_shapes = [(name, rect) for name, pin in pins.items() for layer, rect in pin["rects"] if layer == "M7"]
if not obstructions:
    fail("no obstruction at all")
if not m7_obstructions:
    fail("no M7 obstruction, although the top routes on M7")

for rect in m7_obstructions:
    count, first = blocked_tracks(rect)
    if count:
        fail(f"M7 obstruction {' '.join(f'{v:g}' for v in rect)} blocks {count} chip tracks, "
             f"the first at {(offset + first * pitch) / units:g} um")
for name, rect in m7_pin_shapes:
    count, first = blocked_tracks(rect)
    if count:
        fail(f"M7 shape of pin {name} {' '.join(f'{v:g}' for v in rect)} blocks {count} chip tracks, "
             f"the first at {(offset + first * pitch) / units:g} um")

# --------------------------------------------------------------- pin sides

height = dbu(size[1])
signal_pins = 0
for name, pin in pins.items():
    if pin["use"] in ("POWER", "GROUND"):
        continue
    signal_pins += 1
    if not pin["rects"]:
        fail(f"pin {name} has no shape")
        continue
    wanted = next((side for pattern, side in sides if fnmatch.fnmatchcase(name, pattern)), None)
    if wanted is None:
        fail(f"pin {name} matches no side pattern")
        continue
    found = set()
    for layer, rect in pin["rects"]:
        x0, y0, x1, y1 = (dbu(value) for value in rect)
        if x0 <= 0:
            found.add("west")
        if x1 >= width:
            found.add("east")
        if y0 <= 0:
            found.add("south")
        if y1 >= height:
            found.add("north")
    if wanted not in found:
        fail(f"pin {name} is on the {' and '.join(sorted(found)) or 'inside'} edge, not {wanted}")

# --------------------------------------------------------------- verdict

print(f"abstract {macro}: {size[0]:g} x {size[1]:g} um, {len(pins)} pins ({signal_pins} signal), "
      f"{len(m7_obstructions)} M7 obstructions, {len(m7_pin_shapes)} M7 pin shapes, "
      f"{track_count} chip tracks")
if failures:
    print(f"ABSTRACT FAIL {path}: {len(failures)} failures")
    sys.exit(1)
print(f"ABSTRACT PASS {path}: M1 to M6 blocked over the outline, every chip M7 track free, "
      f"every signal pin on its side")
