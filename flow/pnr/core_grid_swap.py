# ============================================================================
# core_grid_swap.py
# Routed top with the power grid of another database
# ============================================================================

import os
import odb

routed_path = os.environ["SPMV_ROUTED"]
grid_path = os.environ["SPMV_GRID"]
out_path = os.environ["SPMV_OUT"]

routed = odb.dbDatabase.create()
odb.read_db(routed, routed_path)
grid = odb.dbDatabase.create()
odb.read_db(grid, grid_path)

target = routed.getChip().getBlock()
source = grid.getChip().getBlock()
tech = routed.getTech()

# The grid stage runs on the floorplan, so both blocks must hold the same
# outline, lanes and banks for its shapes to mean the same there.
for inst in source.getInsts():
    if inst.getMaster().isBlock():
        other = target.findInst(inst.getName())
        if other is None or other.getLocation() != inst.getLocation():
            raise SystemExit(f"core_grid_swap: {inst.getName()} is not placed alike")


def copy_via(via):
    copy = target.findVia(via.getName())
    if copy is not None:
        return copy
    copy = odb.dbVia_create(target, via.getName())
    params = via.getViaParams()
    new = odb.dbViaParams()
    new.setBottomLayer(tech.findLayer(params.getBottomLayer().getName()))
    new.setCutLayer(tech.findLayer(params.getCutLayer().getName()))
    new.setTopLayer(tech.findLayer(params.getTopLayer().getName()))
    new.setXCutSize(params.getXCutSize())
    new.setYCutSize(params.getYCutSize())
    new.setXCutSpacing(params.getXCutSpacing())
    new.setYCutSpacing(params.getYCutSpacing())
    new.setXBottomEnclosure(params.getXBottomEnclosure())
    new.setYBottomEnclosure(params.getYBottomEnclosure())
    new.setXTopEnclosure(params.getXTopEnclosure())
    new.setYTopEnclosure(params.getYTopEnclosure())
    new.setNumCutRows(params.getNumCutRows())
    new.setNumCutCols(params.getNumCutCols())
    new.setXOrigin(params.getXOrigin())
    new.setYOrigin(params.getYOrigin())
    new.setXTopOffset(params.getXTopOffset())
    new.setYTopOffset(params.getYTopOffset())
    new.setXBottomOffset(params.getXBottomOffset())
    new.setYBottomOffset(params.getYBottomOffset())
    copy.setViaParams(new)
    return copy


# Old grid and supply pins out
for name in ("VDD", "VSS"):
    net = target.findNet(name)
    for swire in list(net.getSWires()):
        odb.dbSWire_destroy(swire)
    for bterm in net.getBTerms():
        for pin in list(bterm.getBPins()):
            odb.dbBPin_destroy(pin)

# New grid and supply pins in
counts = {}
for name in ("VDD", "VSS"):
    net = target.findNet(name)
    for swire in source.findNet(name).getSWires():
        copy = odb.dbSWire_create(net, "ROUTED")
        for box in swire.getWires():
            shape = box.getWireShapeType()
            if box.isVia():
                x, y = box.getViaXY()
                if box.getTechVia() is not None:
                    via = tech.findVia(box.getTechVia().getName())
                else:
                    via = copy_via(box.getBlockVia())
                odb.dbSBox_create(copy, via, x, y, shape)
            else:
                layer = tech.findLayer(box.getTechLayer().getName())
                odb.dbSBox_create(copy, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(), shape)
            counts[name] = counts.get(name, 0) + 1
    bterm = net.getBTerms()[0]
    for pin in source.findNet(name).getBTerms()[0].getBPins():
        copy = odb.dbBPin_create(bterm)
        for box in pin.getBoxes():
            layer = tech.findLayer(box.getTechLayer().getName())
            odb.dbBox_create(copy, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
        copy.setPlacementStatus("FIRM")

odb.write_db(routed, out_path)
print(f"grid swap: {counts.get('VDD', 0)} VDD and {counts.get('VSS', 0)} VSS shapes from {grid_path}")
