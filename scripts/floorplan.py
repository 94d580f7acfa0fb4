#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# floorplan.py    die, keep-out, macro and pin plan from synthesis
# ---------------------------------------------------------------------------
"""Size the die of marabou_dcc and write the floorplan scripts of the flow.

The outline is fixed at 2,516.16 x 1,935.36 um, the die that 53% of the
core less the keep-out gave at the first synthesis, so that later RTL changes
don't move it. The keep-out takes 30% of the die's width and a third of its
height at the northeast corner. The utilization of the synthesized cells
(ABC's buffers left out, as the floorplan step removes them) is reported.
"""

import argparse
import json
import math
import os
import re
import sys

# ---------------------------------------------------------------------------
# Targets and grid
# ---------------------------------------------------------------------------

DIE_WIDTH      = 2516.16
DIE_HEIGHT     = 1935.36
UTILIZATION    = 0.53       # at the first synthesis, which sized the die
ASPECT         = 1.3        # width over height
KEEPOUT_WIDTH  = 0.30       # of the die's width
KEEPOUT_HEIGHT = 1.0 / 3.0  # of the die's height

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X   = 50 * SITE_WIDTH   # room for the core ring
MARGIN_Y   = 7 * ROW_HEIGHT

CHANNEL    = 120.0   # between the pin edges of a facing pair
MACRO_GAP  = 40.0    # between other macro faces and to the keep-out
PIN_PITCH  = 1.0     # budget a port takes along an edge
PIN_BORDER = 10.0    # between a pin group and the macro beside it
CORRIDOR   = 40.0    # cell-free strip east of the line buffer, for its buses
RESERVE    = 40.0    # middle of each SRAM channel kept from the global placer
WEST_LANE  = 240.0   # routing channel between the line buffer and the west edge
GAP_POCKET = 200.0   # open ends of the slope gap, for the ingress and the window registers

# ---------------------------------------------------------------------------
# Macros, by master and instance name
# ---------------------------------------------------------------------------

LINE_BUFFER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
RUN_ROWS    = "RM_IHPSG13_1P_512x32_c2_bm_bist"
EQUIVALENCE = "RM_IHPSG13_2P_512x16_c2_bm_bist"
FEATURES    = "RM_IHPSG13_2P_512x32_c2_bm_bist"

SLOPE_PORTS = 1 + 1 + 128 + 1 + 1
BLOB_PORTS  = 1 + 1 + 64 + 1


def snap(value, pitch):
    return round(round(value / pitch) * pitch, 3)


def snap_down(value, pitch):
    return round(math.floor(value / pitch + 1e-9) * pitch, 3)


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                    macro = None
    return sizes


def read_cell_area(report_path, macros):
    """Standard-cell area of the synthesized netlist, and the part of it in buffers."""
    total = None
    buffers = 0.0
    macro_area = 0.0
    pattern = re.compile(r"^\s*(\d+)\s+([\d.]+(?:[eE][+-]?\d+)?)\s+(\S+)\s*$")
    with open(report_path) as handle:
        for line in handle:
            match = re.search(r"Chip area for (?:top )?module .*: ([\d.]+)", line)
            if match:
                total = float(match.group(1))
                continue
            match = pattern.match(line)
            if match and re.match(r"sg13g2_buf_\d+$", match.group(3)):
                buffers += float(match.group(2))
            if match and match.group(3) in macros:
                width, height = macros[match.group(3)]
                macro_area += int(match.group(1)) * width * height
    if total is None:
        sys.exit(f"floorplan.py: no chip area in {report_path}")
    return total - macro_area, buffers


# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

def outline():
    core_width = snap_down(DIE_WIDTH - 2 * MARGIN_X, SITE_WIDTH)
    core_height = snap_down(DIE_HEIGHT - 2 * MARGIN_Y, ROW_HEIGHT)
    core = (round(MARGIN_X, 3), round(MARGIN_Y, 3), round(MARGIN_X + core_width, 3), round(MARGIN_Y + core_height, 3))

    keepout_x = MARGIN_X + snap(DIE_WIDTH * (1 - KEEPOUT_WIDTH) - MARGIN_X, SITE_WIDTH)
    keepout_y = MARGIN_Y + snap(DIE_HEIGHT * (1 - KEEPOUT_HEIGHT) - MARGIN_Y, ROW_HEIGHT)
    keepout = (round(keepout_x, 3), round(keepout_y, 3), DIE_WIDTH, DIE_HEIGHT)
    return (0.0, 0.0, DIE_WIDTH, DIE_HEIGHT), core, keepout


# ---------------------------------------------------------------------------
# Macro zones
# ---------------------------------------------------------------------------

def plan_macros(core, keepout, sizes):
    core_x0, core_y0, core_x1, core_y1 = core
    keepout_x0, keepout_y0 = keepout[0], keepout[1]
    placed = []

    def put(pattern, master, x, y, orientation, group):
        width, height = sizes[master]
        placed.append({"pattern": pattern, "master": master, "group": group, "orientation": orientation,
                       "x": round(x, 3), "y": round(y, 3),
                       "box": [round(x, 3), round(y, 3), round(x + width, 3), round(y + height, 3)]})

    # Run rows and equivalences: north edge, west of the keep-out. The upper
    # macro of each pair keeps its pins down (R0) and the lower one is
    # mirrored (MX), so that both face the channel between them.
    equiv_width, equiv_height = sizes[EQUIVALENCE]
    runs_width, runs_height = sizes[RUN_ROWS]
    equiv_x = keepout_x0 - MACRO_GAP - equiv_width
    put("*u_run_labeler*u_equiv*", EQUIVALENCE, equiv_x, core_y1 - equiv_height, "R0", "equivalences")
    column_x = equiv_x
    for pair in ("runs1", "runs0"):
        column_x -= MACRO_GAP + runs_width
        put(f"*u_run_labeler*u_{pair}_even*", RUN_ROWS, column_x, core_y1 - runs_height, "R0", "run rows")
        put(f"*u_run_labeler*u_{pair}_odd*", RUN_ROWS, column_x, core_y1 - 2 * runs_height - CHANNEL, "MX", "run rows")
    north_x0 = column_x
    north_y0 = core_y1 - 2 * runs_height - CHANNEL
    channels = [(column_x, north_y0 + runs_height, equiv_x - MACRO_GAP, north_y0 + runs_height + CHANNEL)]

    # Line buffer: west edge, row 1 pair above row 0 pair, with the slope
    # ports and the ingress between the pairs. The column stands WEST_LANE in
    # from the core edge, because the write buses between the slope gap and
    # the channels cannot cross the macros and would otherwise go round
    # through the east side, about 1.5 mm.
    #
    # The column runs from the core's south edge to the run rows, and the
    # slope gap takes all the height that the macros and channels leave. Every
    # net between the west lane and the lanes crosses the column, through the
    # gap on Metal3 and Metal5 or over the macros on Metal5 alone, and the
    # gap's two ends are where it turns round the inner macros.
    buffer_width, buffer_height = sizes[LINE_BUFFER]
    buffer_x = core_x0 + WEST_LANE
    top = core_y1 if buffer_x + buffer_width + MACRO_GAP <= north_x0 else north_y0 - MACRO_GAP
    row0_lo = core_y0
    row0_hi = row0_lo + buffer_height + CHANNEL
    row1_hi = top - buffer_height
    row1_lo = row1_hi - CHANNEL - buffer_height
    slope_gap = row1_lo - row0_hi - buffer_height
    if slope_gap < SLOPE_PORTS * PIN_PITCH + 2 * PIN_BORDER:
        sys.exit(f"floorplan.py: the slope gap of {slope_gap:.1f} um takes no {SLOPE_PORTS} ports")
    put("*u_line_buffer*u_row1_hi*", LINE_BUFFER, buffer_x, row1_hi, "R0", "line buffer")
    put("*u_line_buffer*u_row1_lo*", LINE_BUFFER, buffer_x, row1_lo, "MX", "line buffer")
    put("*u_line_buffer*u_row0_hi*", LINE_BUFFER, buffer_x, row0_hi, "R0", "line buffer")
    put("*u_line_buffer*u_row0_lo*", LINE_BUFFER, buffer_x, row0_lo, "MX", "line buffer")
    # The slope ports take the middle of the gap at twice the port pitch.
    gap_middle = (row0_hi + buffer_height + row1_lo) / 2
    slope_span = (gap_middle - SLOPE_PORTS * PIN_PITCH, gap_middle + SLOPE_PORTS * PIN_PITCH)
    channels.append((buffer_x, row1_lo + buffer_height, buffer_x + buffer_width, row1_hi))
    channels.append((buffer_x, row0_lo + buffer_height, buffer_x + buffer_width, row0_hi))

    # Cell-free strips: west of the two inner macros, which the write buses
    # pass, and east of the whole column.
    buffer_east = buffer_x + buffer_width
    corridors = [
        (core_x0, row1_lo, buffer_x, row1_lo + buffer_height),
        (core_x0, row0_hi, buffer_x, row0_hi + buffer_height),
        (buffer_east, row0_lo, buffer_east + CORRIDOR, row1_hi + buffer_height),
    ]

    # Features: east edge below the keep-out, blob ports between the pairs.
    feature_width, feature_height = sizes[FEATURES]
    blob_gap = max(80.0, BLOB_PORTS * PIN_PITCH + 2 * PIN_BORDER)
    feature_x = core_x1 - feature_width
    feature3 = keepout_y0 - MACRO_GAP - feature_height
    feature2 = feature3 - CHANNEL - feature_height
    feature1 = feature2 - blob_gap - feature_height
    feature0 = feature1 - CHANNEL - feature_height
    put("*u_feature_accumulator*u_feature3*", FEATURES, feature_x, feature3, "R0", "features")
    put("*u_feature_accumulator*u_feature2*", FEATURES, feature_x, feature2, "MX", "features")
    put("*u_feature_accumulator*u_feature1*", FEATURES, feature_x, feature1, "R0", "features")
    put("*u_feature_accumulator*u_feature0*", FEATURES, feature_x, feature0, "MX", "features")
    blob_span = (feature1 + feature_height + PIN_BORDER, feature2 - PIN_BORDER)
    channels.append((feature_x, feature2 + feature_height, feature_x + feature_width, feature3))
    channels.append((feature_x, feature0 + feature_height, feature_x + feature_width, feature1))

    # The middle of each channel is kept from the global placer, so that
    # clock and repair buffers find room beside the registers at the pins.
    reserves = [(x0, (y0 + y1 - RESERVE) / 2, x1, (y0 + y1 + RESERVE) / 2)
                for x0, y0, x1, y1 in channels if RESERVE > 0]

    # The slope gap is wide for the nets that cross the column, not for
    # cells: left open, the placer spread a lane over it and over the west
    # lane. Only its two ends stay open, the west one (with the west lane
    # beside it) for the ingress and the beat register, the east one for the
    # window and carry registers. The rest of the gap and the west lane
    # beside the outer macros and channels are kept from the global placer.
    gap_y0, gap_y1 = row0_hi + buffer_height, row1_lo
    reserves.append((buffer_x + GAP_POCKET, gap_y0, buffer_east - GAP_POCKET, gap_y1))
    reserves.append((core_x0, row0_lo, buffer_x, row0_hi))
    reserves.append((core_x0, row1_lo + buffer_height, buffer_x, row1_hi + buffer_height))
    # The northwest corner, west of the run rows and above the column, is
    # kept from the placer too: with the west lane closed, its cells reach
    # the block only through the 40 um strips by the run rows (r27b).
    reserves.append((core_x0, top, north_x0, core_y1))

    # Fit
    boxes = [m["box"] for m in placed]
    for m in placed:
        x0, y0, x1, y1 = m["box"]
        if x0 < core_x0 - 1e-6 or y0 < core_y0 - 1e-6 or x1 > core_x1 + 1e-6 or y1 > core_y1 + 1e-6:
            sys.exit(f"floorplan.py: {m['pattern']} does not fit in the core {core}")
        if x1 > keepout_x0 and y1 > keepout_y0:
            sys.exit(f"floorplan.py: {m['pattern']} reaches into the keep-out")
    for i, a in enumerate(boxes):
        for b in boxes[i + 1:]:
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                sys.exit(f"floorplan.py: macros overlap at {a} and {b}")
    if row0_lo < core_y0 - 1e-6 or feature0 < core_y0:
        sys.exit("floorplan.py: the core is too low for the macro columns")
    return placed, slope_span, blob_span, corridors, reserves, buffer_east + CORRIDOR


# ---------------------------------------------------------------------------
# Scripts for the flow
# ---------------------------------------------------------------------------

BANNER = "# " + "-" * 75


def banner(name, description):
    return f"{BANNER}\n# {name}    {description}\n{BANNER}\n"


def write_die(path, die, core):
    with open(path, "w") as out:
        out.write(banner("die.tcl", "outline sized by floorplan.py"))
        out.write(f"\nset ::env(DIE_AREA)  {{{die[0]} {die[1]} {die[2]} {die[3]}}}\n")
        out.write(f"set ::env(CORE_AREA) {{{core[0]} {core[1]} {core[2]} {core[3]}}}\n")


def write_keepout(path, keepout):
    x0, y0, x1, y1 = keepout
    with open(path, "w") as out:
        out.write(banner("keepout.tcl", "fuse bank keep-out at the northeast corner"))
        out.write(f"""
set block   [ord::get_db_block]
set to_dbu  [$block getDbUnitsPerMicron]
set keepout [list {x0} {y0} {x1} {y1}]
lassign [lmap value $keepout {{expr {{round($value * $to_dbu)}}}}] x0 y0 x1 y1

# Placement. The row just under the keep-out is blocked too: its upper
# Metal1 rail lies on the keep-out's edge, where the routing blockage cuts
# it, and a cell there has no VSS (PSM-0069 in the flow check, r27b).
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
odb::dbBlockage_create $block $x0 [expr {{$y0 - round({ROW_HEIGHT} * $to_dbu)}}] $x1 $y0

# Routing and power, on every layer
foreach layer [[ord::get_db_tech] getLayers] {{
    if {{[$layer getType] in {{ROUTING CUT}}}} {{
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    }}
}}

# Rows end at the keep-out's west edge
foreach row [$block getRows] {{
    set box [$row getBBox]
    if {{[$box yMax] <= $y0 || [$box xMax] <= $x0}} {{
        continue
    }}
    set name    [$row getName]
    set site    [$row getSite]
    set origin  [$row getOrigin]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    set sites   [expr {{($x0 - [lindex $origin 0]) / $spacing}}]
    odb::dbRow_destroy $row
    if {{$sites > 0}} {{
        odb::dbRow_create $block $name $site {{*}}$origin $orient HORIZONTAL $sites $spacing
    }}
}}
""")


def write_corridors(path, corridors, reserves):
    with open(path, "w") as out:
        out.write(banner("corridors.tcl", "routing corridors kept free of cells"))
        out.write("""
set block  [ord::get_db_block]
set to_dbu [$block getDbUnitsPerMicron]
""")
        for box in corridors:
            values = " ".join(f"{value:.2f}" for value in box)
            out.write(f"""
lassign [lmap value {{{values}}} {{expr {{round($value * $to_dbu)}}}}] x0 y0 x1 y1
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
""")
        out.write("""
# Channel middles, the slope gap's middle, the west lane beside the outer
# macros and the northwest corner: soft, so that only legalization and
# buffering use them
""")
        for box in reserves:
            values = " ".join(f"{value:.2f}" for value in box)
            out.write(f"""
lassign [lmap value {{{values}}} {{expr {{round($value * $to_dbu)}}}}] x0 y0 x1 y1
[odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
""")


def write_macros(path, placed):
    with open(path, "w") as out:
        out.write(banner("macros.tcl", "SRAM placement along the core edges"))
        out.write("""
# The one instance of a master whose name matches a pattern
proc macro_instance {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "macro_instance: $master $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}
""")
        group = None
        for macro in placed:
            if macro["group"] != group:
                group = macro["group"]
                out.write(f"\n# {group.capitalize()}\n")
            out.write(f"place_macro -macro_name [macro_instance {macro['master']} {macro['pattern']}] "
                      f"-location {{{macro['x']} {macro['y']}}} -orientation {macro['orientation']} -exact\n")
        out.write("""
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}
""")


def write_pins(path, die, slope_span, blob_span, column_east):
    width = die[2]
    middle = width / 2
    apb_span = (column_east + PIN_BORDER, middle - 20 - PIN_BORDER)
    with open(path, "w") as out:
        out.write(banner("pins.tcl", "port sides from the data flow"))
        out.write(f"""
# Slope stream, west edge between the line buffer pairs
set_io_pin_constraint -region left:{slope_span[0]:.2f}-{slope_span[1]:.2f} \\
    -pin_names [get_ports {{slope_valid slope_ready slope_data[*] slope_sol slope_sof}}]

# Blob stream, east edge between the feature pairs
set_io_pin_constraint -region right:{blob_span[0]:.2f}-{blob_span[1]:.2f} \\
    -pin_names [get_ports {{blob_valid blob_ready blob_data[*] blob_last}}]

# APB, south edge between the line-buffer column and the clock pins
set_io_pin_constraint -region bottom:{apb_span[0]:.2f}-{apb_span[1]:.2f} \\
    -pin_names [get_ports {{apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr}}]

# Pixel clock and reset, middle of the south edge
set_io_pin_constraint -region bottom:{middle - 20:.2f}-{middle + 20:.2f} \\
    -pin_names [get_ports {{pix_clk pix_rst_n}}]

# Test, south edge
set_io_pin_constraint -region bottom:{0.55 * width:.2f}-{0.68 * width:.2f} \\
    -pin_names [get_ports {{test_mode scan_en scan_in[*] scan_out[*]}}]
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="Yosys stat report of the synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    sizes = read_macro_sizes(options.lef)
    for master in (LINE_BUFFER, RUN_ROWS, EQUIVALENCE, FEATURES):
        if master not in sizes:
            sys.exit(f"floorplan.py: no LEF size for {master}")
    counts = {LINE_BUFFER: 4, RUN_ROWS: 4, EQUIVALENCE: 1, FEATURES: 4}
    macro_area = sum(sizes[m][0] * sizes[m][1] * n for m, n in counts.items())

    total, buffers = read_cell_area(options.report, sizes)
    cell_area = total - buffers

    die, core, keepout = outline()
    placed, slope_span, blob_span, corridors, reserves, column_east = plan_macros(core, keepout, sizes)

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepout_in_core = (core[2] - keepout[0]) * (core[3] - keepout[1])
    utilization = (cell_area + macro_area) / (core_area - keepout_in_core)

    os.makedirs(options.out, exist_ok=True)
    write_die(os.path.join(options.out, "die.tcl"), die, core)
    write_keepout(os.path.join(options.out, "keepout.tcl"), keepout)
    write_corridors(os.path.join(options.out, "corridors.tcl"), corridors, reserves)
    write_macros(os.path.join(options.out, "macros.tcl"), placed)
    write_pins(os.path.join(options.out, "pins.tcl"), die, slope_span, blob_span, column_east)

    summary = {
        "die": die, "core": core, "keepout": keepout,
        "cell_area_um2": round(cell_area, 1), "buffer_area_um2": round(buffers, 1),
        "macro_area_um2": round(macro_area, 1), "free_core_area_um2": round(core_area - keepout_in_core, 1),
        "utilization": round(utilization, 4), "utilization_target": UTILIZATION,
        "macros": placed, "slope_span": slope_span, "blob_span": blob_span,
        "corridors": corridors, "reserves": reserves,
    }
    with open(os.path.join(options.out, "floorplan.json"), "w") as out:
        json.dump(summary, out, indent=2)
    print(f"floorplan.py: die {die[2]:.2f} x {die[3]:.2f} um, cells {cell_area:.0f} um2, "
          f"macros {macro_area:.0f} um2, utilization {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()
