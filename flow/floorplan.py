import sys

# REGIONS
# Logic rows run from Y 2 to 93 and X 2 to 124, and the block RAM rows lie at Y 22, 46, 70 and 82
# with 52 sites each. The managers' 76 RAMs and steering's 5 take the two middle rows. Each manager
# keeps to one quarter of the core, on the RAM row of its half, so that it spans at most 55 by 22
# tiles, and steering, the rewind arbiter and the orphan queue may use all of it. Corners are
# included.
REGIONS = {
    "core":  (8, 36, 118, 80),
    "ring0": (8, 36, 62, 57),
    "ring1": (63, 36, 118, 57),
    "ring2": (8, 59, 62, 80),
    "ring3": (63, 59, 118, 80),
}

# Each unit goes to the region whose prefix matches its cell names.
UNITS = [
    ("u_core.u_steering.", "core"),
    ("u_core.u_rewinds.", "core"),
    ("u_core.u_orphans.", "core"),
    ("u_core.g_ring[0].u_manager.", "ring0"),
    ("u_core.g_ring[1].u_manager.", "ring1"),
    ("u_core.g_ring[2].u_manager.", "ring2"),
    ("u_core.g_ring[3].u_manager.", "ring3"),
]

# Cell types that a region holds, and the share of each region's sites that its own cells may
# fill. The static placer spreads logic to about 70 %, so a region fuller than that cannot settle.
LIMITS = {"TRELLIS_COMB": 0.70, "TRELLIS_FF": 0.70, "TRELLIS_RAMW": 0.70, "DP16KD": 1.0}


def inside(box, x, y):
    x0, y0, x1, y1 = box
    return x0 <= x <= x1 and y0 <= y <= y1


def contains(outer, inner):
    return inside(outer, inner[0], inner[1]) and inside(outer, inner[2], inner[3])


# SITES PER REGION
sites = {name: {kind: 0 for kind in LIMITS} for name in REGIONS}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in LIMITS:
        continue
    loc = ctx.getBelLocation(bel)
    for name, box in REGIONS.items():
        if inside(box, loc.x, loc.y):
            sites[name][kind] += 1

# CONSTRAIN
for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

placed = {name: {kind: 0 for kind in LIMITS} for name in REGIONS}
for cell_name, cell in ctx.cells:
    if cell.type not in LIMITS:
        continue
    for prefix, region in UNITS:
        if cell_name.startswith(prefix):
            ctx.constrainCellToRegion(cell_name, region)
            placed[region][cell.type] += 1
            break

# CAPACITY CHECK
# A region is checked against its own cells and those of every region inside it.
covers = {name: [other for other in REGIONS if contains(box, REGIONS[other])]
          for name, box in REGIONS.items()}

failed = False
print("floorplan: region, cell type, cells, sites")
for name in REGIONS:
    for kind, limit in LIMITS.items():
        cells = sum(placed[region][kind] for region in covers[name])
        print(f"floorplan: {name:14s} {kind:13s} {cells:6d} {sites[name][kind]:6d}")
        if cells > limit * sites[name][kind]:
            print(f"ERROR: floorplan region {name} holds {cells} {kind} cells, "
                  f"more than {limit:.0%} of its {sites[name][kind]} sites")
            failed = True

if sum(sum(counts.values()) for counts in placed.values()) == 0:
    print("ERROR: floorplan matched no cell")
    failed = True

if failed:
    sys.exit(1)
