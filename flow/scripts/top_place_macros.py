import fnmatch
import math
import os
import re
import sys

import odb
from openroad import Design, Tech


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def instances_of(master_name):
    found = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master_name),
                   key=lambda inst: natural_key(inst.getName()))
    if not found:
        sys.exit(f"no instance of {master_name} in the netlist")
    return found


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"{inst.getName()} {orient} at ({box.xMin() / dbu:.2f}, {box.yMin() / dbu:.2f}) "
          f"to ({box.xMax() / dbu:.2f}, {box.yMax() / dbu:.2f})")
    return box


source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
rows = list(block.getRows())
row_height = rows[0].getSite().getHeight()
site_width = rows[0].getSite().getWidth()
columns = block.findTrackGrid(tech.getDB().getTech().findLayer("Metal4")).getGridX()
column_origin = columns[0]
column_pitch = columns[1] - columns[0]


def microns(name):
    return round(float(os.environ[name]) * dbu)


# STATIONS
# A row along the north edge from the west. Each station edge that carries pins stays on the Metal4
# track grid, the east edge for a mirrored one, and a channel is rounded down so it never exceeds its figure.
stations = instances_of(os.environ["STATION"])
orientations = os.environ["STATION_ORIENTATIONS"].split()
if len(orientations) != len(stations):
    sys.exit(f"{len(stations)} stations for {len(orientations)} orientations")
margin = microns("STATION_MARGIN")
channel = microns("STATION_CHANNEL")
width = stations[0].getMaster().getWidth()
height = stations[0].getMaster().getHeight()
y = die.yMax() - margin - height
x = column_origin + math.ceil((die.xMin() + margin - column_origin) / column_pitch) * column_pitch
station_boxes = []
for station, orient in zip(stations, orientations):
    edge = x + width if orient == "MY" else x
    x -= (edge - column_origin) % column_pitch
    station_boxes.append(place(station, x, y, orient))
    x += width + channel
if station_boxes[-1].xMax() > die.xMax() - margin + column_pitch:
    sys.exit("the stations and their margins do not fit across the die")

# CHANNELS AND MARGINS
# Hard blockages beside every station, from its south edge to the die edge
station_bottom = station_boxes[0].yMin()
edges = [die.xMin()] + [edge for box in station_boxes for edge in (box.xMin(), box.xMax())] + [die.xMax()]
for left, right in zip(edges[0::2], edges[1::2]):
    odb.dbBlockage_create(block, left, station_bottom, right, die.yMax())
    print(f"blockage x {left / dbu:.2f} to {right / dbu:.2f}, {(right - left) / dbu:.2f} um")

# ROWS BESIDE THE STATIONS
# Rows go from the strip's top up to the stations' north keep-out, so the channels and margins
# carry no rails that the grid could not reach. Without rails in the band between the strip and
# the stations there are no rail-to-TopMetal1 via stacks either, which would otherwise stud the
# Metal5 tracks of the clock trunk.
strip_top = die.yMin() + microns("STRIP_HEIGHT")
north_keepout = station_boxes[0].yMax() + microns("BANK_PIN_CLEARANCE")
removed = 0
for row in rows:
    box = row.getBBox()
    if box.yMax() > strip_top and box.yMin() < north_keepout:
        odb.dbRow.destroy(row)
        removed += 1
strip_top = max(row.getBBox().yMax() for row in block.getRows() if row.getBBox().yMax() <= strip_top)
print(f"trunk band y {strip_top / dbu:.2f} to {station_bottom / dbu:.2f}, {removed} rows removed")

# TOP BANKS
# BANK_ROWS = 2: a 2 x 2 block at the strip's centre in x. Bank k takes column k // 2, west first, and
# the upper row when k is even. The upper row stands in R0 with its pins down and the lower row in MX
# with its pins up, both onto the register channel between them.
# BANK_ROWS = 1: the four banks in one row along the strip's top, all in R0 with their pins
# down onto a channel of their own that opens onto the strip's logic. In the block, the channel's
# read data registers fed the strip below across the lower row, and detailed routing left about 300
# shorts on those nets over the mirrored banks (run r09, tenth pass).
banks = instances_of(os.environ["SRAM"])
if len(banks) != 4:
    sys.exit(f"{len(banks)} top banks, where the layout holds four")
bank_rows = int(os.environ["BANK_ROWS"])
if bank_rows not in (1, 2):
    sys.exit(f"BANK_ROWS is {bank_rows}, where 1 or 2 is meant")
bank_width = banks[0].getMaster().getWidth()
bank_height = banks[0].getMaster().getHeight()
gap = microns("BANK_GAP")
bank_channel = microns("BANK_CHANNEL")
bank_columns = len(banks) // bank_rows
block_width = bank_columns * bank_width + (bank_columns - 1) * gap
block_height = bank_rows * bank_height + bank_channel
left = (die.xMin() + die.xMax() - block_width) // 2
left = core.xMin() + (left - core.xMin()) // site_width * site_width
# The block stands at the top of the strip, so that the logic and the trigger pins below it have
# the strip's full width. Centred, it left 60 um above and below, and the trial global route
# overflowed there and in the gap between the columns.
bottom = strip_top - microns("BANK_HALO") - block_height - row_height
bottom = core.yMin() + (bottom - core.yMin()) // row_height * row_height
upper = bottom + block_height - bank_height
upper = core.yMin() + (upper - core.yMin() + row_height - 1) // row_height * row_height
if upper + bank_height > strip_top:
    sys.exit("the bank block does not fit in the strip")
# In one row, the banks stand clear of the spans of the station pins in BANK_SPAN_PINS, the bus
# pins on the stations' south edges that most of the top's nets run down to: one at each end of the strip, BANK_EDGE in from the die edge, and two
# at the centre of the span between, BANK_GAP apart. The spans come from the placed stations, and
# the pins of neighbouring stations less than a bank apart form one span.
if bank_rows == 1:
    span_pins = os.environ["BANK_SPAN_PINS"].split()
    pin_spans = []
    for station in stations:
        south = [iterm.getBBox() for iterm in station.getITerms()
                 if any(fnmatch.fnmatchcase(iterm.getMTerm().getName(), pattern) for pattern in span_pins)
                 and iterm.getBBox().yMin() <= station_bottom]
        if not south:
            sys.exit(f"{station.getName()} has no pins on its south edge")
        pin_spans.append([min(box.xMin() for box in south), max(box.xMax() for box in south)])
    pin_spans.sort()
    merged = [pin_spans[0]]
    for low, high in pin_spans[1:]:
        if low - merged[-1][1] < bank_width:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    if len(merged) != 2:
        sys.exit(f"{len(merged)} spans of station pins, where the bank row is laid out for two")
    for low, high in merged:
        print(f"station pin span x {low / dbu:.2f} to {high / dbu:.2f} um")
    clearance = microns("BANK_SPAN_CLEARANCE")
    edge = microns("BANK_EDGE")
    centre = (merged[0][1] + merged[1][0]) // 2
    positions = [die.xMin() + edge, centre - gap // 2 - bank_width, centre + gap // 2, die.xMax() - edge - bank_width]
    positions = [core.xMin() + (x - core.xMin()) // site_width * site_width for x in positions]
    free = [(core.xMin(), merged[0][0] - clearance), (merged[0][1] + clearance, merged[1][0] - clearance),
            (merged[0][1] + clearance, merged[1][0] - clearance), (merged[1][1] + clearance, core.xMax())]
    for bank, x, (low, high) in zip(banks, positions, free):
        if x < low or x + bank_width > high:
            sys.exit(f"{bank.getName()} at x {x / dbu:.2f} um does not stand clear of the station pin spans")
    for bank, x in zip(banks, positions):
        place(bank, x, upper, "R0")
        # The rows between a bank and the top of the strip take no cells: a repair buffer legalized
        # above the first layout's block fed logic below it by a 5.5 mm detour, 4 ns at the slow corner
        odb.dbBlockage_create(block, x, upper + bank_height, x + bank_width, strip_top)
else:
    for index, bank in enumerate(banks):
        x = left + index // 2 * (bank_width + gap)
        if index % 2 == 0:
            place(bank, x, upper, "R0")
        else:
            place(bank, x, bottom, "MX")
    print(f"register channel {(upper - bottom - bank_height) / dbu:.2f} um")
    # The rows between the block and the top of the strip take no cells. A repair buffer legalized
    # there fed logic below the block by a 5.5 mm detour round it, 4 ns at the slow corner.
    odb.dbBlockage_create(block, left, upper + bank_height, left + block_width, strip_top)

design.writeDb(target)
