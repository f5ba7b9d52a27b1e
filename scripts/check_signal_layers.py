"""Routed layers of every net against the requirements: signals on Metal1 to
Metal5, TopMetal1 for the grid and the clock trunk, TopMetal2 for the grid.

    openroad -python -exit scripts/check_signal_layers.py DATABASE.odb

The trunk's nets are those with a non-default rule. A net on a layer that it
may not use fails, with its wire length there.
"""

import sys

import odb

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TRUNK_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]


def layer_lengths(wire, units):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    lengths = {}
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return lengths
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            layer = decoder.getLayer().getName()
            point = decoder.getPoint()
            lengths.setdefault(layer, 0.0)
            if previous is not None and previous[0] == layer:
                lengths[layer] += (abs(point[0] - previous[1][0]) + abs(point[1] - previous[1][1])) / units
            previous = (layer, point)
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            lengths.setdefault(via.getTopLayer().getName(), 0.0)
            previous = None


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    signals = 0
    trunk = 0
    faults = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        allowed = TRUNK_LAYERS if net.getNonDefaultRule() is not None else SIGNAL_LAYERS
        if net.getNonDefaultRule() is not None:
            trunk += 1
        else:
            signals += 1
        for layer, length in sorted(layer_lengths(net.getWire(), units).items()):
            if layer not in allowed:
                faults.append(f"{net.getName()} on {layer} ({length:.1f} um)")
    if signals == 0:
        print("signal_layers: FAIL no routed signal net in the database")
        return 1
    if faults:
        print(f"signal_layers: FAIL {len(faults)} nets off their layers: {', '.join(faults[:10])}")
        return 1
    print(f"signal_layers: PASS {signals} signal nets on Metal1 to Metal5, {trunk} trunk nets up to TopMetal1")
    return 0


sys.exit(main())
