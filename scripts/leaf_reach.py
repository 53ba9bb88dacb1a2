"""Reach of each clock leaf net: the largest Manhattan distance from its driver to a sink.

Run with OpenROAD's Python: openroad -python -no_splash -exit scripts/leaf_reach.py DATABASE
It reads the nets that the tree builder named clknet_*, and lists how many reach
past 30, 40 and 50 um and the fifteen that reach farthest. A diagnostic only: it
judges nothing and has no limit.
"""

import sys

import odb


def main():
    if len(sys.argv) != 2:
        print("usage: leaf_reach.py DATABASE")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    rows = []
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or not net.getName().startswith("clknet_"):
            continue
        terms = list(net.getITerms())
        drivers = [t for t in terms if t.isOutputSignal()]
        sinks = [t for t in terms if t.isInputSignal()]
        if len(drivers) != 1 or not sinks:
            continue
        _, dx, dy = drivers[0].getAvgXY()
        reach = 0
        for sink in sinks:
            _, sx, sy = sink.getAvgXY()
            reach = max(reach, abs(sx - dx) + abs(sy - dy))
        rows.append((reach / block.getDbUnitsPerMicron(), net.getName(), len(sinks),
                     drivers[0].getInst().getMaster().getName()))
    if not rows:
        print("leaf_reach: no clknet_* net with one driver and a sink")
        return 1
    rows.sort(reverse=True)
    print(f"clock leaf nets {len(rows)}")
    for limit in (30, 40, 50):
        count = sum(1 for row in rows if row[0] > limit)
        print(f"nets with a sink over {limit} um (Manhattan) from the driver: {count}")
    for reach, name, sinks, master in rows[:15]:
        print(f"{reach:7.1f} um  {sinks:4d} sinks  {master:24s} {name}")
    return 0


sys.exit(main())
