import json
import re
import sys

# The static drop limit of 2% per rail is shared out between the levels.
SHARES = {"vsa_tile": 0.5, "vsa_top": 1.5}
RAIL_LIMIT = 2.0

failed = 0


def item(name, passed, figure, limit):
    global failed
    if not passed:
        failed += 1
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure} (limit {limit})")


def drops(level, path):
    """Worst drop of each rail in percent, from the items drop/NET of the report's ir check."""
    name = f"{level} static IR drop"
    limit = f"{SHARES[level]}% per rail"
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        item(name, False, f"no report ({error})", limit)
        return {}
    if report.get("name") != level:
        item(name, False, f"{path} is the report of {report.get('name')}", limit)
        return {}
    check = report.get("checks", {}).get("ir")
    if not check:
        item(name, False, f"{path} holds no ir check", limit)
        return {}

    # An item reads "0.41 % (at most 0.5), 2.58 mV at ...". One that could not
    # be measured has no figure and fails here.
    found = {}
    for entry in check.get("items", []):
        if not entry.get("name", "").startswith("drop/"):
            continue
        rail = entry["name"][len("drop/"):]
        match = re.match(r"\s*([-+0-9.eE]+) %", entry.get("text", ""))
        if not match:
            item(f"{level} {rail} static IR drop", False, f"no figure ({entry.get('text', '')})", f"{SHARES[level]}%")
            continue
        found[rail] = float(match.group(1))
    if not found:
        item(name, False, f"the ir check in {path} gives no drop per rail", limit)
    return found


if len(sys.argv) != 3:
    sys.exit("usage: check_ir.py TILE_REPORT TOP_REPORT")

tile = drops("vsa_tile", sys.argv[1])
top = drops("vsa_top", sys.argv[2])

# LEVELS
# Each level's own share is judged by the sign-off command, so it is only shown.
for level, found in (("vsa_tile", tile), ("vsa_top", top)):
    for rail, value in sorted(found.items()):
        print(f"note  {level} {rail} static IR drop: {value:.3g}% (share {SHARES[level]}%)")

# RAILS
# The top is measured to the tile pins, so a tile's cells see both drops.
if tile and top:
    for rail in sorted(set(tile) | set(top)):
        if rail in tile and rail in top:
            total = tile[rail] + top[rail]
            item(f"{rail} static IR drop through the hierarchy", total <= RAIL_LIMIT,
                 f"{total:.3g}% ({top[rail]:.3g}% top, {tile[rail]:.3g}% tile)", f"{RAIL_LIMIT}%")
        else:
            item(f"{rail} static IR drop through the hierarchy", False,
                 f"no figure in the {'tile' if rail not in tile else 'top'} report", f"{RAIL_LIMIT}%")

print(f"check_ir: {failed} failed")
sys.exit(1 if failed or not (tile and top) else 0)
