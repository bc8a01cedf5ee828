# Boxed-in capture register for the planted hold test
#
# Run with --post-route before flow/hold_fix.py. It takes the second-row register with
# the shortest route into its M input from another tile, and binds every free wire that
# feeds that route to the parity net with a locked strength, which the repair neither
# uses nor moves. No detour then reaches the input, and only a move of the register
# can repair its arc. The wires get no pips, so the bitstream would not change.
import re


def items(container):
    for key in container:
        if hasattr(key, "first"):
            yield key.first, key.second
        else:
            yield key, container[key]


def tile(bel):
    return re.match(r"X\d+/Y\d+/", bel).group()


def route_into(cell):
    """Return the M input's net, the wires from the sink to the source and the delay."""
    data = dict(items(cell.ports))["M"].net
    wire = ctx.getBelPinWire(cell.bel, "M")
    route, delay = [wire], 0.0
    while data.wires[wire].pip is not None:
        delay += ctx.getDelayNS(ctx.getPipDelay(data.wires[wire].pip).minDelay())
        wire = ctx.getPipSrcWire(data.wires[wire].pip)
        route.append(wire)
    return data, route, delay


# Pick the register
candidates = []
for name, cell in items(ctx.cells):
    if cell.type == "TRELLIS_FF" and name.startswith("capture_"):
        data, route, delay = route_into(cell)
        if tile(data.driver.cell.bel) != tile(cell.bel):
            candidates.append((delay, name))
delay, name = min(candidates)
register = ctx.cells[name]
data, route, delay = route_into(register)

# Take every other feed of the route
blocker = ctx.nets["parity"]
taken = held = 0
for wire in route[:-1]:
    for pip in ctx.getPipsUphill(wire):
        feed = ctx.getPipSrcWire(pip)
        if feed in route:
            continue
        if ctx.checkWireAvail(feed):
            ctx.bindWire(feed, blocker, STRENGTH_LOCKED)
            taken += 1
        else:
            held += 1
print(f"hold-plant: boxed in {name} at {register.bel}, {data.name} into M over {delay:.3f} ns: "
      f"{taken} free feeds taken, {held} held by other nets", flush=True)
